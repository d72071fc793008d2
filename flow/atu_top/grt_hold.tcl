# Hold repair of the core inputs on the global routes
#
# The tree stage picks the inputs' hold reference from placement parasitics. On global
# routes the request port's gated branches can come out well after the fast corner's mean
# (on one layout 45 ps after it at FF, with the reference in one of them), and sign-off
# then failed input paths into the beat registers by 4.3 ps that the repair had passed.
# The constraints are read again on the global routes, which moves every port budget to
# the registers' mean arrival there, the reference is picked again, and hold is repaired
# to the same margin before the guides go to the detailed router.
set ::clock_tree_built 1
read_sdc $::env(ATU_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source [file join [file dirname [info script]] hold_reference.tcl]
set_input_hold_reference "global route"

global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
