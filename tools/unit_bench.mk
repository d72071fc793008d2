# Unit testbench of atu_fp_add and atu_accumulate, included by the Makefile

UNIT_BENCH_SEED ?= 1
UNIT_BENCH_PYTHON ?= python3
UNIT_BENCH_OUT := build/unit/seed$(UNIT_BENCH_SEED)
UNIT_BENCH_FILES := tb/unit/atu_fp_unit.f
UNIT_BENCH_SOURCES := $(shell cat $(UNIT_BENCH_FILES))
UNIT_BENCH_VECTORS := $(UNIT_BENCH_OUT)/fp_pairs.txt $(UNIT_BENCH_OUT)/acc_trace.txt
UNIT_BENCH_ARGS := +pairs=$(UNIT_BENCH_OUT)/fp_pairs.txt +trace=$(UNIT_BENCH_OUT)/acc_trace.txt

.PHONY: unit-bench unit-bench-verilator

$(UNIT_BENCH_VECTORS) &: tb/unit/fp_vectors.py
	$(UNIT_BENCH_PYTHON) tb/unit/fp_vectors.py --seed $(UNIT_BENCH_SEED) --out $(UNIT_BENCH_OUT)

unit-bench: $(UNIT_BENCH_VECTORS)
	poppy sim -f $(UNIT_BENCH_FILES) --top atu_fp_unit_tb --seed $(UNIT_BENCH_SEED) $(UNIT_BENCH_ARGS)

$(UNIT_BENCH_OUT)/verilator/atu_fp_unit_tb: $(UNIT_BENCH_FILES) $(UNIT_BENCH_SOURCES)
	verilator --binary --timing -j 4 -Mdir $(UNIT_BENCH_OUT)/verilator --top-module atu_fp_unit_tb \
	  -f $(UNIT_BENCH_FILES) -o atu_fp_unit_tb

unit-bench-verilator: $(UNIT_BENCH_VECTORS) $(UNIT_BENCH_OUT)/verilator/atu_fp_unit_tb
	$(UNIT_BENCH_OUT)/verilator/atu_fp_unit_tb +verilator+seed+$(UNIT_BENCH_SEED) $(UNIT_BENCH_ARGS)

# Unit testbench of atu_quad_tree, in the base or (with QUAD_BENCH_SRC=build/eco/src and
# QUAD_BENCH_ARGS=+revision=signed_zero) the signed-zero ECO revision
QUAD_BENCH_SRC ?= .
QUAD_BENCH_ARGS ?=
QUAD_BENCH_OUT ?= build/unit/quad_tree
QUAD_BENCH_SOURCES = $(addprefix $(QUAD_BENCH_SRC)/,rtl/common/atu_fp_pkg.sv rtl/common/atu_fp_add.sv \
	rtl/slice/atu_quad_tree.sv tb/atu_tb_pkg.sv tb/unit/atu_quad_tree_unit_tb.sv)

.PHONY: quad-unit-bench quad-unit-bench-verilator

