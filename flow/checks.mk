# Layout checks that sign-off leaves to the project, on the newest stage of each level

include tools/checks.mk

CHECKS        := build/checks
CHECK_THREADS := 4
KIT_NLDM      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
REGFILE_LIB   := $(KIT_NLDM)/fakeregfile_128x64.lib

# $(call kit-libs,SS or FF): the cells' Liberty of every threshold, as the platform lists it
kit-libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_NLDM)/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib))

# Newest stage of each level, the final one once it exists
newest = $(lastword $(wildcard $(addprefix $(1)/,3_place.$(2) 4_cts.$(2) 5_route.$(2) 6_final.$(2))))
SLICE_CHECK_DB  = $(call newest,$(SLICE_RESULTS),odb)
TOP_CHECK_DB    = $(call newest,$(TOP_RESULTS),odb)
SLICE_CHECK_DEF = $(call newest,$(SLICE_BUILD),def)
TOP_CHECK_DEF   = $(call newest,$(TOP_BUILD),def)

.PHONY: check-scan-slice check-scan-slice-fails check-scan-top check-clock-slice \
	check-clock-slice-fails check-clock-top check-vt-slice check-vt-slice-fails check-vt-top

# $(call write-netlist,DATABASE,NETLIST)
write-netlist = test -n "$(1)" || { echo "no layout database to read"; exit 1; }; \
	DATABASE=$(abspath $(1)) NETLIST=$(abspath $(2)) $(PNR) -exit -no_splash -threads $(CHECK_THREADS) \
	  flow/common/write_netlist.tcl > $(2).log 2>&1 || { tail -n 5 $(2).log; exit 1; }

# Scan shift
#
# $(call scan-shift,FOLDER,NETLISTS,CLOCKS): the chains are traced from each scan_out back to
# its scan_in, then the bench shifts patterns through them. A fault in the trace, such as a
# flop on no chain, fails the check even where every chain shifts.
scan-shift = $(PYTHON) scripts/liberty_cells.py $(2) $(addprefix --lib ,$(call kit-libs,SS)) -o $(1)/cells.v && \
	$(PYTHON) scripts/scan_bench.py $(2) $(addprefix --lib ,$(call kit-libs,SS)) $(addprefix --clock ,$(3)) \
	  --period 10 -o $(1)/scan_shift_tb.sv; traced=$$?; \
	printf '%s\n' $(1)/cells.v tb/models/fakeregfile_128x64.sv $(2) $(1)/scan_shift_tb.sv > $(1)/scan.f; \
	$(call run-scan-sim,$(1)/scan.f,$(CHECK_THREADS)) > $(1)/scan.log 2>&1; \
	grep -E '^(chain|SCAN) ' $(1)/scan.log || tail -n 20 $(1)/scan.log; \
	grep -qx 'SCAN PASS' $(1)/scan.log && test $$traced -eq 0

check-scan-slice:
	mkdir -p $(CHECKS)/atu_slice
	@$(call write-netlist,$(SLICE_CHECK_DB),$(CHECKS)/atu_slice/atu_slice.v)
	@$(call scan-shift,$(CHECKS)/atu_slice,$(CHECKS)/atu_slice/atu_slice.v,clk)

# The same check on a copy whose 1000th scan input is moved to scan_en must fail.
check-scan-slice-fails:
	mkdir -p $(CHECKS)/atu_slice_broken
	@$(call write-netlist,$(SLICE_CHECK_DB),$(CHECKS)/atu_slice_broken/atu_slice_good.v)
	awk '/\.SI\(/ && ++count == 1000 { sub(/\.SI\([^)]*\)/, ".SI(scan_en)") } 1' \
	  $(CHECKS)/atu_slice_broken/atu_slice_good.v > $(CHECKS)/atu_slice_broken/atu_slice.v
	@! { $(call scan-shift,$(CHECKS)/atu_slice_broken,$(CHECKS)/atu_slice_broken/atu_slice.v,clk); }

# The top's chains run through the slices, so the slice's netlist goes in beside its own.
check-scan-top:
	mkdir -p $(CHECKS)/atu_top
	@$(call write-netlist,$(TOP_CHECK_DB),$(CHECKS)/atu_top/atu_top.v)
	@$(call write-netlist,$(SLICE_CHECK_DB),$(CHECKS)/atu_top/atu_slice.v)
	@$(call scan-shift,$(CHECKS)/atu_top,$(CHECKS)/atu_top/atu_top.v $(CHECKS)/atu_top/atu_slice.v,clk ring_clk)

# Clock insertion delay and skew
#
# At the top a slice's flops are counted as the top's arrival at its clk pin plus the slice's
# own insertion, which check-clock-slice leaves in build/checks.
SLICE_INSERTION_LIMIT ?= 250
SLICE_SKEW_LIMIT      ?= 40
TOP_INSERTION_LIMIT   ?= 595
TOP_SKEW_LIMIT        ?= 100

# $(call clock-latency,DATABASE,SDC,CORNER,LIBERTY,LOG,SETTINGS)
clock-latency = test -n "$(1)" || { echo "no layout database to read"; exit 1; }; \
	DATABASE=$(abspath $(1)) SDC_FILE=$(abspath $(2)) CORNER=$(3) LIBERTY="$(4)" $(6) \
	  $(PNR) -exit -no_splash -threads $(CHECK_THREADS) scripts/clock_latency.tcl > $(5) 2>&1; \
	status=$$?; grep -E '^atu_' $(5) || tail -n 20 $(5); test $$status -eq 0

