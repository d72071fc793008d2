# Layout settings of atu_slice for the stock flow. Paths are relative to the repository root,
# where make runs.

export DESIGN_NAME     = atu_slice
export DESIGN_NICKNAME = atu_slice
export PLATFORM        = asap7

SLICE_FLOW = flow/atu_slice

# Netlist and constraints from synthesis
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE      = constraints/atu_slice_func.sdc

# Libraries: all three thresholds, timed at the slow and fast corners. The register file
# has one typical view, which serves both, and its LEF is the run-time copy whose supply
# rails stay clear of the pins (flow/kit/fakeregfile_lef.py).
export ASAP7_USE_VT     = RVT LVT SLVT
export CORNER           = WC
export ADDITIONAL_LEFS  = $(abspath build/kit/fakeregfile_128x64.lef)
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# Floorplan: the outline of the RTL freeze, which a 1.4:1 core at 46% of cells and macros
# gave, with a thin margin for the pins. It is fixed here because the window's clock gates
# added 11 um2 of cells, and sizing by utilization then grew the die past the 10,610 um2
# that the specification allows.
export DIE_AREA  = 0 0 121.68 87.188
export CORE_AREA = 0.54 0.54 121.14 86.648

# The floorplan step would otherwise repair timing before placement, by wire-load models that
# put the synthesized netlist 61 ns short, and swap most cells' thresholds for nothing. The
# buffers it removes instead go at timing-driven placement anyway.
export REMOVE_ABC_BUFFERS = 1

# Macros, taps, pins and grid
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 1.0 1.0
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export IO_CONSTRAINTS      = $(SLICE_FLOW)/pins.tcl
export PDN_TCL             = $(SLICE_FLOW)/pdn.tcl
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# Scan: swap in scan flops once the floorplan stands, then stitch again by place
export POST_FLOORPLAN_TCL            = $(SLICE_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW)/scan_stitch.tcl

# Placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL  = $(SLICE_FLOW)/place_repair.tcl

# Clock tree: the flow's repair after the tree is replaced by one that reads the
# constraints again (cts.tcl), under a variable of our own since SDC_FILE is gone by then
export ATU_SDC_FILE           = $(abspath $(SDC_FILE))
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SLICE_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN      = 20

# Repair aims 30 ps past the setup target, so the signed-zero ECO on the quad tree's leaves
# and the layout's spread between runs keep the slice met at 950 MHz.
export SETUP_SLACK_MARGIN = 30

# The sort window's 48 clock gates sit one cell deeper than the free registers. Left to
# itself the tree builder spent 37 ps of skew on them, against the slice's 40 ps budget.
export CTS_ARGS = -max_skew 15

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
