First placement of the top
==========================

The top was placed with its own RTL of commit 3583c6d, the slice as a hardened block with
views written from the slice's first routed database (run slice_layout_1), the real clock
and 6 threads (``make place-top``). Synthesis of the top alone gave 24,187 cells with 4,582
registers, against the 15,000 of the plan. The collector's 64 lane registers of 32 bits,
each loadable from any of the eight return registers, take about 15,400 of them.

Floorplan
---------

The die is 535.36 x 233.82 um (2.29:1). The slices stand at x = 6.05, 139.54, 273.02 and
406.51 um, the north row at y = 141.48 (R0) and the south row at y = 5.13 (MX), with
channels of 11.66 um and a spine from y = 92.42 to 141.48 um (49.06 um). Rows exist only in
the spine, the south port rows and the north margin, because rows in 12 um channels get no
taps. The lane buses are on M7 in a field in the middle of the south edge, x = 192.7 to
342.5 um, the ring pins on M4 on the west edge level with the spine, clk on M7 at the
northeast corner.

Each slice's crossbar registers are held in a 10 um deep region of the spine along its
pin field. Without the regions the request bus reached slices 3 and 7 at about 550 ps
against the slice's 350 ps input budget; with them every ``sreq_`` pin is reached within
269 ps and every ``sret_`` pin is captured within 151 ps. Spreading the lane pins over the
full width under slices 5 and 6 put the outer lanes about 130 um from the quad tagger, so
the field was narrowed to the middle.

.. list-table:: Placement runs
   :header-rows: 1

   * - run
     - WNS (ps)
     - change
   * - stand-in arbiter, free placement
     - -28
     - request bus to slices 3 and 7 at 552 ps
   * - stand-in arbiter, crossbar regions
     - -116
     - quad-tagger paths longer
   * - stand-in arbiter, narrowed lane field
     - -20
     - 
   * - real arbiter and slice views
     - -21.9
     - TNS -163.7 ps on 26 endpoints, hold +0.7 ps

Result and cause
----------------

Placed at SS with the 5% derates and 35 ps of uncertainty, the top has 32,159 cells, a
core utilization of 72.2% with the slices and 16.7% in its rows, and 2.9% SLVT. Every
failing endpoint was a request-port mark register (``g_beat[*].leaves[*]`` and
``last[*]``) fed by the quad tagger. A request takes about 310 ps from its pin across the
south row to the tagger, on top of its 530 ps budget, and the tagger's compares needed
about 280 ps more. The fix went into the RTL (commit a760736): the beat slots store plain
fields and the marks are computed as each add is sent, beside the grant, so no logic is
left between the ``req_`` pins and the slot flops.

A first clock tree (``make cts-top``) with an LVT trunk from the corner reached every slice
clock pin in 291 to 302 ps, within the 300 ps trunk budget, but the top's own flops came
out at 482 to 755 ps, mostly behind 68 clock gates whose trees are built apart. Balancing
them to the slices' flops is open, as are routing, IR drop and the check of the top's
floorplan after the next placement. The placed count of 32,159 cells is above the 30,000
of the limits; the planned size of the top is corrected to about 25,000 cells before
placement.
