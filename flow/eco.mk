# Functional ECO revisions of both levels, each a stage on the routed base database. The
# patched RTL is synthesized like the base, the changed logic is planned against the base's
# final netlist (flow/eco/cone.py), the database is edited, placed and routed again
# (flow/eco/eco.tcl), and the stock flow's final stage writes the revision as it does the
# base's. Stamps hold the content of every input, as in flow.mk, so a new base or patch
# reruns the stages.

ECO_SCRIPTS := flow/eco/cone.py flow/eco/eco.tcl scripts/liberty_cells.py scripts/scan_bench.py
TOP_ECO_SCRIPTS := $(ECO_SCRIPTS) flow/eco/credit_top.py

SLICE_ECO         := build/atu_slice_eco
SLICE_ECO_SYNTH   := $(SLICE_ECO)/synth
SLICE_ECO_LAYOUT  := $(SLICE_ECO)/flow
SLICE_ECO_RESULTS := $(SLICE_ECO_LAYOUT)/results/asap7/atu_slice/base

TOP_ECO         := build/atu_top_eco
TOP_ECO_SYNTH   := $(TOP_ECO)/synth
TOP_ECO_LAYOUT  := $(TOP_ECO)/flow
TOP_ECO_RESULTS := $(TOP_ECO_LAYOUT)/results/asap7/atu_top/base
TOP_ECO_VIEWS   := $(TOP_ECO)/views

# Sources of the patched RTL, as the design descriptions list them in the copy that
# make eco-src patches (flow/eco_src.mk)
eco-files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_ECO_SOURCES := $(call eco-files,designs/atu_slice_eco.json)
TOP_ECO_SOURCES   := $(call eco-files,designs/atu_top_eco.json)

$(sort $(SLICE_ECO_SOURCES) $(TOP_ECO_SOURCES)): $(ECO_SRC)/.stamp

# The plan compares functional mode: scan enable held low, and the scan ports, which the
# layout rewires, left out
ECO_LIBS = $(addprefix --lib ,$(call kit-libs,SS) $(REGFILE_LIB))
ECO_PLAN_OPTIONS = --hold scan_en=0 --skip 'scan_out.*' --limit $(ECO_CELL_LIMIT)

# The [frozen] goal of both ECO configurations: a plan that adds more stops before layout
ECO_CELL_LIMIT ?= 300

.PHONY: eco eco-slice eco-top eco-views-slice check-scan-eco

# A stamp as in flow.mk, which also hashes the base's files in STAMP_BASE. Those are read,
# never made from here, so that an ECO stage leaves the base's build alone.
define eco-stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) $(STAMP_BASE) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

eco: eco-slice eco-top

# Slice: synthesis of the patched RTL, as synth-slice does it
$(SLICE_ECO)/synth.sha256: $(SLICE_ECO_SOURCES) $(SLICE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(update-stamp)

$(SLICE_ECO_SYNTH)/atu_slice.v: $(SLICE_ECO)/synth.sha256
	rm -rf $(SLICE_ECO_SYNTH)
	mkdir -p $(SLICE_ECO_SYNTH)
	$(call run-synth,atu_slice,$(SLICE_SDC),$(SLICE_ECO_SYNTH),$(SLICE_ECO_SOURCES))
	cat $(SLICE_ECO_SYNTH)/thresholds.txt

# Plan against the base's final netlist
$(SLICE_ECO)/plan.sha256: STAMP_BASE = $(SLICE_RESULTS)/6_final.v
$(SLICE_ECO)/plan.sha256: $(SLICE_ECO_SYNTH)/atu_slice.v $(ECO_SCRIPTS) FORCE
	$(eco-stamp)

$(SLICE_ECO)/plan.tcl: $(SLICE_ECO)/plan.sha256
	$(PYTHON) flow/eco/cone.py --base $(SLICE_RESULTS)/6_final.v --new $(SLICE_ECO_SYNTH)/atu_slice.v \
	  $(ECO_LIBS) $(ECO_PLAN_OPTIONS) --plan $@ --summary $(SLICE_ECO)/plan.json > $(SLICE_ECO)/plan.log 2>&1 \
	  || { tail -n 5 $(SLICE_ECO)/plan.log; exit 1; }
	tail -n 1 $(SLICE_ECO)/plan.log

# Edit, place, route and fill; then the flow's final stage and GDS, as for the base
SLICE_ECO_LAYOUT_VARIABLES = $(SLICE_LAYOUT_VARIABLES) SYNTH_NETLIST_FILES=$(abspath $(SLICE_ECO_SYNTH)/atu_slice.v)

$(SLICE_ECO)/layout.sha256: STAMP_BASE = $(SLICE_BUILD)/6_final.def $(SLICE_RESULTS)/6_final.spef
$(SLICE_ECO)/layout.sha256: $(SLICE_ECO)/plan.tcl $(SLICE_CONFIG) $(ECO_SCRIPTS) flow/eco.mk FORCE
	$(eco-stamp)

$(SLICE_ECO)/6_final.def: $(SLICE_ECO)/layout.sha256
	rm -rf $(SLICE_ECO_LAYOUT)
	mkdir -p $(SLICE_ECO_RESULTS)
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_ECO_RESULTS)/5_0_base.odb
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_ECO_RESULTS)/5_0_base.sdc
	cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_ECO_RESULTS)/5_route.sdc
	$(call run-layout,$(SLICE_CONFIG),$(SLICE_ECO_LAYOUT),run,$(SLICE_ECO_LAYOUT_VARIABLES) \
	  RUN_SCRIPT=$(abspath flow/eco/eco.tcl) RUN_LOG_NAME_STEM=5_eco ECO_PLAN=$(abspath $(SLICE_ECO)/plan.tcl) \
	  ECO_REPORT=$(abspath $(SLICE_ECO)/eco_report.txt) BASE_SPEF=$(abspath $(SLICE_RESULTS)/6_final.spef)) \
	  > $(SLICE_ECO)/eco.log 2>&1 || { tail -n 20 $(SLICE_ECO)/eco.log; exit 1; }
	cat $(SLICE_ECO)/eco_report.txt
	$(call run-layout,$(SLICE_CONFIG),$(SLICE_ECO_LAYOUT),do-finish do-gds,$(SLICE_ECO_LAYOUT_VARIABLES)) \
	  > $(SLICE_ECO)/final.log 2>&1 || { tail -n 20 $(SLICE_ECO)/final.log; exit 1; }
	cp $(addprefix $(SLICE_ECO_RESULTS)/6_final.,def gds v) $(SLICE_ECO)/

