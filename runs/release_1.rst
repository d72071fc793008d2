Release 1.0: make signoff of both revisions at 84b64e0
======================================================

This run is one ``make signoff SIGNOFF_FLAGS=--record`` once in a fresh clone of commit 84b64e0, with
``build/`` linked to an empty folder. It rebuilt both levels of the base from the RTL to
GDS, made both ECO stages on those routed databases, signed off the four configurations,
and ran the own checks on both revisions. The make call exited 0 after 6,898 s. Every
layout's DEF came out byte for byte as the one in the working tree (the GDS files carry
their date): the base slice and top as in run
clean_signoff_1, and the ECO slice and top as layout 18 of run record eco_top_2.

.. list-table:: Parts and verdicts
   :header-rows: 1

   * - part
     - verdict
     - wall time
   * - slice to GDS and its three Liberty views
     - built
     - 2 min 15 s
   * - top to GDS
     - built
     - 3 min 40 s
   * - ECO stages of the slice and the top (``make eco``)
     - built: slice 36 cells added, top 266
     - 2 min 35 s
   * - sign-off of ``atu_slice``
     - SIGNOFF PASS, 28 checks
     - 10 min
   * - sign-off of ``atu_top``
     - SIGNOFF OPEN, 28 checks pass, ``ir`` open
     - 41 min 20 s, DRC the last check to end
   * - sign-off of ``atu_slice_eco``
     - SIGNOFF PASS, 29 checks
     - 10 min
   * - sign-off of ``atu_top_eco``
     - SIGNOFF OPEN, 29 checks pass, ``ir`` open
     - 41 min 35 s
   * - own checks of the base (``make own-checks``)
     - every check passes, and every ``-fails`` variant fails as it must
     - 2 min 10 s
   * - own checks of the ECO revision (``make own-checks-eco``)
     - every check passes
     - 1 min 25 s

An earlier attempt at commit a6bc7f5 passed ``--release`` and ``--record`` to the slice
configurations in the same run, which the sign-off command refuses::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That run was stopped during the top's sign-off, the release bars were moved the release bars to ``make
release-signoff`` (commit 84b64e0), and the run started again from an empty build folder.

The top's open item in both revisions is its static IR drop::

   OPEN  ir           0 of 2 items passed, 1123 s
           fail drop/VDD: 2.0933 % (at most 1.5), 14.7 mV at u_slice4 (66.879, 50.381)
           fail drop/VSS: 1.8947 % (at most 1.5), 13.3 mV at u_slice6 (333.855, 50.765)
   SIGNOFF OPEN atu_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

and in the ECO revision, where the pending row ``atu_top_eco:ir`` matched it::

   OPEN  ir           0 of 2 items passed, 1173 s
           fail drop/VDD: 2.0941 % (at most 1.5), 14.7 mV at u_slice4 (66.879, 50.381)
           fail drop/VSS: 1.8954 % (at most 1.5), 13.3 mV at u_slice6 (333.855, 50.765)
   SIGNOFF OPEN atu_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The design is therefore not signed off. The ECO configurations' own checks passed::

   PASS  frozen       6 of 6 items passed, 291 s
           note: clock_tree: frozen.except allows 37 changes
   PASS  goals        6 of 6 items passed, 0 s

.. list-table:: Main figures (``runs/signoff.csv``, written by this run)
   :header-rows: 1

   * - figure
     - atu_slice
     - atu_top
     - atu_slice_eco
     - atu_top_eco
   * - setup and hold slack, every mode and corner (ps)
     - +31.1 and +17.6
     - +116.2 and +8.5
     - +23.6 and +17.6
     - +29.1 and +4.4
   * - power on the bench workload (mW)
     - 19.35
     - 166.6
     - 19.36
     - 166.9
   * - static IR drop, worst rail
     - 0.478%
     - 2.09% (open)
     - 0.478%
     - 2.09% (open)
   * - cells added, removed, moved by the ECO
     - \-
     - \-
     - 36, 4, 0 (goals 300 and 201)
     - 266, 7, 0 (goals 300 and 433)
   * - bench: lane ops per cycle, cycles per group, load latency
     - 8, 3, 6
     - 8, 3, 6
     - 8, 3, 6
     - 8, 3, 6

.. list-table:: Own checks, base and ECO revision
   :header-rows: 1

   * - check
     - base
     - ECO revision
   * - scan shift, slice
     - 4 chains of 851, pass
     - 4 chains of 851, pass
   * - scan shift, top
     - chains 0 to 7 of 3,954 and chain 8 of 150, pass
     - chain 4 of 3,991 (the 37 new flops, so its output is inverted), the others as
       the base, pass
   * - clock insertion and skew, top, SS
     - 424.2 to 468.2 ps, skew 44.0 ps
     - 424.2 to 488.6 ps, skew 64.4 ps
   * - clock insertion and skew, top, FF
     - 248.4 to 285.7 ps, skew 37.3 ps
     - 248.4 to 288.6 ps, skew 40.3 ps
   * - clock insertion and skew, slice, SS
     - 174.5 to 183.2 ps, skew 8.7 ps
     - the same
   * - flat timing of the top through the slices, ``func``
     - setup +22.9 ps (SS), hold +10.4 ps (FF)
     - setup +8.7 ps (SS), hold +2.6 ps (FF)
   * - SLVT share, slice and top
     - 3.5% and 5.5%
     - 3.5% and 5.4%
   * - utilization of the core, slice and top
     - 50.0% and 73.3%
     - 50.0% and 73.3%
   * - four-state reset, floorplan targets
     - pass
     - not run on the ECO revision (its RTL and floorplan checks are the base's)

The new flops of the ECO top raise the latest insertion by 20 ps and the skew over all flops
from 44.0 to 64.4 ps at SS, still under the 100 ps limit.

Release bars
------------

``make release-signoff`` then ran the two configurations with nothing open through the
release bars, in the same clone after the recording run (about 9 and 12 minutes)::

   SIGNOFF PASS atu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``record`` check compared each run's figures with ``runs/signoff.csv`` as this run had
written it (17 of 17 items for the slice, 19 of 19 for the ECO slice). The two tops have an open item and were not
given the release bars.
