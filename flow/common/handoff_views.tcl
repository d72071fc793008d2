# Hand-off views of one routed level at one corner: its Liberty, and its LEF with the slow one
#
# Each corner is written in a session of its own, because with several corners loaded every
# view gets the slow corner's clock to output. The constraints are the hand-off SDC of this
# corner without its driving cells, since the timing model would otherwise count the port
# driver into every arc.

set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(OUTPUT_DIR)

define_corners $corner
foreach library $::env(LIBERTY) {
  read_liberty -corner $corner $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
uplevel #0 $constraints

# The tree's own latency stays in the model, and the source latency belongs to the level above.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $out/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
