=================
ATU specification
=================

The ATU is the shared-memory unit of a shader cluster. Every cluster has one,
and the GPU carries 96. It serves loads, stores and FP32 atomic adds from the
cluster's load-store pipeline (LSU) out of 64 KB of SRAM, split into eight
banks of 8 KB. An atomic add returns nothing to the lanes. It adds its operand
to a word in memory, and the value left in memory depends only on the data of
the instructions, never on bank conflicts, stalls or the timing of other
traffic. Adds round to nearest even and flush denormals to zero of the same
sign.

The block is built in ASAP7 for 850 MHz at the slow corner (SS, 0.63 V,
100 C) as two levels. The slice (``atu_slice``) holds one bank with its sort
window and adders. It is hardened once and placed eight times, as
``u_slice0`` to ``u_slice7``, and slice ``s`` serves bank ``s``. The top
(``atu_top``) holds the lane request port, the arbiter, both crossbars, the
load return and the register ring. The exact behaviour at the ports, the LSU
contract and the reset edge counts are given in the ATU interface document.

How the result is kept independent of timing
============================================

The LSU presents a beat of up to eight lane requests per cycle, each with a
32-bit operand, a 16-bit byte address, an op, a lane number and a warp age.
A beat holds lanes of one instruction only, and every instruction's beats come
in lane order before the next instruction's. The top numbers every accepted
beat and sends each slice its requests oldest beat first and lowest lane
first, one per cycle. Every bank therefore sees its requests in (warp age,
lane) order whatever the conflicts are.

Inside the slice, the adds of one instruction to one word that fall in one
aligned lane quad (lanes 4q to 4q+3) form a group. The quad tree sums the
group in the fixed shape (a+b)+(c+d), where an absent lane counts as +0, and
the accumulate adder then adds the group sum to the memory word. Groups to
one word are applied in ascending quad order within an instruction and in
instruction order across instructions.

The fixed shape matters because a floating-point sum depends on its order.
For example, the four lanes of a quad add 1.0, 2^-24, 2^-24 and 2^-24 to a
word that holds +0. The tree forms (1.0 + 2^-24) + (2^-24 + 2^-24). The first
sum is a tie and rounds to even, giving 1.0, the second is exactly 2^-23, and
the word ends at 1.0 + 2^-23. Adding the lanes one at a time would leave 1.0,
because every step is the same tie. The ATU always takes the tree's form, so
the same instructions leave the same bits.

Addresses
---------

Byte address bits [1:0] are ignored, bits [4:2] select the bank and bits
[15:5] select the word in the bank. A bank word of 64 bits holds two FP32
words. Inside a bank, word bits [10:8] select one of the eight macros, bits
[7:1] the row and bit [0] the 32-bit half.

Units
=====

.. list-table:: Top units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``atu_req_port``
     - Two entries for each lane slot, the quad tagger of each stored beat,
       and the ``req_ready`` flops
   * - ``atu_arbiter``
     - Beat order, oldest-first grant for each slice, bank conflicts and the
       credit counters
   * - ``atu_req_xbar``
     - Eight request multiplexers (16:1, since both entries of a lane slot can
       go out in one cycle), with a pipeline register for each slice in the
       spine opposite its pin field
   * - ``atu_ret_xbar``
     - Return paths from the eight slices, with a pipeline register in the
       spine
   * - ``atu_ret_collect``
     - Beat slots for load data, released in beat order once every load lane
       of a beat is back
   * - ``atu_ring``
     - Ring station on ``ring_clk``, its registers, and the crossings to
       ``clk``
   * - ``atu_sync``, ``atu_clock_gate``
     - Wrappers for the two-flop synchronizers and the clock gates

.. list-table:: Slice units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``atu_slice_in``
     - Input register of the ``sreq_`` bus
   * - ``atu_sort_window``
     - ``WINDOW_DEPTH`` entries in arrival order, address match against the
       window and the pending writes, group forming, issue of one operation
       per cycle, and credit return
   * - ``atu_quad_tree``
     - Three ``atu_fp_add`` in the shape (a+b)+(c+d)
   * - ``atu_accumulate``
     - Accumulate adder, operand select between memory, the result register
       and the record of recent writes, and write-back
   * - ``atu_fp_add``
     - FP32 adder with round to nearest even, flushed denormals and one
       canonical quiet NaN
   * - ``atu_bank``
     - Eight ``atu_sram_128x64`` with address decode, write mask, read
       multiplexer and a clock gate on each macro's read and write clock

