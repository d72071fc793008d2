# Setup repair on placement parasitics, ahead of the clock tree
#
# The stock flow repairs setup before the tree only at the floorplan, by wire-load models,
# which this slice turns off (REMOVE_ABC_BUFFERS). Hold waits for the tree.

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
