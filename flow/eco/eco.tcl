# Functional ECO on the routed base database
#
# The plan (flow/eco/cone.py) names cells to add, pins to move and cells that fall dead.
# Only the new cells are placed, on the free sites left by the fill, with every other cell
# locked. New flops take a clock leaf and a scan chain place from their nearest flop of the
# same clock. Only nets whose pins changed lose their wires before the router runs again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_base.odb 5_0_base.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW 960 $text
}

# Slack of the base, on its extracted parasitics
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BASE_SPEF)
}
proc slack_line {} {
  sta::with_output_to_variable setup { report_worst_slack -max -digits 1 }
  sta::with_output_to_variable hold { report_worst_slack -min -digits 1 }
  return "[string trim $setup], [string trim $hold]"
}
note "base: [slack_line]"

# Where every placed cell stands, to count moves at the end
set origin {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set origin [$inst getName] [$inst getLocation]
  }
}

# Fill comes out, so that new cells find room
set fill_masters $::env(FILL_CELLS)
set fill_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
note "$fill_count fill cells removed"

global_route -start_incremental

# Plan
set added {}
set flops {}
set touched {}
set removed 0

# The database keeps brackets inside hierarchical names escaped, as the netlist reader made
# them, so a name of the plan is tried both ways.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_prefix {prefix} {
  set ::prefix $prefix
}

proc plan_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    if {![string match ${::prefix}net_* $name]} {
      utl::error FLW 961 "net $name of the plan is not in the base"
    }
    set net [odb::dbNet_create $::block $name]
  }
  dict set ::touched [$net getName] 1
  return $net
}

proc plan_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 962 "cell $name of the plan is not in the base"
  }
  return $inst
}

proc eco_cell {name master pins} {
  set library_cell [$::db findMaster $master]
  if {$library_cell eq "NULL"} {
    utl::error FLW 963 "no master $master"
  }
  set inst [odb::dbInst_create $::block $library_cell $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [plan_net $net]
  }
  lappend ::added $inst
  return $inst
}

proc eco_flop {name master clock pins} {
  set inst [eco_cell [escaped $name] $master $pins]
  lappend ::flops [list $inst $clock]
}

proc eco_rewire {name pin net} {
  if {$name eq ""} {
    set term [$::block findBTerm $pin]
  } else {
    set term [[plan_inst $name] findITerm $pin]
  }
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $term disconnect
  }
  $term connect [plan_net $net]
}

proc eco_remove {name} {
  set inst [plan_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [$other isInputSignal]} {
          utl::error FLW 964 "$name is not dead: [$net getName] is still read"
        }
      }
    }
    dict set ::touched [$net getName] 1
  }
  odb::dbInst_destroy $inst
  incr ::removed
}

# A flop that leaves is bridged in its scan chain first
proc eco_remove_flop {name} {
  set inst [plan_inst $name]
  set scan_input [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $scan_input
      dict set ::touched [$scan_input getName] 1
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $scan_input
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  incr ::removed
}

source $::env(ECO_PLAN)

# Nets left with nothing on them go
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dropped
  }
}
note "[llength $added] cells added ([llength $flops] flops), $removed removed, $dropped nets dropped"

# Side readers behind a buffer, where ECO_SIDE_READERS is set. A base net that the patch
# reads at that many new cells or more carries their load on a path of the base, which was
# timed without it: at the top, a credit bit read by four new cells slowed its path to a
# request port by 19 ps. New readers whose outputs reach no base cell and no port then
# share one buffer on that net; readers on a base path stay on it.
proc on_base_path {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [dict exists $::origin [[$other getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}

set side_count 0
set side_buffers {}
if {[info exists ::env(ECO_SIDE_READERS)]} {
  set side_master [$db findMaster $::env(ECO_SIDE_BUFFER)]
  if {$side_master eq "NULL"} {
    utl::error FLW 967 "no master $::env(ECO_SIDE_BUFFER)"
  }
  set readers {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict lappend readers [$net getName] $iterm
      }
    }
  }
  dict for {name iterms} $readers {
    set net [$block findNet $name]
    set base_driven 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [dict exists $origin [[$other getInst] getName]]} {
        set base_driven 1
      }
    }
    if {!$base_driven || [llength $iterms] < $::env(ECO_SIDE_READERS)} {
      continue
    }
    set side {}
    foreach iterm $iterms {
      if {![on_base_path [$iterm getInst]]} {
        lappend side $iterm
      }
    }
    if {[llength $side] < 2} {
      continue
    }
    incr side_count
    set side_net [odb::dbNet_create $block "eco_side_net_$side_count"]
    set buffer [odb::dbInst_create $block $side_master "eco_side_$side_count"]
    foreach iterm $side {
      $iterm disconnect
      $iterm connect $side_net
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $side_net
      }
    }
    lappend added $buffer
    lappend side_buffers $buffer
    dict set touched $name 1
    dict set touched [$side_net getName] 1
    note "side buffer eco_side_$side_count on $name for [llength $side] of its [llength $iterms] new readers"
  }
  note "$side_count side buffers, [llength $added] cells added in all"
}

