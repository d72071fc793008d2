# Provisional views of the slice for the top: its LEF, and its Liberty at one corner
#
# They come from the slice's newest placed or routed database, so the top can go ahead
# while the slice is still being closed. Before the slice's clock tree stands the clock is
# ideal, and the Liberty then has no insertion delay inside the slice. Each corner is
# written in a session of its own, because with several corners loaded every view gets
# the slow corner's clock to output. The constraints are read without their driving cells,
# which the timing model would otherwise count into every arc.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set out $::env(VIEWS_DIR)
set database $::env(SLICE_DATABASE)
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

set stage [string index [file tail $database] 0]
set clock_tree [expr {$stage >= 4}]

set file [open $::env(SLICE_SDC_FILE)]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set ::clock_tree_built $clock_tree
uplevel #0 $constraints

set parasitics [file rootname $database].spef
if {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# The tree's own latency stays in the model; the source latency belongs to the top.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $out/atu_slice_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/atu_slice.lef
}
