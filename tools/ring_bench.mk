# Ring station testbench around short core resets, in Verilator and Poppy at both grades, on
# the design and on the unmended station of tests/ring/unmended_station.patch

RING_BENCH_DESIGN  := designs/atu_top.json
RING_BENCH_OUT     := build/ring_bench
RING_BENCH_TOP     := atu_ring_reset_tb
RING_BENCH_SEED    ?= 1
RING_BENCH_TESTS   := counters status sticky
RING_BENCH_PERIODS := 1.176 1.052
RING_BENCH_SIMS    := verilator poppy
RING_STATION       := rtl/top/atu_ring.sv
RING_UNMENDED      := tests/ring/unmended_station.patch
RING_ICG_MODEL     := $(RING_BENCH_OUT)/ICGx1_ASAP7_75t_R.v

RING_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RING_BENCH_DESIGN)"))["files"]))')
RING_BENCH_FILES  := tb/atu_tb_pkg.sv tb/atu_ring_reset_tb.sv
RING_SIM_FILES    := $(RING_DESIGN_FILES) tb/models/fakeregfile_128x64.sv $(RING_ICG_MODEL) $(RING_BENCH_FILES)

# The check that each test must report on the unmended station
RING_UNMENDED_CATCH := counters:counter_age status:status_idle sticky:sticky_clear

.PHONY: ring-reset-bench ring-reset-bench-fails

$(RING_ICG_MODEL): tb/make_icg_model.py
	mkdir -p $(@D)
	python3 tb/make_icg_model.py --lib $(KIT_SEQ_LIB) --cell ICGx1_ASAP7_75t_R -o $@

# A build's list takes its own copy of the station where it has one
$(RING_BENCH_OUT)/%/bench.f: $(RING_SIM_FILES) $(wildcard tb/*.svh)
	mkdir -p $(@D)
	station=$(RING_STATION); \
	  if [ -f $(@D)/$$station ]; then station=$(@D)/$$station; fi; \
	  printf '%s\n' +incdir+tb '--timescale 1ns/1ps' $(RING_SIM_FILES) | sed "s|^$(RING_STATION)$$|$$station|" > $@

$(RING_BENCH_OUT)/unmended/$(RING_STATION): $(RING_STATION) $(RING_UNMENDED)
	rm -rf $(RING_BENCH_OUT)/unmended
	mkdir -p $(@D)
	cp $(RING_STATION) $@
	patch -d $(RING_BENCH_OUT)/unmended -p1 -s --no-backup-if-mismatch < $(RING_UNMENDED)

$(RING_BENCH_OUT)/unmended/bench.f: $(RING_BENCH_OUT)/unmended/$(RING_STATION)

$(RING_BENCH_OUT)/%/verilator/V$(RING_BENCH_TOP): $(RING_BENCH_OUT)/%/bench.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(RING_BENCH_TOP) -j 4 \
	  -Mdir $(@D) -f $< > $(RING_BENCH_OUT)/$*/verilator.log 2>&1 || (tail -40 $(RING_BENCH_OUT)/$*/verilator.log; exit 1)

# One run of test at period on build with sim, its log in build's folder. A run passes with
# BENCH PASS last and no BENCH FAIL or simulator error.
ring_bench_run = log=$(RING_BENCH_OUT)/$$build/$$sim.$$test.$$period.log; \
	  args="+test=$$test +seed=$(RING_BENCH_SEED) +period_ns=$$period"; \
	  start=$$(date +%s.%N); \
	  case $$sim in \
	    verilator) $(RING_BENCH_OUT)/$$build/verilator/V$(RING_BENCH_TOP) +verilator+seed+$(RING_BENCH_SEED) $$args;; \
	    poppy) poppy sim -f $(RING_BENCH_OUT)/$$build/bench.f --top $(RING_BENCH_TOP) --threads 1 \
	      --seed $(RING_BENCH_SEED) $$args;; \
	  esac > $$log 2>&1; code=$$?; \
	  end=$$(date +%s.%N); \
	  seconds=$$(awk -v s=$$start -v e=$$end 'BEGIN { printf "%.2f", e - s }'); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	  grep -qE 'BENCH FAIL|^%(Error|Fatal)|^(ERROR|FATAL)' $$log && result="BENCH FAIL"; \
	  result=$${result:-no verdict}

ring_bench_builds = $(RING_BENCH_OUT)/$(1)/bench.f $(RING_BENCH_OUT)/$(1)/verilator/V$(RING_BENCH_TOP)

ring-reset-bench: $(call ring_bench_builds,design)
	@status=0; build=design; \
	for sim in $(RING_BENCH_SIMS); do for period in $(RING_BENCH_PERIODS); do for test in $(RING_BENCH_TESTS); do \
	  $(ring_bench_run); \
	  printf '%-10s %-9s %s ns  %-12s %6s s\n' $$sim $$test $$period "$$result" $$seconds; \
	  [ "$$result" = "BENCH PASS" ] && [ $$code -eq 0 ] || status=1; \
	done; done; done; exit $$status

# Every test must stop on its own check in both simulators at both grades
ring-reset-bench-fails: $(call ring_bench_builds,unmended)
	@status=0; build=unmended; \
	for pair in $(RING_UNMENDED_CATCH); do test=$${pair%%:*}; catch=$${pair#*:}; \
	  for sim in $(RING_BENCH_SIMS); do for period in $(RING_BENCH_PERIODS); do \
	    $(ring_bench_run); \
	    count=$$(grep -c "^BENCH FAIL $$catch at" $$log); \
	    first=$$(grep -m 1 "^BENCH FAIL $$catch at" $$log); \
	    checks=$$(sed -n 's/^check \([a-z_]*\): \([0-9]*\) failures$$/\1 \2/p' $$log | paste -sd, -); \
	    if [ $$code -ne 0 ] && [ "$$result" = "BENCH FAIL" ] && [ $$count -gt 0 ]; then \
	      printf '%-10s %-9s %s ns  caught by %s (%s) in %s s\n' $$sim $$test $$period $$catch "$$checks" $$seconds; \
	      echo "  $$first"; \
	    else \
	      printf '%-10s %-9s %s ns  NOT CAUGHT by %s (exit %s, %s)\n' $$sim $$test $$period $$catch $$code "$$result"; \
	      status=1; \
	    fi; \
	  done; done; \
	done; exit $$status
