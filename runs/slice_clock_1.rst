Slice clock tree and scan chains by clock branch
================================================

The sort window's 48 clock gates (``u_window.g_entry[*].u_entry_gate.u_icg`` and
``u_row_gate.u_icg``, kit ``ICGx1``) split the slice's 3,404 flops into 49 clock branches:
the free clock (1,160 flops), 24 entry branches of 58 flops and 24 row branches of 24 to 47.
The gated branches are one cell deeper than the free one, and the tree, bounded to 15 ps
of skew, delays the free flops to match. The scan chains were stitched by place only, so a
chain changed branch at almost every other flop, and each such scan path sees the skew
between two branches at the fast corner. The hold repair after the tree padded them.

This record compares the slice layout at 1.052 ns from commit 017def2 with the same
netlist laid out with chains by clock branch (commit d88e659). Both use the same synthesis
netlist, and both layouts are identical up to placement (``3_place.def`` byte for byte).

Cause
-----

On the layout of commit 017def2, 1,263 of the 1,467 hold buffers stand on scan paths, and
1,010 of those on a path between two branches. The chains changed branch 1,783 times.

.. code-block:: text

   [INFO RSZ-0046] Found 1166 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1316 hold buffers.        (tree stage)
   [INFO RSZ-0046] Found 129 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 151 hold buffers.         (global routing stage)

The tree builder already places each gate near its registers. After the tree, a gate
stands 1.0 um (row gates) and 1.5 um (entry gates) on average from the centroid of its
registers, against 4 to 40 um after placement. An entry gate's 58 registers span about
52 x 36 um, a row gate's about 14 x 25 um.

Change
------

The chains are now stitched a last time once the tree stands, by the tree stage before its
repair (``flow/atu_slice/scan_branches.tcl``, sourced by ``flow/atu_slice/cts.tcl``). One
walk from the middle of the south edge takes each clock branch whole and, within it, the
flops of each leaf buffer together, always moving to the nearest branch, leaf and flop.
The walk is cut into four chains of 851 flops, so the chains change branch 48 times. The
ports keep the buffers that placement gave them. The stitching by place after the first
global placement stays, so placement sees the same short scan wires as before.

.. code-block:: text

   [INFO FLW-0913] 3404 scan flops stitched again by clock branch into 4 chains
   [INFO RSZ-0046] Found 192 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 306 hold buffers.         (tree stage)
   [INFO RSZ-0046] Found 20 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 39 hold buffers.          (global routing stage)

Results
-------