# First places: the middle of the drivers of each new cell's inputs and the readers of its
# outputs, a few rounds so that chains of new cells settle between their ends. The other
# readers of an input net do not count, since a net such as the port's accept reaches far
# across the spine and would pull the cell away from its source.
proc centre {inst placed} {
  # A side buffer is there to keep its readers' load off the base net, so it stands at that
  # net's driver, and its own net takes the long wire.
  if {[lsearch -exact $::side_buffers $inst] >= 0} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            lassign [$other getAvgXY] ok x y
            return [list $x $y]
          }
        }
      }
    }
  }
  set xs {}
  set ys {}
  set base_xs {}
  set base_ys {}
  set feeds_base 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set reading [$iterm isInputSignal]
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$reading ? ![$other isOutputSignal] : ![$other isInputSignal]} {
        continue
      }
      if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
        lassign [$other getAvgXY] ok x y
        if {$ok} {
          lappend xs $x
          lappend ys $y
          if {[dict exists $::origin [$neighbour getName]]} {
            lappend base_xs $x
            lappend base_ys $y
            if {!$reading} {
              set feeds_base 1
            }
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {([$bterm getIoType] eq "INPUT") != $reading} {
        continue
      }
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }

  # A new cell that drives base cells sits on a path of the base, which was timed without
  # it, so it goes between that path's cells and not toward the patch's own logic.
  if {$feeds_base} {
    set xs $base_xs
    set ys $base_ys
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc place_new {} {
  set placed $::origin
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $::added {
      set place [centre $inst $placed]
      if {$place ne {}} {
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] $place
      }
    }
  }
}
place_new

# Taps on the base's buffered copies, where ECO_TAP_COPIES is set. The base's repair buffers
# carry many a net across the die as a chain of copies, and a new reader on the net's first
# copy hangs its wire on the driver of a base path: at the top, a credit flop read by a new
# gate 40 um away got 8 fF more and made its path to a request register 61 ps slower. Each
# new cell's input on such a net moves to the copy whose driver stands nearest to it. A copy
# is the output of a base cell whose master is a plain buffer, so it carries the same value
# one buffer later, which only adds delay ahead of the new cell. The new cells are then
# placed again, toward their taps.
proc buffered_copies {net} {
  set copies [list $net]
  for {set i 0} {$i < [llength $copies]} {incr i} {
    foreach iterm [[lindex $copies $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![dict exists $::origin [$inst getName]] ||
          ![string match BUFx* [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        set copy [$out getNet]
        if {[$out isOutputSignal] && $copy ne "NULL" && [$copy getSigType] ni {POWER GROUND CLOCK}} {
          lappend copies $copy
        }
      }
    }
  }
  return $copies
}

proc copy_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set taps 0
if {[info exists ::env(ECO_TAP_COPIES)]} {
  foreach inst $added {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set driver [copy_driver $net]
      if {$driver eq "NULL" || ![dict exists $origin [[$driver getInst] getName]]} {
        continue
      }
      set best $net
      set best_distance {}
      foreach copy [buffered_copies $net] {
        lassign [[copy_driver $copy] getAvgXY] ok cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        dict set touched [$net getName] 1
        dict set touched [$best getName] 1
        incr taps
        note "tap [$inst getName]/[[$iterm getMTerm] getName] moved from [$net getName] to its copy [$best getName]"
      }
    }
  }
  note "$taps inputs of new cells moved to a buffered copy of their net"
  if {$taps > 0} {
    place_new
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    utl::error FLW 965 "[$inst getName] connects to nothing placed"
  }
}

# New cells stay above ECO_MIN_Y (um), where set. Along the top's south edge the pin field
# and its port buffers fill the routing, and new cells there made the router detour port
# nets of the base, which then broke the slew limit.
if {[info exists ::env(ECO_MIN_Y)]} {
  set floor [ord::microns_to_dbu $::env(ECO_MIN_Y)]
  foreach inst $added {
    lassign [$inst getLocation] x y
    if {$y < $floor} {
      $inst setLocation $x $floor
    }
  }
}

# Legalize the new cells alone
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::fresh [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set fresh {}
foreach inst $added {
  dict set fresh [$inst getName] 1
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# New cells keep a site free on each side, so that a large patch does not pack its pins
# closer than the router can reach them
set_placement_padding -instances $added -left 1 -right 1
legalize

# Clock tree leaves: the port or clock gate each flop's clock comes from
proc clock_root {net} {
  if {[dict exists $::roots [$net getName]]} {
    return [dict get $::roots [$net getName]]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set root [$driver getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet]]
        }
      }
    }
  }
  set root [string map {\\ {}} $root]
  dict set ::roots [$net getName] $root
  return $root
}

