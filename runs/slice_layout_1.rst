First layout of the slice
=========================

The slice RTL of commit 5509a5d (``WINDOW_DEPTH`` = 24) went through synthesis,
placement, clock tree, routing and the final database with the project's flow
(``make final-slice``). Synthesis gave 18,610 cells, 3,404 of them registers, with 2,541 um2
of cells beside the eight register files. Two settings of the flow were decided on this
run: where setup is repaired before the clock tree, and which LEF of the register file the
layout reads.

Setup repair before the tree
----------------------------

The stock flow repairs setup before the tree only in its floorplan step, where nothing is
placed. There the place-and-route tool times the netlist with the libraries' wire-load
models, which make the synthesized netlist look 61 ns short::

   Iter |Removed|Resized|Inserted| ... |    WNS    |     TNS      | Viol
      0 |     0 |     0 |      0 | ... | -61400.844 | -173817842.6 | 3077
  final |    11 | 14766 |     53 | ... |   -146.824 |    -16921.8  |  258
   Resized 14766 instances: 1653 up, 0 up match, 0 down, 13113 VT

That step also sets no dont-use list, so it brought in over 700 cells of the weak ``xp``
sizes that the platform bars. It was turned off (``REMOVE_ABC_BUFFERS = 1``, whose
removal of buffers the timing-driven placement repeats anyway) and repair setup once after
detailed placement, on placement parasitics (``flow/atu_slice/place_repair.tcl``).

.. list-table:: Placed slice at SS with 5% OCV and 35 ps uncertainty
   :header-rows: 1

   * - repair before the tree
     - WNS (ps)
     - TNS (ps)
     - SLVT
     - ``xp`` cells
   * - stock, at the floorplan on wire-load models
     - +94.9
     - 0
     - 12.3%
     - over 700
   * - none
     - -45.6
     - -1,043
     - 12.6%
     - 0
   * - after detailed placement, on placement parasitics
     - +57.1
     - 0
     - 8.5%
     - 0

The third meets the placement target (no worse than -59 ps) with the fewest fast cells and
no barred cell, so the flow keeps it.

Register file LEF
-----------------

The kit's ``fakeregfile_128x64`` LEF runs its M4 supply rails to 0.048 um from the pin
edge, level with about a third of the signal pins. The same netlist routed with the kit's
LEF and with the run-time copy whose rails start at 0.12 um (see the Floorplan document,
section "Supply rails in the register file's LEF"):

.. list-table::
   :header-rows: 1

   * - LEF
     - router markers after detailed routing
     - where
   * - kit
     - 1,168
     - 1,157 of the 1,162 in the report within 0.5 um of a pin edge; 553 M4 spacing,
       205 M4 end of line, 148 M4 end-of-line keep-out, 105 M4 corner spacing, 76 M4 shorts
   * - run-time copy
     - 0
     - \-

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - placed
     - +57.1
     - 0
     - \-
     - \-
     - \-
     - 2,949
   * - clock tree
     - +28.1
     - 0
     - +20.0
     - \-
     - \-
     - 2,999
   * - routed
     - +10.3
     - 0
     - +19.1
     - 0
     - 0
     - 3,023
   * - final, extracted (flow)
     - +15.2
     - 0
     - +17.1
     - \-
     - 0
     - 3,023
   * - final, sign-off ``slack`` and ``electrical``
     - +21.4
     - 0
     - +16.9
     - \-
     - \-
     - \-

Slacks up to the routed row rest on placement parasitics; the final rows on extraction.
The clock tree has 158 buffers, an insertion delay of 215 to 225 ps and 9.8 ps of skew
(budget 250 and 40 ps). Hold repair added 519 buffers. All 3,404 flops are scan flops in
four chains of 851.

The worst paths after placement were in the sort window, from the valid bits through the
issue select into the wait counters (``u_window.valid[14]`` to ``u_window.wait_count[3]``,
+57 ps, about 25 gates with fan-outs of 25 and 17), and in the quad tree's adders, both the
second stage (``partial_q`` to ``sum``, normalize and round, +59 ps) and the first (align and
significand add, +66 ps). After the tree the accumulate loop's second stage leads
(``u_accumulate.aligned_q[0]`` to ``u_accumulate.partial_q[31]``, significand add with
leading-zero anticipation, +15 ps extracted), then the first stage of the quad tree's
``u_pair_low`` and a macro's read clock gate enable from the window's select (+22 ps).

Sign-off's ``slack``, ``electrical``, ``placement``, ``grid``, ``macros``, ``routing`` and
``clocks`` checks passed on this final database (``antenna`` has no rules on ASAP7)::

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=1.176 setup_slack_ns=0.021448 hold_slack_ns=0.016856

Not run here: the function checks, equivalence, power and IR drop (they need the bench's
workload on the netlist), DRC and LVS. The flow's own drop analysis, at SS and with its
default activity (21.7 mW), read a worst drop of 4.0 mV on VDD, 0.64% of 0.63 V, in the
cell rails of the logic band. Sign-off judges 0.5% at the typical corner with the workload's
activity and 1.2 mW for each register file, so this is the first figure to watch.
