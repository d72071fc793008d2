First whole sign-off of the slice
=================================

The whole sign-off of the slice ran (``signoff run signoff/atu_slice.toml``, 6 cores,
31 minutes) on the routed layout of run slice_layout_1 (RTL of commit 5509a5d). It ended
SIGNOFF FAIL with 22 checks passed and six failed::

   PASS  placement, grid, design, size, lvs, routing, crossings, electrical, macros,
         parasitics, slack (36 of 36), bench, corners, power, coverage, ir, exceptions,
         constrained, clocks, sdc, drc, lock
   FAIL  structure    4 of 6 items passed
         fail unread_input: ... sreq_leaves[0], sreq_leaves[1], sreq_leaves[2], sreq_leaves[3]
         fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
   FAIL  equiv        5 of 6 items passed
         fail registers: 1 of 3420 registers' next states differ from the synthesised
         netlist: u_accumulate.aligned_q[28]
   FAIL  rtl          5 of 6 items passed   (the same register)
   FAIL  gatesim      0 of 24 items passed
         %Error: atu_arbiter.sv:128: Assertion failed in
         atu_tb.dut.u_arbiter.g_credit_check[4].credit_bound   (from seed2, seed3, ones)
   FAIL  mutants      20 of 30 caught (85% needed), 12 of 20 in control logic (70%)
   ERROR record       runs/signoff.csv has no row for atu_slice

Causes and fixes
----------------

The structure, equiv and rtl failures had one cause in the scan stitching and one in the
slice's ports. Synthesis had joined the constant tie of ``scan_out[0]`` with other
constant inputs, among them the D pin of ``u_accumulate.aligned_q[28]``. After stitching
the port sat on its chain, but the tie net kept the name ``scan_out[0]``, so a reader of
the netlist took the flop's D for the port. The stitcher now renames such a net (commit
d336cf0). The four ``sreq_leaves`` inputs were never read, since the window forms groups
from the word and the last flag, so the bus was removed from both levels (commit
d29750e).

Gate simulation failed at the first edge of every run from a random start: the
arbiter's credit assertion (top RTL around the slice netlist) ran while the registered
reset read high before any reset had acted. The assertions now also wait for the reset
pin (commit dd0c508).

The mutant survivors sit mostly in the sort window (entries 11 to 23, the wait counter
of loads, the ``older_same`` matrix) and in two corners of the FP adders. The testbench
does not fill the window deeply enough; it is being extended with a window stress phase.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, worst mode and corner
     - +21.4 ps
     - 0
   * - hold slack
     - +16.9 ps
     - 0
   * - clock latency, skew (SS)
     - 199.6 ps, 11.0 ps
     - 250 and 40 inside the slice
   * - static IR drop
     - 0.374% (2.62 mV)
     - 0.5%
   * - power on the workload
     - 19.25 mW, 12.52 of it in the register files (estimate, typical-only SRAM model)
     - 
   * - cells (synthesis, placed)
     - 18,602 and 20,725
     - 44,000 planned ceiling
   * - utilization
     - 50.7%
     - 
   * - wire length
     - 139,235 um on M2 to M6
     - 

The SRAM power and the IR drop rest on the register file's typical-only Liberty and the
1.2 mW per macro of the limits, so they are estimates. Antennas are not judged, because
the kit has no antenna rules.
