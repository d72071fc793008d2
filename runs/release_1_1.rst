Release 1.1 sign-off run
========================

This run is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 5d84044,
with ``build/`` linked to an empty folder (1 h 12 min). It rebuilt both levels of the base
to GDS on layout field_2 (run record top_field_1), made the ECO revision of each level on
those routed databases, signed off the four configurations and ran the own checks on both
revisions. Every layout's DEF came out byte for byte as in the working tree.
``runs/signoff.csv`` is the record it wrote. ``make release-signoff`` was not run.

Verdicts, the last line of each configuration's report::

   SIGNOFF PASS atu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS atu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS atu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS atu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Excerpts::

   atu_top      ir drop/VDD 1.4656 % (at most 1.5), 10.3 mV at u_slice5 (200.367, 50.381)
   atu_top      ir drop/VSS 1.263 % (at most 1.5), 8.84 mV at u_slice2 (333.855, 183.033)
   atu_top      setup/func/SS 0.041913 ns, req_valid[5] to u_req_port.age_event$_SDFF_PP0_/D
   atu_top_eco  ir drop/VDD 1.4701 % (at most 1.5), 10.3 mV at u_slice5 (200.367, 50.381)
   atu_top_eco  ir drop/VSS 1.2634 % (at most 1.5), 8.84 mV at u_slice2 (333.855, 183.033)
   atu_top_eco  goals cells_added 286 (at most 300), cells_moved 0 (at most 433)
   atu_slice    ir drop/VDD 0.47814 % (at most 0.5); atu_slice_eco the same

.. list-table:: Figures (slack in ps, worst of all modes and corners)
   :header-rows: 1

   * - configuration
     - setup
     - hold
     - power (mW)
     - mutants, all and control
   * - atu_slice
     - +31.1
     - +17.6
     - 19.35
     - 29/30, 20/20
   * - atu_top
     - +41.9
     - +13.3
     - 166.39
     - 29/30, 20/20
   * - atu_slice_eco
     - +27.6
     - +17.6
     - 19.36
     - 29/30, 20/20
   * - atu_top_eco
     - +7.5
     - +11.7
     - 166.69
     - 29/30, 20/20

Own checks
----------

``make own-checks`` passed on the base: floorplan and its bad-input case, scan shift
through every chain, clock insertion and skew, SLVT share, four-state reset, flat timing
(+22.9 ps setup at SS, +15.6 ps hold at FF) and the three proofs of ``make check-proofs``.

``make own-checks-eco`` failed in one check. Flat timing of the ECO top through the
slices misses setup at SS by 15.3 ps at 7 endpoints, none from ports; FF and the ``shift``
mode pass. Sign-off, which times the top with the slice's views, gives +7.5 ps. The failing
paths were not analysed in this run. Scan shift, clock insertion and skew and SLVT share
passed on the ECO layouts (top: insertion 438.6 to 498.7 ps, skew 60.1 ps at SS; SLVT 8.9%).
So ``make signoff`` exited with an error although all four configurations signed off.

.. image:: atu_top_ir_vdd_release_1_1.png
   :width: 700
   :alt: static VDD drop of the base top, slices filled with their drop, cells as dots

Static VDD drop of the base top (``scripts/ir_map.py`` on the run's ``ir/VDD.voltage.csv``,
scale top 1.5%); ``atu_top_ir_vss_release_1_1.png`` is the VSS map.

Open after this run
-------------------

* ``make release-signoff`` (the release bars) was not run on any configuration.
* The ECO top's flat setup miss above.
* The top's drop keeps 0.034% (base) and 0.030% (ECO) of 0.7 V on VDD; it rests on the
  register file's typical-only Liberty.
* The ECO top's setup slack is +7.5 ps.
* The hand-off views were not rebuilt on these layouts; run record handoff_3 read back
  release_1's.
