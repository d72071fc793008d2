# Top build stages, each into build/atu_top, after synth-top and beside the slice's stages
# of flow.mk. As there, a stage reruns when the content of one of its inputs changes.

TOP_LAYOUT  := $(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_LAYOUT)/results/asap7/atu_top/base
TOP_CONFIG  := flow/atu_top/config.mk
TOP_FLOW    := flow/atu_top
TOP_VIEWS   := $(TOP_BUILD)/views

TOP_LAYOUT_VARIABLES = SYNTH_NETLIST_FILES=$(abspath $(TOP_SYNTH)/atu_top.v) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*'

.PHONY: slice-abstract-top floorplan-top place-top cts-top route-top final-top

# Provisional slice views from the slice's newest placed or routed database, so the top
# can start before the slice is routed. The database is copied first, because the slice
# flow may write it again at any time. While the slice flow has no such database (it
# starts each floorplan afresh), the views stay as they are.
SLICE_STAGES   = $(addprefix $(SLICE_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)
SLICE_DATABASE = $(firstword $(shell ls -t $(SLICE_STAGES) 2>/dev/null))
SLICE_VIEW_VARIABLES = $(SLICE_LAYOUT_VARIABLES) RUN_SCRIPT=$(abspath $(TOP_FLOW)/slice_views.tcl) \
	VIEWS_DIR=$(abspath $(TOP_VIEWS)) SLICE_DATABASE=$(abspath $(TOP_VIEWS)/$(notdir $(SLICE_DATABASE))) \
	SLICE_SDC_FILE=$(abspath $(SLICE_SDC))

$(TOP_BUILD)/views.sha256: $(SLICE_DATABASE) $(SLICE_SDC) $(TOP_FLOW)/slice_views.tcl FORCE
	$(if $(SLICE_DATABASE),$(update-stamp),@test -f $@ || { echo "no placed slice database in $(SLICE_RESULTS)"; exit 1; })

$(TOP_VIEWS)/atu_slice.lef: $(TOP_BUILD)/views.sha256
	rm -rf $(TOP_VIEWS)
	mkdir -p $(TOP_VIEWS)
	cp $(SLICE_DATABASE) $(TOP_VIEWS)/
	if [ -f $(basename $(SLICE_DATABASE)).spef ]; then cp $(basename $(SLICE_DATABASE)).spef $(TOP_VIEWS)/; fi
	$(call run-layout,$(SLICE_CONFIG),$(TOP_BUILD)/slice_views,run,$(SLICE_VIEW_VARIABLES) CORNERS=fast)
	$(call run-layout,$(SLICE_CONFIG),$(TOP_BUILD)/slice_views,run,$(SLICE_VIEW_VARIABLES) CORNERS=typical)
	$(call run-layout,$(SLICE_CONFIG),$(TOP_BUILD)/slice_views,run,$(SLICE_VIEW_VARIABLES) CORNERS=slow)
	echo "$(notdir $(SLICE_DATABASE))" > $(TOP_VIEWS)/source.txt

slice-abstract-top: $(TOP_VIEWS)/atu_slice.lef

# Floorplan: scan flops, slices, rows and taps, grid and pins
TOP_FLOORPLAN_INPUTS = $(TOP_CONFIG) $(TOP_SDC) flow/atu_slice/scan_chains.tcl \
	$(addprefix $(TOP_FLOW)/,outline.tcl slices.tcl crossbar_regions.tcl tapcell.tcl pins.tcl \
	pdn.tcl scan_chains.tcl scan_swap.tcl export.tcl)

$(TOP_BUILD)/floorplan.sha256: $(TOP_SYNTH)/atu_top.v $(TOP_VIEWS)/atu_slice.lef $(TOP_FLOORPLAN_INPUTS) FORCE
	$(update-stamp)

$(TOP_BUILD)/2_floorplan.def: $(TOP_BUILD)/floorplan.sha256
	rm -rf $(TOP_LAYOUT)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYNTH)/atu_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call run-layout,$(TOP_CONFIG),$(TOP_LAYOUT),do-1_synth do-floorplan,$(TOP_LAYOUT_VARIABLES))
	$(call run-layout,$(TOP_CONFIG),$(TOP_LAYOUT),run,$(TOP_LAYOUT_VARIABLES) \
	  RUN_SCRIPT=$(abspath $(TOP_FLOW)/export.tcl) STAGE=2_floorplan EXPORT_DIR=$(abspath $(TOP_BUILD)))

floorplan-top: $(TOP_BUILD)/2_floorplan.def

# Placement: first global placement, scan stitching by place, pins, timing-driven global
# placement, repair and legalization
TOP_PLACE_INPUTS = $(TOP_CONFIG) $(addprefix $(TOP_FLOW)/,scan_chains.tcl scan_stitch.tcl pin_tracks.tcl \
	port_buffers.tcl export.tcl image.tcl)

