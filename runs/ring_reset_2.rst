Ring station after short core resets
====================================

The ring station copied a snapshot from before a core reset after the reset, when the
reset was too short for the ring clock to sample. Run ring_reset_2 signs off the mended
station at all eight configurations. It is one ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of commit 2eb86a4 with an empty build folder and home folder, and
it exited 0 after 161 minutes. ``runs/signoff.csv`` is its record.

.. image:: atu_top_routed_ring_reset_2.png
   :width: 900
   :alt: routed top of run ring_reset_2

Cause and fix
-------------

A core reset cleared the publish toggle, and the ring side took the change for a new
snapshot unless its synchronized copy of ``rst_q`` was already low. A reset of one to five
core edges is sampled at no ring edge, or at one only, so that copy stayed high or was high
again when the change arrived. The copy then loaded the last snapshot from before the
reset, whose flops have no reset: ``load_count`` read a count from before the reset, more
than 60 ns old, after the core count had restarted, and the sticky flags were set again from that snapshot's error
bits after software had cleared them. The copies were also cleared one ring edge after
``core_in_reset`` rose, so the first status read that showed it still showed the old
``idle``.

The station now has an arm flag on ``clk`` (commit 3450881). It falls at the first edge at
which ``rst_q`` is low and rises 16 core cycles after the release, enters ``ring_clk``
through its own ``atu_sync``, clears the copies and gates every copy. The toggle is
cleared only from the third low edge of ``rst_q``, two core cycles after the flag falls,
and status masks the counter and idle reads with ``core_running``. ``core_in_reset`` keeps
its own synchronizer and its lag. Sign-off's crossing list names the new synchronizer.

The ring reset testbench (``tb/atu_ring_reset_tb.sv``, ``make ring-reset-bench``) reads
the counters at every ring edge around core resets of 1 to 6 edges with loads on all eight
banks, reads status at every ring edge at the start of core resets of 1 to 16 edges, and
clears a reported ``illegal_op`` two ring edges after it lands and just before a core
reset of 1 to 3 edges. ``make ring-reset-bench-fails`` runs it on the station without the
arm flag (``tests/ring/unmended_station.patch``), where every test fails on its own check
in both simulators at both periods, for example:

.. code-block:: text

   counter_age: load_count read 1880 at ring edge 102, 30.8 ns after the last core
     release, is no count of a core edge of the last 60 ns (0 to 2104)       (1.052 ns)
   status_idle: status read 00000003 at ring edge 156: idle reads 1 while
     core_in_reset reads 1                                                   (1.176 ns)
   sticky_clear: status read 00000006 at ring edge 125: illegal_op reads 1 again
     20.0 ns after error_clear                                               (1.176 ns)

On the unmended station ``sticky_clear`` failed in 9 of 60 sequences at 1.176 ns and 21 of
60 at 1.052 ns, and ``status_idle`` after 27 and 29 of 32 resets. On the mended one all
twelve runs end with BENCH PASS.

Layout
------

The top was laid out again from its synthesis by the scripted stages, since the station's
four new flops belong to the base, and the ECO revision was made again on that base. The
slice is unchanged, and its layout came out byte for byte as at release 1.3.

* The credit patch found age bit 1 of the accepted slots only in three base nets, lanes
  {2, 3}, {0, 1, 6} and {4, 5, 7}, and stopped. It now joins three such nets with one OR3
  (commit aa6be13). The ECO top adds 285 cells, 268 of the patch and 17 side buffers, and
  moves none. The moved-cell goal follows the new base. Run ring_reset_2 judged against 425,
  1% of the 42,597 placed cells the base had before the hold repair below. The base then
  holds 43,012, and the goal is now 430.
* Run ring_reset_1, the same sign-off on commit aa6be13, passed both slice grades and then
  failed hold at the top: -4.3 ps at FF from ``scan_in[1]`` and ``req_data`` into
  ``u_req_port.g_beat[1]`` (4 endpoints), where the flow had read +14.6 ps. The tree stage
  had taken a register of that beat slot's gated branch as the inputs' hold reference,
  nearest the fast corner's mean on placement parasitics. On the routed layout that branch
  came 53 ps after sign-off's reference. The run was stopped there.