set roots {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $fresh [$inst getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    lappend scan_flops [list $inst [clock_root $clock]]
  }
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The nearest flop of the same clock whose scan input is driven, so that it stands in a
# chain. A new flop goes in ahead of it, which keeps the new flop's output wire short. A
# leaf that has taken three new flops counts 10 um farther for each one more, because six
# flops on one leaf delayed it by 19 ps and broke hold at its other flops, while a wider
# spread gave long clock and scan wires.
set leaf_load {}
set leaf_penalty [ord::microns_to_dbu 10]

proc chain_neighbour {inst clock} {
  set best {}
  foreach entry $::scan_flops {
    lassign $entry flop root
    if {$root ne $clock} {
      continue
    }
    set chain [[$flop findITerm SI] getNet]
    if {$chain eq "NULL"} {
      continue
    }
    set driven [expr {[llength [$chain getBTerms]] > 0}]
    foreach iterm [$chain getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      }
    }
    if {!$driven} {
      continue
    }
    set leaf [[[$flop findITerm CLK] getNet] getName]
    set added [expr {[dict exists $::leaf_load $leaf] ? [dict get $::leaf_load $leaf] : 0}]
    set cost [expr {[distance $inst $flop] + max(0, $added - 2) * $::leaf_penalty}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $flop [distance $inst $flop]]
    }
  }
  return $best
}

foreach entry $flops {
  lassign $entry inst clock
  set best [chain_neighbour $inst $clock]
  if {$best eq {}} {
    utl::error FLW 966 "no flop on $clock beside [$inst getName]"
  }
  lassign $best cost neighbour gap
  dict incr leaf_load [[[$neighbour findITerm CLK] getNet] getName]
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  set scan_input [$neighbour findITerm SI]
  set chain [$scan_input getNet]
  [$inst findITerm SI] connect $chain
  $scan_input disconnect
  set output [[$inst findITerm QN] getNet]
  $scan_input connect $output
  foreach net [list $chain $output] {
    dict set touched [$net getName] 1
  }
  note "flop [$inst getName] on clock leaf [[[$inst findITerm CLK] getNet] getName], scan chain ahead of [$neighbour getName], [format %.1f [ord::dbu_to_microns $gap]] um away"
}

# Nets of moved pins lose their wires, and the router takes them again
global_connect
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
note "[dict size $touched] nets touched, $rerouted of them had wires"

set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_arguments

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_arguments
}

# Fill again
filler_placement $fill_masters
check_placement -verbose
global_connect

# Moves of the base's own cells
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $origin $name] && [dict get $origin $name] ne [$inst getLocation]} {
    incr moved
  }
}
note "cells moved: $moved"

estimate_parasitics -global_routing
note "on global routes: [slack_line]"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
close $report
