# Unit testbench

The testbench checks `atu_fp_add` and `atu_accumulate` bit for bit against vectors that `fp_vectors.py` writes into `build/unit/`. The directed pairs, among them those of `tests/cases/fp_reach.py` (rounding carries into the exponent, the alignment clamp and every sticky position), take their sums from the reference model, and the generator stops if its numpy add disagrees with the model on any of them. Run `make unit-bench` for the simulator or `make unit-bench-verilator` for Verilator, with `UNIT_BENCH_SEED=N` to change the vectors and the bubbles. A good run ends with `BENCH PASS`. The targets are in `tools/unit_bench.mk`, which the Makefile includes.

The accumulate loop runs inside a model of the slice timing, in which a group issued at edge E reads the bank at E+1, ends stage one at E+6 and writes at E+9, as stores do. A group follows a store or group of its word by at least three issue slots. The bench fails unless each operand source (the write port showing a store, the write port showing a group, each of the five record positions, memory, and two writers of the word in the record) serves at least 1,000 groups.
