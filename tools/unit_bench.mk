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
