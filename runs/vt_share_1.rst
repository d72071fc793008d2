SLVT share of the slice
=======================

The routed slice of run release_1_2 holds 1,754 SLVT cells of 21,622 (8.1%), against 700
of 20,182 (3.5%) in run release_1_1b (``scripts/vt_share.py`` on each ``6_final.def``).
Both pass ``check-vt-slice``, whose limit is 25%, so the rise stopped no run and no record
gave its cause. This record finds the step that made the cells SLVT, the paths they sit on
and what they leak. No layout was run again.

Method
------

``make vt-paths`` reads a routed slice database with the SS extraction and power report of
its sign-off run, copied into its own folder under ``build/vt``. ``scripts/vt_paths.tcl``
times the database at SS in functional mode with ``constraints/atu_slice_func.sdc`` and
lists every SLVT cell with the worst setup path through it (through its outputs, and for a
register also into its data pin) and the worst path from it into a clock gate enable.
``make vt-compare`` (``scripts/vt_cells.py``) sums the cells of both releases by unit, kind,
stage and path, with each cell's leakage from sign-off's power report at the power corner
(TT). The session's worst setup slack at 1.176 ns is +30.0 ps for release_1_1b and +61.9 ps
for release_1_2, against +31.1 and +67.0 ps at sign-off. At 1.052 ns it gives -62.1 ps for
release_1_2, the figure of the layout timing reference table. Each release was read with:

.. code-block:: text

   make vt-paths VT_NAME=release_1_2 CHECK_THREADS=2 VT_RUN=<its sign-off folder> \
     VT_DB=<its 6_final.odb> VT_LAYOUT=<its layout folder>
   make vt-compare

Where the cells came from
-------------------------

Counts of SLVT cells in the netlist and DEF of each stage:

.. list-table::
   :header-rows: 1

   * - stage
     - release_1_1b
     - release_1_2
   * - synthesis
     - 1,667
     - 1,474
   * - placement (``3_place.def``)
     - 1,062
     - 780
   * - clock tree (``4_cts.def``)
     - 936
     - 1,754
   * - routing and final
     - 700
     - 1,754

Synthesis and placement gave release 1.2 fewer SLVT cells than release 1.1. The rise is the
timing repair after the clock tree (``flow/atu_slice/cts.tcl``). In release 1.2 it started
on the enables of the window's new entry clock gates, worst at -46.9 ps
(``u_window.g_entry[20].u_entry_gate.u_icg/ENA``), and made 4,452 threshold swaps:

.. code-block:: text

   [INFO RSZ-0094] Found 11 endpoints with setup violations.
   [INFO RSZ-0051] Resized 5519 instances: 395 up, 0 up match, 672 down, 4452 VT

Release 1.1's repair at the same stage started at -94.1 ps on a register file's read gate
(``u_bank.g_macro[7].u_sram.u_read_gate.u_icg/ENA``) and still lowered the SLVT count
(1,062 to 936). Its repair after global routing then resized 3,862 cells (2,727 threshold
swaps) and took the count from 936 to 700. In release 1.2 that repair reported
``[INFO RSZ-0098] No setup violations found`` at +48.5 ps, tried a sizing pass that cost
slack (to +32.2 ps), kept none of it and resized no cell, so the clock-tree stage's SLVT
cells reached sign-off as they were. Of the 1,754, 1,006 were swapped to SLVT and 67 added
as SLVT by the repair after the clock tree, against 57 in release 1.1.

The window's entry gate enable depends on ``writer_hit``, which comes from the grant of
the issuing entry, so the grant and age logic that also selects the issue operands is in
the cone of the 24 entry gates' enables. A gate's enable is due earlier than a register's
data, because the gate takes its clock near the root of its branch. Of release 1.2's SLVT
cells, 748 feed a clock gate enable (189 in release 1.1).

Cells by unit, kind and path
----------------------------

A register, clock gate or other cell named in the RTL counts in the unit of its instance
path. The cells that synthesis or repair named (``_19280_``, ``rebuffer12``, ``remap3``) are
counted in the unit of the end point of their worst setup path. The unit column is an
estimate for those 1,670 of release 1.2's cells (677 of release 1.1's).

