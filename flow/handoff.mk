# Hand-off views of both levels, one folder for each revision and level
# (build/handoff/REVISION/LEVEL), and their read-back in a timing session of their own.
# The 950 MHz grade is a revision of its own (950, eco_950) on the layouts of base and
# eco, so that its constraints lie beside the 850 MHz ones and its read-back is held to the
# 950 MHz sign-off runs (atu_slice_950, atu_top_eco_950 and the like).
#
# The views come from the final layouts as they stand in each level's build folder, and no
# target here starts a layout stage. The base revision's layouts are in build/atu_slice and
# build/atu_top, and another revision's in folders of the same layout named with its suffix
# (build/atu_slice_eco for eco). Their parasitics are sign-off's own extraction of the same
# layouts, so the hand-off follows a finished make signoff.

HANDOFF         := build/handoff
HANDOFF_CHECK   := build/handoff_check
REVISIONS       ?= base
HANDOFF_LEVELS  := atu_slice atu_top
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_THREADS := 4
TECH_LEF        := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: handoff handoff-top check-handoff check-handoff-fails

# $(call kit-corner,CORNER): the kit's name of a corner
kit-corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# $(call level-build,LEVEL,REVISION) and $(call level-results,LEVEL,REVISION)
level-build   = build/$(1)$(if $(filter eco eco_950,$(2)),_eco)
level-results = $(call level-build,$(1),$(2))/flow/results/asap7/$(1)/base

# Sign-off parasitics
#
# Every view, and the SPEF shipped beside it, is built from the SPEF that sign-off extracted
# for the level's configuration at that corner (build/signoff/atu_top_eco/parasitics/FF.spef
# for the ECO top at the fast corner). The run's report.json must record the same DEF as the
# level's build folder. A missing sign-off file stops the hand-off with the rules below, and
# nothing falls back to the layout flow's SPEF.
SIGNOFF_RUNS := build/signoff

signoff-config = $(1)$(if $(filter-out base,$(2)),_$(2))
signoff-spef   = $(SIGNOFF_RUNS)/$(call signoff-config,$(1),$(2))/parasitics/$(call kit-corner,$(3)).spef
signoff-record = $(SIGNOFF_RUNS)/$(call signoff-config,$(1),$(2))/report.json
signoff-spefs  = $(foreach corner,$(HANDOFF_CORNERS),$(call signoff-spef,$(1),$(2),$(corner)))

$(SIGNOFF_RUNS)/%.spef:
	@echo "missing sign-off parasitics $@: the hand-off views are built from sign-off's extraction, so make signoff must finish first"
	@exit 1

$(SIGNOFF_RUNS)/%/report.json:
	@echo "missing sign-off record $@: the hand-off needs a finished make signoff of $*"
	@exit 1

# $(call handoff-libs,LEVEL,REVISION,CORNER): Liberty of the level's cells and macros. The top
# takes the slice's hand-off view of the same revision.
handoff-libs = $(call kit-libs,$(call kit-corner,$(3))) \
	$(if $(filter atu_top,$(1)),$(HANDOFF)/$(2)/atu_slice/atu_slice_$(3).lib,$(REGFILE_LIB))

# Files of one level's folder
handoff-files = $(addprefix $(HANDOFF)/$(2)/$(1)/,$(1).gds $(1).lef $(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc)))

# $(call grade-period,REVISION): the core period in ps that the revision's constraints read
grade-period = $(if $(filter 950 eco_950,$(1)),1052,1176)

# $(call handoff-session,SCRIPT,LOG,SETTINGS): one session of the layout tool
handoff-session = $(3) $(PNR) -exit -no_splash -threads $(HANDOFF_THREADS) $(1) > $(2) 2>&1 || \
	{ tail -n 20 $(2); exit 1; }

# Layout and sign-off inputs of a level, whose hashes make its stamp. The stamp is not made from targets,
# so that building the views never remakes a layout stage.
handoff-inputs = $(addprefix $(call level-results,$(1),$(2))/,6_final.odb 6_final.v) $(call signoff-spefs,$(1),$(2)) \
	$(call level-build,$(1),$(2))/6_final.gds $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc) \
	scripts/handoff_sdc.tcl flow/common/handoff_views.tcl \
	$(if $(filter atu_top,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(2)/atu_slice/atu_slice_$(corner).lib))

