Release 1.2
===========

Run release_1_2 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit bd0a80b with an empty build folder and an empty HOME, followed by ``make
release-signoff`` in the same checkout. Every layout's DEF came out byte for byte as in the
working tree of run record power_1 (power_slice_3, power_top_3 and their ECO stages).

Two earlier attempts did not count. Run release_1_2a (commit 944f3bf) failed the die area
goal at both levels (run record power_1). Run release_1_2b (commit 6bd08a6, the same
design as bd0a80b) gave SIGNOFF PASS at ``atu_slice``, ``atu_top`` and ``atu_slice_eco``
with the figures below, but the ECO top's sign-off refused its folder, which still held
two files that the stopped run release_1_2a had written into the reused build folder. This
run started again from a new, empty folder.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup, hold (ps)
     - power (mW)
     - drop VDD, VSS
     - release bars
   * - ``atu_slice``
     - SIGNOFF PASS, 28 checks
     - +67.0, +15.8
     - 16.30
     - 0.355%, 0.347%
     - PASS
   * - ``atu_top``
     - SIGNOFF PASS, 29 checks
     - +77.1, +4.3
     - 141.93
     - 1.241%, 1.074%
     - PASS
   * - ``atu_slice_eco``
     - SIGNOFF PASS, 29 checks
     - +64.6, +15.8
     - 16.30
     - 0.355%, 0.347%
     - PASS
   * - ``atu_top_eco``
     - SIGNOFF PASS, 30 checks
     - +47.2, +3.3
     - 142.20
     - 1.244%, 1.076%
     - PASS

The report lines::

   SIGNOFF PASS atu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS atu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS atu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS atu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: ... power_mw=141.93 period_ns=1.176 setup_slack_ns=0.077096 hold_slack_ns=0.004252 (atu_top)
   figures: ... power_mw=142.2 period_ns=1.176 setup_slack_ns=0.047171 hold_slack_ns=0.003313 (atu_top_eco)

``make release-signoff`` (same checkout, one configuration at a time)::

   SIGNOFF PASS atu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS atu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS atu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Targets of release 1.2
----------------------

.. list-table::
   :header-rows: 1

   * - target
     - release 1.1 (release_1_1b)
     - release 1.2, base; ECO
     - met
   * - slice power at most 17.8 mW
     - 19.35 mW
     - 16.30; 16.30 mW (-15.8%)
     - yes
   * - top power at most 153.0 mW
     - 166.39 mW
     - 141.93; 142.20 mW (-14.7%)
     - yes
   * - slice drop at most 0.45% on each rail
     - 0.478%, 0.404%
     - 0.355%, 0.347%; the same
     - yes
   * - top drop at most 1.35% on each rail
     - 1.466%, 1.263%
     - 1.241%, 1.074%; 1.244%, 1.076%
     - yes

Each is a ``[[goal]]`` of its configuration, and sign-off's goals check passed at all four.

Power and drop by level and unit
--------------------------------

.. list-table:: Power at the bench workload, typical corner (mW)
   :header-rows: 1

   * - part
     - release 1.1
     - release 1.2
   * - slice: sort window flops
     - 2.52
     - 0.20
   * - slice: clock tree buffers
     - 1.62
     - 0.85
   * - slice: other flops (accumulate, pipeline, tree, input)
     - 1.32
     - 1.34
   * - slice: other logic and buffers, clock gates
     - 1.37
     - 1.39
   * - slice: register files (Liberty 2.92, specification 9.60)
     - 12.53
     - 12.52
   * - slice, total
     - 19.35
     - 16.30
   * - top: its own cells
     - 11.57
     - 11.53
   * - top: eight slices
     - 154.80
     - 130.41
   * - top, total
     - 166.39
     - 141.93

The slice's rows come from sign-off's ``power/instances.tsv``, grouped by the flops' unit
names (run record power_1 explains the groups). The slice's clock power is 0.85 mW (1.62),
its sequential power 1.54 mW (3.85). At the top the eight slices count with their own
runs' power. The worst VDD point of the top is still slice 5's supply, at
(200.367, 50.381) um, with 8.69 mV (10.30 mV at release 1.1); the worst VSS point moved
to slice 2's, with 7.52 mV.

