# Timing repair after the clock tree, with port budgets that follow the tree
#
# The flow's own repair would keep the port delays of the constraints as read before the
# tree, which count from the ideal clock edge. Reading them again once the tree stands
# moves every port delay to the registers' mean clock arrival, as sign-off times it.

set ::clock_tree_built 1
read_sdc $::env(ATU_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