# $(call handoff-level,LEVEL,REVISION)
define handoff-level
$(HANDOFF)/$(2)/$(1).sha256: $(if $(filter atu_top,$(1)),$(HANDOFF)/$(2)/atu_slice/SHA256SUMS) \
	  $(call signoff-spefs,$(1),$(2)) $(call signoff-record,$(1),$(2)) FORCE
	@mkdir -p $$(@D)
	@grep -qF '"$(call level-build,$(1),$(2))/6_final.def": "'"$$$$(sha256sum < $(call level-build,$(1),$(2))/6_final.def | cut -d' ' -f1)"'"' \
	  $(call signoff-record,$(1),$(2)) || { echo "$(1) $(2): $(call signoff-record,$(1),$(2)) was signed off on \
	  another $(call level-build,$(1),$(2))/6_final.def, so its parasitics do not belong to this layout"; exit 1; }
	@sha256sum $(handoff-inputs) > $$@.new || \
	  { rm -f $$@.new; echo "$(1) $(2): the final layout in $(call level-build,$(1),$(2)) is incomplete"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$@ changed"; fi

$(HANDOFF)/$(2)/$(1)/SHA256SUMS: $(HANDOFF)/$(2)/$(1).sha256
	rm -rf $(HANDOFF)/$(2)/$(1) $(HANDOFF)/$(2)/logs/$(1)_*
	mkdir -p $(HANDOFF)/$(2)/$(1) $(HANDOFF)/$(2)/logs
	@$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
	  $(call handoff-session,scripts/handoff_sdc.tcl,$(HANDOFF)/$(2)/logs/$(1)_$(mode)_$(corner).sdc.log, \
	    LEVEL=$(1) MODE=$(mode) CORNER=$(corner) REVISION=$(2) SDC_FILE=constraints/$(1)_$(mode).sdc \
    ATU_CLK_PERIOD_PS=$(call grade-period,$(2)) \
	    LIBERTY="$(call handoff-libs,$(1),$(2),$(corner))" DATABASE=$(call level-results,$(1),$(2))/6_final.odb \
	    SPEF=$(call signoff-spef,$(1),$(2),$(corner)) OUTPUT=$(HANDOFF)/$(2)/$(1)/$(1)_$(mode)_$(corner).sdc); \
	  grep -E '^$(1) ' $(HANDOFF)/$(2)/logs/$(1)_$(mode)_$(corner).sdc.log;))
	@$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff-session,flow/common/handoff_views.tcl,$(HANDOFF)/$(2)/logs/$(1)_$(corner).views.log, \
	    LEVEL=$(1) CORNER=$(corner) LIBERTY="$(call handoff-libs,$(1),$(2),$(corner))" \
	    DATABASE=$(call level-results,$(1),$(2))/6_final.odb SPEF=$(call signoff-spef,$(1),$(2),$(corner)) \
	    SDC_FILE=$(HANDOFF)/$(2)/$(1)/$(1)_func_$(corner).sdc OUTPUT_DIR=$(HANDOFF)/$(2)/$(1));)
	cp $(call level-build,$(1),$(2))/6_final.gds $(HANDOFF)/$(2)/$(1)/$(1).gds
	cp $(call level-results,$(1),$(2))/6_final.v $(HANDOFF)/$(2)/$(1)/$(1).v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call signoff-spef,$(1),$(2),$(corner)) $(HANDOFF)/$(2)/$(1)/$(1)_$(corner).spef;)
	cd $(HANDOFF)/$(2)/$(1) && sha256sum $(notdir $(call handoff-files,$(1),$(2))) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS

handoff: $(HANDOFF)/$(2)/$(1)/SHA256SUMS
endef

$(foreach revision,$(REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff-level,$(level),$(revision)))))

handoff-top: $(HANDOFF)/base/atu_top/SHA256SUMS

# Read-back
#
# Each hand-off SDC is read once, into a fresh session with the level's netlist, the
# Liberty of its cells and macros and its SPEF, all from the hand-off folders. A missing
# file, an SDC line that is not plain SDC or that the reader stops at or warns about, a
# negative slack, a register without a rising clock edge and a finding of check_setup each
# fail.
handoff-lefs = $(TECH_LEF) $(KIT_LEFS) $(if $(filter atu_top,$(1)),$(HANDOFF)/$(2)/atu_slice/atu_slice.lef)

