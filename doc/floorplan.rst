=========
Floorplan
=========

The slice is a rectangle of 1.4:1. Its eight register files stand in one row along the north
edge, its logic fills the band toward the spine, and all of its pins lie on the south edge,
which faces the spine. The layout scripts in ``flow/atu_slice/`` find every object by query
(macros by their master, pins by their supply type), so they follow the netlist without
lists of names. The figures below are those of the first layout of the full slice RTL
(``WINDOW_DEPTH`` = 24).

Slice outline
=============

The core is sized from the synthesized netlist at a starting utilization of 46%, counted
over cells and macros as the specification's floorplan section does. The flow passes
``CORE_UTILIZATION = 46`` and ``CORE_ASPECT_RATIO = 0.714`` (height over width, 1 / 1.4),
and the placer's utilization counts the macros too. Since release 1.2 the flow keeps that
outline as ``DIE_AREA`` and ``CORE_AREA`` instead, because the sort window's clock gates
grew the netlist by 11 um2, and sizing by utilization would have grown the die past its
limit of 10,610 um2. For the first netlist:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - From
   * - Cell area after synthesis
     - 2,541 um2
     - 18,610 cells
   * - Register file area (LEF)
     - 2,247 um2
     - 8 x 8.36 x 33.6 um
   * - Core area
     - 10,400 um2
     - (2,541 + 2,247) / 0.46
   * - Core
     - 120.74 x 86.13 um
     - sqrt(10,400 x 1.4) wide, 1.402:1
   * - Die
     - 121.83 x 87.29 um
     - the core and a 0.54 um margin (two rows)

The margin keeps the pins and the die edge clear of the outer rows. The scan swap after the
floorplan and the repairs of placement raise the utilization to 50%.

Register file row
=================

The eight register files stand in one row along the north edge, away from the spine. Their
pins are on M4 along one side edge, so they may only be placed R0 or MY. Macro ``m`` of the
bank (by instance name, which follows the word bits [10:8]) takes the m-th place from west to
east. The row holds four mirrored pairs: the west macro of each pair is MY and faces its pins
east, the east macro is R0 and faces them west, and the two share the pin channel between
them. The backs of neighbouring pairs abut, and the outer backs lie on the core's west and
east edges, so no row of only a few microns is left beside a macro without a tap.

The channel width is what the macros leave of the core's width, shared by four channels and
cut to whole sites (0.054 um)::

    channel = floor((120.74 - 8 x 8.36) / 4 / 0.054) x 0.054 = 13.446 um

The row's bottom lies on a row boundary, one row or less below the core's top edge minus the
macro height, so the rows below it stay whole.

.. list-table:: Register file places (lower left corners on the die, um)
   :header-rows: 1
   :widths: 16 16 16 52

   * - Macro
     - x
     - y
     - Orientation
   * - 0
     - 0.540
     - 52.944
     - MY, pins east into channel 0
   * - 1
     - 22.346
     - 52.944
     - R0, pins west into channel 0
   * - 2
     - 30.706
     - 52.944
     - MY, pins east into channel 1
   * - 3
     - 52.512
     - 52.944
     - R0, pins west into channel 1
   * - 4
     - 60.872
     - 52.944
     - MY, pins east into channel 2
   * - 5
     - 82.678
     - 52.944
     - R0, pins west into channel 2
   * - 6
     - 91.038
     - 52.944
     - MY, pins east into channel 3
   * - 7
     - 112.844
     - 52.944
     - R0, pins west into channel 3

Rows within 1 um of a macro are cut (``MACRO_ROWS_HALO_X`` and ``_Y``), which keeps cells off
the pin column and leaves the router room to reach each pin on M4. Each channel therefore
holds rows 11.4 um wide, with a tap at each end. The band toward the spine, 52.4 um high
and the full width of the core, holds the input register, the sort window, the quad tree and
the accumulate loop. The placer is free to put the bank's address, data and mask logic into
the channels next to the pins that it drives.

Supply rails in the register file's LEF
---------------------------------------

