Power recovery of release 1.2
=============================

Release 1.1 signed off with the static drop close to its limits (top 1.466% on VDD against
1.5%, slice 0.478% against 0.5%). Release 1.2 lowers the power that the drop comes from,
with 8% less power at each level and 10% of each level's drop share kept as margin. This
record measures where the slice's power goes, gives the one RTL change that was made, and
the layouts that followed it. Figures are sign-off's (``power/instances.tsv`` and the
figures of ``report.json``), typical corner, bench workload, in mW.

Where the power goes
--------------------

Sign-off of release 1.1 (run release_1_1b, commit a709f92), grouped by unit from the
instance table. Flops keep their unit's name after synthesis, while combinational cells do
not, so the logic and buffers of all units make one row.

.. list-table:: Slice, release 1.1 (19.35 mW in all)
   :header-rows: 1

   * - group
     - mW
     - cells
   * - register files, the specification's 1.2 mW each
     - 9.60
     - 8
   * - register files, their Liberty (clock pins 1.89, leakage 1.03)
     - 2.93
     - 8
   * - sort window flops
     - 2.52
     - 2,423
   * - clock tree buffers
     - 1.62
     - 144
   * - other logic and buffers
     - 1.36
     - 16,618
   * - accumulate flops
     - 0.52
     - 366
   * - slice pipeline flops (data line, stage words, return tag)
     - 0.44
     - 322
   * - quad tree flops
     - 0.29
     - 234
   * - input register flops
     - 0.08
     - 55
   * - register file clock gates
     - 0.01
     - 16

The window's flops draw about 1.03 uW each whether or not their data changes, which is
their clock pin's power. Its entries (fields 1,296 flops, dependence rows 576, age rows
276, wait counts 96) load only when an entry is allocated, and on the bench workload no
request ever waits in the window: every ``u_window.valid`` bit stays low for the whole run
(activity of ``valid[*]`` 0 toggles). The register files' Liberty part is all clock pins
and leakage; their data pins carry no internal power in the Liberty view, and their clocks
are gated per port already. The top's own cells drew 11.57 mW (buffers and inverters
6.72, flops 2.28, clock tree and delay buffers 1.86, other logic 0.69), so the slices'
8 x 19.35 mW is 93% of the top.

The change
----------

Each window entry's fields and wait count now run on a clock gate that opens when the
entry is allocated or its wait count may change, and its dependence and age rows on a gate
that opens when any entry is allocated (``rtl/slice/atu_sort_window.sv``, 48 gates of the
kit's ``ICGx1``, each with ``scan_en`` on its test enable, so every flop still shifts).
The function is unchanged, and sign-off's bench check passes on the new RTL (15 of 15
items). The review table has the change as row P1.

.. list-table:: Slice power by group, release 1.1 and release 1.2's layout (mW)
   :header-rows: 1

   * - group
     - release_1_1b
     - power_slice_2
     - change
   * - sort window flops
     - 2.518
     - 0.204
     - -2.314
   * - clock tree buffers
     - 1.617
     - 0.747
     - -0.870
   * - register files, Liberty part
     - 2.925
     - 2.921
     - -0.004
   * - other logic and buffers
     - 1.359
     - 1.369
     - +0.011
   * - accumulate, pipeline, tree and input flops
     - 1.323
     - 1.322
     - -0.001
   * - clock gates
     - 0.006
     - 0.020
     - +0.013
   * - register files, 1.2 mW each
     - 9.600
     - 9.600
     - 0
   * - total
     - 19.353
     - 16.188
     - -3.165 (-16.4%)

The clock tree loses 0.87 mW because the leaves behind the new gates stop with their
flops, although it now has 286 buffers against 144. Sequential power falls from 3.85 to
1.53 mW and clock power from 1.62 to 0.77 mW.

Layouts
-------

power_slice_1
   The first layout of the new RTL, with the tree builder's defaults. Sign-off's power was
   16.14 mW, and drop 0.40% (VDD) and 0.35% (VSS), but the own clock check failed: the
   gated branches sit one cell deeper than the free flops, and the tree spent 37 ps of skew
   on them (insertion 173.2 to 213.6 ps at SS, skew 40.4 ps against the slice's 40 ps).

power_slice_2
   The same RTL with the tree's skew bounded to 15 ps (``CTS_ARGS`` in
   ``flow/atu_slice/config.mk``). The own clock check gives 203.2 to 219.4 ps at SS
   (skew 16.1 ps) and 110.1 to 120.2 ps at FF (skew 10.1 ps), within 250 and 40 ps.
   Sign-off (power, ir, slack, clocks, electrical): 16.19 mW, drop 0.35% on VDD and 0.34%
   on VSS, setup +39.6 ps, hold +16.3 ps. The worst enable path into a new gate has
   +77.2 ps of setup slack at SS (``u_window.g_entry[8].u_entry_gate``, from sign-off's
   ``timing/func/SS/sta.tsv``). The layout tool added 1,157 hold buffers (453 at release
   1.1), nearly all on scan paths between flops of different gated branches.

