# Timing repair after the clock tree, with port budgets that follow the tree
#
# The flow's own repair would keep the port delays of the constraints as read before the
# tree, which count from the ideal clock edge. Reading them again once the tree stands
# moves every port delay to the registers' mean clock arrival, as sign-off times it.

set ::clock_tree_built 1
read_sdc $::env(ATU_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Gated branches onto the free flops
#
# The tree builder balances no branch behind a clock gate against the rest, so each gate's
# clock input gets delay buffers until the mean arrival of its flops meets that of the free
# flops (those behind no gate), which the slices' flops match.
set block [ord::get_db_block]
set delay_cell BUFx2_ASAP7_75t_R

proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[gated_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set sinks [gated_sinks [[$inst findITerm GCLK] getNet]]
    dict set gates [$inst getName] $sinks
    foreach sink $sinks {
      dict set gated [get_full_name [get_pins $sink]] 1
    }
  }
}

set free {}
foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![dict exists $gated $name] && ![[$inst getMaster] isBlock]} {
    lappend free $name
  }
}
set target [mean_arrival $free]
utl::info FLW 970 "[llength $free] free flops, mean clock arrival [format %.1f $target] ps"

set inserted 0
dict for {gate sinks} $gates {
  set inst [$block findInst $gate]
  set location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
  set before [mean_arrival $sinks]
  set mean $before
  set step 20.0
  set count 0
  while {$count < 16} {
    # a buffer goes in only while it brings the mean closer to the target
    if {$target - $mean <= $step / 2} {
      break
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins "$gate/CLK"] \
      -buffer_name "clock_gate_delay_buffer_$inserted" -net_name "clock_gate_delay_$inserted" -location $location
    incr inserted
    incr count
    estimate_parasitics -placement
    set previous $mean
    set mean [mean_arrival $sinks]
    set step [expr {$mean - $previous}]
  }
  utl::info FLW 971 "$gate: [llength $sinks] flops, $count delay buffers, mean arrival\
    [format %.1f $before] -> [format %.1f $mean] ps"
}
utl::info FLW 972 "$inserted delay buffers in front of [dict size $gates] clock gates"

# Hold budgets of the core inputs at the fast corner
source [file join [file dirname [info script]] hold_reference.tcl]
set_input_hold_reference "clock tree"

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
