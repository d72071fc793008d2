# Proofs of the mutants that no test can reach (run records mutants_2 and mutants_3): the
# adder's operand order, the quad tree's leaf swap and the accumulate record's clear at
# reset, on the base and the signed-zero revision. A proof that fails, or that the solver
# leaves undecided, fails the target.

PROOFS := build/proofs

.PHONY: check-proofs check-gate-hold check-gate-hold-fails

check-proofs: $(ECO_SRC)/.stamp
	rm -rf $(PROOFS)
	mkdir -p $(PROOFS)
	status=0; \
	for proof in fp_commute quad_swap; do \
	  if yosys -q -l $(PROOFS)/$$proof.log -s tests/formal/$$proof.ys > /dev/null 2>&1 \
	    && grep -q "SAT proof finished - no model found: SUCCESS" $(PROOFS)/$$proof.log; \
	  then echo "PROOF $$proof: PASS"; else echo "PROOF $$proof: FAIL"; status=1; fi; \
	done; \
	if sby -f --prefix $(PROOFS)/record_reset tests/formal/record_reset.sby > $(PROOFS)/record_reset.log 2>&1 \
	  && test $$(grep -c "DONE (PASS" $(PROOFS)/record_reset.log) -eq 2; \
	then echo "PROOF record_reset: PASS"; else echo "PROOF record_reset: FAIL"; status=1; fi; \
	$(MAKE) --no-print-directory check-gate-hold > $(PROOFS)/check-gate-hold.log 2>&1 || status=1; \
	grep '^PROOF' $(PROOFS)/check-gate-hold.log || { tail -n 5 $(PROOFS)/check-gate-hold.log; status=1; }; \
	test $$status -eq 0

# The proofs above model the sort window's clock gates as held open. check-gate-hold proves
# that this is sound: every register behind a gate keeps its value at each edge that the
# gate stops (tests/formal/gate_hold.sv, bound into the window), on the base and the
# signed-zero revision. It first lists the registers clocked by each kind of gate instance
# in the window's RTL, and fails where a list differs from the registers that the check
# names for that gate.
GATE_HOLD       := build/gate_hold
GATE_HOLD_GATES := entry row
GATE_HOLD_CHECK ?= tests/formal/gate_hold.sv

# $(call gate-hold-cover,REVISION,ROOT,CHECK): the registers of each gate in the window under
# ROOT against those named in CHECK
gate-hold-cover = mkdir -p $(GATE_HOLD)/$(1); \
	for gate in $(GATE_HOLD_GATES) all; do \
	  pattern=$$([ $$gate = all ] && echo '*' || echo "*.u_$${gate}_gate"); \
	  yosys -q -p "read_slang $(2)/rtl/common/atu_pkg.sv $(2)/rtl/slice/atu_sort_window.sv \
	    tests/formal/clock_gate_box.sv --top atu_sort_window; hierarchy -top atu_sort_window; proc; \
	    tee -q -o $(GATE_HOLD)/$(1)/$$gate.rtl select -list t:atu_clock_gate n:$$pattern %i \
	      %x:+[gated_clk] %x:+[CLK] t:\$$*dff* %i %x:+[Q] w:* %i" > $(GATE_HOLD)/$(1)/$$gate.log 2>&1 || \
	    { echo "GATE HOLD $(1) $$gate: the window did not elaborate"; status=1; continue; }; \
	  sed 's|^atu_sort_window/||' $(GATE_HOLD)/$(1)/$$gate.rtl | sort > $(GATE_HOLD)/$(1)/$$gate.rtl.sorted; \
	  open=$$([ $$gate = all ] && echo '[a-z]*' || echo $$gate); \
	  sed -n "s/.*(clk, $${open}_open, atu_sort_window\.\([a-z_]*\)\[.*/\1/p" $(3) | sort -u \
	    > $(GATE_HOLD)/$(1)/$$gate.check; \
	  if [ ! -s $(GATE_HOLD)/$(1)/$$gate.rtl.sorted ] || ! cmp -s $(GATE_HOLD)/$(1)/$$gate.rtl.sorted $(GATE_HOLD)/$(1)/$$gate.check; then \
	    echo "GATE HOLD $(1) $$gate: registers in the RTL: $$(echo $$(cat $(GATE_HOLD)/$(1)/$$gate.rtl.sorted))"; \
	    echo "GATE HOLD $(1) $$gate: registers in the check: $$(echo $$(cat $(GATE_HOLD)/$(1)/$$gate.check))"; status=1; \
	  fi; \
	done

check-gate-hold: $(ECO_SRC)/.stamp
	rm -rf $(GATE_HOLD)
	mkdir -p $(GATE_HOLD)
	status=0; \
	$(call gate-hold-cover,base,.,$(GATE_HOLD_CHECK)); \
	$(call gate-hold-cover,eco,$(ECO_SRC),$(GATE_HOLD_CHECK)); \
	if sby -f --prefix $(GATE_HOLD)/proof tests/formal/gate_hold.sby > $(GATE_HOLD)/proof.log 2>&1 \
	  && test $$(grep -c "DONE (PASS" $(GATE_HOLD)/proof.log) -eq 2 && test $$status -eq 0; \
	then echo "PROOF gate_hold: PASS"; else echo "PROOF gate_hold: FAIL"; status=1; fi; \
	test $$status -eq 0

# Two bad inputs. A copy of the window whose dependence row clears on every edge of its
# gated clock, even with no entry allocated, must fail the proof at that register. A copy of
# the check without the entry tag must fail the register lists.
GATE_HOLD_MUTANT := $(GATE_HOLD)_mutant

check-gate-hold-fails:
	rm -rf $(GATE_HOLD_MUTANT)
	mkdir -p $(GATE_HOLD_MUTANT)/rtl/common $(GATE_HOLD_MUTANT)/rtl/slice $(GATE_HOLD_MUTANT)/tests/formal
	cp rtl/common/atu_pkg.sv $(GATE_HOLD_MUTANT)/rtl/common/
	cp tests/formal/clock_gate_open.sv tests/formal/gate_hold.sv $(GATE_HOLD_MUTANT)/tests/formal/
	sed 's/end else if (allocate\[j\]) begin/end else begin/' rtl/slice/atu_sort_window.sv \
	  > $(GATE_HOLD_MUTANT)/rtl/slice/atu_sort_window.sv
	test $$(diff rtl/slice/atu_sort_window.sv $(GATE_HOLD_MUTANT)/rtl/slice/atu_sort_window.sv | grep -c '^>') -eq 1 || \
	  { echo "the dependence row's clear was not found once in the window"; exit 1; }
	cd $(GATE_HOLD_MUTANT) && sby -f --prefix proof $(CURDIR)/tests/formal/gate_hold.sby base > proof.log 2>&1; \
	  grep -m 1 "Assert failed" proof.log; \
	  grep -q "DONE (FAIL" proof.log && grep -q "Assert failed.*u_older_same" proof.log
	grep -v 'u_entry_tag ' tests/formal/gate_hold.sv > $(GATE_HOLD_MUTANT)/gate_hold_no_tag.sv
	! $(MAKE) --no-print-directory check-gate-hold GATE_HOLD_CHECK=$(GATE_HOLD_MUTANT)/gate_hold_no_tag.sv \
	  > $(GATE_HOLD_MUTANT)/no_tag.log 2>&1
	grep '^GATE HOLD' $(GATE_HOLD_MUTANT)/no_tag.log
	grep -q '^GATE HOLD base entry: registers in the RTL: .*entry_tag' $(GATE_HOLD_MUTANT)/no_tag.log