The kit's ``fakeregfile_128x64`` runs its M4 VDD and VSS rails from 0.048 um to 8.312 um
across the macro, while its signal pins sit at x = 0 to 0.024 um, every 0.144 um. About a
third of the pins lie level with a rail, and any wire that lands on one of them ends
0.024 um from the rail's end. Routed with the kit's LEF, the slice kept 1,168 router markers,
nearly all of them M4 spacing and end-of-line faults at the pin columns. The flow therefore
uses a run-time copy of the LEF, written by ``flow/kit/fakeregfile_lef.py`` into
``build/kit/``, whose rails start at x = 0.12 um, behind the edge of the macro's M4
obstruction. The macro has no layout of its own (its GDS cell is empty), so only the
abstract changes, and both levels' sign-off configurations name the same copy. With it the
router left no marker. The first run record of the slice has both counts.

Pins
====

All 112 signal pins are on M5 along the south edge, which faces the spine in both rows of
the top (north-row slices are placed R0, south-row slices MX). ``clk`` is fixed at the middle
of that edge (x = 60.924 um), where the top's clock tap for the slice column lands. The other
pins are constrained to the south edge and placed after the first global placement, in the
order of the logic behind them. The interface document lists the ports.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 14 30

   * - Layer
     - Direction
     - Width
     - Pitch
     - Offset
     - Role
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - 0
     - rails along the cell rows
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - 0.3 um
     - straps over the whole core, over the register files too
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - 0.513 um
     - straps, and the block's supply pins

VDD and VSS straps of a layer stand 0.072 um (M5) and 0.096 um (M6) apart. M1 and M2 join at
every crossing, M2 drops to M5, and M5 to M6. The macros' M4 rails reach the grid through the
M5 straps that cross them, joined by a macro grid with a 1 um halo. The supply pins are the
M6 straps, and the top's grid on M8 and M9 drops onto them through M7. The slice's sign-off
feeds the grid at these pins.

Scan chains
===========

Every flop is swapped for its scan twin after the floorplan (``DFFHQNx`` to ``SDFHx``, same
threshold and size) and keeps its name. The chains are stitched in name order at once, then
again after the first global placement: the flops are cut into four bands of equal count by
x, one chain each, and each chain climbs the west half of its band and comes back down the
east half, row band (2.7 um) by row band. Both ends of every chain then lie at the south
edge, beside ``scan_in[k]`` and ``scan_out[k]``, which the pin placement puts there.
``SDFH`` has only an inverted output, so the shifted data alternate in polarity along a chain.

Once the clock tree is built, the chains are stitched a last time by clock branch
(``flow/atu_slice/scan_branches.tcl``, run by the tree stage before its repair). A single
walk visits every flop, starting at the middle of the south edge. It takes the flops behind
one clock gate, or those on the free clock, as one group, and within that group the flops
of one leaf buffer together. Each next group, leaf and flop is the nearest one to where the
walk stands. The walk is cut into four chains of 851 flops. Each chain starts on the net
that the input port's buffer drove before and ends on the output port's buffer, so the
ports keep their buffers and places, and a chain's first or last flop can lie up to 64 um
from its port.

A scan path between two gated branches sees the skew between them. The chains by place
changed branch 1,783 times, and 1,010 of the layout's 1,467 hold buffers at 1.052 ns stood
on those paths. The chains by branch change branch 48 times, and the layout has 345 hold
buffers (run record slice_clock_1). Chains by branch were also tried at the first
global placement, but the scan wires then pulled each branch's flops together and the tree
came out a level deeper.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Chain
     - Free clock
     - Entry fields
     - Dependence and age rows
     - Branch changes
   * - 0
     - 851
     - 0
     - 0
     - 0
   * - 1
     - 309
     - 542
     - 0
     - 10
   * - 2
     - 0
     - 776
     - 75
     - 16
   * - 3
     - 0
     - 74
     - 777
     - 22

Placement
=========

Global placement is timing driven and routability driven at a target density of 0.60. The
stock flow's setup repair at the floorplan runs on wire-load models, which put the
synthesized netlist 61 ns short and swapped the thresholds of most cells for nothing, so the
slice turns it off (``REMOVE_ABC_BUFFERS``) and repairs setup once after detailed placement
on placement parasitics instead. Signals route on M2 to M6 and the clock on M4 to M6.

.. list-table:: First placement of the full slice (SS, 5% OCV, 35 ps uncertainty)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Worst setup slack
     - +57.1 ps
   * - Total negative slack
     - 0
   * - Utilization
     - 50%
   * - Placed cells (macros and repair buffers included, taps not)
     - 20,110
   * - SLVT share
     - 8.5%

