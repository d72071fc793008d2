First ECO of the slice: signed zero
===================================

The signed-zero patch (``eco/signed_zero.patch``) makes an absent leaf of the quad tree
enter as -0 in place of +0. It was made as an ECO stage on the routed base of the slice
(``make eco-slice THREADS=6``, flow/eco.mk), on the base layout that ``make`` builds from
the frozen RTL, and checked the revision with ``signoff run signoff/atu_slice_eco.toml
--only frozen,equiv,slack,electrical,routing --out build/eco_check/slice -j 3``::

   PASS  frozen       5 of 5 items passed, 91 s
   PASS  routing      6 of 6 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 349 s
   PASS  electrical   13 of 13 items passed, 414 s
   PASS  slack        36 of 36 items passed, 415 s
   SIGNOFF PARTIAL atu_slice_eco (not signed off): 5 passed

The patched RTL was synthesized like the base. Simulating it against the base's final
netlist, 14 registers take a different next state: bits 0, 2, 3, 4, 41, 42 and 43 of
``partial_q`` in both pair adders of ``u_tree``. The plan keeps the adders' gates, adds the
new logic where the operands' signs and the zero tests first differ, and moves 18 pins onto
it. Four gates fell dead and were removed. No register was added, so the clock tree and the
scan chains are the base's.

.. list-table:: The revision against its base
   :header-rows: 1

   * - figure
     - base
     - ECO revision
     - limit
   * - cells added, removed, resized
     - \-
     - 36, 4, 0
     - 300 added
   * - cells moved
     - \-
     - 0
     - 201 (1% of 20,182 placed)
   * - nets rerouted
     - \-
     - 102
     - \-
   * - setup and hold slack, every mode and corner (ps)
     - +31.1 and +17.6
     - +31.1 and +17.6
     - 0
   * - router violations
     - 0
     - 0
     - 0
   * - scan shift (``check-scan-slice`` on the ECO database)
     - 4 x 851, pass
     - 4 x 851, pass
     - every chain

The worst paths are the base's, so slack is unchanged. The stage took about a
minute and a half on 6 threads: 47 s for the plan and its proof, 6 s to edit, place and
route, 20 s for the final stage and the GDS merge, and 14 s for the three Liberty views.
The views' LEF equals the base's byte for byte.

Cause and fix of the first failure
----------------------------------

The first revision added 35 cells, and sign-off's equivalence check failed it::

   FAIL  equiv        5 of 6 items passed, 386 s
           fail registers: 1 of 3420 registers' next states differ from the synthesised netlist: u_tree.u_pair_low.partial_q[43]

The plan had been checked by simulation alone, on 8,192 random values of each register.
It had kept a function of two inputs where the patched netlist differs only when the other
operand is infinite, and random bits never make an exponent of all ones with a zero
mantissa. The plan is now proved with a miter of the edited and the patched netlist in the
open prover, and a counterexample would join the simulated values for another round. On the
old revision's netlist the proof finds the same register. The new plan is proved at the 96
endpoints its edits reach, and the final netlist of the revision, compared whole with
``--prove-all``, at all 4,598.

Not checked here
----------------

The whole sign-off of the revision (bench, gate simulation, DRC, LVS, IR drop and the rest)
is left to its own run, and so is the rtl check against the patched RTL. The base netlist
and its sign-off are untouched.

Whole sign-off of the revision
------------------------------

A whole run of ``signoff run signoff/atu_slice_eco.toml -j 12 --record`` on the same
revision (run slice_eco_signoff_1, commit 4280675) gave SIGNOFF PASS in 13 minutes, with
29 checks passing, ``frozen`` and the three goals (cells added, cells moved, die area)
among them::

   PASS  frozen       5 of 5 items passed, 128 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS atu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup and hold slack are +31.1 and +17.6 ps as in the base, the power on the bench
workload is 19.36 mW, and the bench of the revision reports 180 cycles for the credit
case's first quad against 177 for a later one. The mutants of the revision leave the
base's one survivor (slice 4, the record's valid reset). The figures are in
``runs/signoff.csv`` under ``atu_slice_eco``.