# $(call handoff-readback,LEVEL,REVISION,MODE,CORNER,SDC,FOLDER)
handoff-readback = LEVEL=$(1) REVISION=$(2) MODE=$(3) CORNER=$(4) SDC_FILE=$(5) \
	LEF="$(handoff-lefs)" LIBERTY="$(call handoff-libs,$(1),$(2),$(4))" NETLIST=$(HANDOFF)/$(2)/$(1)/$(1).v \
	SPEF=$(HANDOFF)/$(2)/$(1)/$(1)_$(4).spef REPORT=$(6)/$(1)_$(3)_$(4).rpt \
	openroad -exit -no_splash -threads 1 scripts/handoff_timing.tcl > $(6)/$(1)_$(3)_$(4).log 2>&1; \
	status=$$?; grep -E '^$(1) ' $(6)/$(1)_$(3)_$(4).log || tail -n 20 $(6)/$(1)_$(3)_$(4).log; \
	warnings=$$(sed -n '/^== reading /,/^== read /p' $(6)/$(1)_$(3)_$(4).log | grep -E '^\[(WARNING|ERROR)|^(Warning|Error)'); \
	if [ -n "$$warnings" ]; then echo "$(1) $(3) $(4) $(2): the SDC reads with messages:"; echo "$$warnings"; fi; \
	test $$status -eq 0 -a -z "$$warnings"

# $(call handoff-check,LEVEL,REVISION,MODE,CORNER)
define handoff-check
$(HANDOFF_CHECK)/$(2)/$(1)_$(3)_$(4).txt: $(HANDOFF_CHECK)/$(2)/$(1).files FORCE
	@rm -f $$@
	@$$(call handoff-readback,$(1),$(2),$(3),$(4),$(HANDOFF)/$(2)/$(1)/$(1)_$(3)_$(4).sdc,$(HANDOFF_CHECK)/$(2))
	@grep -E '^$(1) ' $(HANDOFF_CHECK)/$(2)/$(1)_$(3)_$(4).log > $$@

check-handoff: $(HANDOFF_CHECK)/$(2)/$(1)_$(3)_$(4).txt
endef

define handoff-check-files
$(HANDOFF_CHECK)/$(2)/$(1).files: FORCE
	@mkdir -p $$(@D)
	@missing="$$$$(for file in $(call handoff-files,$(1),$(2)) $(HANDOFF)/$(2)/$(1)/SHA256SUMS; do \
	  test -s $$$$file || echo $$$$file; done)"; \
	if [ -n "$$$$missing" ]; then echo "$(1) $(2): missing views:" $$$$missing; exit 1; fi
	@cd $(HANDOFF)/$(2)/$(1) && sha256sum --quiet -c SHA256SUMS || \
	  { echo "$(1) $(2): a view differs from SHA256SUMS"; exit 1; }
	@touch $$@
endef

$(foreach revision,$(REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff-check-files,$(level),$(revision))) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(eval $(call handoff-check,$(level),$(revision),$(mode),$(corner)))))))

check-handoff:
	@cat $^

# Four copies of the slice's SDC must fail. Of func at the slow corner: one with an input
# delay written through the sign-off installation's procedure, as the constraints have it,
# one naming a port that the slice does not have, and one with a 600 ps clock. Of shift at the
# slow corner: one that holds scan_en at its port, as the constraints do, which leaves the
# register files behind the clock gates without a rising edge.
HANDOFF_FAILS = $(HANDOFF_CHECK)/fails

# $(call handoff-fails,CASE,MODE,EXPECTED)
handoff-fails = mkdir -p $(HANDOFF_FAILS)/$(1); \
	$(call handoff-readback,atu_slice,base,$(2),slow,$(HANDOFF_FAILS)/$(1).sdc,$(HANDOFF_FAILS)/$(1)) && \
	{ echo "the $(1) case passed"; exit 1; }; \
	grep -q '$(3)' $(HANDOFF_FAILS)/$(1)/atu_slice_$(2)_slow.log || { echo "the $(1) case failed for another reason"; exit 1; }