Insertion and skew are from ``make check-clock-slice`` (the flow's SPEF, no derates).
Power is from ``make report-clock-power-slice`` (``scripts/clock_power.tcl``) at TT with the
flow's SPEF and no workload, so every clock gate counts as open and data nets toggle at the
default activity. These figures compare the two layouts and are not sign-off's power
(16.30 mW for release 1.2 on the bench workload). Slack is the layout tool's timer on the
flow's SPEF with the constraints of each mode, derates included.

.. list-table::
   :header-rows: 1

   * - figure
     - chains by place (017def2)
     - chains by branch (d88e659)
   * - scan chains' branch changes
     - 1,783
     - 48
   * - hold buffers (tree stage + routing stage)
     - 1,467 (1,316 + 151)
     - 345 (306 + 39)
   * - hold buffers on scan paths
     - 1,263
     - 150
   * - clock tree buffers
     - 305
     - 305
   * - insertion at SS
     - 197.7 to 218.2 ps
     - 198.4 to 217.7 ps
   * - skew at SS
     - 20.5 ps
     - 19.4 ps
   * - insertion and skew at FF
     - 105.2 to 121.7 ps, 16.5 ps
     - 105.7 to 121.5 ps, 15.8 ps
   * - clock tree power, TT, 850 MHz (950 MHz)
     - 2.390 mW (2.671)
     - 2.402 mW (2.685)
   * - hold buffer power, TT, 850 MHz (950 MHz)
     - 0.459 mW (0.513)
     - 0.095 mW (0.106)
   * - slice power, TT, 850 MHz, no workload
     - 25.606 mW
     - 25.227 mW
   * - setup WNS, ``func``, SS / FF
     - +13.4 / +273.4 ps
     - +18.0 / +268.0 ps
   * - hold WNS, ``func``, SS / FF
     - +39.8 / +18.7 ps
     - +38.0 / +18.5 ps
   * - hold WNS, ``shift``, SS / FF
     - +39.8 / +18.7 ps
     - +38.0 / +18.5 ps
   * - scan wire between flops (Manhattan)
     - 5,591 um
     - 10,122 um
   * - routed wire, DRC markers
     - 142,043 um, 0
     - 147,454 um, 0
   * - standard-cell area
     - 3,085 um2
     - 3,006 um2

The tree is the same cell for cell, since placement is, and its power differs by 0.012 mW
(0.5%). The scan paths' wire grows by 4.5 mm, since a branch's flops are spread (an entry
field spans half the core's width), and the first or last flop of a chain can now lie up
to 64 um from its port. ``make check-scan-slice`` shifts through all four chains of 851
flops, and ``make check-scan-slice-fails`` fails on its broken copy (chain 3 cut at 264
flops).

Other ways tried
----------------

Each row is one layout of the same netlist at 1.052 ns, with the figures of the table above.

.. list-table::
   :header-rows: 1

   * - variant
     - hold buffers
     - tree buffers
     - insertion at SS
     - skew at SS
   * - chains by branch after the first global placement (``scan_stitch.tcl``)
     - 571
     - 398
     - 224.6 to 247.3 ps
     - 22.7 ps
   * - the same, with each gate at its registers' centroid before the tree
     - 634
     - 393
     - 220.6 to 239.3 ps
     - 18.7 ps
   * - chains by branch after detailed placement, before the tree
     - 490
     - 308
     - 200.8 to 218.5 ps
     - 17.7 ps
   * - the same, with each gate at its registers' centroid
     - 624
     - 411
     - 222.1 to 238.9 ps
     - 16.7 ps
   * - chains by branch and leaf after the tree, scan ports wired straight to the flops
     - 408
     - 305
     - 198.0 to 218.7 ps
     - 20.7 ps
   * - the same, with each gate at its registers' centroid before the tree
     - 517
     - 278
     - 212.1 to 232.9 ps
     - 20.8 ps
   * - the same, with gates split until each part's registers span 25 um, each part's gate
       at its centroid (106 copies)
     - 588
     - 414
     - 198.7 to 223.2 ps
     - 24.5 ps
   * - the same, split at 40 um (34 copies)
     - 498
     - 326
     - 201.6 to 227.9 ps
     - 26.3 ps
   * - the same, with ``ICGx2`` in place of ``ICGx1``
     - 476
     - 386
     - 207.0 to 227.5 ps
     - 20.5 ps
   * - the same, each leaf's walk shortened by 2-opt (scan wire 6% less)
     - 449
     - 305
     - 197.9 to 218.1 ps
     - 20.2 ps

Chains by branch at the first global placement pulled each branch's flops together during
placement, and the tree came out a level deeper (7 against 6). Moving gates before the
tree, splitting them or sizing them up gave a later or more skewed tree every time, and
more hold buffers. None of these was kept. Shorter scan wires within a leaf took more
hold buffers, because the wire delay was what held those paths.

Not done
--------

Insertion and skew are unchanged: no gate placement, split or size tried here lowered
them. The top was not laid out again, so the 215 delay buffers in front of its 68 gates
are not measured anew. The slice's insertion did not change, so no change is expected there.
No sign-off check was run on these layouts (slack, clocks, power, drop), and the power
above is vectorless. The RTL is unchanged, so the bench was not run again.