# $(call slice-clock,CORNER,INSERTION,SKEW)
SLICE_CHECK_SPEF = $(wildcard $(basename $(SLICE_CHECK_DB)).spef)
slice-clock = $(call clock-latency,$(SLICE_CHECK_DB),$(SLICE_SDC),$(1),$(call kit-libs,$(1)) $(REGFILE_LIB), \
	$(CHECKS)/atu_slice/clock_$(1).log,INSERTION_LIMIT=$(2) SKEW_LIMIT=$(3) RESULT=$(CHECKS)/atu_slice/clock_$(1).txt \
	$(if $(SLICE_CHECK_SPEF),SPEF=$(abspath $(SLICE_CHECK_SPEF))))

check-clock-slice:
	mkdir -p $(CHECKS)/atu_slice
	@$(call slice-clock,SS,$(SLICE_INSERTION_LIMIT),$(SLICE_SKEW_LIMIT)); slow=$$?; \
	$(call slice-clock,FF,$(SLICE_INSERTION_LIMIT),$(SLICE_SKEW_LIMIT)); test $$slow -eq 0 -a $$? -eq 0

# A skew bound of 5 ps must fail.
check-clock-slice-fails:
	mkdir -p $(CHECKS)/atu_slice
	@! { $(call slice-clock,SS,$(SLICE_INSERTION_LIMIT),5); }

# Power of the slice's clock tree and hold buffers at the typical corner, at the period of
# each grade
.PHONY: report-clock-power-slice

report-clock-power-slice:
	mkdir -p $(CHECKS)/atu_slice
	@test -n "$(SLICE_CHECK_SPEF)" || { echo "no extracted layout of the slice to read"; exit 1; }
	@for period in 1176 1052; do \
	  log=$(CHECKS)/atu_slice/power_$$period.log; \
	  ATU_CLK_PERIOD_PS=$$period DATABASE=$(abspath $(SLICE_CHECK_DB)) SPEF=$(abspath $(SLICE_CHECK_SPEF)) \
	    SDC_FILE=$(abspath $(SLICE_SDC)) CORNER=TT LIBERTY="$(call kit-libs,TT) $(REGFILE_LIB)" \
	    REPORT=$(CHECKS)/atu_slice/power_$$period.rpt \
	    $(PNR) -exit -no_splash -threads $(CHECK_THREADS) scripts/clock_power.tcl > $$log 2>&1 \
	    || { tail -n 20 $$log; exit 1; }; \
	  grep -E '^atu_' $$log; \
	done

# $(call top-clock,CORNER,VIEW)
TOP_CHECK_SPEF = $(wildcard $(basename $(TOP_CHECK_DB)).spef)
top-clock = $(call clock-latency,$(TOP_CHECK_DB),$(TOP_SDC),$(1),$(call kit-libs,$(1)) $(TOP_VIEWS)/atu_slice_$(2).lib, \
	$(CHECKS)/atu_top/clock_$(1).log,INSERTION_LIMIT=$(TOP_INSERTION_LIMIT) SKEW_LIMIT=$(TOP_SKEW_LIMIT) \
	SLICE_CLOCK=$(CHECKS)/atu_slice/clock_$(1).txt $(if $(TOP_CHECK_SPEF),SPEF=$(abspath $(TOP_CHECK_SPEF))))

check-clock-top: check-clock-slice
	mkdir -p $(CHECKS)/atu_top
	@$(call top-clock,SS,slow); slow=$$?; $(call top-clock,FF,fast); test $$slow -eq 0 -a $$? -eq 0

# Threshold share and utilization
SLVT_LIMIT ?= 25

check-vt-slice:
	$(PYTHON) scripts/vt_share.py --def $(SLICE_CHECK_DEF) $(addprefix --lef ,$(KIT_LEFS)) --limit $(SLVT_LIMIT)

# A bound of 1% must fail.
check-vt-slice-fails:
	! $(PYTHON) scripts/vt_share.py --def $(SLICE_CHECK_DEF) $(addprefix --lef ,$(KIT_LEFS)) --limit 1

check-vt-top:
	$(PYTHON) scripts/vt_share.py --def $(TOP_CHECK_DEF) $(addprefix --lef ,$(KIT_LEFS) $(TOP_VIEWS)/atu_slice.lef) \
	  --limit $(SLVT_LIMIT)

# No control output of the top is unknown after reset, in a four-state run of the RTL
RESET_X_DIR := build/checks/reset_x

check-reset-x:
	mkdir -p $(RESET_X_DIR)
	$(MAKE) --no-print-directory -f tools/bench.mk BENCH_DIR=$(RESET_X_DIR) $(RESET_X_DIR)/ICGx1_ASAP7_75t_R.v
	python3 -c 'import json; print("\n".join(json.load(open("designs/atu_top.json"))["files"]))' > $(RESET_X_DIR)/files.f
	printf '%s\n' tb/models/fakeregfile_128x64.sv $(RESET_X_DIR)/ICGx1_ASAP7_75t_R.v tb/checks/atu_reset_x_tb.sv >> $(RESET_X_DIR)/files.f
	$(call run-reset-x,$(RESET_X_DIR)/files.f) > $(RESET_X_DIR)/sim.log 2>&1; status=$$?; \
	  tail -n 3 $(RESET_X_DIR)/sim.log; grep -q '^RESET X PASS' $(RESET_X_DIR)/sim.log && test $$status -eq 0

# The same run with unknown requests after reset must fail
check-reset-x-fails: check-reset-x
	$(call run-reset-x,$(RESET_X_DIR)/files.f,+unknown_request) > $(RESET_X_DIR)/unknown.log 2>&1; \
	  tail -n 2 $(RESET_X_DIR)/unknown.log; ! grep -q '^RESET X PASS' $(RESET_X_DIR)/unknown.log
