=====================
ATU integration notes
=====================

The ATU is delivered as one hard block, ``atu_top``, which contains eight
copies of the hardened slice ``atu_slice``. Every shader cluster places one,
so the GPU carries 96. The outline is 534.762 x 233.55 um (124,894 um2), fixed
at RTL freeze, and the block is timed at SS (0.63 V, 100 C) in two speed grades from the
same layout: 850 MHz and, from release 1.3, 950 MHz. The behaviour at the ports is
specified in the ATU interface document, and the sizes, clock and power plans in the ATU
specification.

Hand-off views
==============

``make handoff`` builds the views of both levels from the final layouts into
``build/handoff/REVISION/LEVEL/``, one folder for ``atu_top`` and one for
``atu_slice``, whose views the top's netlist, GDS and models build on. It
takes the layouts as they stand and never starts a layout stage, and
``SHA256SUMS`` in each folder lists what it wrote. The base
revision comes from ``build/atu_slice`` and ``build/atu_top``. The ECO
revision comes from the ECO stage's ``build/atu_slice_eco`` and
``build/atu_top_eco`` with ``make handoff REVISIONS="base eco"`` (run
handoff_2). The 950 MHz grade has folders of its own, ``950`` and ``eco_950``, built from the
same layouts with ``make handoff REVISIONS="base eco 950 eco_950"``: their constraints carry
the 1,052 ps period and crossing bound, and their read-back is held to the 950 MHz sign-off
runs (``atu_slice_950``, ``atu_top_eco_950`` and the like). The views are built outputs and
are not kept in the repository.

The views are timed on sign-off's own extraction of the same layout, so
``make handoff`` follows a finished ``make signoff``. The slow, typical and fast
views read ``SS.spef``, ``TT.spef`` and ``FF.spef`` from
``build/signoff/CONFIG/parasitics/``, where ``CONFIG`` is the sign-off
configuration (``atu_top_eco`` for the ECO top). The hand-off stops with a
message naming the file when one of these or the run's ``report.json`` is
missing, or when that record names another DEF than the level's build folder
holds. ``make check-handoff-signoff`` then holds the worst setup and hold slack
of every read-back to sign-off's figure of the same mode and corner, and fails
when a read-back is more than 0.5 ps better or a figure is missing. On the
release 1.1 layouts no read-back is more than 0.2 ps better, so the views carry
no added margin (run handoff_5).

.. list-table:: Files of one level (``LEVEL`` is ``atu_slice`` or ``atu_top``)
   :header-rows: 1
   :widths: 14 36 50

   * - View
     - File
     - Notes
   * - GDS
     - ``LEVEL.gds``
     - Merged with the kit's cells, and at the top with the slice. The
       register files are empty cells.
   * - LEF
     - ``LEVEL.lef``
     - Abstract with signal pins, supply pins (M6 at the slice, M9 at the top)
       and obstructions
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing model in ``func`` at SS, TT and FF on sign-off's extraction,
       each written in a session with only that corner loaded. The top's
       model is built on the slice's.
   * - Netlist
     - ``LEVEL.v``
     - Final netlist of the layout, scan stitched
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Sign-off's extraction, copied from its run. ASAP7 has one set of RC
       rules, so the three files hold the same parasitics.
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc``, six files
     - Constraints of ``func`` and ``shift`` at each corner, with every port
       delay a plain number

The constraints in ``constraints/`` count each port budget from the clock
arrival at a register near the mean arrival of its clock, through a procedure
of the sign-off installation (``at_mean_arrival``). That arrival follows the
built tree and the corner, so the hand-off SDC is written for each corner from
the routed layout and sign-off's SPEF (``scripts/handoff_sdc.tcl``, which names itself
in the first line of each file). An input delay is the budget plus the
reference register's late arrival for ``-max`` and its early arrival for
``-min``, and an output delay is the budget minus them. At SS the top's
reference register sees ``clk`` at 435.0 ps early and 499.8 ps late, so a lane
request reads as follows (run handoff_1)::

   set_input_delay -clock clk -max 1029.758 [get_ports {req_valid* ...}]
   set_input_delay -clock clk -min 434.970 [get_ports {req_valid* ...}]

