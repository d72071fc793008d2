Release 1.1 sign-off run (second)
=================================

This run is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit a709f92,
with ``build/`` linked to an empty folder and an empty HOME (67 min), followed in the same
clone by ``make release-signoff`` on all four configurations. Commit a709f92 differs from
release_1_1's 5d84044 only in the ECO stage (run record eco_top_3) and in
``RELEASE_CONFIGS``. The base layouts and the ECO slice came out byte for byte as in
release_1_1, and all four DEFs byte for byte as in the working tree; the GDS files differ
only in their time stamps. ``runs/signoff.csv`` is the record this run wrote.

Verdicts, the last line of each configuration's report::

   SIGNOFF PASS atu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS atu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS atu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS atu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``make signoff`` exited 0: the four sign-offs, ``make own-checks`` and
``make own-checks-eco`` all passed.

Excerpts::

   atu_top      ir drop/VDD 1.4656 % (at most 1.5), 10.3 mV at u_slice5 (200.367, 50.381)
   atu_top      ir drop/VSS 1.263 % (at most 1.5), 8.84 mV at u_slice2 (333.855, 183.033)
   atu_top_eco  ir drop/VDD 1.47 % (at most 1.5), 10.3 mV at u_slice5 (200.367, 50.381)
   atu_top_eco  ir drop/VSS 1.2634 % (at most 1.5), 8.84 mV at u_slice2 (333.855, 183.033)
   atu_top_eco  goals cells_added 286 (at most 300), cells_moved 0 (at most 433)
   atu_slice_eco goals cells_added 36 (at most 300), cells_moved 0 (at most 201)
   atu_slice    ir drop/VDD 0.47814 % (at most 0.5), 3.35 mV; atu_slice_eco the same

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
     - +37.2
     - +11.4
     - 166.68
     - 29/30, 20/20

Against run release_1_1 only the ECO top changed: setup +7.5 to +37.2 ps, hold +11.7 to
+11.4 ps, power 166.69 to 166.68 mW, wire length 551,199 to 550,520 um.

Own checks
----------

Both revisions passed every own check, and every failing variant failed:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO
   * - scan shift through every chain
     - pass (bad-input case fails)
     - pass
   * - clock insertion, skew at SS (limit 595, 100 ps)
     - top 438.4 to 496.8 ps, 58.4 ps; slice 174.5 to 183.2 ps, 8.7 ps
     - top 438.4 to 498.1 ps, 59.7 ps
   * - SLVT share (limit 25%)
     - slice 3.5%, top 8.4%
     - top 8.9%
   * - flat timing, ``func`` SS setup, FF hold
     - +22.9, +15.6 ps
     - +13.5, +15.6 ps
   * - flat timing, ``shift`` SS setup, FF hold
     - +887.4, +15.6 ps
     - +887.4, +15.6 ps
   * - four-state reset, floorplan, ``make check-proofs``
     - pass
     - (RTL and floorplan of the base)

Release bars
------------

``make release-signoff`` ran ``signoff run ... --release`` on all four configurations in
the same clone, after the record (58 min, exit 0). Each passed, and its ``record`` check
compared every recorded figure with this run's ``runs/signoff.csv`` and passed (17, 19, 18
and 20 items)::

   SIGNOFF PASS atu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS atu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS atu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Of the sign-off's notes, these limit what the verdicts cover: the DRC deck ran on 260 of
the top's 1,296 windows, the kit has no LVS deck (metal and vias were traced to the
cells' pins), one set of RC rules serves both corners, the top is timed with the slice's
Liberty views (the own flat timing above covers the slices' cells), and the antenna check
is not applicable, since the kit has no antenna rules.

Drop margin
-----------

The worst VDD point of both tops is slice 5's supply at (200.367, 50.381) um: 10.3 mV of
the 10.5 mV that 1.5% of 0.7 V allows. The margin, 0.24 mV, is 2.3% of the drop. A static
drop is linear in the currents, so 2.3% more current at that point takes the top over its
limit. Of a slice's 19.35 mW, the register files' Liberty gives 2.93 mW (15%) and the
specification's 1.2 mW per macro adds 9.6 mW (50%); for the whole top 23.4 mW (14%) and
76.8 mW (46%) of 166.39 mW. The register file's Liberty has a typical view only, and
the activity comes from a run without cell delays. The figure therefore meets the limit only
while the register files draw within about 15% of what their Liberty states; nothing in
this project shows that they do. The margin is not enough to cover that, and it is listed
as a weakness, not claimed as closed.

The layers that carry the drop are at their limits: M8 straps of 2.0 um need 1.0 um
of spacing in the technology LEF's spacing table, so the 6.0 um pitch of two nets is the
densest M8 that the rules allow, and M9 follows the specification's power plan (groups of
three 2 um stripes at 3.6 um). The what-if script rated ideal M7 at only 0.08% (run
record top_field_1). A larger margin needs the bump map or the 0.5% / 1.5% split revised,
which the specification fixes, or a slice current below its own figures.

.. image:: atu_top_eco_ir_vdd_release_1_1b.png
   :width: 700
   :alt: static VDD drop of the ECO top, slices filled with their drop, cells as dots

Static VDD drop of the ECO top (``scripts/ir_map.py`` on this run's ``ir/VDD.voltage.csv``,
scale top 1.5%). The base top's maps are those of run release_1_1, whose layout and
figures this run repeated (``atu_top_ir_vdd_release_1_1.png``,
``atu_top_ir_vss_release_1_1.png``).

Open after this run
-------------------

* The drop margin above.
* The ECO top's flat setup slack at SS is +13.5 ps, set by the ECO slice's own path
  (``u_tree.u_pair_low.partial_q[2]``).