.. list-table::
   :header-rows: 1

   * - group
     - release_1_1b cells
     - leakage (uW)
     - release_1_2 cells
     - leakage (uW)
   * - ``u_in``
     - 1
     - 0.03
     - 10
     - 0.31
   * - ``u_window``
     - 316
     - 5.08
     - 1,081
     - 16.75
   * - ``u_tree``
     - 249
     - 2.37
     - 418
     - 4.35
   * - ``u_accumulate``
     - 123
     - 1.12
     - 207
     - 1.88
   * - ``u_bank``
     - 11
     - 0.10
     - 35
     - 0.43
   * - top level of the slice
     - 0
     - 0.00
     - 3
     - 0.08
   * - clock buffers and gates
     - 0
     - 0.00
     - 0
     - 0.00
   * - hold buffers
     - 0
     - 0.00
     - 0
     - 0.00
   * - repair buffers
     - 36
     - 0.56
     - 299
     - 4.94
   * - registers
     - 23
     - 0.71
     - 84
     - 2.42
   * - logic
     - 641
     - 7.44
     - 1,371
     - 16.43
   * - all SLVT cells
     - 700
     - 8.71
     - 1,754
     - 23.80

The clock tree and hold repair use no SLVT cell in either release. The paths that hold the
most SLVT cells in release 1.2 are all in the window's issue select and the adders behind
it. The worst slack is at 850 MHz, by the session above:

.. list-table::
   :header-rows: 1

   * - start -> end
     - release_1_1b cells
     - release_1_2 cells
     - worst slack (ps)
   * - ``u_window.entry_follower -> u_window.issue_operand``
     - 95
     - 553
     - +87.4
   * - ``u_window.valid -> u_window.issue_operand``
     - 63
     - 157
     - +97.3
   * - ``u_window.issue_operand -> u_tree.u_pair_high.partial_q``
     - 81
     - 135
     - +62.5
   * - ``u_in.in_word -> u_window.issue_operand``
     - 23
     - 120
     - +111.1
   * - ``u_window.issue_operand -> u_tree.u_pair_low.partial_q``
     - 16
     - 101
     - +65.9
   * - ``u_tree.u_pair_low.sum -> u_tree.u_quad.partial_q``
     - 7
     - 90
     - +77.3
   * - ``u_window.entry_follower -> u_window.g_entry.u_entry_gate.u_icg``
     - 0
     - 70
     - +101.0
   * - ``u_window.valid -> u_window.g_entry.u_entry_gate.u_icg``
     - 0
     - 49
     - +103.3
   * - other paths
     - 415
     - 479
     - \-

Leakage and slack
-----------------

Sign-off's power report gives the slice 1,060.61 uW of leakage in release 1.2 (1,045.53 uW
in release 1.1), of which the register files take 1,031.2 uW in both. The SLVT cells leak
23.80 uW (8.71 uW), 81% of the standard cells' 29.41 uW (61% of 14.33 uW). The rise of
15.1 uW is 0.09% of the slice's 16.30 mW. As an estimate, the 1,678 of these cells whose
RVT master is also used in the layout would leak 0.20 uW at RVT, taking each at the mean
leakage of that master's instances in the same report.

At 850 MHz no SLVT cell of release 1.2 is on a path with less than 50 ps of slack, and
1,309 are on paths with 100 ps or more (123 and 87 in release 1.1). The repair after the
clock tree chose them on its own placement estimate, where the entry gate enables failed
by 46.9 ps, and sign-off's extraction finds those paths at +101 ps. At 950 MHz
(``VT_PERIOD_PS=1052``) 1,268 of the 1,754 are on failing paths, so returning them to RVT
to recover leakage would cost the new grade timing that it does not have.

Not checked
-----------

The unit of the cells named by synthesis or repair and the leakage at RVT are estimates, as
described above. The session times with the kit's Liberty and the constraints file, and
comes out 1.1 and 5.1 ps below sign-off at 850 MHz. Release 1.1's database was timed with
the current ``constraints/atu_slice_func.sdc``, which differs from commit a709f92's only in
reading the period from ``ATU_CLK_PERIOD_PS``. No layout with another repair setting was
run, so the SLVT count that a repair after the clock tree with leakage recovery would leave
is not known.