# Views for the top, one corner a session, with the base's abstract script. The pins are
# frozen, so the LEF must come out as the base's.
$(SLICE_ECO)/views.sha256: $(SLICE_ECO)/6_final.def $(SLICE_CONFIG) $(SLICE_SDC) flow/atu_slice/abstract.tcl FORCE
	$(update-stamp)

$(SLICE_ECO)/atu_slice.lef: $(SLICE_ECO)/views.sha256
	$(foreach corner,fast typical slow,$(call run-layout,$(SLICE_CONFIG),$(SLICE_ECO_LAYOUT),run, \
	  $(SLICE_ECO_LAYOUT_VARIABLES) RUN_SCRIPT=$(abspath flow/atu_slice/abstract.tcl) \
	  EXPORT_DIR=$(abspath $(SLICE_ECO)) CORNERS=$(corner)) > $(SLICE_ECO)/views_$(corner).log 2>&1 &&) true
	cmp $(SLICE_BUILD)/atu_slice.lef $@ || { echo "the ECO slice's LEF differs from the base's"; exit 1; }

eco-views-slice: $(SLICE_ECO)/atu_slice.lef

eco-slice: $(SLICE_ECO)/6_final.def $(SLICE_ECO)/atu_slice.lef

# Top: synthesis with the slice as a black box, as synth-top does it
$(TOP_ECO)/synth.sha256: $(TOP_ECO_SOURCES) $(TOP_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(update-stamp)

$(TOP_ECO_SYNTH)/atu_top.v: $(TOP_ECO)/synth.sha256
	rm -rf $(TOP_ECO_SYNTH)
	mkdir -p $(TOP_ECO_SYNTH)
	$(call run-synth,atu_top,$(TOP_SDC),$(TOP_ECO_SYNTH),$(TOP_ECO_SOURCES),blackbox atu_slice resets "rst_n ring_rst_n")
	cat $(TOP_ECO_SYNTH)/thresholds.txt

# The slices' scan inputs are driven by the chains in the layout and tied low in the RTL
$(TOP_ECO)/plan.sha256: STAMP_BASE = $(TOP_RESULTS)/6_final.v
$(TOP_ECO)/plan.sha256: $(TOP_ECO_SYNTH)/atu_top.v $(SLICE_ECO)/atu_slice.lef $(TOP_ECO_SCRIPTS) FORCE
	$(eco-stamp)

# The credit rule reaches every grant, and copied cones would take in the crossbar's select
# logic, so the top's plan is the gate-level patch that credit_top.py writes, proved like
# cone.py's.
$(TOP_ECO)/plan.tcl: $(TOP_ECO)/plan.sha256
	$(PYTHON) flow/eco/credit_top.py --base $(TOP_RESULTS)/6_final.v --new $(TOP_ECO_SYNTH)/atu_top.v \
	  $(ECO_LIBS) --lib $(SLICE_ECO)/atu_slice_slow.lib $(ECO_PLAN_OPTIONS) --skip 'u_slice[0-9]+/scan_in.*' \
	  --plan $@ --summary $(TOP_ECO)/plan.json > $(TOP_ECO)/plan.log 2>&1 || { tail -n 5 $(TOP_ECO)/plan.log; exit 1; }
	tail -n 1 $(TOP_ECO)/plan.log

# The top's layout reads the ECO slice's views, and its GDS merges the ECO slice's layout
TOP_ECO_LAYOUT_VARIABLES = $(TOP_LAYOUT_VARIABLES) SYNTH_NETLIST_FILES=$(abspath $(TOP_ECO_SYNTH)/atu_top.v) \
	TOP_VIEWS=$(abspath $(TOP_ECO_VIEWS)) ECO_MIN_Y=15 ECO_SIDE_READERS=3 ECO_SIDE_BUFFER=BUFx2_ASAP7_75t_SL \
	ECO_TAP_COPIES=1

$(TOP_ECO)/layout.sha256: STAMP_BASE = $(TOP_BUILD)/6_final.def $(TOP_RESULTS)/6_final.spef \
	$(SLICE_ECO)/6_final.gds $(addprefix $(SLICE_ECO)/atu_slice_,slow.lib typical.lib fast.lib)
$(TOP_ECO)/layout.sha256: $(TOP_ECO)/plan.tcl $(SLICE_ECO)/6_final.def $(SLICE_ECO)/atu_slice.lef $(TOP_CONFIG) flow/eco.mk \
	$(TOP_FLOW)/final_report.tcl $(TOP_ECO_SCRIPTS) FORCE
	$(eco-stamp)

$(TOP_ECO)/6_final.def: $(TOP_ECO)/layout.sha256
	rm -rf $(TOP_ECO_LAYOUT) $(TOP_ECO_VIEWS)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_VIEWS)
	cp $(addprefix $(SLICE_ECO)/atu_slice,.lef _slow.lib _typical.lib _fast.lib) $(TOP_ECO_VIEWS)/
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/5_0_base.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/5_0_base.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(call run-layout,$(TOP_CONFIG),$(TOP_ECO_LAYOUT),run,$(TOP_ECO_LAYOUT_VARIABLES) \
	  RUN_SCRIPT=$(abspath flow/eco/eco.tcl) RUN_LOG_NAME_STEM=5_eco ECO_PLAN=$(abspath $(TOP_ECO)/plan.tcl) \
	  ECO_REPORT=$(abspath $(TOP_ECO)/eco_report.txt) BASE_SPEF=$(abspath $(TOP_RESULTS)/6_final.spef)) \
	  > $(TOP_ECO)/eco.log 2>&1 || { tail -n 20 $(TOP_ECO)/eco.log; exit 1; }
	cat $(TOP_ECO)/eco_report.txt
	$(call run-layout,$(TOP_CONFIG),$(TOP_ECO_LAYOUT),do-finish do-gds,$(TOP_ECO_LAYOUT_VARIABLES) \
	  SLICE_GDS=$(abspath $(SLICE_ECO)/6_final.gds)) > $(TOP_ECO)/final.log 2>&1 || { tail -n 20 $(TOP_ECO)/final.log; exit 1; }
	cp $(addprefix $(TOP_ECO_RESULTS)/6_final.,def gds v) $(TOP_ECO)/
	DEF_FILE=$@ SLICE_LEF=$(TOP_ECO_VIEWS)/atu_slice.lef IMAGE_FILE=$(TOP_ECO)/6_final.png IMAGE_WIDTH=1400 SHOW_CLOCK=1 \
	  QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit $(TOP_FLOW)/image.tcl > $(TOP_ECO)/6_final.image.log 2>&1

eco-top: $(TOP_ECO)/6_final.def

# Scan shift through every chain of the ECO layouts: the project's check, pointed at them
ECO_SCAN_CHECKS := build/eco_check/scan

check-scan-eco:
	$(MAKE) --no-print-directory check-scan-slice CHECKS=$(ECO_SCAN_CHECKS) \
	  SLICE_CHECK_DB=$(SLICE_ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-scan-top CHECKS=$(ECO_SCAN_CHECKS) \
	  SLICE_CHECK_DB=$(SLICE_ECO_RESULTS)/6_final.odb TOP_CHECK_DB=$(TOP_ECO_RESULTS)/6_final.odb
