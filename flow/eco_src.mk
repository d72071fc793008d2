# Sources of the ECO revision: a copy of rtl/, tb/, designs/ and tests/ with the ECO
# patches applied, which designs/atu_slice_eco.json and designs/atu_top_eco.json describe

ECO_SRC     := build/eco/src
ECO_PATCHES := eco/signed_zero.patch eco/credit.patch eco/bench.patch
ECO_COPIED  := rtl tb designs tests
ECO_SUMS    := build/eco/src.sha256

.PHONY: eco-src eco-bench eco-unit-bench

eco-src: $(ECO_SRC)/.stamp

# Checksums of every copied file and patch, worked out on every run. The file is rewritten
# only when they change, so the copy is made again exactly when a source or a patch has
# changed.
$(ECO_SUMS): eco-sums-always
	@mkdir -p $(@D)
	@find $(ECO_COPIED) $(ECO_PATCHES) -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-sums-always:

# A patch that does not apply stops the target and leaves no stamp
$(ECO_SRC)/.stamp: $(ECO_SUMS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch; \
	done
	cp $< $@

# Testbench runs of the ECO revision, from the patched copy
ECO_BENCH_DIR ?= build/eco_tb/bench

eco-bench: eco-src
	$(MAKE) --no-print-directory bench BENCH_DESIGN=designs/atu_top_eco.json \
	  BENCH_DIR=$(ECO_BENCH_DIR) BENCH_REVISION="+revision=signed_zero +credit_eco"

# The quad tree's unit testbench on the patched copy
eco-unit-bench: eco-src
	$(MAKE) --no-print-directory quad-unit-bench quad-unit-bench-verilator QUAD_BENCH_SRC=$(ECO_SRC) \
	  QUAD_BENCH_OUT=build/eco_tb/unit QUAD_BENCH_ARGS=+revision=signed_zero
