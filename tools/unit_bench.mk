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