The slice and top micro-architecture documents describe each unit in
detail.

Pipeline and latencies
======================

The architecture fixes two latencies, and pipelining changes neither of them.

Load latency
------------

A conflict-free load returns within eight cycles of acceptance. As planned it
takes six.

.. list-table:: Conflict-free load
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Where the load is
   * - 0
     - Request in the lane slot register (acceptance)
   * - 1
     - Grant, and the crossbar register in the spine
   * - 2
     - Slice input register, where the load issues
   * - 3
     - SRAM samples the read address
   * - 4
     - Read data in the slice output register
   * - 5
     - Return register in the spine
   * - 6
     - ``ret_valid`` from its output flop

The two spare cycles allow one more register on a long crossbar path if
placement needs it. Any register added on the load path lengthens the
latency, so the collector and the window must grow with it. Note that the
collector needs the latency plus two slots, and the load tag carries a 3-bit
slot number. Even one spare register (7 + 2 = 9 slots) therefore widens
``sreq_tag`` and ``sret_tag``, and the slice has to be hardened again.

Accumulate loop
---------------

The slice issues at most one operation per cycle: a load, a store or a
complete add group. Every operation reads its macro one edge after issue and
writes at one fixed later edge, the same for loads, stores and adds, so every
issue slot owns exactly one read and one write and the two macro ports never
collide. Stores carry their data down a delay line to keep that write time.

An add group passes the quad tree (two levels of two stages each) and then
the three-stage accumulate adder:

#. operand select and alignment,
#. significand add with leading-zero anticipation,
#. normalization and rounding into the result register.

The result register feeds back into stage one, so a chain of groups to one
word retires one group every three cycles. This loop, bypass included, is
the second fixed latency.

