# Read-back of one hand-off SDC: the level's netlist, Liberty and SPEF from the hand-off
# folder, the SDC read once, then setup and hold

set run "$::env(LEVEL) $::env(MODE) $::env(CORNER) $::env(REVISION)"
set sdc $::env(SDC_FILE)
suppress_message STA 1212

# Plain SDC only
#
# Every command must be one that any SDC reader knows, and nothing may refer to a variable
# or source a file, so that the constraints read without the installation they came from.
# A dollar sign inside braces is part of a name (the netlist's flops end in $_DFF_P_).
set commands {
  create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
  set_clock_latency set_clock_transition set_clock_groups set_timing_derate set_case_analysis
  set_driving_cell set_load set_input_transition set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
  set_max_transition set_max_capacitance set_max_fanout set_units
}
set objects {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}
set file [open $sdc]
set text [read $file]
close $file
set unknown {}
set number 0
set command ""
foreach line [split $text "\n"] {
  incr number
  append command $line "\n"
  if {![info complete $command]} continue
  set words [string trim $command]
  set command ""
  if {$words eq "" || [string index $words 0] eq "#"} continue
  regexp {^(\S+)} $words -> first
  set nested [regexp -all -inline {(?:^|\s)\[\s*([^\s\]]+)} $words]
  set inner [lmap {match word} $nested {set word}]
  regsub -all {\{[^{}]*\}} $words {} bare
  if {$first ni $commands || [llength [lmap word $inner {if {$word in $objects} continue; set word}]] > 0 \
        || [string first "\$" $bare] >= 0 || [string first "\{*\}" $words] >= 0} {
    lappend unknown "line $number: $words"
  }
}
if {[llength $unknown] > 0} {
  puts "$run: [llength $unknown] SDC lines are not plain SDC"
  foreach line $unknown {
    puts "  $line"
  }
  exit 1
}

# Design
foreach lef $::env(LEF) {
  read_lef $lef
}
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)

# The log between these two lines holds every message of the SDC's reading, and the
# recipe fails on any warning there.
puts "== reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  puts "$run: $sdc stops: $message"
  exit 1
}
puts "== read $sdc"

set clocks [lmap clock [all_clocks] {get_name $clock}]
set propagated [lmap clock [all_clocks] {if {[get_property $clock is_propagated]} {get_name $clock} else continue}]
if {[llength $propagated] != [llength $clocks]} {
  puts "$run: the clocks are not all propagated ([join $clocks {, }]; propagated: [join $propagated {, }])"
  exit 1
}

# Slack, and that of paths from inputs and to outputs alone
proc port_slack {delay side} {
  set ports [expr {$side eq "from" ? [all_inputs] : [all_outputs]}]
  set paths [find_timing_paths -$side $ports -path_delay $delay]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set verdict PASS
if {abs($setup) > 1e9 || abs($hold) > 1e9} {
  puts "$run: no constrained endpoint"
  set verdict FAIL
}
if {$setup < 0 || $hold < 0} {
  set verdict FAIL
}

# Registers and endpoints
#
# Every register must see a rising edge of its clock, and check_setup must find nothing.
# The kit's clock gate passes no rising edge in this timer while its test enable is held
# at 1, so an SDC that holds the gates open leaves their registers untimed, and that fails.
set registers [all_registers -rise_clock [all_clocks] -clock_pins]
set untimed {}
foreach pin $registers {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e9} {
    lappend untimed [get_full_name $pin]
  }
}
if {[llength $untimed] > 0} {
  set verdict FAIL
}
with_output_to_variable setup_text {check_setup -verbose}
set findings 0
foreach {match count} [regexp -all -inline -line {^Warning: There (?:is|are) (\d+) } $setup_text] {
  incr findings $count
}
if {$findings > 0 || [regexp -line {^(Warning|Error)} $setup_text]} {
  set verdict FAIL
}
set coverage [format ", %d of %d registers timed, %d untimed, %d check_setup findings" \
  [expr {[llength $registers] - [llength $untimed]}] [llength $registers] [llength $untimed] $findings]

set report [open $::env(REPORT) w]
puts $report "$run, $sdc\n"
puts $report "Registers without a rising clock edge: [llength $untimed]"
foreach pin [lrange $untimed 0 19] {
  puts $report "  $pin"
}
if {[llength $untimed] > 20} {
  puts $report "  and [expr {[llength $untimed] - 20}] more"
}
puts $report "check_setup -verbose:"
puts $report [string trimright $setup_text]
puts $report ""
close $report
report_parasitic_annotation >> $::env(REPORT)
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $::env(REPORT)

puts [format "%s: setup WNS %.1f ps (inputs %s, outputs %s), hold WNS %.1f ps (inputs %s, outputs %s)%s %s" \
  $run $setup [port_slack max from] [port_slack max to] $hold [port_slack min from] [port_slack min to] \
  $coverage $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