check-handoff-fails: $(HANDOFF_CHECK)/base/atu_slice.files
	mkdir -p $(HANDOFF_FAILS)
	awk '/^set_input_delay/ && !done { sub(/-clock clk/, "{*}[at_mean_arrival clk]"); done = 1 } 1' \
	  $(HANDOFF)/base/atu_slice/atu_slice_func_slow.sdc > $(HANDOFF_FAILS)/procedure.sdc
	sed '0,/get_ports sreq_\*/s//get_ports sreq_nothing*/' $(HANDOFF)/base/atu_slice/atu_slice_func_slow.sdc \
	  > $(HANDOFF_FAILS)/port.sdc
	sed 's/-period 1176/-period 600/' $(HANDOFF)/base/atu_slice/atu_slice_func_slow.sdc > $(HANDOFF_FAILS)/period.sdc
	awk '/^# The kit.s clock gate passes no rising edge/ { print "set_case_analysis 1 [get_ports scan_en]"; skip = 1 } \
	  skip && /^set_input_delay -clock clk 0 \[get_ports scan_en\]/ { skip = 0; next } !skip' \
	  $(HANDOFF)/base/atu_slice/atu_slice_shift_slow.sdc > $(HANDOFF_FAILS)/gate.sdc
	grep -q '^set_case_analysis 1 \[get_ports scan_en\]' $(HANDOFF_FAILS)/gate.sdc
	@$(call handoff-fails,procedure,func,SDC lines are not plain SDC)
	@$(call handoff-fails,port,func,STA-0366)
	@$(call handoff-fails,period,func,setup WNS -)
	@$(call handoff-fails,gate,shift,[1-9][0-9]* untimed)

# The hand-off must stop on sign-off files that are not there or not of this layout: once
# with an empty sign-off folder, and once with a record whose slice DEF differs.
HANDOFF_SOURCE_FAILS = $(HANDOFF_FAILS)/source

# $(call handoff-source-fails,CASE,EXPECTED)
handoff-source-fails = $(MAKE) --no-print-directory handoff REVISIONS=base SIGNOFF_RUNS=$(HANDOFF_SOURCE_FAILS)/$(1) \
	> $(HANDOFF_SOURCE_FAILS)/$(1).log 2>&1 && { echo "the $(1) case passed"; exit 1; }; \
	grep -q '$(2)' $(HANDOFF_SOURCE_FAILS)/$(1).log || { echo "the $(1) case failed for another reason"; \
	  cat $(HANDOFF_SOURCE_FAILS)/$(1).log; exit 1; }; \
	echo "the $(1) case fails: $$(grep -m1 '$(2)' $(HANDOFF_SOURCE_FAILS)/$(1).log)"

.PHONY: check-handoff-source-fails

check-handoff-source-fails: $(call signoff-spefs,atu_slice,base) $(call signoff-record,atu_slice,base)
	rm -rf $(HANDOFF_SOURCE_FAILS)
	mkdir -p $(HANDOFF_SOURCE_FAILS)/empty $(HANDOFF_SOURCE_FAILS)/other/atu_slice/parasitics
	ln -s $(abspath $(call signoff-spefs,atu_slice,base)) $(HANDOFF_SOURCE_FAILS)/other/atu_slice/parasitics/
	sed 's|"build/atu_slice/6_final.def": "[0-9a-f]*"|"build/atu_slice/6_final.def": "0000"|' \
	  $(call signoff-record,atu_slice,base) > $(HANDOFF_SOURCE_FAILS)/other/atu_slice/report.json
	grep -q '"build/atu_slice/6_final.def": "0000"' $(HANDOFF_SOURCE_FAILS)/other/atu_slice/report.json
	@$(call handoff-source-fails,empty,missing sign-off parasitics)
	@$(call handoff-source-fails,other,signed off on another build/atu_slice/6_final.def)

# Read-back against sign-off
#
# Each read-back's worst setup and hold slack is held to the figure that sign-off wrote for
# the same configuration, mode and corner in its report.json (hold_slack_func_FF_ns and the
# like). A read-back more than HANDOFF_SIGNOFF_LIMIT ps better than sign-off fails, and so
# does a figure that is missing or does not parse, on either side.
HANDOFF_SIGNOFF_LIMIT := 0.5
HANDOFF_READBACKS = $(foreach revision,$(REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(revision)/$(level)_$(mode)_$(corner).txt))))

# $(call handoff-signoff,READBACK,SIGNOFF,REVISIONS,LEVELS)
handoff-signoff = $(PYTHON) scripts/handoff_signoff.py --readback $(1) --signoff $(2) --revisions $(3) \
	--levels $(4) --modes $(HANDOFF_MODES) --limit $(HANDOFF_SIGNOFF_LIMIT) \
	--corners $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(call kit-corner,$(corner)))

.PHONY: check-handoff-signoff check-handoff-signoff-fails

