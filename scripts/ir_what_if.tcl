# Static IR drop of the top with chosen layers made ideal, to split the drop along its path
#
# Reads a layout, the instance powers of a sign-off run (name, watts), and the bump map of
# the specification's power plan, and reports the worst drop with the layers named in
# IDEAL set to a resistance near zero. Inputs come from the environment.

set layout   $::env(LAYOUT)
set net_name $::env(NET)
set ideal    [expr {[info exists ::env(IDEAL)] ? $::env(IDEAL) : ""}]
set out      $::env(OUT)

if {[string match *.odb $layout]} {
  read_db $layout
} else {
  foreach lef $::env(LEFS) { read_lef $lef }
  read_def $layout
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set volts 0.7

# Sheet and cut resistances of the extraction rules (ohm per square, ohm per cut)
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
          V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
dict for {layer value} $ohms {
  if {$layer in $ideal} { set value 1e-6 }
  [$tech findLayer $layer] setResistance $value
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# Instance powers
set watts [dict create]
set file [open $::env(WATTS)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name value
  dict set watts $name $value
}
close $file
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
  }
}

# Bumps: 4 um squares on M9 at the bump sites of the net. The net's own pins are turned
# into plain wires so that only the bumps feed the grid.
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net bumps] }
set pin [odb::dbBPin_create $port]
set half [expr {[info exists ::env(BUMP_HALF)] ? $::env(BUMP_HALF) : 2.0}]
set map  [expr {[info exists ::env(BUMP_MAP)] ? $::env(BUMP_MAP) : "columns"}]
set pad_half [expr {[info exists ::env(PAD_HALF)] ? $::env(PAD_HALF) : 0.0}]
set m9 [$tech findLayer M9]

# Own-net M9 stripe centres, for bumps that land on every stripe under their pad
set stripes {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m9} {
      lappend stripes [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}

set bumps {}
for {set column 0} {$column < 10} {incr column} {
  set x [expr {27.0 + 54.0 * $column}]
  for {set row 0} {$row < 4} {incr row} {
    set y [expr {36.5 + 54.0 * $row}]
    if {$map eq "columns"} {
      set owner [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
    } else {
      set owner [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    }
    if {$owner eq $net_name} { lappend bumps [list $x $y] }
  }
}

set count 0
foreach bump $bumps {
  lassign $bump x y
  set points [list $x]
  if {$pad_half > 0} {
    set points {}
    foreach stripe $stripes {
      lassign $stripe centre bottom top
      if {abs($centre - $x) <= $pad_half && $bottom <= $y && $top >= $y} { lappend points $centre }
    }
  }
  foreach px [lsort -unique -real $points] {
    odb::dbBox_create $pin $m9 {*}[lmap v [list [expr {$px - $half}] [expr {$y - $half}] \
      [expr {$px + $half}] [expr {$y + $half}]] {ord::microns_to_dbu $v}]
    incr count
  }
}
puts "bump feed points: $count"
$pin setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $out.voltage.csv -enable_em -em_outfile $out.current.csv
