# Testbench runs of atu_top in Verilator, as sign-off builds them, and in Poppy. The
# design description gives the sources, so the ECO revision runs from its own
# (BENCH_DESIGN=designs/atu_top_eco.json, with BENCH_REVISION for its plusargs).

BENCH_DESIGN   ?= designs/atu_top.json
BENCH_DIR      ?= build/tb
BENCH_REVISION ?=
BENCH_TOP    := atu_tb
BENCH_PERIOD := 1.176
BENCH_SEED   ?= 1
BENCH_JOBS   ?= 4
BENCH_SIM_FLAGS ?=

bench_field  = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print(" ".join($(1)))' 2>/dev/null)
BENCH_FILES  := $(call bench_field,d["bench"]["files"])
BENCH_INC    := $(call bench_field,d["bench"]["inc"])
ifeq ($(strip $(BENCH_FILES)),)
BENCH_FILES  := tb/atu_tb_pkg.sv tb/atu_lsu_checker.sv tb/atu_ring_agent.sv tb/atu_tb.sv
BENCH_INC    := tb
endif
BENCH_DATA   := tests/cases/fp_add_vectors.hex \
                $(wildcard tests/cases/fp_corners_*.hex tests/cases/model_counterexamples_*.hex)
BENCH_TESTS  := workload determinism spacing store_add loads core_reset ring_reset ring \
                fp_corners random random+seed=7 counterexamples \
                signed_zero credit_stall credit_marks

# Design sources in the order of the design description
DESIGN_FILES := $(call bench_field,d["files"])
ifeq ($(strip $(DESIGN_FILES)),)
DESIGN_FILES := rtl/common/atu_pkg.sv $(filter-out rtl/common/atu_pkg.sv,$(wildcard rtl/common/*.sv)) \
                $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)
endif

# The kit's clock gate has no model in the kit, so one is written from its Liberty
KIT_SEQ_LIB  ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
ICG_MODEL    := $(BENCH_DIR)/ICGx1_ASAP7_75t_R.v
MODEL_FILES  := tb/models/fakeregfile_128x64.sv $(ICG_MODEL)

SIM_FILES    := $(DESIGN_FILES) $(MODEL_FILES) $(BENCH_FILES)
BENCH_EXE    := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

# A test named NAME+seed=N runs as +test=NAME +seed=N. The clock period goes last,
# as sign-off appends it.
bench_args = args="+test=$${test%%+*}"; \
	  case $$test in *+*) args="$$args +$${test\#*+}";; esac; \
	  args="$$args $(BENCH_REVISION) +period_ns=$(BENCH_PERIOD)"

# A run passes with BENCH PASS and no BENCH FAIL or simulator error. Verilator
# prints its own lines after $$finish, which are not the bench's.
bench_verdict = result=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	  grep -qE 'BENCH FAIL|^%(Error|Fatal)|^(ERROR|FATAL)' $$log && result="BENCH FAIL"; \
	  result=$${result:-no verdict}

.PHONY: bench bench-verilator bench-poppy bench-cases

bench: bench-verilator bench-poppy

bench-cases:
	python3 tests/cases/make_cases.py

$(ICG_MODEL): tb/make_icg_model.py
	mkdir -p $(BENCH_DIR)
	python3 tb/make_icg_model.py --lib $(KIT_SEQ_LIB) --cell ICGx1_ASAP7_75t_R -o $@

$(BENCH_EXE): $(SIM_FILES) $(foreach dir,$(BENCH_INC),$(wildcard $(dir)/*.svh))
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) $(addprefix +incdir+,$(BENCH_INC)) -j $(BENCH_JOBS) -Mdir $(BENCH_DIR)/verilator \
	  $(SIM_FILES) > $(BENCH_DIR)/verilator.log 2>&1 || (tail -40 $(BENCH_DIR)/verilator.log; exit 1)

$(BENCH_DIR)/bench.f: $(SIM_FILES) | $(ICG_MODEL)
	printf '%s\n' $(addprefix +incdir+,$(BENCH_INC)) '--timescale 1ns/1ps' $(SIM_FILES) > $@

# Each run must end with BENCH PASS
bench-verilator: $(BENCH_EXE)
	@status=0; for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/verilator.$$test.log; \
	  $(bench_args); \
	  start=$$(date +%s.%N); \
	  $(BENCH_EXE) $$args > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  $(bench_verdict); \
	  awk -v t="$$test" -v r="$$result" -v s=$$start -v e=$$end \
	    'BEGIN { printf "%-22s %-12s %6.2f s\n", t, r, e - s }'; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

bench-poppy: $(BENCH_DIR)/bench.f
	@status=0; for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/poppy.$$test.log; \
	  $(bench_args); \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(BENCH_DIR)/bench.f --top $(BENCH_TOP) --seed $(BENCH_SEED) $(BENCH_SIM_FLAGS) $$args > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  $(bench_verdict); \
	  awk -v t="$$test" -v r="$$result" -v s=$$start -v e=$$end \
	    'BEGIN { printf "%-22s %-12s %6.2f s\n", t, r, e - s }'; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status