The stages follow the steps of a single-path adder, as set out in "A CAD Tool
for Scalable Floating Point Adder Design and Generation Using C++/VHDL"
(sections "Floating point Addition" and "Architecture Consideration"). The
leading zeros of the sum are anticipated from the operands while they are
added, as in "Hybrid LZA: A Near Optimal Implementation of the Leading Zero
Anticipator" (sections "What is a Leading Zero Anticipator" and "Why Do We
Need LZA"), so stage three does not wait for a count of the sum. The
anticipated count can fall one position short (section "Error Detection" of
the Hybrid LZA slides), and stage three then shifts one more place. A
compound adder that forms the sum and the sum plus one (section "Compound
Adder" of the CAD Tool slides) is a way to move rounding into stage two if
stage three does not close.

The value that a group reads from memory can be stale, because older groups
to the same word may write after that read. Stage one therefore takes the
newest older value of its word from the result register, or else from a
record of the writes that landed since the group's read, and uses the memory
data only when neither holds the word. The window keeps this
correct with three issue rules:

* a load waits while an older store or add to its word has not yet written,
* a store waits only while an older operation to its word has not issued,
* an add group waits while an older operation to its word has not issued, and
  issues no sooner than three issue slots after a store or add group to its
  word.

For example, a store that issues at edge 0 writes several edges later. An
add to the same word can issue at edge 3 at the earliest, reads the old value
from memory at edge 4, and finds the store's data in the write record when it
reaches stage one. A chain of adds spaced by three cycles always finds its
predecessor in the result register. The slice micro-architecture document
gives the stage timing edge by edge.

Throughput
==========

Each bank takes one load, store or atomic add per cycle, so the cluster
takes eight per cycle when no two lanes of a beat share a bank. Four
features keep that rate:

* two entries per lane slot, so a registered ``req_ready`` still lets a lane
  take a request every cycle,
* the fixed write time, so stores and add write-backs never queue for a
  write port,
* a collector of load latency plus two beat slots (eight as planned),
* a window depth of at least the credits in flight.

A chain of groups to one word retires one group per three cycles. Eight
single-lane groups to one word (lanes 0, 4, 8 and so on up to 28) therefore
take 24 cycles in their bank while the other banks carry on.

Sort-window depth
-----------------

Every request takes one window entry. The top keeps a credit counter of free
entries for each slice, decremented on a send and incremented by the slice's
``sret_credit``. The depth is planned at 16 entries, and the architects accept
8 to 24. The credit loop runs through the crossbar register, the slice input
register, the window, the ``sret_credit`` flop and the spine back into the
counter, and takes up to six cycles once the spare crossbar registers are
used, so up to six credits are in flight. The credit ECO asks for four
free entries before the first add of an instruction is sent to a slice. The
depth must therefore be at least 6 + 4 = 10, and the usable range is 10
to 24.

The depth is set from the cell count of the first trial synthesis, within the
usable range. That synthesis gave 13,869 slice cells at a depth of 16 and
18,826 at 24, about 620 cells an entry, so 22,000 cells would need a depth of
about 29. The RTL carries 24, the nearest depth within the range (run record
"First cell count and the window depth").

Sizes
=====

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slice
     - Top
   * - Cells (estimate)
     - 22,000
     - 15,000 of its own
   * - Cell ceiling in the limits
     - 44,000
     - 30,000
   * - SRAM macros
     - 8 ``fakeregfile_128x64`` (128 x 64 bits)
     - none of its own
   * - ``WINDOW_DEPTH``
     - 24, from trial synthesis
     -
   * - Cells at first synthesis
     - 18,826 at depth 24
     - about 25,500 of its own
   * - Collector beat slots
     -
     - 8 (load latency 6 plus 2)
   * - Signal layers
     - M1 to M6
     - up to M7

The whole block is about 8 x 22,000 + 15,000 = 191,000 placed cells with 64
macros (estimate).

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - Period
     - Frequency
     - Notes
   * - ``clk``
     - 1.176 ns
     - 850 MHz
     - Core clock, enters at the northeast corner pin, where the cluster's
       clock spine ends beside the texture unit
   * - ``ring_clk``
     - 5.0 ns
     - 200 MHz
     - Ring clock, asynchronous to ``clk``
   * - both, in ``shift``
     - 10 ns
     - 100 MHz
     - Scan shift, with ``scan_en`` high

The modes are ``func`` and ``shift``. Every flop is a scan flop, every reset
is synchronous, and clocks are gated with integrated clock-gate cells, which
``scan_en`` opens in ``shift``. The only synchronizers are on the crossings
between ``clk`` and ``ring_clk``, and those crossings and the reset inputs
are bounded at 1.176 ns.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Target
     - Value
     - Where
   * - Setup
     - SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty
     - both levels
   * - Hold
     - SS and FF, 8 ps uncertainty
     - both levels
   * - Lane requests (``req_*``)
     - 530 ps input delay, and 530 ps output delay on ``req_ready``
     - top
   * - Load return (``ret_*``)
     - 590 ps output delay
     - top
   * - Ring (``ring_in_*``, ``ring_out_*``)
     - 2.0 ns input and output delay
     - top
   * - Port driver and load
     - ``BUFx4_ASAP7_75t_R``, 4 fF
     - top
   * - Clock insertion delay
     - at most 595 ps from the northeast pin to every flop
     - both levels
   * - Clock skew
     - at most 100 ps over every flop of both levels
     - both levels
   * - SLVT cells
     - at most 25% of cells
     - each level
   * - Static IR drop
     - 2% per rail, shared as 0.5% in the slice and 1.5% in the top
     - each level
   * - SRAM power
     - 1.2 mW added for each macro
     - slice
   * - Lane operations per cycle
     - at least 7.95
     - workload run
   * - Cycles per group on a chain to one word
     - at most 3.0
     - workload run
   * - Conflict-free load latency
     - at most 8 cycles
     - workload run

The port budgets leave 1,176 - 530 - 35 = 611 ps inside the top for the
path from a request pin into its slot register and for ``req_ready`` from its
flop to the pin, 1,176 - 590 - 35 = 551 ps from the return flops to the
``ret_`` pins, and 5,000 - 2,000 - 35 = 2,965 ps on each ring path. The
slice's own port budgets are derived in the Constraints document (section
Slice).

