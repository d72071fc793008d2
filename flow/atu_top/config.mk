# Layout settings of atu_top for the stock flow. Paths are relative to the repository root,
# where make runs.

export DESIGN_NAME     = atu_top
export DESIGN_NICKNAME = atu_top
export PLATFORM        = asap7

TOP_FLOW  = flow/atu_top
TOP_VIEWS = build/atu_top/views

# Netlist and constraints from synthesis
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE      = constraints/atu_top_func.sdc

# Libraries: all three thresholds at the slow and fast corners, and the slice's views for
# each corner
export ASAP7_USE_VT      = RVT LVT SLVT
export CORNER            = WC
export ADDITIONAL_LEFS   = $(abspath $(TOP_VIEWS)/atu_slice.lef)
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(abspath $(TOP_VIEWS)/atu_slice_slow.lib)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(abspath $(TOP_VIEWS)/atu_slice_fast.lib)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(abspath $(TOP_VIEWS)/atu_slice_typical.lib)
export ADDITIONAL_LIBS   = $(abspath $(TOP_VIEWS)/atu_slice_slow.lib)

# Floorplan margins in um: side margins, channels between slice columns, port buffer rows
# along the south edge, the spine between the slice rows and a margin along the north edge
export TOP_SIDE_MARGIN  = 6
export TOP_CHANNEL      = 12
export TOP_SOUTH_ROWS   = 5
export TOP_SPINE        = 49
export TOP_NORTH_MARGIN = 5
export TOP_CORE_INSET   = 0.54

# The outline follows the slice's size: four columns and three channels across, two rows
# and the spine up, rounded up to whole sites and rows.
TOP_OUTLINE := $(shell awk -v side=$(TOP_SIDE_MARGIN) -v channel=$(TOP_CHANNEL) \
	-v south=$(TOP_SOUTH_ROWS) -v spine=$(TOP_SPINE) -v north=$(TOP_NORTH_MARGIN) \
	'$$1 == "SIZE" { \
	  width = 4 * $$2 + 3 * channel + 2 * side; \
	  height = south + 2 * $$4 + spine + north; \
	  printf "%.3f %.3f", 0.054 * int(width / 0.054 + 0.999), 0.27 * int(height / 0.27 + 0.999); \
	  exit }' $(TOP_VIEWS)/atu_slice.lef 2>/dev/null)
export DIE_AREA  = 0 0 $(TOP_OUTLINE)
export CORE_AREA = $(TOP_CORE_INSET) $(TOP_CORE_INSET) \
	$(shell echo $(TOP_OUTLINE) | awk '{ printf "%.3f %.3f", $$1 - $(TOP_CORE_INSET), $$2 - $(TOP_CORE_INSET) }')

# Slices, crossbar regions, rows, taps, pins and grid
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/slices.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/crossbar_regions.tcl
export MACRO_PLACE_HALO     = 1.0 1.0
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
export TAPCELL_TCL          = $(TOP_FLOW)/tapcell.tcl
export IO_CONSTRAINTS       = $(TOP_FLOW)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pin_tracks.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M7
export PDN_TCL              = $(TOP_FLOW)/pdn.tcl

# Scan: swap in scan flops once the floorplan stands, then stitch again by place
export POST_FLOORPLAN_TCL            = $(TOP_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl

# Lane port buffers in the spine, north of their pins
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/port_buffers.tcl

# Repair margins. Between the slice rows the nets from the spine to the south port rows
# run about 90 um with no row to buffer in, and on the first routed top seven of them,
# repaired on global-route estimates, reached 380 to 415 ps of slew at SS after
# extraction against the 320 ps limit. Repair aims 40% below the limit to cover that.
export SLEW_MARGIN = 40
export CAP_MARGIN  = 20

# Placement
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1

# Clock tree: our own trunk to a tap for each slice column, trees only below the taps, and
# repair after the tree with the constraints read again, as at the slice
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_trunk.tcl
export ATU_SDC_FILE           = $(abspath $(SDC_FILE))
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN      = 20
export POST_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/grt_hold.tcl

# Repair aims 40 ps past the setup target: the credit ECO's gates and flops join the lane
# inputs' and the grant's paths later and cannot be repaired then.
export SETUP_SLACK_MARGIN = 40

# Final report, and the GDS with the slice's own layout. The register files have no layout
# in the kit, so their cells stay empty.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
export ADDITIONAL_GDS       = $(SLICE_GDS)
export GDS_ALLOW_EMPTY      = fake.*

# Routing layers. M8 and M9 carry only the grid.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
