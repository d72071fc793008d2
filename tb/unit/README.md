# Unit testbench

The testbench checks `atu_fp_add` and `atu_accumulate` bit for bit against vectors that `fp_vectors.py` writes into `build/unit/`. Run `make unit-bench` for the simulator or `make unit-bench-verilator` for Verilator, with `UNIT_BENCH_SEED=N` to change the vectors and the bubbles. A good run ends with `BENCH PASS`. The targets are in `tools/unit_bench.mk`, which the Makefile includes.