The macro has a typical Liberty view only (0.7 V, 25 C), so its timing at SS
and its power are estimates.

Floorplan
=========

The floorplan document gives coordinates, keep-outs and the scripts that
place them. The main sizes follow from the figures below.

Slice
-----

The cells are estimated at 22,000, or about 2,700 um2. The eight macros take
8 x 8.36 x 33.6 = 2,247 um2. At a starting utilization of 46% counted over
cells and macros, the core is (2,700 + 2,247) / 0.46 = 10,755 um2. At 1.4:1
that is a height of sqrt(10,755 / 1.4) = 87.6 um and a width of
1.4 x 87.6 = 122.7 um, so the slice outline is about 123 x 88 um (estimate),
at which the utilization is 45.7%.

The macros stand in one row along the long edge away from the spine, in
mirrored pairs (R0 and MY) that share a pin channel. Their pins are on M4 on
one side edge, which rules out rotation. The row takes 8 x 8.36 = 66.9 um of
the 123 um edge. The backs of neighbouring pairs abut, so the remaining
56.1 um gives each of the four shared pin channels about 14 um. The row is
33.6 um deep, which leaves a band of 88 - 33.6 = 54.4 um toward the spine, or
123 x 54.4 = 6,690 um2. The window, quad tree and accumulator sit in that band
at about 2,700 / 6,690 = 40% cell density, which leaves room for the
compare-and-shift wiring of the window.

The slice has 112 signal pins: 59 on ``sreq_``, 42 on ``sret_``, ``clk``,
``rst_n``, ``scan_en`` and four each of ``scan_in`` and ``scan_out``. They
sit on M5 along the spine-facing long edge.

Top
---

Two rows of four slices sit on either side of an east-west spine. North-row
slices (0 to 3, west to east) are placed R0 and south-row slices (4 to 7) MX,
so every slice's pins face the spine. The width is four slices, three
channels of 12 um and a 6 um margin at each end::

    4 x 123 + 3 x 12 + 2 x 6 = 540 um

At about 2.3:1 the height is 540 / 2.3 = 235 um. Two slice rows, 5 um of
rows along the south edge for the port buffers and a 5 um margin at the north
edge leave the spine::

    235 - 2 x 88 - 5 - 5 = 49 um

The top outline is therefore about 540 x 235 um (estimate). From the south
edge up, the port buffer rows take y = 0 to 5 um, the south slice row 5 to
93 um, the spine 93 to 142 um and the north slice row 142 to 230 um. The
slice columns span x = 6 to 129, 141 to 264, 276 to 399 and 411 to 534 um.

The spine holds all of the top logic. At the slice's average cell size, the
top's 15,000 cells take about 1,840 um2 (estimate), only 7% of the spine's
49 x 540 = 26,460 um2. The spine is sized by the aspect ratio and the
crossbar wiring, and the spare area is where the credit ECO's cells go.

Each slice has 59 request and 42 return bits, or 8 x 101 = 808 for the
eight, which are the 800 bits that the crossbars carry between the south
edge, the spine and the slices.
The busiest cut is the middle of the spine, which carries the buses of the
four slices on one side, 4 x 101 = 404 bits. The spine's 49 um hold about
1,020 M4 tracks and 765 M6 tracks across that cut, so the buses take under a
quarter of them.

.. list-table:: Top pin edges
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Placement
   * - ``req_*``, ``ret_*``
     - South edge under slices 5 and 6, close to the middle of the spine,
       where the slot registers, arbiter and collector are placed
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - West edge, level with the spine, beside the ring station
   * - ``clk``
     - Northeast corner

The south-edge buses have 8 x 63 request bits, 8 ``req_ready`` bits,
``ret_valid`` and 256 ``ret_data`` bits, 769 pins in all. Slices 5 and 6 span
2 x 123 + 12 = 258 um, which is 0.34 um per pin. The buses cross the south
row of slices on M7, which the slices leave free, and reach the spine after
93 um.

Clock plan
==========