.. image:: atu_top_ir_vdd_release_1_2.png
   :width: 700
   :alt: static VDD drop of the base top, slices filled with their drop, cells as dots

Static VDD drop of the base top (``scripts/ir_map.py`` on this run's ``ir/VDD.voltage.csv``,
scale top 1.5%); ``atu_top_ir_vss_release_1_2.png`` is the VSS map and
``atu_top_eco_ir_vdd_release_1_2.png`` the ECO top's VDD map (8.71 mV at slice 5).

.. image:: atu_top_eco_spine_release_1_2.png
   :width: 900
   :alt: the ECO top's spine, the credit patch's gates and flops highlighted

The spine of the ECO top of this run (``make pictures-eco``), with the credit patch's
cells highlighted. ``atu_slice_routed_release_1_2.png`` is the routed slice of this run.

Drop margin
-----------

A static drop is linear in the currents. The register files' Liberty part is 2.92 mW of
the slice's 16.30 mW (17.9%) and 23.4 mW of the top's 141.93 mW (16.5%); the rest of each
register file's power is the specification's fixed 1.2 mW. If the register files drew k
times their Liberty power and everything scaled alike, the drop would grow by
(k - 1) times that share. On that estimate:

.. list-table::
   :header-rows: 1

   * - level
     - drop
     - margin to the target
     - register files covered
     - margin to the share
     - register files covered
   * - ``atu_slice``
     - 0.355%
     - 26.9% of the drop (0.45%)
     - 2.5 times Liberty
     - 40.8% (0.5%)
     - 3.3 times
   * - ``atu_top``
     - 1.241%
     - 8.8% (1.35%)
     - 1.5 times
     - 20.8% (1.5%)
     - 2.3 times

Release 1.1 covered about 1.15 times at the top. The estimate assumes that the register
files' extra current is spread as their Liberty current is, and nothing in the project
shows what the register files really draw.

Own checks
----------

