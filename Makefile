# ATU build: simulation, synthesis, layout, checks and sign-off of atu_slice and atu_top.
# Run from the repository root. Results go to build/, which a clean checkout starts without.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include flow/checks.mk
include flow/flat_timing.mk
include flow/path_table.mk
include flow/vt_paths.mk
include flow/handoff.mk
include flow/pictures.mk
include flow/eco_src.mk
include flow/eco.mk
include flow/eco_taps.mk
include flow/proofs.mk
include tools/unit_bench.mk
include tools/bench.mk
include tools/equiv.mk
include tools/ring_bench.mk
include model/murphi/model.mk

PYTHON ?= python3
KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

.PHONY: help ci model-test signoff-function check-floorplan check-floorplan-fails check-floorplan-top early

help:
	@echo "make ci                 the checks that run on every landing"
	@echo "make model              the Murphi models of the ordering protocol"
	@echo "make model-test         the reference model's own tests"
	@echo "make place-slice        the slice through global placement"
	@echo "make signoff            every level to GDS, then sign-off and the project's scripts"

# Reference model
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# Sign-off's function checks of both levels, coverage included since RTL freeze, side by
# side in folders of their own
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

signoff-function:
	mkdir -p build/signoff
	signoff run signoff/atu_top.toml --only $(SIGNOFF_FUNCTION) --out build/signoff/atu_top.function -j 6 \
	  > build/signoff-atu_top.function.log 2>&1 & top=$$!; \
	signoff run signoff/atu_slice.toml --only $(SIGNOFF_FUNCTION) --out build/signoff/atu_slice.function -j 6 \
	  > build/signoff-atu_slice.function.log 2>&1 & slice=$$!; \
	wait $$top; top_status=$$?; wait $$slice; slice_status=$$?; \
	cat build/signoff-atu_top.function.log build/signoff-atu_slice.function.log; \
	test $$top_status -eq 0 -a $$slice_status -eq 0

# Floorplan and scan targets of the placed slice
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --targets flow/atu_slice/floorplan_targets.toml \
	--config flow/atu_slice/config.mk $(addprefix --lef ,$(KIT_LEFS))

check-floorplan: $(SLICE_BUILD)/3_place.def
	$(FLOORPLAN_CHECK) --def $<

# The same check on a copy whose first macro is turned R180 must fail.
check-floorplan-fails: $(SLICE_BUILD)/3_place.def
	mkdir -p build/check
	sed '0,/fakeregfile_128x64 + FIXED \(.*\) \(N\|FN\) ;/s//fakeregfile_128x64 + FIXED \1 S ;/' $< > build/check/bad_orientation.def
	! $(FLOORPLAN_CHECK) --def build/check/bad_orientation.def

# The top's floorplan, on its placed DEF, outside CI
check-floorplan-top: $(TOP_BUILD)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --targets flow/atu_top/floorplan_targets.toml \
	  --config flow/atu_top/config.mk $(addprefix --lef ,$(KIT_LEFS)) --lef $(TOP_VIEWS)/atu_slice.lef --def $<

# Constraints and taps before routing, at both levels
early: $(SLICE_BUILD)/3_place.def $(TOP_SYNTH)/atu_top.v
	signoff run signoff/atu_slice.toml --early $(SLICE_BUILD)/3_place.def
	signoff run signoff/atu_slice_950.toml --early $(SLICE_BUILD)/3_place.def
	signoff run signoff/atu_top.toml --early $(TOP_SYNTH)/atu_top.v
	signoff run signoff/atu_top_950.toml --early $(TOP_SYNTH)/atu_top.v

# The 950 MHz grade's design descriptions are written from the 850 MHz ones
# (scripts/grade_designs.py); the committed ones must match, and a changed period must fail.
.PHONY: check-grades check-grades-fails
check-grades:
	$(PYTHON) scripts/grade_designs.py --check

check-grades-fails:
	rm -rf build/check/grades && mkdir -p build/check/grades
	cp designs/*.json build/check/grades/
	sed -i 's/"period_ns": 1.052/"period_ns": 1.05/' build/check/grades/atu_top_950.json
	! $(PYTHON) scripts/grade_designs.py --check --designs build/check/grades

ci: model-test check-grades check-grades-fails signoff-function place-slice check-floorplan check-floorplan-fails equiv-slice early \
	window-unit-bench window-unit-bench-fails ring-reset-bench ring-reset-bench-fails

# Every level to GDS, then sign-off of each, slice first, and the project's own checks.
# Sign-off's verdict is its last line. The ECO revision is built on the base, each
# configuration is signed off in turn (a revision's slice before its top, whose levels
# check needs it), and the own checks run on the base and then on the ECO revision's
# layouts. Every part runs even where an earlier one failed, and the target fails if any
# of them failed.
OWN_CHECKS = check-floorplan check-floorplan-fails check-floorplan-top \
	check-scan-slice check-scan-slice-fails check-scan-top \
	check-clock-slice check-clock-slice-fails check-clock-top \
	check-vt-slice check-vt-slice-fails check-vt-top \
	check-reset-x check-reset-x-fails check-flat-timing check-flat-timing-fails check-proofs \
	check-gate-hold-fails

OWN_CHECKS_ECO = check-scan-slice check-scan-top check-clock-slice check-clock-top \
	check-vt-slice check-vt-top check-flat-timing report-eco-taps

# Both grades of each level and revision: 850 MHz, then 950 MHz, on the same layouts
SIGNOFF_CONFIGS = atu_slice atu_slice_950 atu_top atu_top_950 atu_slice_eco atu_slice_eco_950 \
	atu_top_eco atu_top_eco_950

# Configurations with nothing open, which a release also passes through the release bars:
# all four since release 1.1, and their 950 MHz grades from release 1.3. Those compare the figures with runs/signoff.csv, so they run
# after make signoff has recorded them (SIGNOFF_FLAGS=--record), never in the same run.
RELEASE_CONFIGS ?= $(SIGNOFF_CONFIGS)

.PHONY: signoff release-signoff own-checks own-checks-eco

SIGNOFF_CORES ?= 12

signoff: final-slice views-slice final-top
	mkdir -p build/signoff
	status=0; \
	$(MAKE) --no-print-directory -k eco > build/eco.log 2>&1 || { status=1; tail -n 5 build/eco.log; }; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff-$$config.log 2>&1 || status=1; \
	  tail -n 1 build/signoff-$$config.log; \
	done; \
	for checks in own-checks own-checks-eco; do \
	  $(MAKE) --no-print-directory -k $$checks > build/$$checks.log 2>&1 || status=1; \
	  grep -E '^(atu_|SCAN |RESET X |ECO TAPS |setup at SS|hold at FF|make: \*\*\*)' build/$$checks.log; \
	done; \
	test $$status -eq 0

release-signoff:
	status=0; \
	for config in $(RELEASE_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) --release --out build/signoff-release/$$config \
	    > build/signoff-release-$$config.log 2>&1 || status=1; \
	  tail -n 1 build/signoff-release-$$config.log; \
	done; \
	test $$status -eq 0

own-checks: $(OWN_CHECKS)

# The same checks on the ECO revision's layouts, in a folder of their own
own-checks-eco:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS_ECO) CHECKS=build/eco_check/own \
	  SLICE_CHECK_DB=$(SLICE_ECO_RESULTS)/6_final.odb TOP_CHECK_DB=$(TOP_ECO_RESULTS)/6_final.odb \
	  SLICE_CHECK_DEF=$(SLICE_ECO)/6_final.def TOP_CHECK_DEF=$(TOP_ECO)/6_final.def
