# Slice build stages, each into build/atu_slice. A stage reruns when the content of one of
# its inputs changes, never for a file's date alone, since a checkout lays every file anew.
# Each stage removes only its own files of the stock flow, so a later stage whose input came
# out the same keeps its database.

include tools/tools.mk

# The core clock's period in ps that the constraints read. The layouts are built for the
# faster grade, 950 MHz, and the 850 MHz grade (1176) signs off on the same layouts; the
# views, hand-off and flat timing set it for each grade themselves.
export ATU_CLK_PERIOD_PS ?= 1052

SLICE_BUILD   := build/atu_slice
SLICE_SYNTH   := $(SLICE_BUILD)/synth
SLICE_LAYOUT  := $(SLICE_BUILD)/flow
SLICE_RESULTS := $(SLICE_LAYOUT)/results/asap7/atu_slice/base
SLICE_CONFIG  := flow/atu_slice/config.mk
SLICE_SDC     := constraints/atu_slice_func.sdc

# Packages first, since the sources form one compilation unit
SLICE_SOURCES ?= $(sort $(wildcard rtl/common/*_pkg.sv)) \
	$(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/slice/*.sv))

# Flops without a scan twin stay out, as do the platform's weak cells and clock gates.
# The platform sets this list itself, so it goes on the command line.
SLICE_LAYOUT_VARIABLES = SYNTH_NETLIST_FILES=$(abspath $(SLICE_SYNTH)/atu_slice.v) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*'

.PHONY: FORCE synth-slice floorplan-slice place-slice cts-slice route-slice final-slice views-slice synth-top
FORCE:

# A stamp holds the SHA-256 of its prerequisites and is rewritten only when that changes.
define update-stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# Run-time copy of the register file's LEF
KIT_LEF := build/kit/fakeregfile_128x64.lef

build/kit/lef.sha256: flow/kit/fakeregfile_lef.py $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef FORCE
	$(update-stamp)

$(KIT_LEF): build/kit/lef.sha256
	python3 flow/kit/fakeregfile_lef.py $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $@

# Synthesis
$(SLICE_BUILD)/synth.sha256: $(SLICE_SOURCES) $(SLICE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(update-stamp)

$(SLICE_SYNTH)/atu_slice.v: $(SLICE_BUILD)/synth.sha256
	rm -rf $(SLICE_SYNTH)
	mkdir -p $(SLICE_SYNTH)
	$(call run-synth,atu_slice,$(SLICE_SDC),$(SLICE_SYNTH),$(SLICE_SOURCES))
	cat $(SLICE_SYNTH)/thresholds.txt

synth-slice: $(SLICE_SYNTH)/atu_slice.v

# Floorplan: scan flops, macros, taps, grid and the clock pin
SLICE_FLOORPLAN_INPUTS = $(SLICE_CONFIG) $(SLICE_SDC) \
	$(addprefix flow/atu_slice/,macros.tcl pins.tcl pdn.tcl scan_swap.tcl scan_chains.tcl export.tcl)

$(SLICE_BUILD)/floorplan.sha256: $(SLICE_SYNTH)/atu_slice.v $(KIT_LEF) $(SLICE_FLOORPLAN_INPUTS) FORCE
	$(update-stamp)

$(SLICE_BUILD)/2_floorplan.def: $(SLICE_BUILD)/floorplan.sha256
	mkdir -p $(SLICE_RESULTS)
	rm -f $(SLICE_RESULTS)/1_* $(SLICE_RESULTS)/2_*
	cp $(SLICE_SYNTH)/atu_slice.v $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call run-layout,$(SLICE_CONFIG),$(SLICE_LAYOUT),do-1_synth do-floorplan,$(SLICE_LAYOUT_VARIABLES))
	$(call run-layout,$(SLICE_CONFIG),$(SLICE_LAYOUT),run,$(SLICE_LAYOUT_VARIABLES) \
	  RUN_SCRIPT=$(abspath flow/atu_slice/export.tcl) STAGE=2_floorplan EXPORT_DIR=$(abspath $(SLICE_BUILD)))

floorplan-slice: $(SLICE_BUILD)/2_floorplan.def

# Placement: first global placement, scan stitching by place, pins, timing-driven global
# placement, repair and legalization
SLICE_PLACE_INPUTS = $(SLICE_CONFIG) $(addprefix flow/atu_slice/,scan_stitch.tcl scan_chains.tcl place_repair.tcl export.tcl image.tcl)

$(SLICE_BUILD)/place.sha256: $(SLICE_BUILD)/2_floorplan.def $(SLICE_PLACE_INPUTS) FORCE
	$(update-stamp)

$(SLICE_BUILD)/3_place.def: $(SLICE_BUILD)/place.sha256
	rm -f $(SLICE_RESULTS)/3_*
	$(call run-layout,$(SLICE_CONFIG),$(SLICE_LAYOUT),do-place,$(SLICE_LAYOUT_VARIABLES))
	$(call run-layout,$(SLICE_CONFIG),$(SLICE_LAYOUT),run,$(SLICE_LAYOUT_VARIABLES) \
	  RUN_SCRIPT=$(abspath flow/atu_slice/export.tcl) STAGE=3_place EXPORT_DIR=$(abspath $(SLICE_BUILD)))
	DEF_FILE=$@ IMAGE_FILE=$(SLICE_BUILD)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit flow/atu_slice/image.tcl > $(SLICE_BUILD)/3_place.image.log 2>&1

place-slice: $(SLICE_BUILD)/3_place.def

# Clock tree and the repair after it
SLICE_CTS_INPUTS = $(SLICE_CONFIG) $(SLICE_SDC) $(addprefix flow/atu_slice/,cts.tcl scan_branches.tcl scan_chains.tcl export.tcl)

$(SLICE_BUILD)/cts.sha256: $(SLICE_BUILD)/3_place.def $(SLICE_CTS_INPUTS) FORCE
	$(update-stamp)

$(SLICE_BUILD)/4_cts.def: $(SLICE_BUILD)/cts.sha256
	rm -f $(SLICE_RESULTS)/4_*
	$(call run-layout,$(SLICE_CONFIG),$(SLICE_LAYOUT),do-cts,$(SLICE_LAYOUT_VARIABLES))
	$(call run-layout,$(SLICE_CONFIG),$(SLICE_LAYOUT),run,$(SLICE_LAYOUT_VARIABLES) \
	  RUN_SCRIPT=$(abspath flow/atu_slice/export.tcl) STAGE=4_cts EXPORT_DIR=$(abspath $(SLICE_BUILD)))

cts-slice: $(SLICE_BUILD)/4_cts.def

# Global and detailed routing, with fill cells
SLICE_ROUTE_INPUTS = $(SLICE_CONFIG) flow/atu_slice/export.tcl

$(SLICE_BUILD)/route.sha256: $(SLICE_BUILD)/4_cts.def $(SLICE_ROUTE_INPUTS) FORCE
	$(update-stamp)

$(SLICE_BUILD)/5_route.def: $(SLICE_BUILD)/route.sha256
	rm -f $(SLICE_RESULTS)/5_*
	$(call run-layout,$(SLICE_CONFIG),$(SLICE_LAYOUT),do-route,$(SLICE_LAYOUT_VARIABLES))
	$(call run-layout,$(SLICE_CONFIG),$(SLICE_LAYOUT),run,$(SLICE_LAYOUT_VARIABLES) \
	  RUN_SCRIPT=$(abspath flow/atu_slice/export.tcl) STAGE=5_route EXPORT_DIR=$(abspath $(SLICE_BUILD)))

route-slice: $(SLICE_BUILD)/5_route.def

# Final database, DEF and GDS, as sign-off reads them
$(SLICE_BUILD)/final.sha256: $(SLICE_BUILD)/5_route.def $(SLICE_CONFIG) FORCE
	$(update-stamp)

$(SLICE_BUILD)/6_final.def: $(SLICE_BUILD)/final.sha256
	rm -f $(SLICE_RESULTS)/6_*
	$(call run-layout,$(SLICE_CONFIG),$(SLICE_LAYOUT),do-finish do-gds,$(SLICE_LAYOUT_VARIABLES))
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.gds $(SLICE_BUILD)/

final-slice: $(SLICE_BUILD)/6_final.def

# Views for the top, one corner a session, the slow one with the LEF
SLICE_ABSTRACT_VARIABLES = $(SLICE_LAYOUT_VARIABLES) RUN_SCRIPT=$(abspath flow/atu_slice/abstract.tcl) \
	EXPORT_DIR=$(abspath $(SLICE_BUILD))

$(SLICE_BUILD)/views.sha256: $(SLICE_BUILD)/6_final.def $(SLICE_CONFIG) $(SLICE_SDC) flow/atu_slice/abstract.tcl FORCE
	$(update-stamp)

$(SLICE_BUILD)/atu_slice.lef: $(SLICE_BUILD)/views.sha256
	$(call run-layout,$(SLICE_CONFIG),$(SLICE_LAYOUT),run,$(SLICE_ABSTRACT_VARIABLES) CORNERS=fast)
	$(call run-layout,$(SLICE_CONFIG),$(SLICE_LAYOUT),run,$(SLICE_ABSTRACT_VARIABLES) CORNERS=typical)
	$(call run-layout,$(SLICE_CONFIG),$(SLICE_LAYOUT),run,$(SLICE_ABSTRACT_VARIABLES) CORNERS=slow)

views-slice: $(SLICE_BUILD)/atu_slice.lef

# Synthesis of the top, with the slice as a black box
TOP_BUILD := build/atu_top
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_SDC   := constraints/atu_top_func.sdc

TOP_SOURCES ?= $(SLICE_SOURCES) $(sort $(wildcard rtl/top/*.sv))

$(TOP_BUILD)/synth.sha256: $(TOP_SOURCES) $(TOP_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(update-stamp)

$(TOP_SYNTH)/atu_top.v: $(TOP_BUILD)/synth.sha256
	rm -rf $(TOP_SYNTH)
	mkdir -p $(TOP_SYNTH)
	$(call run-synth,atu_top,$(TOP_SDC),$(TOP_SYNTH),$(TOP_SOURCES),blackbox atu_slice resets "rst_n ring_rst_n")
	cat $(TOP_SYNTH)/thresholds.txt

synth-top: $(TOP_SYNTH)/atu_top.v
