# Setup and hold of atu_top with every slice timed flat from its own cells and parasitics

set start [clock seconds]
set run "atu_top flat $::env(MODE) $::env(CORNER) at $::env(ATU_CLK_PERIOD_PS) ps"

foreach library $::env(LIBERTY) {
  read_liberty $library
}

# Placement estimate of the top's own nets
#
# The top's database holds the slice as an abstract, so its nets are estimated there and
# written to a SPEF that the flat run reads in place of an extracted one. The constraints
# go in first because clock nets and constant nets are estimated differently.
if {[info exists ::env(ESTIMATE_SPEF)]} {
  read_db $::env(TOP_DATABASE)
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
  exit
}

# Netlists of both levels
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
if {![link_design atu_top]} {
  puts "$run: the netlists do not link"
  exit 1
}

set slices [lmap cell [get_cells -filter "ref_name == atu_slice" *] {get_full_name $cell}]
if {[llength $slices] == 0} {
  puts "$run: no atu_slice instance in the top's netlist"
  exit 1
}

# Parasitics
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
read_spef $::env(TOP_SPEF)
if {[info exists ::env(TOP_ESTIMATED)]} {
  puts "$run: the top's own nets are estimated from the placement of $::env(TOP_ESTIMATED), not extracted"
}

# Constraints, as the flow reads them after the clock tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Overrides the constraints' setup uncertainty, to show that the check can fail.
if {[info exists ::env(SETUP_UNCERTAINTY)]} {
  set_clock_uncertainty -setup $::env(SETUP_UNCERTAINTY) [all_clocks]
  puts "$run: setup uncertainty set to $::env(SETUP_UNCERTAINTY) ps on every clock"
}

set report [open $::env(REPORT) w]
puts $report "$run"
puts $report "top netlist $::env(TOP_NETLIST), slice netlist $::env(SLICE_NETLIST)"
puts $report "constraints $::env(SDC_FILE)"
puts $report "slices [llength $slices], each with $::env(SLICE_SPEF)"
puts $report "top parasitics $::env(TOP_SPEF)"
close $report

# Annotation
#
# A driver whose net has no other pin (an unused adder carry, say) is never extracted, so
# such drivers are counted apart and do not fail the check. Drivers are listed one space
# in, and any further indented lines below one name its loads that lack parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set slice_missing {}
set slice_unloaded 0
set top_missing 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[lindex [split $name /] 0] ni $slices} {
    incr top_missing
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [llength [get_pins -of_objects [get_nets -of_objects $pin]]] <= 1} {
    incr slice_unloaded
  } else {
    lappend slice_missing $name
  }
}

set report [open $::env(REPORT) a]
puts $report "\n== Parasitic annotation\n"
puts $report $annotation
puts $report "slice drivers without parasitics: [llength $slice_missing]"
foreach name $slice_missing {
  puts $report "  $name"
}
puts $report "slice drivers of unloaded nets, left out: $slice_unloaded"
puts $report "top drivers without parasitics, constant and unloaded nets included: $top_missing"
close $report
puts "$run: slice drivers without parasitics [llength $slice_missing] ($slice_unloaded more drive\
  unloaded nets), top drivers without parasitics $top_missing"

# Setup and hold
proc level {pin} {
  set name [get_full_name $pin]
  if {[lindex [split $name /] 0] in $::slices} {
    return slice
  }
  if {[get_ports -quiet $name] ne ""} {
    return port
  }
  return top
}

proc side {title delay} {
  set worst [worst_slack -$delay]
  set failing [sta::endpoint_violation_count $delay]
  set report [open $::env(REPORT) a]
  puts $report "\n== $title\n"
  puts $report [format "worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" \
    $worst [total_negative_slack -$delay] $failing]

  # Failing endpoints by the levels that their worst path starts and ends in
  set kinds {}
  set from_ports 0
  if {$failing > 0} {
    foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count $failing \
                   -endpoint_path_count 1] {
      set from [level [get_property $end startpoint]]
      dict incr kinds "$from to [level [get_property $end endpoint]]"
      if {$from eq "port"} {
        incr from_ports
      }
    }
  }
  dict for {kind count} $kinds {
    puts $report [format "  %-16s %6d" $kind $count]
  }

  puts $report "\n== $title paths\n"
  close $report
  report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
  return [list $worst $failing $from_ports]
}

lassign [side Setup max] setup setup_failing setup_ports
lassign [side Hold min] hold hold_failing hold_ports

# An unconstrained design reports a huge slack, which must not pass.
set verdict PASS
if {abs($setup) > 1e9 || abs($hold) > 1e9} {
  puts "$run: no constrained endpoint"
  set verdict FAIL
}
if {$setup < 0 || $hold < 0 || [llength $slice_missing] > 0} {
  set verdict FAIL
}

set note [expr {[info exists ::env(TOP_ESTIMATED)] ? ", top nets estimated" : ""}]
puts [format "%s: setup WNS %.1f ps (%d failing, %d from ports), hold WNS %.1f ps (%d failing, %d from ports) %s, %d s%s" \
  $run $setup $setup_failing $setup_ports $hold $hold_failing $hold_ports $verdict \
  [expr {[clock seconds] - $start}] $note]
if {$verdict ne "PASS"} {
  exit 1
}