check-handoff-signoff: $(HANDOFF_READBACKS) $(foreach revision,$(REVISIONS),$(foreach level,$(HANDOFF_LEVELS), \
	  $(call signoff-record,$(level),$(revision))))
	$(call handoff-signoff,$(HANDOFF_CHECK),$(SIGNOFF_RUNS),$(REVISIONS),$(HANDOFF_LEVELS)) \
	  --table $(HANDOFF_CHECK)/signoff.tsv

# Copies of the base slice's figures that must fail: sign-off's func hold at FF 2 ps lower,
# its shift setup at TT left out, and a read-back whose hold figure does not parse. The
# unchanged copy must pass first, so that each case fails for its own change.
HANDOFF_SIGNOFF_FAILS = $(HANDOFF_FAILS)/signoff

# $(call handoff-signoff-case,CASE): a fresh copy of the read-back and of sign-off's record
handoff-signoff-case = rm -rf $(HANDOFF_SIGNOFF_FAILS)/$(1) && \
	mkdir -p $(HANDOFF_SIGNOFF_FAILS)/$(1)/readback/base $(HANDOFF_SIGNOFF_FAILS)/$(1)/signoff/atu_slice && \
	cp $(HANDOFF_CHECK)/base/atu_slice_*.txt $(HANDOFF_SIGNOFF_FAILS)/$(1)/readback/base/ && \
	cp $(call signoff-record,atu_slice,base) $(HANDOFF_SIGNOFF_FAILS)/$(1)/signoff/atu_slice/

# Python around one change to the figures of a copied report.json
json-edit  = import json, sys; record = json.load(open(sys.argv[1])); figures = record['figures'];
json-write = json.dump(record, open(sys.argv[1], 'w'), indent=1)

# $(call handoff-signoff-fails,CASE,EXPECTED)
handoff-signoff-fails = $(call handoff-signoff,$(HANDOFF_SIGNOFF_FAILS)/$(1)/readback,$(HANDOFF_SIGNOFF_FAILS)/$(1)/signoff,base,atu_slice) \
	> $(HANDOFF_SIGNOFF_FAILS)/$(1).log 2>&1 && { echo "the $(1) case passed"; exit 1; }; \
	grep -q '$(2)' $(HANDOFF_SIGNOFF_FAILS)/$(1).log || { echo "the $(1) case failed for another reason"; \
	  cat $(HANDOFF_SIGNOFF_FAILS)/$(1).log; exit 1; }; \
	echo "the $(1) case fails: $$(grep -m1 '$(2)' $(HANDOFF_SIGNOFF_FAILS)/$(1).log)"

check-handoff-signoff-fails: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(HANDOFF_CHECK)/base/atu_slice_$(mode)_$(corner).txt)) $(call signoff-record,atu_slice,base)
	$(call handoff-signoff-case,unchanged)
	$(call handoff-signoff,$(HANDOFF_SIGNOFF_FAILS)/unchanged/readback,$(HANDOFF_SIGNOFF_FAILS)/unchanged/signoff,base,atu_slice) \
	  > $(HANDOFF_SIGNOFF_FAILS)/unchanged.log 2>&1 || { cat $(HANDOFF_SIGNOFF_FAILS)/unchanged.log; exit 1; }
	$(call handoff-signoff-case,lower)
	$(PYTHON) -c "$(json-edit) figures['hold_slack_func_FF_ns'] -= 0.002; $(json-write)" \
	  $(HANDOFF_SIGNOFF_FAILS)/lower/signoff/atu_slice/report.json
	$(call handoff-signoff-case,missing)
	$(PYTHON) -c "$(json-edit) del figures['setup_slack_shift_TT_ns']; $(json-write)" \
	  $(HANDOFF_SIGNOFF_FAILS)/missing/signoff/atu_slice/report.json
	$(call handoff-signoff-case,unparsed)
	sed -i 's/hold WNS \([0-9.]*\) ps/hold WNS \1ps/' $(HANDOFF_SIGNOFF_FAILS)/unparsed/readback/base/atu_slice_func_slow.txt
	@$(call handoff-signoff-fails,lower,read-back hold [0-9.]* ps is [0-9.]* ps better than sign-off)
	@$(call handoff-signoff-fails,missing,no setup_slack_shift_TT_ns)
	@$(call handoff-signoff-fails,unparsed,atu_slice_func_slow.txt: no single read-back line)
