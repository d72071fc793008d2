Releases 1.0 and 1.1
====================

The ATU has had two releases. Release 1.0 (commit 84b64e0, run release_1) signed off the
slice in both revisions but left the top's static IR drop open. Release 1.1 (commit
a709f92, runs release_1_1 and release_1_1b) closed the drop and signed off all four
configurations. The accounts below come from the top-level README, with their figures and
the runs that made them.

Release 1.1
-----------

Release 1.1 is commit a709f92 (tag ``release-1.1``). One ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of it (run release_1_1b, 67 min) gave
SIGNOFF PASS at all four configurations, every own check passed on both revisions, and
``make`` exited 0. ``make release-signoff`` then ran all four configurations through the
release bars in the same checkout. The commits that followed a709f92 up to this record
(1ef5f98, adb6f28 and 05a4094) changed documents, run records, pictures, a comment and
``runs/signoff.csv`` (the record of that run) only.

.. list-table:: Verdicts of run release_1_1b (commit a709f92)
   :header-rows: 1

   * - revision
     - level
     - verdict
     - figures
   * - base
     - ``atu_slice``
     - SIGNOFF PASS (28 checks)
     - setup +31.1 ps, hold +17.6 ps, drop 0.478%
   * - base
     - ``atu_top``
     - SIGNOFF PASS (29 checks)
     - setup +41.9 ps, hold +13.3 ps, drop 1.466% VDD, 1.263% VSS
   * - ECO
     - ``atu_slice_eco``
     - SIGNOFF PASS (29 checks)
     - setup +27.6 ps, hold +17.6 ps, 36 cells added, 0 moved
   * - ECO
     - ``atu_top_eco``
     - SIGNOFF PASS (30 checks)
     - setup +37.2 ps, hold +11.4 ps, drop 1.470% VDD, 1.263% VSS, 286 cells added, 0 moved

``make release-signoff`` (58 min, same checkout) passed the release bars at all four
configurations, their figures matching the record::

   SIGNOFF PASS atu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS atu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS atu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The top's drop was closed by redesigning the south pin field (run records top_field_1 and
release_1_1, ``doc/floorplan.rst``). The rows under the field are cut, the lane pins stand
only on free M7 tracks, M7 comes in pairs with one over every slice's middle, and M5 in
pairs every 5.4 um. The first release run, release_1_1 at commit 5d84044, signed off the
same four verdicts, but the own flat timing of the ECO top missed setup at SS by 15.3 ps.
The cause was load that the patch hung on base paths, not its gates. The ECO stage now
taps the base's nearest buffered copy of a net and puts side buffers at the net's driver
(run record eco_top_3), which took the ECO top's flat slack to +13.5 ps and its sign-off
setup to +37.2 ps with the same 286 cells. The base is unchanged. ``signoff/pending`` was
empty at the release.

Still open or weak in release 1.1:

* The top's drop keeps only 0.24 mV (0.034% of 0.7 V, 2.3% of the drop) on VDD, at slice
  5's supply. It rests on the register file's typical-only Liberty and the specification's
  1.2 mW per macro, and holds only while the register files draw within about 15% of their
  Liberty power (run record release_1_1b, section Drop margin). M8 is at the densest pitch
  that its spacing rules allow, and M9 and the bumps follow the specification.
* The ECO top's flat setup slack at SS is +13.5 ps, set by the ECO slice's own path.
* The hand-off views' hold at FF reads 2.3 ps (base) and 4.2 ps (ECO) better than sign-off
  (run record handoff_4).

The mutant survivors of release 1.0 now have tests, or proofs where no test can reach
them (``make check-proofs``). Each configuration catches 29 of 30 and 20 of 20 (run records
mutants_3 and release_1_1b). The credit change's mark in mixed-op beats costs 7 cycles in
17,187 on test ``credit_mixed`` (run record credit_mixed_1). The drop maps of the final
layouts are ``runs/atu_top_ir_vdd_release_1_1.png`` and ``runs/atu_top_ir_vss_release_1_1.png``
(base, the same in run release_1_1b) and ``runs/atu_top_eco_ir_vdd_release_1_1b.png`` (ECO).

.. image:: atu_top_ir_vdd_release_1_1.png
   :width: 700
   :alt: static VDD drop of the release 1.1 top

The hand-off views of both revisions are built by ``make handoff REVISIONS="base eco"`` into
``build/handoff/base/`` and ``build/handoff/eco/``, and ``doc/integration.rst`` describes
them with their read-back. For release 1.1 all 24 files of both revisions pass, with every
register timed (run record handoff_4).

