# Scan flops in place of plain ones, once the floorplan stands
#
# Synthesis maps every register to DFFHQN, whose scan twin SDFH has the same clock, data and
# inverted output. Each flop is rebuilt under its own name, so register names still match
# the RTL. The chains are stitched in name order for now and again by place after the first
# global placement.

source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [scan_port_net $block scan_en]

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set twin [$db findMaster "SDFH${size}_ASAP7_75t_$vt"]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  dict set flops $name $flop
}

set ordered {}
foreach name [lsort -dictionary [dict keys $flops]] {
  lappend ordered [dict get $flops $name]
}
stitch_scan_chains $block [split_evenly $ordered 4]
utl::info FLW 911 "[llength $ordered] flops swapped to scan flops in 4 chains"
