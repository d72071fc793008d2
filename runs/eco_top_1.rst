First ECO of the top: four credits for a first add
===================================================

The credit patch (``eco/credit.patch``) marks the first add of an instruction to each bank
at acceptance and makes the arbiter wait for four credits before it sends a marked entry.
In the RTL that is about 80 gates and 30 flops: the marks of both beat slots (16), the last
age (6) and the banks added so far (8). The top's ECO stage ran (``make eco-top
THREADS=6``) on the routed base top, with the slice's ECO revision of run eco_slice_1 as
its macro. It did not produce a revision that meets the ECO's limits, and no sign-off check
was run on it.

The patched top synthesizes to 25,394 cells with 4,580 registers, against 24,737 and 4,550
for the base. Simulated against the base's final netlist, 527 registers take a different
next state: 440 of the request crossbar's slice registers, 54 of the request port's and 33
of the arbiter's. Because the credit rule feeds every grant, the changed cones take in the
crossbar's select logic, which synthesis has mapped anew: 7,198 of the 20,794 gate outputs
of the patched netlist have no equal net in the base's synthesized netlist (5,930 allowing
an inverter). The slice's patch also moves 2,195 of its 15,057, but there only 14
registers change and their cones end in the pair adders.

.. list-table:: Attempts
   :header-rows: 1

   * - plan, commit
     - cells added
     - cells removed
     - result
   * - cones copied, 2149cf6
     - 3,506 (30 flops)
     - 3,319
     - routed with 69,809 violations, final stage stopped at extraction
   * - gates kept, fb657e7
     - 3,254
     - \-
     - differs from the patched netlist at 38 crossbar registers
   * - cones copied, fb657e7
     - 4,592
     - \-
     - the proof finds ``u_req_xbar.sreq_last[3]`` differing; a further round runs
   * - limit of the [frozen] goals
     - 300
     - \-
     - 433 cells moved (1% of 43,333)

In the first attempt no base cell moved, and the new flops joined their clock leaves and
chains as intended: the 16 marks on the leaves of their beat slot's clock gate, 10 to 22 um
from the flop they follow in the chain, and the last age and bank flops on the core clock,
about 100 um from theirs. The 3,506 new cells in the spine beside the arbiter were more
than the router could take::

   [INFO DRT-0199]   Number of violations = 69809.
   [WARNING DRT-9910] 69809 violations are left after 0 rounds; this call does not close the route.
   on global routes: worst slack max -1327.1, worst slack min -15.7
   [ERROR RCX-0577] 6046 faults of the layout; no parasitics are kept.

The base's slack on its extracted parasitics was +123.3 ps (setup) and +6.4 ps (hold) in
the same session.

What it would take
------------------

The plan works at gate level, and here the change reaches nearly every select net of the
crossbar through the grants. A revision within 300 cells needs the new rule placed where
the base computes ``credit_ok``. The base netlist has that net for each slice (``credits !=
0``, read by two or three gates), but the patched netlist has no net that carries the new
per-beat rule alone: the nets that the search by required value finds there each bring a
copy of the marking logic with them. Two ways are open. The arbiter can be synthesized on its own with its ports
kept and its netlist put in place of the base arbiter's cells, which needs a synthesis
setting the base did not use, or the rule can be written as a small patch netlist on the
base's ``credit_ok`` nets and proved like any plan.

Since commit c722b07 the stage stops at the plan when it adds more than the 300 cells that
the [frozen] goal allows, about seven minutes in::

   the plan with kept gates differs at 38 endpoints (u_req_xbar.sreq_last[3]$_DFF_P_/D, ...); copying the cones instead
   cones: 4592 cells, 497 pins, 0 s
   the plan adds 4592 cells, more than the 300 an ECO may add

Not checked
-----------

No revision of the top reached the final stage, so the sign-off checks (frozen, equiv,
slack, electrical, routing) and the scan shift check (``make check-scan-eco``) were not
run on it.
