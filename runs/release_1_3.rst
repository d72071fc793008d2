Release 1.3 run
===============

Run release_1_3 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit b8d7198 with an empty build folder and home folder. It built both levels for
1.052 ns, made both ECO revisions on them, signed off all eight configurations and ran the
own checks on both revisions. It exited 0 after 129 minutes. ``runs/signoff.csv`` is its
record. ``make release-signoff`` has not run on this release yet.

.. image:: atu_top_routed_release_1_3.png
   :width: 900
   :alt: routed top of release 1.3

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS
     - hold FF
     - power
     - drop VDD, VSS
     - mutants (control)
   * - atu_slice
     - SIGNOFF PASS, 28 checks
     - +184.8
     - +13.8
     - 16.37 mW
     - 0.379%, 0.408%
     - 96.7% (100%)
   * - atu_slice_950
     - SIGNOFF PASS, 28 checks
     - +60.8
     - +13.8
     - 18.23 mW
     - 0.423%, 0.456%
     - 96.7% (100%)
   * - atu_top
     - SIGNOFF PASS, 29 checks
     - +183.3
     - +4.2
     - 142.66 mW
     - 1.247%, 1.080%
     - 93.3% (100%)
   * - atu_top_950
     - SIGNOFF PASS, 29 checks
     - +59.3
     - +4.2
     - 158.95 mW
     - 1.390%, 1.203%
     - 93.3% (100%)
   * - atu_slice_eco
     - SIGNOFF PASS, 29 checks
     - +184.8
     - +13.9
     - 16.37 mW
     - 0.379%, 0.408%
     - 93.3% (100%)
   * - atu_slice_eco_950
     - SIGNOFF PASS, 29 checks
     - +60.8
     - +13.9
     - 18.24 mW
     - 0.423%, 0.456%
     - 93.3% (100%)
   * - atu_top_eco
     - SIGNOFF PASS, 30 checks
     - +139.1
     - +4.0
     - 142.95 mW
     - 1.251%, 1.081%
     - 96.7% (100%)
   * - atu_top_eco_950
     - SIGNOFF PASS, 30 checks
     - +15.1
     - +4.0
     - 159.26 mW
     - 1.394%, 1.204%
     - 96.7% (100%)

Drops per rail are the largest of ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``
against 0.7 V. The ECO revisions added 17 cells at the slice and 289 at the top, and moved
none. Each top's power is its own cells plus eight times its own grade's slice run:
142.66 = 11.72 + 8 x 16.37 mW at 850 MHz and 158.95 = 13.07 + 8 x 18.23 mW at 950 MHz.

Own checks
----------

Every own check passed on both revisions, the record-reset and gate-hold proofs among them.
Flat timing of the top, the slices timed from their own cells, read:

.. code-block:: text

   base  func SS at 1176 ps: setup WNS 177.1 ps   func FF at 1176 ps: hold WNS 4.2 ps
   base  func SS at 1052 ps: setup WNS  53.1 ps   func FF at 1052 ps: hold WNS 4.2 ps
   ECO   func SS at 1176 ps: setup WNS 142.8 ps   func FF at 1176 ps: hold WNS 2.4 ps
   ECO   func SS at 1052 ps: setup WNS  18.8 ps   func FF at 1052 ps: hold WNS 2.4 ps
   ECO TAPS at 1176 ps PASS, ECO TAPS at 1052 ps PASS

Clocks at SS: the slice's flops at 200.7 to 220.0 ps (skew 19.3 ps, against 229.3 to
246.7 ps and 17.4 ps at release 1.2), and every flop of the top at 465.7 to 512.1 ps
(skew 46.4 ps). SLVT is 10.0% of the slice's cells (8.1% at release 1.2).

Against release 1.2
-------------------

* Slack at SS rose at 850 MHz from +67.0 to +184.8 ps (slice) and from +77.1 to
  +183.3 ps (top), since the layouts are built for 1.052 ns.
* Power at 850 MHz: slice 16.30 to 16.37 mW, top 141.93 to 142.66 mW, both within their
  goals of 17.8 and 153.0 mW. The slice's drop rose from 0.355% to 0.408% (goal 0.45%)
  and the top's from 1.241% to 1.247% (goal 1.35%).
* Hold at FF: slice +15.8 to +13.8 ps, top +4.3 to +4.2 ps, ECO top +3.3 to +4.0 ps, the
  same at both grades, since hold does not depend on the period. The slice's fell with the
  scan chains stitched by clock branch, which took its hold buffers from 1,467 to 345 on
  the 1.052 ns layout (run record slice_clock_1): fewer scan paths carry padding beyond
  the repair's 20 ps margin.
* The slice's clock insertion is now 30 ps inside its 250 ps budget, against 3.3 ps.

Still open
----------

* ``make release-signoff`` has not run on release 1.3.
* The ECO top keeps +15.1 ps at 950 MHz and +18.8 ps flat, on the credit patch's paths
  from the lane inputs.
* Hold at the top stays at +4.2 ps (ECO +4.0 ps, flat +2.4 ps).
* At 950 MHz the slice's drop is 0.456% of its 0.5% share and the top's 1.394% of 1.5%.
* The mutant survivors in the window's age order are caught by the window's unit
  testbench, not by the locked testbench that sign-off runs.