The files set the clocks propagated and need only the netlist and the Liberty
to read. They name the kit's ``BUFx4_ASAP7_75t_R`` as the port driver,
without its library, so they read at every corner.

In ``shift`` the hand-off SDC holds ``scan_en`` differently from the
constraints. The constraints set ``scan_en`` to 1 at its port, which opens every
clock gate. The kit's clock gate (``ICGx1_ASAP7_75t_R``) has a falling arc
whose condition is ``ENA`` or ``SE``, and OpenSTA switches off the gate's
unconditional arc once that condition holds, so a gate with its test enable at 1
passes no rising edge and the registers behind it go untimed. Sign-off mends its
own copy of the kit's Liberty, which a chip's timer does not have. The hand-off
SDC therefore holds ``scan_en`` at 1 on its buffer tree below the port, at the
highest pins whose fan-out reaches no clock gate, and leaves the test enables
of the gates free. In the top that is 79 buffer outputs, 852 flop ``SE`` pins
and one slice's ``scan_en`` pin, which leave 68 gates free, and in the slice 53
buffer outputs and 113 flop ``SE`` pins, which leave 16. Every flop still takes
its scan input, and with ``SE`` free each gate passes both edges through the
arcs that sign-off times. The port is static in shift, so the gates' setup and
hold checks on ``SE`` are switched off (``set_disable_timing -from CLK -to
SE``), and ``scan_en`` gets an input delay of 0 on ``clk`` only to tie it to a
clock. An excerpt of the top's file at SS::

   set_case_analysis 1 [get_pins {rebuffer1154/Y ... u_req_port.store_count\[2\]$_SDFF_PP0_/SE ...}]
   set_disable_timing -from CLK -to SE [get_cells {u_req_port.g_beat\[0\].u_gate.u_icg ...}]
   set_input_delay -clock clk 0 [get_ports scan_en]

The pins follow the layout's buffer tree, so ``scripts/handoff_sdc.tcl``
finds them on the routed database at every ``make handoff``. The ``func``
files keep the constraints' ``set_case_analysis 0 [get_ports scan_en]``, since
a test enable at 0 lets the gate follow its enable.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Pins
     - Edge
     - Notes
   * - ``clk``
     - northeast corner
     - Where the cluster's clock spine ends beside the texture unit
   * - ``req_*`` (504 in, 8 out), ``ret_*`` (257 out)
     - south
     - Under slices 5 and 6, near the middle of the edge
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*`` (45 in),
       ``ring_out_*`` (45 out)
     - west
     - Level with the spine
   * - ``rst_n``, ``scan_en``, scan ports of chains 1, 2, 5, 6 and 8
     - west
     - With the ring pins
   * - scan ports of chains 0, 4, 3 and 7
     - south
     - Under slice columns 0 and 3

The LEF gives every pin's layer and position. Signals use M1 to M7 inside the
block, and M8 and M9 carry its supply grid, so no chip signal can be routed
over the block.

.. list-table:: Port budgets, the time left outside the block (``func`` and ``shift``)
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Maximum
     - Minimum
   * - ``req_*`` inputs, ``rst_n``, ``scan_in[7:0]``
     - 530 ps of 1,176
     - 0
   * - ``req_ready``, ``scan_out[7:0]``
     - 530 ps of 1,176
     - 0
   * - ``ret_valid``, ``ret_data``
     - 590 ps of 1,176
     - 0
   * - ``ring_in_*``, ``ring_rst_n``, ``scan_in[8]``
     - 2.0 ns of 5.0 ns
     - 0
   * - ``ring_out_*``, ``scan_out[8]``
     - 2.0 ns of 5.0 ns
     - 0

