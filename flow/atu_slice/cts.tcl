# Timing repair after the clock tree, with port budgets that follow the tree
#
# The flow's own repair after the tree would use the constraints as written before it, whose
# port delays count from the ideal clock edge. Reading the constraints again once the tree
# is built moves every port delay to the registers' mean clock arrival, as sign-off times it.

# Chains by clock branch first, so that hold repair sees the scan paths that stay
source [file join [file dirname [info script]] scan_branches.tcl]

set ::clock_tree_built 1
read_sdc $::env(ATU_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