power_top_1
   The top on power_slice_2's views. Its free flops now meet the slices' later insertion
   at a mean of 527.6 ps (490.7 ps at release 1.1), so the top's 68 clock gates took 303
   delay buffers (37 at release 1.1) to follow them. Sign-off failed hold at FF by
   10.8 ps on 37 input paths into the request port's beat registers. With both corners
   loaded, the constraints counted the inputs' hold budgets from a gated return-collect
   flop that sat after the fast corner's mean, so the tree stage's repair saw these paths
   as safe. Own cells 11.05 mW.

power_top_2
   The tree stage of the top (``flow/atu_top/cts.tcl``) now sets the core inputs' minimum
   input delays from the register nearest the fast corner's mean before it repairs. Hold
   repair added 1,960 buffers (2,429 at release 1.1), and sign-off (power, ir, slack,
   electrical) gave setup +84.2 ps and hold +6.5 ps at FF. The own clock check gives 456.5 to 499.7 ps at SS
   (skew 43.2 ps) and 264.0 to 304.2 ps at FF (skew 40.2 ps), within 595 and 100 ps. Own
   flat timing gives +27.7 ps setup at SS and +8.9 ps hold at FF. The top's own cells draw
   11.51 mW.

release_1_2a
   A first ``make signoff`` from a clean checkout of commit 944f3bf, on power_slice_2 and
   power_top_2 byte for byte. Every check passed at the slice but the goal on the die
   area: sizing the core from 46% utilization made the die 121.822 x 87.29 um
   (10,634 um2 against 10,610), since the clock gates added 11 um2 of cells, and the top,
   whose outline follows the slice's, came out at 125,164 um2 against 124,894. The top
   otherwise passed, with 141.01 mW and a drop of 1.24% (VDD) and 1.07% (VSS). The run
   was stopped during the ECO top's sign-off.

power_slice_3
   The slice's outline is now fixed at the RTL freeze's 121.68 x 87.188 um (``DIE_AREA``
   and ``CORE_AREA``), and the rest is unchanged. The placement differs, and the tree's
   insertion rose: 229.3 to 246.7 ps at SS (skew 17.4 ps), within 250 ps by 3.3 ps, and
   121.7 to 131.8 ps at FF (skew 10.1 ps). Sign-off (power, ir, slack, clocks,
   electrical): 16.30 mW, drop 0.355% on both rails, setup +67.0 ps, hold +15.8 ps.

power_top_3
   The top on power_slice_3's views, back at 534.762 x 233.55 um. Its free flops meet the
   slices at a mean of 560.2 ps, with 215 delay buffers in front of the 68 gates. The own
   clock check gives 491.4 to 539.8 ps at SS (skew 48.4 ps) and 279.0 to 325.0 ps at FF
   (skew 46.0 ps). Sign-off slack is +77.1 ps setup and +4.3 ps hold (ECO top +47.2 and
   +3.3 ps), and own flat timing +54.6 and +4.5 ps (ECO top +34.4 and +3.3 ps). These are
   the layouts of the release run (record release_1_2).

The slices' power at the top is each copy's own sign-off run, which a partial run does
not supply, so the top's power and drop of these layouts come from the release runs.

Slack against release 1.1, layouts power_slice_2 and power_top_2
----------------------------------------------------------------

On these two layouts (the release's are in run record release_1_2), slice hold at sign-off
is 1.3 ps lower (+16.3 against +17.6 ps). The worst hold path is now
a scan path between two window flops on different gated branches
(``entry_data[663]`` to ``entry_data[631]``, SI, FF). The top's hold is 6.8 ps lower
(+6.5 against +13.3 ps), on a scan path from the ring's snapshot into the request port
(``u_ring.snap_load[28]`` to ``u_req_port.store_count[19]``, SI, FF). Both come from the
later and more spread clock arrivals of the gated branches; both are met. Setup rose at
both levels (slice +39.6 against +31.1 ps, top +84.2 against +41.9 ps).

Not done
--------

The drop was not predicted on a placed database before routing, as it was for release
1.1: the slice reached sign-off's drop in about 10 minutes from synthesis, so each
candidate was routed and measured instead. No other unit was changed. The accumulate
pipeline, the data line and the crossbars' repeaters still take every edge or toggle with
idle data. They were not needed for the targets and stay as they are.
