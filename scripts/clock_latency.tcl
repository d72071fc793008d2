# Clock insertion delay and skew of clk at every flop of one level, held to their limits

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)

# The constraints are read without their port drivers, so the clock starts as an ideal edge
# at the pin, as in the slice's timing views.
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set ::clock_tree_built 1
uplevel #0 $constraints

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Insertion delay is a property of the tree, so the derates for on-chip variation stay out.
unset_timing_derate

# Arrivals at the flops, and at the clock pins of hardened blocks
set flops {}
set blocks {}
foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
  set arrival [get_property $pin arrival_max_rise]
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend blocks $arrival
  } else {
    lappend flops $arrival
  }
}

set corner $::env(CORNER)
set level [[ord::get_db_block] getName]
set earliest [tcl::mathfunc::min {*}$flops]
set latest [tcl::mathfunc::max {*}$flops]
puts [format "%s %s: %d flops of the level, insertion %.1f to %.1f ps, skew %.1f ps" \
  $level $corner [llength $flops] $earliest $latest [expr {$latest - $earliest}]]

# A slice's flops see the arrival at its pin plus the slice's own insertion, taken from its
# own run.
if {[info exists ::env(SLICE_CLOCK)] && [llength $blocks] > 0} {
  set file [open $::env(SLICE_CLOCK)]
  lassign [read $file] slice_earliest slice_latest
  close $file
  set pin_earliest [tcl::mathfunc::min {*}$blocks]
  set pin_latest [tcl::mathfunc::max {*}$blocks]
  puts [format "%s %s: %d slice clk pins at %.1f to %.1f ps, spread %.1f ps" \
    $level $corner [llength $blocks] $pin_earliest $pin_latest [expr {$pin_latest - $pin_earliest}]]
  puts [format "%s %s: slice flops at %.1f to %.1f ps (slice's own insertion %.1f to %.1f ps)" \
    $level $corner [expr {$pin_earliest + $slice_earliest}] [expr {$pin_latest + $slice_latest}] \
    $slice_earliest $slice_latest]
  set earliest [expr {min($earliest, $pin_earliest + $slice_earliest)}]
  set latest [expr {max($latest, $pin_latest + $slice_latest)}]
}

set skew [expr {$latest - $earliest}]
set verdict [expr {$latest <= $::env(INSERTION_LIMIT) && $skew <= $::env(SKEW_LIMIT) ? "PASS" : "FAIL"}]
puts [format "%s %s: every flop, insertion %.1f to %.1f ps (limit %s), skew %.1f ps (limit %s) %s" \
  $level $corner $earliest $latest $::env(INSERTION_LIMIT) $skew $::env(SKEW_LIMIT) $verdict]

if {[info exists ::env(RESULT)]} {
  set file [open $::env(RESULT) w]
  puts $file [format "%.1f %.1f" $earliest $latest]
  close $file
}
if {$verdict ne "PASS"} {
  exit 1
}