Top level
=========

The top's layout scripts are in ``flow/atu_top/``. They find the slices by their master,
take the outline and every slice site from the slice's LEF size, and find the pins by name
pattern, so the floorplan follows the slice as it grows. The top is laid out with
provisional views of the slice, written from the slice's newest placed or routed database
(``make slice-abstract-top``). The figures below come from the slice's first routed layout
(121.83 x 87.29 um) and the top RTL with its arbiter.

Outline and slices
------------------

The width is four slice columns, three channels of at most 12 um and a side margin of
6 um at each end. The height is the 5 um of port buffer rows along the south edge, two
slice rows, the 49 um spine and a 5 um margin along the north edge. Both are rounded up to
whole sites and rows::

    width  = 4 x 121.827 + 3 x 12 + 2 x 6 = 535.31 -> 535.36 um
    height = 5 + 2 x 87.293 + 49 + 5    = 233.59 -> 233.82 um (2.29:1)

A slice's x position is a multiple of 0.432 um, the least common multiple of the site
width (0.054 um) and the M5 pitch (0.048 um), so its M5 pins land on the top's tracks. The
column pitch is the largest such multiple that keeps the channel within 12 um, which gives
channels of 11.66 um.

.. list-table:: Slice sites (lower left corners, um)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Slices
     - x
     - y
     - Orientation
   * - 0 to 3 (north row)
     - 6.048, 139.536, 273.024, 406.512
     - 141.480
     - R0
   * - 4 to 7 (south row)
     - 6.048, 139.536, 273.024, 406.512
     - 5.130
     - MX

The spine runs from y = 92.42 to 141.48 um (49.06 um). Rows lie only in the spine, in the
south port rows and in the north margin. The south rows are cut under slices 5 and 6 and
their channel, where the lane pins stand (see Pins), so no cell stands under the lane field. The rows beside the slices, in the channels and
the side margins, are removed before the taps go in, because rows that short get no taps
and a cell placed there would break the tap distance. The channels therefore stay plain.
Rows keep 1 um from every slice edge.

Crossbar regions
----------------

The slice is closed on port budgets that leave the top 350 ps of the period on the
``sreq_`` and ``sret_`` buses (Constraints document, section Slice). Left to itself, the
placer drew the request registers of the outer slices toward the arbiter in the middle of
the spine, and their buses then reached the pins of slices 3 and 7 at about 550 ps. Each
slice therefore has an inclusive region in the spine, 10 um deep along its pin field, that
holds the flops driving its ``sreq_`` pins and the flops taking its ``sret_`` pins, with
the inverters and reset gates between. Other cells may share the regions.