$(QUAD_BENCH_OUT)/quad_tree.f: $(QUAD_BENCH_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' +incdir+$(QUAD_BENCH_SRC)/tb '--timescale 1ns/1ps' $(QUAD_BENCH_SOURCES) > $@

quad-unit-bench: $(QUAD_BENCH_OUT)/quad_tree.f
	poppy sim -f $< --top atu_quad_tree_unit_tb --threads 1 --seed $(UNIT_BENCH_SEED) \
	  +seed=$(UNIT_BENCH_SEED) $(QUAD_BENCH_ARGS) > $(QUAD_BENCH_OUT)/poppy.log 2>&1; \
	  grep -E '^(quad tree|BENCH)' $(QUAD_BENCH_OUT)/poppy.log; grep -q '^BENCH PASS$$' $(QUAD_BENCH_OUT)/poppy.log

$(QUAD_BENCH_OUT)/verilator/atu_quad_tree_unit_tb: $(QUAD_BENCH_OUT)/quad_tree.f
	verilator --binary --timing -Wno-fatal -j 3 -Mdir $(QUAD_BENCH_OUT)/verilator \
	  --top-module atu_quad_tree_unit_tb -f $< -o atu_quad_tree_unit_tb > $(QUAD_BENCH_OUT)/verilator.log 2>&1

quad-unit-bench-verilator: $(QUAD_BENCH_OUT)/verilator/atu_quad_tree_unit_tb
	$< +verilator+seed+$(UNIT_BENCH_SEED) +seed=$(UNIT_BENCH_SEED) $(QUAD_BENCH_ARGS) \
	  > $(QUAD_BENCH_OUT)/verilator.run.log 2>&1; \
	  grep -E '^(quad tree|BENCH)' $(QUAD_BENCH_OUT)/verilator.run.log; grep -q '^BENCH PASS$$' $(QUAD_BENCH_OUT)/verilator.run.log

# Unit testbench of atu_sort_window, on the design and on each mutant copy of the window
WINDOW_BENCH_OUT := build/unit/window
WINDOW_BENCH_FILES := tb/unit/atu_sort_window_unit.f
WINDOW_BENCH_SOURCES := $(shell cat $(WINDOW_BENCH_FILES))
WINDOW_BENCH_TOP := atu_sort_window_unit_tb
WINDOW_ICG_MODEL := $(WINDOW_BENCH_OUT)/ICGx1_ASAP7_75t_R.v
WINDOW_MUTANTS := age_7_23 age_13_15

.PHONY: window-unit-bench window-unit-bench-fails

$(WINDOW_ICG_MODEL): tb/make_icg_model.py
	mkdir -p $(@D)
	python3 tb/make_icg_model.py --lib $(KIT_SEQ_LIB) --cell ICGx1_ASAP7_75t_R -o $@

# A build's list takes its own copy of the window where it has one
$(WINDOW_BENCH_OUT)/%/window.f: $(WINDOW_BENCH_FILES) $(WINDOW_BENCH_SOURCES) $(WINDOW_ICG_MODEL)
	mkdir -p $(@D)
	window=rtl/slice/atu_sort_window.sv; \
	  if [ -f $(@D)/$$window ]; then window=$(@D)/$$window; fi; \
	  { echo '--timescale 1ns/1ps'; sed "s|^rtl/slice/atu_sort_window.sv$$|$$window|" $(WINDOW_BENCH_FILES); \
	    echo $(WINDOW_ICG_MODEL); } > $@

define window_mutant
$(WINDOW_BENCH_OUT)/$(1)/rtl/slice/atu_sort_window.sv: rtl/slice/atu_sort_window.sv tests/mutants/$(1).patch
	rm -rf $(WINDOW_BENCH_OUT)/$(1)
	mkdir -p $$(@D)
	cp rtl/slice/atu_sort_window.sv $$@
	patch -d $(WINDOW_BENCH_OUT)/$(1) -p1 -s --no-backup-if-mismatch < tests/mutants/$(1).patch

$(WINDOW_BENCH_OUT)/$(1)/window.f: $(WINDOW_BENCH_OUT)/$(1)/rtl/slice/atu_sort_window.sv
endef
$(foreach mutant,$(WINDOW_MUTANTS),$(eval $(call window_mutant,$(mutant))))

$(WINDOW_BENCH_OUT)/%/verilator/$(WINDOW_BENCH_TOP): $(WINDOW_BENCH_OUT)/%/window.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -Mdir $(@D) \
	  --top-module $(WINDOW_BENCH_TOP) -f $< -o $(WINDOW_BENCH_TOP) \
	  > $(WINDOW_BENCH_OUT)/$*/verilator.log 2>&1 || (tail -40 $(WINDOW_BENCH_OUT)/$*/verilator.log; exit 1)

# One simulator on one build with the bench's ARGS, its log in DIR/SIM.run.log
window_run = case $$sim in \
	  verilator) $$dir/verilator/$(WINDOW_BENCH_TOP) +verilator+seed+$(UNIT_BENCH_SEED) \
	    +verilator+error+limit+100 +seed=$(UNIT_BENCH_SEED) $$args;; \
	  poppy) poppy sim -f $$dir/window.f --top $(WINDOW_BENCH_TOP) --threads 1 --seed $(UNIT_BENCH_SEED) \
	    +seed=$(UNIT_BENCH_SEED) $$args;; \
	  esac > $$log 2>&1; code=$$?; \
	  first=$$(grep -m 1 -E '^(\[[0-9]+\] )?(%Error|%Fatal|ERROR|FATAL)' $$log)

# A run must stop with a nonzero exit on the error expected in catch
window_caught = if [ $$code -ne 0 ] && echo "$$first" | grep -qF "$$catch"; then \
	    echo "$$name, $$sim: caught (exit $$code): $$first"; \
	  else \
	    echo "$$name, $$sim: NOT CAUGHT (exit $$code, expected '$$catch'): $$first"; status=1; fi

# Passes with exit 0, BENCH PASS and no error line in both simulators
window-unit-bench: $(WINDOW_BENCH_OUT)/design/window.f $(WINDOW_BENCH_OUT)/design/verilator/$(WINDOW_BENCH_TOP)
	@status=0; dir=$(WINDOW_BENCH_OUT)/design; args=; \
	for sim in verilator poppy; do \
	  log=$$dir/$$sim.run.log; \
	  $(window_run); \
	  grep -E '^(sort window|BENCH)' $$log | sed "s/^/$$sim: /"; \
	  if [ $$code -ne 0 ] || [ -n "$$first" ] || ! grep -q '^BENCH PASS$$' $$log; then \
	    echo "$$sim: FAIL (exit $$code) $$first"; status=1; fi; \
	done; exit $$status

# Each mutant must stop on a wrong grant of its own pair, and a run of 5 blocks on the
# design must stop on pairs left undecided
window-unit-bench-fails: $(WINDOW_BENCH_OUT)/design/window.f $(WINDOW_BENCH_OUT)/design/verilator/$(WINDOW_BENCH_TOP) \
	$(foreach mutant,$(WINDOW_MUTANTS),$(WINDOW_BENCH_OUT)/$(mutant)/verilator/$(WINDOW_BENCH_TOP))
	@status=0; args=; \
	for name in $(WINDOW_MUTANTS); do \
	  dir=$(WINDOW_BENCH_OUT)/$$name; \
	  catch=$$(sed -n 's/^The unit testbench of the window must stop on: //p' tests/mutants/$$name.patch); \
	  [ -n "$$catch" ] || { echo "$$name: no expected stop in tests/mutants/$$name.patch"; status=1; continue; }; \
	  for sim in verilator poppy; do \
	    log=$$dir/$$sim.run.log; \
	    $(window_run); \
	    $(window_caught); \
	  done; \
	done; \
	name=short; dir=$(WINDOW_BENCH_OUT)/design; args=+blocks=5; catch='not decided in both directions'; \
	for sim in verilator poppy; do \
	  log=$$dir/$$sim.short.log; \
	  $(window_run); \
	  $(window_caught); \
	done; exit $$status
