# Proofs of the mutants that no test can reach (run records mutants_2 and mutants_3): the
# adder's operand order, the quad tree's leaf swap and the accumulate record's clear at
# reset, on the base and the signed-zero revision. A proof that fails, or that the solver
# leaves undecided, fails the target.

PROOFS := build/proofs

.PHONY: check-proofs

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
	test $$status -eq 0
