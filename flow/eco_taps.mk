# Input pins of the cells that the ECO stage added at the top: their taps on the base's
# buffered copies, and setup at SS and hold at FF in the functional mode

ECO_TAPS           := build/eco_taps
SIGNOFF_PARASITICS := build/signoff/atu_top_eco/parasitics

.PHONY: report-eco-taps report-eco-taps-fails

# Sign-off's extraction of the ECO top where it is there, else the layout flow's
eco-taps-spef = $(or $(wildcard $(SIGNOFF_PARASITICS)/$(1).spef),$(TOP_ECO_RESULTS)/6_final.spef)
eco-taps-kind = $(if $(wildcard $(SIGNOFF_PARASITICS)/$(1).spef),sign-off extraction,layout flow's 6_final.spef)

ECO_TAPS_INPUTS = $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO)/plan.tcl $(TOP_SDC) \
	$(addprefix $(TOP_ECO_VIEWS)/atu_slice_,slow.lib fast.lib) $(call eco-taps-spef,SS) $(call eco-taps-spef,FF)

# $(call eco-taps-corner,FOLDER,LOG,CORNER,DELAY,VIEW[,SETTINGS])
eco-taps-corner = CORNER=$(3) DELAY=$(4) LIBERTY="$(call kit-libs,$(3)) $(TOP_ECO_VIEWS)/atu_slice_$(5).lib" \
	DATABASE=$(TOP_ECO_RESULTS)/6_final.odb SDC_FILE=$(TOP_SDC) SPEF=$(call eco-taps-spef,$(3)) \
	PLAN=$(TOP_ECO)/plan.tcl ECO_LOG=$(2) TABLE=$(1)/pins_$(3).tsv $(6) \
	$(PNR) -exit -no_splash -threads $(CHECK_THREADS) scripts/eco_taps.tcl > $(1)/pins_$(3).log 2>&1; \
	status=$$?; grep -E '^(eco taps|Error|\[ERROR)' $(1)/pins_$(3).log || tail -n 20 $(1)/pins_$(3).log; \
	test $$status -eq 0

# $(call eco-taps,FOLDER,LOG[,SETTINGS]): both corners, then the table. A missing input, a
# pin of the list that the database lacks and a negative slack each fail the run.
eco-taps = rm -f $(1)/pins_* $(1)/eco_taps.tsv $(1)/summary.txt; \
	for file in $(2) $(ECO_TAPS_INPUTS); do \
	  test -f $$file || { echo "eco taps: $$file is missing"; exit 1; }; \
	done; \
	$(call eco-taps-corner,$(1),$(2),SS,max,slow,$(3)); setup=$$?; \
	$(call eco-taps-corner,$(1),$(2),FF,min,fast,$(3)); hold=$$?; \
	test $$setup -eq 0 -a $$hold -eq 0 && \
	$(PYTHON) scripts/eco_taps.py --setup $(1)/pins_SS.tsv --hold $(1)/pins_FF.tsv \
	  --database $(TOP_ECO_RESULTS)/6_final.odb --log $(2) \
	  --spef SS "$(call eco-taps-kind,SS)" $(call eco-taps-spef,SS) \
	  --spef FF "$(call eco-taps-kind,FF)" $(call eco-taps-spef,FF) \
	  --table $(1)/eco_taps.tsv --summary $(1)/summary.txt --period $$ATU_CLK_PERIOD_PS

# Both grades: 850 MHz (1176 ps) and 950 MHz (1052 ps), each in a folder of its own
ECO_TAPS_GRADES := 1176 1052

report-eco-taps:
	@status=0; for period in $(ECO_TAPS_GRADES); do \
	  mkdir -p $(ECO_TAPS)/$$period; \
	  ( export ATU_CLK_PERIOD_PS=$$period; $(call eco-taps,$(ECO_TAPS)/$$period,$(TOP_ECO)/eco.log) ) || status=1; \
	done; test $$status -eq 0

# Two bad inputs must fail: a log whose first tap names a pin that its cell lacks, and a setup
# uncertainty of 300 ps, which leaves new pins with negative setup slack at SS.
report-eco-taps-fails:
	mkdir -p $(ECO_TAPS)/fails
	test -f $(TOP_ECO)/eco.log
	sed '0,/\] tap \([^ ]*\)\/[A-Z]* moved/s//] tap \1\/Z moved/' $(TOP_ECO)/eco.log > $(ECO_TAPS)/fails/eco.log
	@! { export ATU_CLK_PERIOD_PS=1176; $(call eco-taps,$(ECO_TAPS)/fails,$(ECO_TAPS)/fails/eco.log); }
	@grep -q '^eco taps SS: tap .*/Z of the log is on no input of an added cell' $(ECO_TAPS)/fails/pins_SS.log
	@! { export ATU_CLK_PERIOD_PS=1176; $(call eco-taps,$(ECO_TAPS)/fails,$(TOP_ECO)/eco.log,SETUP_UNCERTAINTY=300); }
	@grep -q '^setup at SS: [0-9]* pins with negative slack$$' $(ECO_TAPS)/fails/summary.txt