# The floorplan's stamp counts too: pin constraints live in the database, not in the DEF.
$(TOP_BUILD)/place.sha256: $(TOP_BUILD)/2_floorplan.def $(TOP_BUILD)/floorplan.sha256 $(TOP_PLACE_INPUTS) FORCE
	$(update-stamp)

$(TOP_BUILD)/3_place.def: $(TOP_BUILD)/place.sha256
	rm -f $(TOP_RESULTS)/3_*
	$(call run-layout,$(TOP_CONFIG),$(TOP_LAYOUT),do-place,$(TOP_LAYOUT_VARIABLES))
	$(call run-layout,$(TOP_CONFIG),$(TOP_LAYOUT),run,$(TOP_LAYOUT_VARIABLES) \
	  RUN_SCRIPT=$(abspath $(TOP_FLOW)/export.tcl) STAGE=3_place EXPORT_DIR=$(abspath $(TOP_BUILD)))
	DEF_FILE=$@ SLICE_LEF=$(TOP_VIEWS)/atu_slice.lef IMAGE_FILE=$(TOP_BUILD)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/3_place.image.log 2>&1

place-top: $(TOP_BUILD)/3_place.def

# Clock trunk, trees below its taps, and the repair after them
TOP_CTS_INPUTS = $(TOP_CONFIG) $(TOP_SDC) $(addprefix $(TOP_FLOW)/,outline.tcl clock_trunk.tcl cts.tcl hold_reference.tcl export.tcl)

$(TOP_BUILD)/cts.sha256: $(TOP_BUILD)/3_place.def $(TOP_BUILD)/place.sha256 $(TOP_CTS_INPUTS) FORCE
	$(update-stamp)

$(TOP_BUILD)/4_cts.def: $(TOP_BUILD)/cts.sha256
	rm -f $(TOP_RESULTS)/4_*
	$(call run-layout,$(TOP_CONFIG),$(TOP_LAYOUT),do-cts,$(TOP_LAYOUT_VARIABLES))
	$(call run-layout,$(TOP_CONFIG),$(TOP_LAYOUT),run,$(TOP_LAYOUT_VARIABLES) \
	  RUN_SCRIPT=$(abspath $(TOP_FLOW)/export.tcl) STAGE=4_cts EXPORT_DIR=$(abspath $(TOP_BUILD)))

cts-top: $(TOP_BUILD)/4_cts.def

# Global and detailed routing, with fill cells
TOP_ROUTE_INPUTS = $(TOP_CONFIG) $(addprefix $(TOP_FLOW)/,grt_hold.tcl hold_reference.tcl export.tcl)

$(TOP_BUILD)/route.sha256: $(TOP_BUILD)/4_cts.def $(TOP_BUILD)/cts.sha256 $(TOP_ROUTE_INPUTS) FORCE
	$(update-stamp)

$(TOP_BUILD)/5_route.def: $(TOP_BUILD)/route.sha256
	rm -f $(TOP_RESULTS)/5_*
	$(call run-layout,$(TOP_CONFIG),$(TOP_LAYOUT),do-route,$(TOP_LAYOUT_VARIABLES))
	$(call run-layout,$(TOP_CONFIG),$(TOP_LAYOUT),run,$(TOP_LAYOUT_VARIABLES) \
	  RUN_SCRIPT=$(abspath $(TOP_FLOW)/export.tcl) STAGE=5_route EXPORT_DIR=$(abspath $(TOP_BUILD)))

route-top: $(TOP_BUILD)/5_route.def

# Final database, DEF and GDS with the slice's layout merged in
$(TOP_BUILD)/final.sha256: $(TOP_BUILD)/5_route.def $(TOP_CONFIG) $(TOP_FLOW)/final_report.tcl \
	$(SLICE_BUILD)/6_final.gds FORCE
	$(update-stamp)

$(TOP_BUILD)/6_final.def: $(TOP_BUILD)/final.sha256
	rm -f $(TOP_RESULTS)/6_*
	$(call run-layout,$(TOP_CONFIG),$(TOP_LAYOUT),do-finish do-gds,$(TOP_LAYOUT_VARIABLES) \
	  SLICE_GDS=$(abspath $(SLICE_BUILD)/6_final.gds))
	cp $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/
	DEF_FILE=$@ SLICE_LEF=$(TOP_VIEWS)/atu_slice.lef IMAGE_FILE=$(TOP_BUILD)/6_final.png IMAGE_WIDTH=1400 SHOW_CLOCK=1 \
	  QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/6_final.image.log 2>&1

final-top: $(TOP_BUILD)/6_final.def