.. image:: atu_top_eco_spine.png
   :width: 900
   :alt: the ECO top's spine, new gates and flops highlighted

The spine of the ECO top of release 1.1 (run release_1_1b): the credit patch's gates in
green beside the arbiter, and its flops in yellow along the spine's south rows. The age
compare and its accept stand further south, by the request pins, outside the picture
(``make pictures-eco``).

Targets and results of release 1.1
----------------------------------

Figures are from run release_1_1b at commit a709f92, for the base revision and, after the
semicolon, the ECO revision. The top's IR drop and power rest on the register file's
typical-only Liberty and the slices' views, so they are estimates. Release 1.0's figures
are in run record release_1.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured (base; ECO)
     - run
   * - lane ops per cycle, conflict-free
     - at least 7.95
     - 8.000; 8.000
     - release_1_1b (bench workload of both tops)
   * - cycles per group on a chain to one word
     - at most 3
     - 3.000; 3.000
     - release_1_1b (bench workload of both tops)
   * - conflict-free load latency (cycles)
     - at most 8
     - 6; 6
     - release_1_1b (bench workload of both tops)
   * - slice setup and hold slack, every mode and corner (ps)
     - at least 0
     - +31.1 and +17.6; +27.6 and +17.6
     - release_1_1b
   * - top setup and hold slack, every mode and corner, slice views (ps)
     - at least 0
     - +41.9 and +13.3; +37.2 and +11.4
     - release_1_1b
   * - setup and hold slack timed flat through the slices (ps)
     - at least 0
     - +22.9 (SS) and +15.6 (FF); +13.5 and +15.6
     - check-flat-timing in release_1_1b
   * - slice clock latency and skew (ps)
     - 250 and 40 inside the slice
     - 183.2, skew 8.7; the same
     - check-clock-slice in release_1_1b
   * - insertion from the corner pin to every flop (ps)
     - at most 595
     - 438.4 to 496.8 (SS); 438.4 to 498.1
     - check-clock-top in release_1_1b
   * - skew over all flops of both levels (ps)
     - at most 100
     - 58.4 (SS), 46.2 (FF); 59.7, 46.9
     - check-clock-top in release_1_1b
   * - SLVT share of cells
     - at most 25% per level
     - slice 3.5%, top 8.4%; 3.5%, 8.9%
     - check-vt in release_1_1b
   * - utilization of the core, macros included
     - slice 40 to 65%, top 60 to 80%
     - slice 50.0%, top 73.2%; the same
     - check-vt in release_1_1b
   * - static IR drop, slice (estimate)
     - 0.5%
     - 0.478% VDD, 0.404% VSS; the same
     - release_1_1b
   * - static IR drop, top (estimate)
     - 1.5%
     - 1.466% VDD, 1.263% VSS; 1.470%, 1.263% (0.24 mV of margin on VDD)
     - release_1_1b
   * - ECO cells added, per level
     - at most 300
     - slice 36, top 286
     - release_1_1b (goals of atu_slice_eco and atu_top_eco)
   * - ECO cells moved, per level
     - at most 1% (slice 201, top 433)
     - slice 0, top 0
     - release_1_1b
   * - mutants caught, all and control
     - 85% and 70%
     - 96.7% and 100% at each of the four configurations
     - release_1_1b (the survivor of each is proved equivalent, ``make check-proofs``)
   * - line and branch coverage
     - 90%
     - both levels 100% and 100%
     - release_1_1b
   * - DRC, LVS, routing, antennas
     - clean
     - all four configurations: pass, pass, pass, not judged (no kit rules)
     - release_1_1b
   * - scan shift through every chain
     - all chains
     - slice 4 x 851, top 8 x 3,954 and 150; ECO top chains 0, 1, 4, 5 of 3,958, 3,957,
       3,981, 3,957: pass
     - check-scan in release_1_1b
   * - control outputs known after reset (four-state)
     - none unknown
     - pass (base RTL)
     - check-reset-x in release_1_1b
   * - slice cells (plan 22,000, ceiling 44,000)
     - \-
     - 18,412 synthesized, 20,182 placed; 18,373 and 20,214
     - release_1_1b
   * - top cells of its own (plan 15,000, ceiling 30,000 synthesized)
     - \-
     - 24,729 synthesized, 45,299 placed; 24,836 and 45,577
     - release_1_1b
   * - power on the bench workload (mW)
     - \-
     - slice 19.35, top 166.39; 19.36, 166.68
     - release_1_1b

Release 1.0
-----------