A layout with the return registers left free was tried too. The placer then put them between the
slices and the collector, and the ``sret_`` paths of slices 3 and 7 took 394 ps. With both
kinds in the regions, every ``sreq_`` pin is reached within 269 ps of the clock and every
``sret_`` pin is captured within 151 ps.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Pins
     - Layer
     - Place
   * - ``req_*``, ``ret_*`` (769)
     - M7
     - One field in the middle of the south edge, about x = 192 to 343 um, only on M7
       tracks that the grid leaves free, at least two tracks apart. Lane slots 0 to 3 lie
       west of the middle, slots 4 to 7 east of it.
   * - ``scan_in`` and ``scan_out`` 0, 4 and 3, 7
     - M7
     - South edge under columns 0 and 3
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_in[8]``, ``scan_out[8]``, and
       ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` 1, 2, 5 and 6
     - M4
     - West edge, level with the spine
   * - ``clk``
     - M7
     - North edge at the northeast corner, in the middle of the east margin

The lane buses cross the south slice row on M7, which the slices leave free. A first field
as wide as slices 5 and 6 together put the outer lanes about 130 um from the quad tagger
and the slot registers in the middle of the spine, on the paths with the least time, so the
field was narrowed to the middle.

The core reset, scan enable and four scan chains' ports first sat in a gap at the middle of
the field. The roots of the reset and ``scan_en`` trees then grew in the south rows under
the field, where the port buffers and the repair buffers of the lane buses already crowd.
Global routing overflowed one gcell edge there, and detailed routing detoured nets round it
by up to 180 um, so that ten of them reached 338 to 419 ps of slew against 320 ps after
extraction. With those pins on the west edge the same flow left no slew miss and setup
slack rose from +50.9 to +130.9 ps at SS (run top_layout_1).

Over the slices M7 is the top's only routing layer, so a lane wire runs on one M7 track
from its pin to the spine. Two things used to push jogs and buffers into the south rows
under the field (run record top_field_1): pins under or beside an M7 strap, which had to
jog to a free track, and the lanes' port and repair buffers, which the placer put in the
rows at the pin. ``flow/atu_top/pin_tracks.tcl`` now keeps the straps' spans, widened by
the spacing that a wire keeps from a strap, out of the pin edge, and the rows under the
field are cut, so every lane wire is straight and its buffers stand at the spine end.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 46

   * - Layer
     - Width
     - Pitch
     - Offset
     - Role
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - 0
     - rails of the spine, port and margin rows
   * - M5
     - 0.12 um
     - 5.4 um (VDD and VSS 0.072 um apart)
     - 0.3 um
     - straps where there are rows
   * - M6
     - 0.288 um
     - 10.8 um
     - 0.513 um
     - straps where there are rows
   * - M7
     - 0.544 um
     - 11.124 um, a twelfth of the column pitch (VSS and VDD 0.096 um apart)
     - one pair over the middle of each slice's M6 supply pins
     - straps over the whole die, dropping onto the slices' M6 supply pins
   * - M8
     - 2.0 um
     - 6.0 um
     - 1.0 um
     - straps over the whole die, carrying the supply sideways from the bump columns
   * - M9
     - 2.0 um
     - 21.6 um (three of each net, 3.6 um apart)
     - a VDD group centred on x = 27 um
     - mesh over the whole die, a group of the right net under every bump column of the
       specification's power plan, and the top's supply pins

The VSS strap of each layer follows its VDD strap at the spacing that the pitch leaves
(3.0 um on M8); M5 and M7 come in pairs. The via arrays from M6 to M7 and from M7 to M8 use a cut pitch
of 0.078 um and those from M8 to M9 one of 0.114 um, because the tool's default arrays break
the cut spacing rules of V6 to V8. A macro grid with only a connection from M6 to M7 joins
each slice's M6 straps to the M7 straps that cross it.

Each rail's bump columns are 108 um apart, so M8 carries every slice's current up to 54 um
sideways. The first routed top had M8 straps of 1.6 um at a 10.8 um pitch and dropped
3.47% on VDD and 3.07% on VSS against the top's 1.5% (run top_layout_1). M8 straps of
2.0 um at 6.0 um, the widest that M8 allows, took that to 2.22% and 2.23% (run
top_signoff_1). Run record top_ir_1 splits that figure. The largest part lay on the
slices' own M6 pins, because the analysis draws a slice's current at the middle of each pin
and the die-wide M7 straps fell up to 5.9 um from it, differently on every slice. The next
was M8, and a bump fed a single 4 um M9 stripe.

M9 is now a mesh of 2 um stripes (the layer's widest) in groups of three of one net at a
3.6 um pitch, on a 21.6 um period. The period puts a VDD group under every VDD bump column
and, half a period on, a VSS group under every VSS column 54 um away, so each bump's feed
lands on three stripes, and the current spreads through the mesh in both directions before
M8 carries it sideways. M9 is no routing layer, so the rest of the layout is the same as
before, and the drop came down to 2.09% on VDD (run top_grid_11).

Two further changes met the 1.5% (1.45% on VDD and 1.24% on VSS, run top_grid_8): each
slice with M7 pairs of its own every 5.4 um and one pair over its middle, and repair
margins of 20% slew and 10% capacitance. The denser M7 over the south row of slices took
routing room from the south pin field, though. That layout missed setup by 3.3 ps on a
lane request input and the slew limit at one pin, and with the old margins global routing
ended with overflow there. Run record top_ir_1 has the attempts.

Run record top_field_1 measured the field and found the crowding in the south rows under
it, not in the M7 tracks. With those rows cut and the pins on free tracks, one die-wide M7
pattern of pairs at 11.124 um, a pair over every slice's middle, routed without overflow
(layout field_1: 1.607% and 1.505%). Its worst points moved to the spine's clock buffers,
and M5 pairs every 5.4 um brought the drop to 1.466% on VDD and 1.263% on VSS (layout
field_2), within the 1.5% with 0.034% to spare on VDD. That margin is small, and the
figure rests on the register file's typical-only Liberty (run record release_1_1b,
section Drop margin).

Clock trunk
-----------

The trunk is built before the tree (``make cts-top``). A BUFx12f LVT buffer at the pin
drives down the east margin to a second one at the east end of the spine, and a chain of
four more runs west along the spine's centre line, one at each column, level with the
slices' ``clk`` pins. Each of those drives two buffers. The tap buffer's net holds the
``clk`` pins of the column's two slices and the top's free flops nearest to it (those
behind no clock gate). The gate buffer's net holds the clock inputs of the column's clock
gates. The eastern columns get delay buffers (five, three and one) until the trunk
reaches every column within 10 ps of the western one. The trunk nets have a rule of
double width and spacing, except the short net from the pin to the first buffer, which
meets the one-track M7 pin. The tree builder works only on the tap and gate nets, the nets
behind the 68 clock gates and ``ring_clk``.

The tree builder does not balance a branch behind a clock gate against the rest, so after
the tree the flow adds delay buffers (BUFx2, about 33 ps each at SS) in front of each gate's clock
input until the mean arrival of its flops meets that of the free flops. In the final
layout the collector's 64 lane gates take two to four each, the two beat gates and the
ring's publish gate four each and the return gate none, 201 in all. The count follows the
tree that the builder makes, so it changes from one layout to the next. The free flops land at the same time as the
slices' flops because the tap trees are about as deep as the slice's own tree.

.. list-table:: Final top of release 1.1, extracted parasitics (check-clock-top in run release_1_1b; run top_signoff_1 read 253.5 to 260.9, 423.3 to 466.7 and 43.4 ps on the layout before the pin field)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Budget
   * - Pin to slice ``clk`` pins, SS
     - 267.9 to 277.6 ps
     - 300 ps
   * - Pin to every flop of both levels, SS
     - 438.4 to 496.8 ps
     - 595 ps
   * - Skew over every flop of both levels, SS and FF
     - 58.4 ps and 46.2 ps
     - 100 ps

The first tree, without the gate taps and delay buffers, reached the top's flops at 447.8
to 707.7 ps (266.9 ps of skew), because the gates sat at the leaves of the tap trees and
their own trees came on top. No per-net layer rule holds the trunk to M6 and M7 (the
router's clock layers are M4 to M7), but the routed trunk lies there: 114 um on M7 down the
east margin and 65 to 134 um on M6 for each stretch along the spine, with under 4 um on
lower layers for each net, at its pins.

Scan chains
-----------

Every flop is swapped for its scan twin after the floorplan and keeps its name. After the
first global placement the chains are stitched again by place. The 4,402 core flops of clk
are cut into four bands by x, one for each column, and each band into a south and a north half,
which join the chains of the column's south and north slice. Within its share a chain snakes
through bands of ten rows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Chain
     - Content
   * - 0 to 7
     - 550 top flops of clk (551 in chains 1 and 3) in five runs, with the four chains of
       slice k between them, so that every slice scan port meets a top flop and
       ``scan_out[k]`` comes from a flop
   * - 8
     - the 152 flops of ring_clk

No chain ends on a flop that takes data from the other clock, such as the first stage of a
synchronizer.

Placement
---------

Global placement is timing and routability driven at a target density of 0.55. Signals
route on M2 to M7, and the clock on M4 to M7.

.. list-table:: Placement of the top (SS, 5% OCV, 35 ps uncertainty)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Worst setup slack
     - -21.9 ps
   * - Total negative slack
     - -163.7 ps, 26 endpoints
   * - Worst hold slack
     - +0.7 ps
   * - Utilization of the core (slices included)
     - 72%
   * - Utilization of the rows
     - 16.7%
   * - Placed cells (taps not counted)
     - 32,159, of 24,187 after synthesis
   * - SLVT share
     - 2.9%

Every failing endpoint is an entry register of the request port fed by the quad tagger. A
lane request reaches the tagger about 310 ps after its pin, through the crossing of the
south row and the fan-out to the tagger's comparators, and the tagger needs about 280 ps
more. The spine is mostly empty, so the credit ECO has room beside the arbiter and
the request port, whose cells stand at about 50% density.