Each budget counts from the mean clock arrival at the block's registers, as
the hand-off SDC writes it out. Every input is timed as driven by
``BUFx4_ASAP7_75t_R``, and every output into 4 fF. Every output comes straight
from a flop. ``scan_en`` is held by case analysis in each mode and is not
timed.

Clocks
======

``clk`` (850 MHz) enters at the northeast corner pin, and a trunk of LVT
buffers on M6 and M7 takes it down the east margin and along the spine to a
tap for each slice column. The budget from that pin to every flop of both
levels is 595 ps, with at most 100 ps of skew over all of them, so that the
chip can balance the block against the trees of the neighbouring units. The
built tree stays inside both (check-clock-top in run release_1_2, on the base;
the ECO revision's figures are in run record release_1_2):

.. list-table:: Insertion delay from the ``clk`` pin (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Pin to the slices' ``clk`` pins
     - 264.1 to 278.9
     - \-
     - 157.3 to 185.9
   * - Pin to every flop of both levels
     - 491.4 to 539.8
     - \-
     - 279.0 to 325.0
   * - Skew over every flop of both levels
     - 48.4
     - \-
     - 46.0
   * - Mean arrival at the top's registers (sign-off, run release_1_2)
     - 538.3
     - 392.5
     - 310.4

The chip's tree must deliver the edge to the pin that much ahead of the
neighbouring units' flops. The Liberty model gives the same insertion as its
clock tree paths (``min_clock_tree_path`` and ``max_clock_tree_path`` on
``clk``), for a 20 ps slew at the pin 470 and 544 ps at SS, 343 and 408 ps at
TT and 270 and 330 ps at FF (base views of run handoff_6). The models are written with no
source latency, which belongs to the chip.

``ring_clk`` (200 MHz) is asynchronous to ``clk``. It has a small tree of its
own around the ring station, not balanced to ``clk``. All crossings between
the two pass synchronizers inside the block, and the chip needs no relation
between the clocks. In scan shift both clocks run at 100 MHz.

Resets
======

``rst_n`` and ``ring_rst_n`` are active low and must arrive synchronous to
their own clock from the cluster's reset controller. They are timed like the
other inputs of their domain. Inside, each is registered once and fanned out,
so every port reacts at a fixed edge after the pin. The ATU interface document
(section Resets) gives the edge count for every port.

A reset of one domain leaves the other running. While the core is in reset,
``req_ready`` and ``ret_valid`` are low, and the ring keeps forwarding. While
the ring is in reset, ``ring_out_valid`` is low, input packets are dropped,
and the core carries on. No reset clears the memory.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Contents
   * - 0 to 7
     - ``clk``
     - Chain k runs through the four chains of slice k and part of the top's
       core flops
   * - 8
     - ``ring_clk``
     - The ring station and the ring side of the crossings

Every flop is a scan flop, and no chain crosses clock domains. ``scan_en`` is
a buffered tree that selects every flop's scan input and opens every clock
gate, so the SRAM clocks run during shift and memory contents are lost. Both
resets must be held high during shift. A bit reaches ``scan_out[k]`` after as
many ``scan_in[k]`` edges as chain k has flops:

.. list-table:: Chain lengths (check-scan-top on the layouts of run ring_reset_2)
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Flops
     - Made of
   * - 0, 2 and 4 to 7, each
     - 3,954
     - 550 of the top's flops and the slice's four chains of 851
   * - 1 and 3, each
     - 3,955
     - 551 of the top's flops and the slice's four chains of 851
   * - 0, 1, 4, 5 and 6, ECO revision
     - 3,977, 3,957, 3,963, 3,956 and 3,955
     - as in the base, with the credit change's 37 flops, each put into the
       chain ahead of its nearest flop of the same clock; chains 0, 4 and 6
       then have their outputs inverted against the base's
   * - 8
     - 152
     - the ring flops

The slice's scan flops (``SDFH``) have only an inverted output, so the data
alternate in polarity along a slice chain. Every chain shifted its patterns
through in simulation (check-scan-top).

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on M9. The
top's grid is on M8 and M9 and reaches the slices' M6 supply pins through
vias. The static IR drop limit of 2% per rail is shared as 1.5% in the top
and 0.5% in a slice. The top's analysis feeds the grid only at an assumed
bump array on a 54 um pitch over the die, given in the ATU specification
(section Power plan). The chip's bump map must be at least as dense over the
block, or the analysis is run again with the real map. Each bump must land on
the three M9 stripes of its net beneath it, which span 9.2 um across the bump
column, because the analysis feeds all three.

Each level keeps to its share of the drop in its own analysis (run
release_1_2):

.. list-table:: Static IR drop per rail
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Share
     - Measured
   * - ``atu_slice``
     - 0.5%
     - 0.355% (2.48 mV) on VDD, 0.347% on VSS, both revisions
   * - ``atu_top``
     - 1.5%
     - 1.241% on VDD (8.69 mV, at slice 5's supply) and 1.074% on VSS; ECO
       revision 1.244% and 1.076%

The figures rest on the register file's typical-only Liberty and on the
specification's 1.2 mW per macro. A static drop is linear in the currents, so
by that estimate the top stays inside its share while the register files draw
up to about 2.3 times their Liberty power, and the slice up to about 3.3 times
(run record release_1_2, section Drop margin). A chip-level analysis with the
real bump map and macro power should still be run before the figures are
relied on.

Sign-off put the block at 141.93 mW on its bench workload (run release_1_2;
the ECO revision 142.20 mW), of which 130.41 mW are the eight slices at
16.30 mW each. In a slice, 12.52 mW go to the eight register files, which are
each budgeted at 1.2 mW on top of their Liberty power. The macros' clocks are
gated by their own enables, and the sort window's entries by theirs, so an
idle macro or window entry draws no clock power. The top's own cells take the
remaining 11.53 mW, 2.1 mW of it in the clock tree.

Load-store pipeline contract
============================

The LSU must keep the contract in the ATU interface document (section LSU
contract). In short:

* all eight ``req_ready`` bits are equal, and the LSU holds a beat steady
  until ``req_ready`` is seen high, so a beat is accepted whole,
* a beat holds lanes of one warp instruction in ascending lane order, and
  every beat of an instruction comes before the first beat of the next,
* every active lane of an aligned quad (lanes 4q to 4q+3) is in one beat,
* the warp age is the instruction's issue order modulo 64, with at most 32
  instructions in flight.

Load data comes back with ``ret_valid`` in beat acceptance order, six cycles
after acceptance on conflict-free traffic and never more than eight. The
return has no back pressure.

Register ring
=============

The ATU is one station on the cluster's register ring. It forwards every
packet with one ``ring_clk`` register of delay and decrements its 7-bit hop
count, so a ring can hold at most 127 stations in all. The sender reaches the
n-th station after itself with hop count n-1. The registers and packet format
are in the ATU interface document (section Register ring).

Revisions
=========

The block comes in two revisions with the same ports, pins and views. The ECO
revision carries two changes, each described in the ATU interface document
(section Revisions):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Change
     - Level
     - Effect at the ports
   * - signed zero
     - slice, quad tree
     - An absent leaf passes the other operand through instead of adding +0,
       so some zero results keep their sign (-0 + -0 gives -0, where the base
       gives +0). No other result changes.
   * - credit path
     - top, arbiter
     - The first request of an instruction's add-carrying beat to a bank
       (its first add, when the slots of a beat share one op) waits for four
       credits. Results are unchanged, and only the timing of ``req_ready``
       and of returns behind waiting adds moves.

       This differs from the change's specification, which holds an
       instruction's first add to each bank. In a beat with mixed ops the
       first request to a bank can be a load or store, which then takes the
       wait, while the add behind it is sent on one credit. On the mixed-op
       workload of test ``credit_mixed`` (seeds 1 to 12, 1,152
       instructions) this costs 7 cycles in 17,187 (0.04%) against a
       reference that marks the first add itself, and the ECO revision takes
       19 cycles more than the base (run record credit_mixed_1; see the top
       micro-architecture, section Beats with mixed ops).

Both revisions keep the contract and the bounds above, so the chip needs the
same integration for either: the same ports, pins, outline, clock entry, grid
and bump map. Their views differ in timing and layout, and the figures in
these notes are those of the base revision unless a table names the ECO. The
ECO top adds 286 cells to the base's routed layout (265 of the patch and 21
buffers that keep new loads off base nets) and moves none (run records
eco_top_2 and eco_top_3). Its 37 new flops sit on existing clock leaves and
in the top's chains, so four of chains 0 to 7 are longer in the ECO revision
(see Scan). The ECO
slice adds 36 cells and no flop, so its chains are the base's.

Estimates
=========

The register file has a typical Liberty view only (0.7 V, 25 C), derated by
10% instead of 5%. The following figures rest on it and are estimates:

* every arc through a register file in the SS and FF models of both levels,
  and the slice's setup and hold slack on paths to and from the macros,
* the power figures above, of which the register files make up most,
* the static IR drop of both levels, which follows from that power.

Timing of the views
===================

Each hand-off SDC was read once into a fresh openroad session with the
hand-off netlist, the Liberty of its cells and macros (for the top, the
slice's hand-off Liberty) and the hand-off SPEF, with no file of the sign-off
installation (``make check-handoff``). The check fails on a missing view, on an
SDC line that is not plain SDC or that the reader warns about, on a negative
slack, on a register whose clock pin sees no rising edge and on any finding of
``check_setup -verbose`` (unconstrained endpoints, unclocked registers, ports
without a delay, loops). On the release 1.2 layouts every file of both
revisions read without a message, and every register of both levels is timed
in both modes: 4,558 in the base top and 3,412 in each slice (run record
handoff_6).

Since release 1.2 the views and the shipped SPEF come from sign-off's own
extraction, and ``make check-handoff-signoff`` holds the worst setup and hold
slack of each read-back to sign-off's figure of the same revision, level, mode
and corner. No read-back is more than 0.4 ps better than sign-off, against a
limit of 0.5 ps, so an integrator who times the block from these views gets
the block's signed-off slack:

.. list-table:: Worst slack at FF, read-back (run handoff_6) and sign-off (run release_1_2), in ps
   :header-rows: 1
   :widths: 14 16 14 14 14 14

   * - Revision
     - Level
     - Setup, read-back
     - Setup, sign-off
     - Hold, read-back
     - Hold, sign-off
   * - base
     - slice
     - +335.0
     - +335.7
     - +15.8
     - +15.8
   * - base
     - top
     - +321.2
     - +321.2
     - +4.3
     - +4.3
   * - ECO
     - slice
     - +334.9
     - +335.0
     - +15.8
     - +15.8
   * - ECO
     - top
     - +306.2
     - +306.3
     - +3.3
     - +3.3

Run record handoff_6 has every mode and corner.

The ``shift`` files of runs handoff_1 and handoff_2 held ``scan_en`` at its
port, and their read-back left the top's 3,289 registers behind clock gates
and the slice's eight register files without a rising edge while it passed.
With the test enables of the gates left free (see Hand-off views), every
register is timed in ``shift`` as well (run handoff_3), and the check now
fails on any untimed register.

Status
======

Release 1.2 is signed off. Run release_1_2 (commit bd0a80b, one ``make
signoff`` from a clean checkout) gave SIGNOFF PASS at both levels of both
revisions, and the own checks passed on both revisions (the record-reset proof
after a fix to its file list, run record release_1_2). The block draws
141.93 mW (ECO 142.20 mW) on its bench workload, against 166.39 mW at release
1.1. The ECO revision adds 20 cells in the slice and 286 in the top, and moves
none. The top's static drop is 1.241% on VDD and 1.074% on VSS against its
1.5% share; it assumes the regular bump array of the ATU specification
(section Power plan) and should be analyzed again once the chip's bump map is
known. This section is updated with every sign-off run.