Release 1.0 is commit 84b64e0 (tag ``release-1.0``). One ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of that commit (run release_1, 1 h 55 min)
rebuilt both levels of the base to GDS, made the ECO revision of each level on those routed
databases, signed off the four configurations and ran the own checks on both revisions.
Every layout's DEF came out byte for byte as in the working tree. ``make release-signoff``
then passed the release bars on the two configurations with nothing open. ``atu_slice``
and ``atu_slice_eco`` gave SIGNOFF PASS with ``--release``, their figures within 2% of the
record.

.. list-table:: Verdicts of run release_1 (commit 84b64e0)
   :header-rows: 1

   * - revision
     - level
     - verdict
     - open
   * - base
     - ``atu_slice``
     - SIGNOFF PASS (28 checks)
     - nothing
   * - base
     - ``atu_top``
     - SIGNOFF OPEN (28 checks pass)
     - static IR drop 2.09% on VDD, 1.89% on VSS, against 1.5%
   * - ECO
     - ``atu_slice_eco``
     - SIGNOFF PASS (29 checks)
     - nothing
   * - ECO
     - ``atu_top_eco``
     - SIGNOFF OPEN (29 checks pass)
     - static IR drop 2.09% on VDD, 1.90% on VSS, against 1.5%

The top's static IR drop was the one miss. It stayed in ``signoff/pending`` for both
revisions after three attempts (run record top_ir_1), so release 1.0 was **not signed
off** at the top. Every own check passed: scan shift through every chain, clock insertion
and skew, flat timing, SLVT share and utilization on both revisions, and four-state reset
and floorplan on the base, whose RTL and floorplan the ECO revision keeps (run record
release_1).

The ECO revision carries the signed-zero change in the slice's quad tree and the credit
change in the top's arbiter and request port, each made by a scripted stage on the routed
base (``make eco``, run records eco_slice_1 and eco_top_2). In release 1.0 the slice's
stage added 36 cells, removed 4 and moved none. The top's added 266 cells (37 flops on
existing clock leaves and scan chains), removed 7 and moved none, against the 300 added and
433 moved that the ECO may reach. The credit mark falls on the first request of an
add-carrying beat to each bank, which is the instruction's first add whenever the slots of
a beat share one op. In a beat with mixed ops a load or store can take the four-credit wait
instead (ATU top micro-architecture, section Credits). Results do not change.

Listed misses and weaknesses of release 1.0:

* The top's static IR drop, above.
* The directed bench case for the credit change finds no stall that the ECO removes at a
  window depth of 24. Its first quad takes 180 cycles against 177 in the base (test
  ``credit_stall``).
* The mark of the credit change in beats with mixed ops, above.
* In ``shift`` the read-back of the hand-off SDC left the top's 3,289 registers behind
  clock gates untimed (run record handoff_2). This was fixed in run record handoff_3, and
  the hand-off SPEF is the layout flow's extraction.
* The ECO revision's mutant runs left survivors that had no better test yet. In the top:
  ``'fresh_same[b] & banks_seen[s]'`` stuck at 0 for one slice and beat slot (the credit
  tests probe bank 0 only, and the same mutant on every slice and slot fails
  ``credit_marks`` and ``credit_stall`` in Verilator), ``age_ones[1]`` stuck at 0 (ages
  of consecutive instructions always differ in bit 0, and the tests' one mismatched beat
  adds 17 to a slot's age, which changes bit 0 as well, so no test presents slots that
  differ in age bit 1 alone, whose mismatch flag the mutant would lose), the
  slice's ``in_leaf[1]`` inverted (the base's known survivor) and bit 0 of the window's
  load wait inverted (a longer wait, timing only). In the slice: ``grant[s] &&
  older_same[s][i]`` stuck at 0 in the window's group membership and a lost clear of the
  accumulate record's valid bit (run release_1).

RTL freeze
----------

The RTL was frozen at commit dd0c508. Up to release 1.1 ``rtl/`` did not change, and
``designs/`` changed only by the ECO revision's two design descriptions (commit 1cb9f8a),
which leave the base's as they were. Later RTL changes need a reason from a report, a
review or a failing test. The die outlines at freeze are:

.. list-table::
   :header-rows: 1

   * - level
     - width (um)
     - height (um)
     - area (um2)
   * - ``atu_slice``
     - 121.68
     - 87.188
     - 10,609
   * - ``atu_top``
     - 534.762
     - 233.55
     - 124,894

.. image:: atu_slice_routed.png
   :width: 600
   :alt: routed slice, eight register files along the north edge above the logic

The routed slice of run slice_signoff_3 (RTL of commit dd0c508), drawn the same way as the
top: the eight register files along the north edge and the slice's cells and wires below
them.
