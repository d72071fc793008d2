# Scan flops in place of plain ones at the top, once the floorplan stands
#
# Every register is a DFFHQN, whose scan twin SDFH has the same clock, data and inverted
# output. Each flop is rebuilt under its own name. The chains are linked in name order for
# now and again by place after the first global placement.

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [scan_port_net $block scan_en]

# Clock of every flop, taken before the swap while the timer still sees the netlist whole
set clock_of {}
foreach clock {clk ring_clk} {
  foreach flop [clock_flops $clock] {
    dict set clock_of [$flop getName] $clock
  }
}

set swapped {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $clock_of $name]} {
    utl::error FLW 940 "flop $name is on neither clk nor ring_clk"
  }
  set twin [$db findMaster "SDFH${size}_ASAP7_75t_$vt"]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  dict lappend swapped [dict get $clock_of $name] $flop
}

# Chains in name order
set slices [top_slices $block]
set core [lsort -dictionary -index 0 [lmap flop [dict get $swapped clk] {list [$flop getName] $flop}]]
set core [lmap entry $core {lindex $entry 1}]
set shares [split_evenly $core 8]
for {set chain 0} {$chain < 8} {incr chain} {
  link_chain $block $chain [core_chain_elements [lindex $slices $chain] [lindex $shares $chain]]
}
set ring [dict get $swapped ring_clk]
link_chain $block 8 [lmap flop $ring {flop_element $flop}]

utl::info FLW 941 "[llength $core] core and [llength $ring] ring flops swapped to scan flops in 9 chains"
