# Flat setup and hold of the top, with the slices timed from their own cells and SPEF

FLAT_TIMING := $(CHECKS)/flat_timing

.PHONY: check-flat-timing check-flat-timing-fails

# $(call flat-inputs,FOLDER): copies of both levels' newest databases and SPEF, since their
# flows may write them again at any time, and the netlists written from the copies
flat-inputs = test -n "$(TOP_CHECK_DB)" || { echo "no top database in $(TOP_RESULTS)"; exit 1; }; \
	test -n "$(SLICE_CHECK_SPEF)" || { echo "no SPEF beside the slice's newest database in $(SLICE_RESULTS)"; exit 1; }; \
	cp $(TOP_CHECK_DB) $(1)/atu_top.odb && cp $(SLICE_CHECK_DB) $(1)/atu_slice.odb && \
	cp $(SLICE_CHECK_SPEF) $(1)/atu_slice.spef $(if $(TOP_CHECK_SPEF),&& cp $(TOP_CHECK_SPEF) $(1)/atu_top.spef) || exit 1; \
	$(call write-netlist,$(1)/atu_top.odb,$(1)/atu_top.v); \
	$(call write-netlist,$(1)/atu_slice.odb,$(1)/atu_slice.v)

# $(call flat-settings,MODE,CORNER)
flat-settings = MODE=$(1) CORNER=$(2) LIBERTY="$(call kit-libs,$(2)) $(REGFILE_LIB)" \
	SDC_FILE=$(subst _func.sdc,_$(1).sdc,$(TOP_SDC))

# $(call flat-estimate,FOLDER,MODE,CORNER): the top's nets from its placement, while it has no SPEF
flat-estimate = $(call flat-settings,$(2),$(3)) TOP_DATABASE=$(1)/atu_top.odb \
	ESTIMATE_SPEF=$(1)/atu_top_$(2)_$(3)_estimated.spef \
	$(PNR) -exit -no_splash -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(1)/$(2)_$(3).estimate.log 2>&1 || \
	{ tail -n 5 $(1)/$(2)_$(3).estimate.log; false; }

# $(call flat-timing,FOLDER,MODE,CORNER[,SETTINGS]): one mode at one corner. The run fails
# when the tool fails or a section of its report is missing, as well as on a negative slack.
flat-timing = rm -f $(1)/$(2)_$(3).rpt $(1)/$(2)_$(3).log; \
	$(if $(TOP_CHECK_SPEF),,$(call flat-estimate,$(1),$(2),$(3)) &&) \
	$(call flat-settings,$(2),$(3)) TOP_NETLIST=$(1)/atu_top.v SLICE_NETLIST=$(1)/atu_slice.v \
	SLICE_SPEF=$(1)/atu_slice.spef REPORT=$(1)/$(2)_$(3).rpt \
	$(if $(TOP_CHECK_SPEF),TOP_SPEF=$(1)/atu_top.spef, \
	  TOP_SPEF=$(1)/atu_top_$(2)_$(3)_estimated.spef TOP_ESTIMATED=$(basename $(notdir $(TOP_CHECK_DB)))) $(4) \
	$(PNR) -exit -no_splash -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(1)/$(2)_$(3).log 2>&1; \
	status=$$?; grep -E '^(atu_top flat|Error|\[ERROR)' $(1)/$(2)_$(3).log || tail -n 20 $(1)/$(2)_$(3).log; \
	test $$status -eq 0 && { test -f $(1)/$(2)_$(3).rpt && \
	  test $$(grep -cE '^== (Parasitic annotation|Setup|Setup paths|Hold|Hold paths)$$' $(1)/$(2)_$(3).rpt) -eq 5 || \
	  { echo "atu_top flat $(2) $(3) at $$ATU_CLK_PERIOD_PS ps: a section of $(1)/$(2)_$(3).rpt is missing"; false; }; }

# Both grades time the same layouts: 850 MHz (1176 ps) and 950 MHz (1052 ps), each in a
# folder of its own
FLAT_GRADES := 1176 1052

.PHONY: $(addprefix check-flat-timing-,$(FLAT_GRADES))

check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_GRADES))

$(addprefix check-flat-timing-,$(FLAT_GRADES)): check-flat-timing-%:
	mkdir -p $(FLAT_TIMING)/$*
	@$(call flat-inputs,$(FLAT_TIMING)/$*)
	@export ATU_CLK_PERIOD_PS=$*; \
	$(call flat-timing,$(FLAT_TIMING)/$*,func,SS); func_slow=$$?; \
	$(call flat-timing,$(FLAT_TIMING)/$*,func,FF); func_fast=$$?; \
	$(call flat-timing,$(FLAT_TIMING)/$*,shift,SS); shift_slow=$$?; \
	$(call flat-timing,$(FLAT_TIMING)/$*,shift,FF); shift_fast=$$?; \
	test $$func_slow -eq 0 -a $$func_fast -eq 0 -a $$shift_slow -eq 0 -a $$shift_fast -eq 0

# A setup uncertainty of 300 ps in the functional mode at the slow corner must fail on setup.
check-flat-timing-fails:
	mkdir -p $(FLAT_TIMING)/fails
	@$(call flat-inputs,$(FLAT_TIMING)/fails)
	@! { export ATU_CLK_PERIOD_PS=1176; $(call flat-timing,$(FLAT_TIMING)/fails,func,SS,SETUP_UNCERTAINTY=300); }
	@grep -q '^atu_top flat func SS at 1176 ps: setup WNS -' $(FLAT_TIMING)/fails/func_SS.log
