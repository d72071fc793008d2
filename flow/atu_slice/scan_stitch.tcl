# Scan chains stitched again by place, after the first global placement
#
# The flops are cut into four bands by x, one chain each. A chain climbs the west half of
# its band and comes down the east half, row band by row band, so both of its ends lie at
# the south edge beside the pins. Once the tree stands, cts.tcl stitches the chains again by
# clock branch (scan_branches.tcl).

source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]
set band_height 2.7

proc serpentine {flops band_height upward} {
  set rows {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $band_height)}]
    dict lappend rows $row [list [ord::dbu_to_microns $x] [$flop getName] $flop]
  }
  set order [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set order [lreverse $order]
  }
  set result {}
  set eastward 1
  foreach row $order {
    set sorted [lsort -real -index 0 [lsort -index 1 [dict get $rows $row]]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend result [lindex $entry 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $result
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list [ord::dbu_to_microns $x] [$inst getName] $inst]
  }
}
set flops [lmap entry [lsort -real -index 0 [lsort -index 1 $flops]] {lindex $entry 2}]

set chains {}
foreach band [split_evenly $flops 4] {
  lassign [split_evenly $band 2] west east
  lappend chains [concat [serpentine $west $band_height 1] [serpentine $east $band_height 0]]
}
stitch_scan_chains $block $chains
utl::info FLW 912 "[llength $flops] scan flops stitched by place into 4 chains"