``make signoff`` ran the own checks on both revisions after the four sign-offs. Every
check and every failing variant behaved as it should, except ``check-proofs``: the proof of
the accumulate record's clear (``tests/formal/record_reset.sby``) stopped at elaboration,
because the sort window now instantiates ``atu_clock_gate`` and the proof's file list had
no model of it. ``make`` therefore exited 2 although all four configurations passed.
Commit 392eaaf gives the proof a model of the gate held open (every register behind a gate
holds its value while the enable is low, so the states are the same), which changes no
design file, and ``make check-proofs`` then passed on both revisions in the same checkout
(``PROOF fp_commute: PASS``, ``PROOF quad_swap: PASS``, ``PROOF record_reset: PASS``).

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO
   * - scan shift
     - slice 4 x 851; top 8 x 3,954 and 150: pass
     - slice 4 x 851; top chains 0, 4, 5 of 3,971, 3,969, 3,959, the rest 3,954, and 150:
       pass
   * - clock, slice (SS; FF)
     - 229.3 to 246.7 ps, skew 17.4; 121.7 to 131.8, skew 10.1
     - the same
   * - clock, corner pin to every flop (SS; FF)
     - 491.4 to 539.8 ps, skew 48.4; 279.0 to 325.0, skew 46.0
     - 491.7 to 543.8, skew 52.1; 279.0 to 327.9, skew 48.8
   * - SLVT share and utilization
     - slice 8.1%, 51.1%; top 8.5%, 73.2%
     - slice 8.1%, 51.1%; top 9.0%, 73.2%
   * - flat timing, setup at SS and hold at FF
     - +54.6 ps, +4.5 ps
     - +34.4 ps, +3.3 ps
   * - four-state reset, floorplan of both levels
     - pass
     - (RTL and floorplan of the base)
   * - new input pins of the ECO top (``report-eco-taps``)
     - \-
     - 755 pins of 286 cells, 15 tapped; worst setup +48.7 ps at SS, worst hold +0.3 ps
       at FF (``u_req_port.last_age[5]``, a new flop's own input); the 15 tapped pins
       have at least +104.0 ps and +80.9 ps

The worst enable path into a new clock gate has +77.2 ps of setup slack at SS
(``u_window.g_entry[8].u_entry_gate``, sign-off's ``timing/func/SS/sta.tsv``).

Review findings
---------------

Hand-off views
   The views are now written from sign-off's own extraction (run record handoff_5).
   On release 1.2's layouts the 24 read-backs are within 0.4 ps of sign-off or
   below it at every revision, level, mode and corner, and ``make check-handoff-signoff``
   passed (run record handoff_6). The views carry no added margin.

Drop margin
   See above: the top keeps 8.8% of its drop to the 1.35% target and 20.8% to its share,
   which covers register files at up to 1.5 and 2.3 times their Liberty power.

The ECO top's flat setup slack
   On this base it is +34.4 ps at SS, set inside slice 3: ``stage_word[42]`` to
   ``u_accumulate.aligned_q[3]``, the slice's own worst path (+67.0 ps in the slice's
   sign-off), which the flat run times with the top's clock arrivals and derates. No
   path of the credit patch is among the worst; its new pins have +48.7 ps or more.

Mutants and coverage
   Sign-off ran the mutants and coverage of all four configurations against the locked
   testbench. Line and branch coverage is 100% at each. Caught, all and control: ``atu_slice`` 29 of 30 and 20 of 20,
   ``atu_top`` 28 of 30 and 20 of 20, ``atu_slice_eco`` 28 of 30 and 20 of 20,
   ``atu_top_eco`` 29 of 30 and 20 of 20. Two survivors are the equivalent mutants that
   ``make check-proofs`` proves (the record's lost clear, and the leaf swap of
   ``in_leaf[1]``). Two are new, both in the window's age bits, which the RTL change moved
   into the draw: ``age_order[155]`` (entries 7 and 23) held at 0 in slice 5 of the top,
   and the next value of the pair (13, 15) held at 1 in the ECO slice. The locked testbench
   never has both entries of such a pair eligible with nothing older. The window's unit
   testbench (``make window-unit-bench``, run record window_unit_1) decides all 276 pairs
   both ways and stops on both mutants; it runs in ``make ci``. Sign-off, which runs only
   the locked testbench, still lists them.

Slack against release 1.1
-------------------------

Setup rose at every level (slice +67.0 against +31.1 ps, top +77.1 against +41.9 ps).
Hold fell at the slice by 1.8 ps (+15.8 against +17.6 ps) and at the top by 9.0 ps (+4.3
against +13.3 ps). The slice's worst hold path is a scan path between window flops on
different gated branches, and the top's a scan path between the ring's snapshot and the
request port. The gated branches of both levels arrive later and more spread: the slice's
tree was bounded to 15 ps of skew, which put its insertion at 229.3 to 246.7 ps at SS
(sign-off's clock latency 247.3 ps against 183.2 at release 1.1), and the top's free flops followed it to a mean of 560.2 ps, which
the top's 68 gates meet with 215 delay buffers. Both figures are positive at every mode
and corner.

Not run or open
---------------

* Hold slack at the top is +4.3 ps (ECO +3.3 ps), and own flat timing gives +4.5 and
  +3.3 ps at FF. The new-pin report of the ECO top reads +0.3 ps at one new flop's input
  in its own timing session, whose figures run a few ps below sign-off's.
* The slice's insertion is 3.3 ps inside its 250 ps budget.
* The drop margin rests on a linear estimate and the register file's typical-only Liberty.
* ``make signoff`` exited 2 on the proof's missing model; the proof passed after commit
  392eaaf, in the same checkout, not in a whole new run.
* The accumulate pipeline, the data line and the crossbars' repeaters were not changed,
  and the drop was not predicted on a placed database before routing (run record
  power_1).
