# Scan chains of the top stitched again by place, after the first global placement
#
# The core flops are cut into four bands by x, one for each slice column, and each band
# into a south and a north half, which join the chains of the south and the north slice of
# that column. Within a share the chain snakes through bands of rows. The ring flops form
# chain 8 in the same way.

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]

proc by_place {flops index} {
  set entries [lmap flop $flops {
    lassign [$flop getLocation] x y
    list $x $y [$flop getName] $flop
  }]
  return [lmap entry [lsort -integer -index $index [lsort -index 2 $entries]] {lindex $entry 3}]
}

proc snake {flops} {
  set band [expr {10 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  set rows {}
  foreach flop [by_place $flops 0] {
    lassign [$flop getLocation] x y
    dict lappend rows [expr {$y / $band}] $flop
  }
  set result {}
  set eastward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set line [dict get $rows $row]
    if {!$eastward} {
      set line [lreverse $line]
    }
    lappend result {*}$line
    set eastward [expr {!$eastward}]
  }
  return $result
}

set slices [top_slices $block]
set core [clock_flops clk]
set ring [clock_flops ring_clk]
set core_names [dict create {*}[concat {*}[lmap flop $core {list [$flop getName] 1}]]]
set ring_names [dict create {*}[concat {*}[lmap flop $ring {list [$flop getName] 1}]]]

set column 0
foreach band [split_evenly [by_place $core 0] 4] {
  lassign [split_evenly [by_place $band 1] 2] south north
  foreach {chain share} [list $column $north [expr {$column + 4}] $south] {
    set flops [end_on_own_clock [snake $share] $ring_names]
    link_chain $block $chain [core_chain_elements [lindex $slices $chain] $flops]
  }
  incr column
}

set ring [end_on_own_clock [snake $ring] $core_names]
link_chain $block 8 [lmap flop $ring {flop_element $flop}]

utl::info FLW 942 "[llength $core] core and [llength $ring] ring flops stitched by place into 9 chains"