* After global routing the constraints are now read again, the reference is taken on the
  global routes and hold is repaired to the same 20 ps margin (commit 2eb86a4,
  ``flow/atu_top/grt_hold.tcl``): 30 endpoints and 415 buffers. Sign-off's timing then
  read +56.4 / +6.8 ps at the top and +27.2 / +6.2 ps at the ECO top, at 1.052 ns.

No ECO script or patch of release 1.3 went out of use: the layout is a new run of the top,
and the credit and signed-zero patches are applied to it as before.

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
     - +180.4
     - +6.8
     - 142.30 mW
     - 1.245%, 1.080%
     - 93.3% (100%)
   * - atu_top_950
     - SIGNOFF PASS, 29 checks
     - +56.4
     - +6.8
     - 158.54 mW
     - 1.387%, 1.204%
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
     - +151.2
     - +6.2
     - 142.59 mW
     - 1.248%, 1.081%
     - 96.7% (100%)
   * - atu_top_eco_950
     - SIGNOFF PASS, 30 checks
     - +27.2
     - +6.2
     - 158.87 mW
     - 1.390%, 1.204%
     - 96.7% (100%)

Drops per rail are the largest of ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``
against 0.7 V. Each top's power is its own cells plus eight times its own grade's slice
run. Run ring_reset_1 gave the same slice verdicts and figures as ring_reset_2.

Own checks
----------

Every own check passed on both revisions, run in the clean checkout. Flat timing of the top, the
slices timed from their own cells, read:

.. code-block:: text

   base  func SS at 1176 ps: setup WNS 177.1 ps   func FF at 1176 ps: hold WNS 4.7 ps
   base  func SS at 1052 ps: setup WNS  53.1 ps   func FF at 1052 ps: hold WNS 4.7 ps
   ECO   func SS at 1176 ps: setup WNS 150.8 ps   func FF at 1176 ps: hold WNS 4.3 ps
   ECO   func SS at 1052 ps: setup WNS  26.8 ps   func FF at 1052 ps: hold WNS 4.3 ps
   ECO TAPS at 1176 ps PASS, ECO TAPS at 1052 ps PASS

Scan shifted through every chain: 3,954 flops in chains 0, 2 and 4 to 7, 3,955 in chains 1
and 3 (the arm flag's two core flops), 152 in chain 8. Clocks at SS: every flop of the top
at 454.1 to 489.9 ps (skew 35.8 ps; ECO top to 498.5 ps, skew 44.4 ps), the slice's at
200.7 to 220.0 ps. SLVT is 12.8% of the top's cells (ECO 13.3%), 10.0% of the slice's.

Against release 1.3
-------------------

* Setup at SS: top +183.3 to +180.4 ps at 850 MHz and +59.3 to +56.4 ps at
  950 MHz. ECO top +139.1 to +151.2 ps and +15.1 to +27.2 ps.
* Hold at FF: top +4.2 to +6.8 ps, ECO top +4.0 to +6.2 ps, flat +4.2 to +4.7 ps
  (ECO flat +2.4 to +4.3 ps), with the inputs' hold repaired again on the global routes.
* Power at 850 MHz: top 142.66 to 142.30 mW, and at 950 MHz 158.95 to
  158.54 mW. The top's worst drop went from 1.247% to 1.245% at 850 MHz.
* The top's clock skew at SS fell from 46.4 to 35.8 ps, and its SLVT share rose from
  11.2% to 12.8%.
* The slice is unchanged, with the same figures.

Still open
----------

* ``make release-signoff`` has not run on this design, nor on release 1.3.
* The hand-off views (``make handoff``) were not written again from this run, and their
  read-back at 950 MHz has not run.
* The figure of 37 core cycles in the interface specification (errors that a core reset
  can drop) and the bound of 204 cycles from acceptance to write in the top
  micro-architecture are derived from the RTL. No test in the project checks either.
* The mutant survivors in the window's age order are caught by the window's unit
  testbench, not by the locked testbench that sign-off runs.