``clk`` enters at the northeast pin. A trunk of LVT buffers on M6 and M7,
with a non-default rule, runs from there to the east end of the spine and
west along its centre line, with a tap for each slice column. Each slice's
``clk`` pin sits in the middle of its spine-facing edge. From the pin to slices
0 and 4 the trunk is 235 - 117.5 = 117.5 um down to the spine's centre line,
540 - 67.5 = 472.5 um west to the middle of the first column, and 24.5 um to
the slice pin, which is 614.5 um. That takes about 226 ps with SLVT repeaters,
259 ps with LVT and 314 ps with RVT (estimates), so the trunk uses LVT to stay
inside its 300 ps. Slices 3 and 7 are only 117.5 + 67.5 + 24.5 = 209.5 um from
the pin, and their taps carry balancing delay to stay within the skew budget.

.. list-table:: Clock budgets
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Insertion delay
     - Skew
   * - Top trunk, pin to slice ``clk`` pins
     - 300 ps
     - 30 ps between slice pins
   * - Inside a slice, pin to flops
     - 250 ps
     - 40 ps
   * - The top's own flops, balanced to the slices' flops
     -
     - 30 ps
   * - Spare
     - 45 ps
     -
   * - Total
     - 300 + 250 + 45 = 595 ps
     - 40 + 30 + 30 = 100 ps

``ring_clk`` is a small tree of its own around the ring station and is not
balanced to ``clk``.

Power plan
==========

The slice routes signals and supply on M1 to M6 and has its supply pins on
M6. The top's grid is on M8 and M9 and drops to the slices' M6 pins through
vias. The static IR limit of 2% per rail is shared as 0.5% inside a slice and
1.5% in the top, because the two drops add. At the typical corner's 0.7 V
that is 3.5 mV and 10.5 mV.

The chip's bump map is not known yet, so the top's IR analysis assumes a
regular bump array over the die. The bumps are on a 54 um pitch in both
directions, with the first at x = 27 um, y = 36.5 um from the die's lower
left corner. That gives ten columns (x = 27, 81, ... 513 um) and four rows
(y = 36.5, 90.5, 144.5 and 198.5 um). The nets alternate by column: columns
at x = 27, 135, 243, 351 and 459 um are VDD and columns at x = 81, 189, 297,
405 and 513 um are VSS, 20 bumps of each. The top's M9 is a mesh of 2 um
stripes in groups of three of one net at a 3.6 um pitch, and a group of the
bump's net lies under every bump, its middle stripe on the bump's centre.
Static IR analysis feeds the top grid only at these 40 bumps, each on the
three stripes of its group. The slice's analysis
feeds its grid at its M6 supply pins.

Each SRAM counts 1.2 mW on top of what its Liberty gives. That Liberty charges
1.345 pJ for each edge of each of its two clocks (``rclk`` and ``wclk``). A
macro whose clocks ran free at 850 MHz would draw
1.345 pJ x 2 edges x 2 clocks x 850 MHz = 4.6 mW, or 293 mW for all 64.
Each macro's read and write clocks are therefore gated by their own enables.
At full rate a bank reads one macro and writes at most one per cycle, so the
clock energy of its eight macros stays near that of one free-running macro.

Scan
====

Every flop is a scan flop. A slice has four chains, each ordered by
placement. The top joins the four chains of slice ``k`` with part of its own
core flops into core chain ``k``, which gives eight core chains, and puts the
ring flops on a ninth chain. No chain crosses between ``clk`` and
``ring_clk``. The ports are ``scan_in[8:0]``, ``scan_out[8:0]`` and
``scan_en``. ``scan_en`` is a buffered tree, and in ``shift`` it selects every
flop's scan input and opens every clock gate.

Resets
======

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and arrive
synchronous to their own clock from the cluster's reset controller. Each is
timed as an input, registered once at the top and fanned out, so a reset
takes effect at a fixed edge after the pin. The slices get the top's
registered core reset as a timed input. A reset of one domain leaves the
other running, and no port accepts a transfer while the logic behind it is in
reset. Memory contents are kept through a core reset. The interface
specification gives the edge count for every port and the bound on the ring's
counters after each reset.

References
==========

* A. J. Al-Khalili, "A CAD Tool for Scalable Floating Point Adder Design and
  Generation Using C++/VHDL" (slides).
* "Hybrid LZA: A Near Optimal Implementation of the Leading Zero
  Anticipator" (slides).
