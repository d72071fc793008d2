# Hand-off views of the routed top: its LEF, and its Liberty at one corner
#
# Each corner is written in a session of its own (CORNERS holds one name), because with
# several corners loaded every view gets the slow corner's clock to output. The constraints
# are read without their driving cells, since the timing model would otherwise count the
# port driver into every arc.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set out $::env(EXPORT_DIR)
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set file [open $::env(ATU_SDC_FILE)]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set ::clock_tree_built 1
uplevel #0 $constraints
set_propagated_clock [all_clocks]

# The tree's own latency stays in the model, and the source latency belongs to the chip.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $out/atu_top_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/atu_top.lef
}
