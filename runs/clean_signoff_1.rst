Clean make signoff at a384ce2
=============================

This run is one ``make signoff SIGNOFF_FLAGS=--record`` once in a fresh clone of commit a384ce2,
with ``build/`` linked to an empty folder. It rebuilt both levels from the RTL to GDS,
signed off the slice and then the top, and ran every own check. The make call exited 0
after 4,294 s. Both layouts came out byte for byte as the ones built in the working tree:
the slice as in run slice_signoff_3, the top as in run top_grid_11.

.. list-table:: Verdicts
   :header-rows: 1

   * - part
     - verdict
     - wall time
   * - slice to GDS and its three Liberty views
     - built
     - 2 min 40 s
   * - top to GDS
     - built
     - 4 min 15 s
   * - sign-off of ``atu_slice``
     - SIGNOFF PASS, 28 checks
     - 12 min 20 s
   * - sign-off of ``atu_top``
     - SIGNOFF OPEN, 28 checks pass, ``ir`` open
     - 49 min 30 s (DRC 49 min of it, on 12 cores)
   * - own checks (``make own-checks``)
     - every check passes, and every ``-fails`` variant fails as it must
     - 2 min 50 s

The one open item is the top's static IR drop, listed in ``signoff/pending``::

   OPEN  ir           0 of 2 items passed, 1383 s
           fail drop/VDD: 2.0933 % (at most 1.5), 14.7 mV at u_slice4 (66.879, 50.381)
           fail drop/VSS: 1.8947 % (at most 1.5), 13.3 mV at u_slice6 (333.855, 50.765)
   SIGNOFF OPEN atu_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The pending row that this run matched still gave the figures of run top_signoff_1; it
was brought up to date (commit 61deb70) while the run went on. The design is therefore
not signed off. The cause and the three attempts are in run record top_ir_1.

.. list-table:: Main figures (``runs/signoff.csv``, written by this run)
   :header-rows: 1

   * - figure
     - atu_slice
     - atu_top
   * - setup and hold slack, every mode and corner (ps)
     - +31.1 and +17.6
     - +116.2 and +8.5
   * - power on the bench workload (mW)
     - 19.35
     - 166.6
   * - synthesized cells
     - 18,412
     - 24,729
   * - die area (um2), goal at RTL freeze
     - 10,609 (at most 10,610)
     - 124,894 (at most 124,894)
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The own checks on the same layouts:

* scan shift: slice 4 chains of 851, top 8 chains of 3,954 and the ring chain of 150, all
  pass;
* clock insertion from the corner pin: 424.2 to 468.2 ps with 44.0 ps of skew at SS,
  248.4 to 285.7 ps with 37.3 ps at FF, against 595 and 100 ps; the slice alone 174.5 to
  183.2 ps with 8.7 ps of skew;
* flat timing through the slices: setup +22.9 ps (func, SS), hold +10.4 ps (func, FF), and
  shift with more in hand;
* SLVT share 3.5% in the slice and 5.5% in the top, utilization 50.0% and 73.3%;
* four-state reset: no control output unknown after reset;
* floorplan and scan targets of both levels.

DRC ran on 260 of the top's 1,296 windows and 36 of the slice's 117, as sign-off draws
them; the other windows were not checked in this run.
