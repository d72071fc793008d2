South pin field of the top: measurements
========================================

The 769 lane pins (``req_*`` and ``ret_*``) sit on every third M7 track along the south
edge from x = 192.7 to 342.5 um, under ``u_slice5``, ``u_slice6`` and the 11.8 um channel
between them. The lanes run from there up over the south row of slices to the spine. The
denser slice M7 grid of the grid runs left the field short of room (top_grid_2, 3 and 7
overflowed in global routing, top_grid_8 routed with detours), so this record measures
how the field is used in the base layout of release 1.0 and in top_grid_8, the only run of the
denser grid with a routed DEF.

The figures come from three scripts on each run's DEF, with the platform's LEFs and the
slice's abstract: ``scripts/field_tracks.py`` (tracks, on ``6_final.def``),
``scripts/field_cells.py`` (cells, on ``6_final.def``) and ``scripts/congestion_map.py``
(the router's congestion report, with ``4_cts.def`` for the nets). Each stops with an
error on a missing file or a line it does not understand, which was seen on a cut DEF, a
pin with a misspelt keyword and a congestion report with one altered line.

M7 tracks over the field
------------------------

The count takes the M7 tracks of the DEF's grid (0.064 um pitch) across each slice, the
channel and the field (x = 185 to 350 um), over the height of the south slice row
(y = 5.13 to 92.32 um). A 0.032 um wire must keep 0.072 um from a strap wider than
0.033 um (the tech LEF's M7 spacing table), so a 0.544 um strap blocks every track within
0.36 um of its centre, 11 or 12 tracks. A track blocked anywhere over that height counts
as power, since no straight wire can pass it. Lane wires are the M7 wires of the lane
ports' nets and of the buffers and inverters chained behind them up to the first logic
cell (4,437 nets in the base, 4,225 in top_grid_8). Each track is counted once, in the
order power, lane, other. No signal wire lies on a blocked track in either layout, which
checks the spacing used.

.. list-table:: M7 tracks over the south row of slices (pins at the south edge)
   :header-rows: 1

   * - tracks
     - slice 5 base
     - slice 5 grid_8
     - channel base
     - channel grid_8
     - slice 6 base
     - slice 6 grid_8
     - field base
     - field grid_8
   * - all
     - 1,902
     - 1,902
     - 184
     - 184
     - 1,902
     - 1,902
     - 2,578
     - 2,578
   * - with a lane pin
     - 338
     - 338
     - 89
     - 89
     - 342
     - 342
     - 769
     - 769
   * - blocked by straps
     - 247
     - 489
     - 45
     - 34
     - 248
     - 489
     - 360
     - 640
   * - lane wires
     - 406
     - 383
     - 89
     - 115
     - 160
     - 129
     - 546
     - 532
   * - other nets
     - 19
     - 12
     - 3
     - 4
     - 20
     - 20
     - 41
     - 35
   * - free
     - 1,230
     - 1,018
     - 47
     - 31
     - 1,474
     - 1,264
     - 1,631
     - 1,371

The pins are the same in both runs. The base grid has one 0.544 um strap every 5.4 um, and
top_grid_8 a pair of them every 5.4 um over each slice, which doubles the blocked tracks
over the slices (from 13% to 26%) and takes 280 tracks out of the field. Only about 550 of
the 769 lanes use M7 over the slices at all, and more than half of the field's tracks stay
free in both runs, so M7 over the slices is not what runs out. The channel is the
exception: in top_grid_8 it holds 115 lane wires on its 184 tracks and has 31 free.
Slice 6 carries far fewer lane wires than slice 5 although it has as many pins.

Cells under the field
---------------------

The south rows are the 13 rows from y = 0.54 to 4.05 um, below the slices at 5.13 um. The
count takes the cells whose origin lies between x = 185 and 350 um, by name, and sorted each
cell's output nets by their farthest load: a port, the spine (y = 92.3 to 141.5 um) or
the south rows themselves.

.. list-table:: Cells in the south rows under the field
   :header-rows: 1

   * - kind
     - base
     - grid_8
     - on lane nets (grid_8)
     - output to a port / the spine / the rows (grid_8)
   * - port buffers (``input*``, ``output*``)
     - 366
     - 374
     - 374
     - 138 / 5 / 231
   * - ``load_slew*``
     - 536
     - 477
     - 457
     - 81 / 232 / 164
   * - ``rebuffer*``
     - 489
     - 586
     - 568
     - 18 / 160 / 408
   * - ``hold*``
     - 39
     - 40
     - 34
     - 0 / 0 / 40
   * - ``max_length*``, ``wire*``
     - 8
     - 48
     - 48
     - 0 / 16 / 32
   * - ``remap*``
     - 10
     - 0
     - 0
     - \-
   * - clock buffers
     - 11
     - 7
     - 0
     - 0 / 0 / 7
   * - logic from synthesis
     - 256
     - 247
     - 170
     - 0 / 0 / 247
   * - taps
     - 53
     - 53
     - \-
     - \-
   * - fill and decap
     - 1,929
     - 1,901
     - \-
     - \-
   * - all
     - 3,697
     - 3,733
     -
     -

Nearly every active cell in these rows serves the lanes. An input buffer takes its
``req_`` pin and, in most cases, drives a repair buffer beside it, and an output buffer
drives its ``ret_`` pin. The ``load_slew`` buffers carry the lane up to the spine (232 of
them drive a net with loads there in top_grid_8, 310 in the base), and ``rebuffer`` cells
from timing repair sit in the chain next to the port buffers. The logic from synthesis is
mostly inverters on the lanes (161 ``INVx1`` in top_grid_8) and the ``ret_data`` output
registers (16 scan flops) with their gates, and the clock buffers clock those registers.
With the smaller repair margins top_grid_8 has 59 fewer ``load_slew`` buffers and 97
more ``rebuffer``, ``max_length`` and ``wire`` cells in these rows. The first routed top
had about 2,000 cells there with 404 port buffers (First routed top and its first two
sign-off runs, section South pin field), before the reset and scan ports left the field.

Global routing congestion
-------------------------

The router reports the gcells (0.57 um square) whose use exceeds its adjusted capacity,
which is 25% below the tracks on every layer, with the nets through each and the layers of
one direction summed. The pictures draw those gcells from that report of the first global
route after the clock tree, from blue (one track over) to red (ten or more), over the whole
die and, below it, the field from x = 185 to 350 um and y = 0 to 14 um with the pin span as
a black bar.

.. image:: atu_top_congestion_grid_2.png
   :width: 100%

.. image:: atu_top_congestion_grid_8.png
   :width: 100%

.. list-table:: First global route after the clock tree
   :header-rows: 1

   * - run
     - gcells over adjusted capacity (in the field)
     - worst gcells, horizontal
     - end of global routing
   * - top_grid_2
     - 215 (213), 645 tracks over
     - (259.9, 2.9) um, 31 of 21; (259.9, 3.4) um, 28 of 19
     - stopped with overflow, tightest area 132% of what detailed routing can fill
   * - top_grid_7
     - 245 (243), 851 tracks over
     - (259.9, 3.4) um, 32 of 22; (259.4, 2.9) um, 30 of 21
     - stopped in the same way, 134%
   * - top_grid_8
     - 247 (247), 897 tracks over
     - (259.4, 2.9) um, 31 of 21; (257.6, 0.0) um, 34 of 24
     - 497 edges over adjusted capacity, all with free tracks, 138%

Both maps show one spot, x = 257 to 261 um and y = 0 to 5 um, under the east corner of
``u_slice5`` and 6 to 10 um west of the field's middle, with a smaller one just east of
the middle. Nearly all overflow is horizontal, that is on M2, M4 and M6 in the south rows.
Of the net crossings in the listed gcells of the field, 93% belong to lanes in every run
(top_grid_2: 2,388 on port nets and 2,292 on repeater nets of 5,056, top_grid_8: 3,050
and 2,832 of 6,299), the rest being logic, repair and clock nets. The worst gcell of
top_grid_8 at (257.6, 0.0) um holds 27 port nets of the west half's lanes.

Note that neither the report nor the router's tightest-area figure tells the failing runs
from the passing one. top_grid_8 lists more overflow against the adjusted capacity than
top_grid_2, and a tighter spot, but every one of its edges still had free tracks, while
top_grid_2 and top_grid_7 ended with overflow the router would not accept. After repair,
top_grid_8's last report lists 320 gcells and the router warned of 23 gcell edges with
more wires than tracks, which detailed routing resolved by the detours.

Not measured
------------

* The router's report gives no demand per layer, and it has no heatmap command, so the
  worst gcells are given with the layers of one direction summed. A rerun of global
  routing would give the same report, so it was not rerun, and the raw track overflow
  per gcell, which separates the runs, was not measured.
* top_grid_2 and top_grid_7 stopped before detailed routing, so their tracks and cells
  were not counted.
* The lane chains count every buffer and inverter behind a lane pin, so a lane's chain may
  include an inverter that synthesis placed there for logic.
* Cells are counted by their origin, so a cell across x = 185 or 350 um counts on the side
  of its origin.

Measurements: summary
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - top_grid_8
   * - M7 tracks over the field (185 to 350 um)
     - 2,578
     - 2,578
   * - tracks with a lane pin
     - 769
     - 769
   * - tracks blocked by straps over the south slices
     - 360
     - 640
   * - tracks with lane wires, other nets, free
     - 546, 41, 1,631
     - 532, 35, 1,371
   * - channel tracks blocked, lane, free (of 184)
     - 45, 89, 47
     - 34, 115, 31
   * - active cells in the south rows under the field
     - 1,715
     - 1,779
   * - of them port buffers and repair cells
     - 1,448
     - 1,525
   * - first global route: gcells over adjusted capacity
     - \-
     - 247 (top_grid_2: 215), at x = 257 to 261 um, y = 0 to 5 um

The denser slice grid takes 280 M7 tracks over the field, but more than half of them stay
free. The crowding is horizontal, in the 13 south rows under the field's middle, and is
made by the lanes' own port nets and repeater chains, not by the M7 straps over the
slices.

The field redesigned
--------------------

The measurements point at the south rows, not at the M7 straps, so the field, its rows and
the grid over the south row were changed together:

* **South rows under slices 5 and 6 cut** (``flow/atu_top/tapcell.tcl``, message FLW-0934).
  The rows below the two slices and their channel, from the west edge of slice 5's halo to
  the east edge of slice 6's, are split round the field. No cell can stand under the field
  any more, so every lane wire runs straight north on M7 from its pin to the spine, and the
  port and repair buffers of each lane stand at the spine end of the wire. The port model
  (the locked BUFx4 driver and 4 fF load) drives about 90 um of M7, well inside the slew
  and capacitance limits with the repair margins kept (slew 40%, capacitance 20%).
* **Lane pins on free M7 tracks** (``flow/atu_top/pin_tracks.tcl``, read before pin
  placement). The spans of the M7 straps at the south edge, widened by the spacing that a
  signal wire keeps from a strap, are excluded from the pin edge, and the pins may then
  stand two tracks apart. No lane pin lies under or beside a strap, so no lane wire jogs.
* **M7 pairs over every slice's middle** (``flow/atu_top/pdn.tcl``). M7 is one die-wide
  pattern of VSS/VDD pairs at a twelfth of the column pitch (11.124 um), placed so that one
  pair stands over the middle of each slice's M6 supply pins, where the analysis draws the
  slice's current. The pattern is the same over every column, at about the density of
  single straps every 5.4 um.
* **M5 pairs every 5.4 um** (layout field_2 only). With the buffers at the spine end, the
  worst drop of field_1 moved into the spine's clock buffers, and half of their drop lay
  between M7 and the rows.

The outline, the channels, the pin edges, the port budgets, the bump map, the repair
margins and the 0.5% / 1.5% split are unchanged.

Layouts
-------

Each layout was built to GDS by ``make final-top`` on its commit and judged by sign-off's
``slack``, ``electrical``, ``power`` and ``ir`` checks (``signoff run --only``), with the
slices' sign-off folders in place so that the top's analysis draws their power. Setup and
hold are the worst of all corners after sign-off's extraction; the drop is static, in % of
0.7 V, against the top's 1.5%.

.. list-table::
   :header-rows: 1

   * - layout (commit)
     - global routing
     - detailed routing
     - setup, hold (ps)
     - drop VDD, VSS
     - worst points
     - power
   * - release_1, base (84b64e0)
     - clean
     - clean
     - +116, as released
     - 2.09%, 1.89%
     - u_slice4, u_slice6
     - \-
   * - field_1 (24a502c)
     - 8 tracks over at the end (release_1's first pass: 391)
     - 0 violations
     - +85.1, +6.2
     - 1.607%, 1.505%
     - clock buffers in the spine at (200.88, 103.41) and (330.75, 103.68) um
     - 166.23 mW
   * - field_2 (46a6947)
     - clean
     - 0 violations
     - +41.9, +13.3
     - 1.466%, 1.263%
     - u_slice5 at (200.367, 50.381) um (10.3 mV), u_slice2 (8.84 mV)
     - 166.39 mW

field_1 passes slack and electrical but misses the drop on both rails. field_2 passes all
four checks, with 0.034% left on VDD and 0.237% on VSS. Its setup slack is lower than
field_1's, since the denser M5 takes M5 tracks in the spine.

The ECO revision on each base (``make eco-top``, same checks on ``atu_top_eco``):

.. list-table::
   :header-rows: 1

   * - ECO layout
     - stage
     - cells added
     - setup, hold (ps)
   * - on field_1 (ab1b514)
     - new gates SLVT, new cells on base paths placed among that path's base cells
     - 266
     - +15.4, +6.3
   * - on field_2 (ab1b514)
     - as above
     - 266
     - -3.2, +11.6; the miss runs from ``credits[18]`` to ``sreq_data[115]`` through a
       new AO21x2, on a base net whose AND5 driver also feeds four new cells of the patch
   * - on field_2 (b52c232)
     - new side readers of a base net share one buffer
     - 286 (21 buffers)
     - +7.5, +11.7

The figures of the last row come from this stage's own sign-off run of ``slack`` and
``electrical``; its ``ir`` run took no slice power, since no slice sign-off folder was in
place, and its 0.54% is not a figure of the design. The ECO revision's drop is the one of
the release run.

Margin
------

field_2 leaves 0.034% of 0.7 V (0.24 mV) on VDD, not the margin that was aimed for. The
figure rests on the register file's typical-only Liberty and on activity from a run
without cell delays, so a few percent more slice current would move it over the limit.
Further steps that the what-if script (``scripts/ir_what_if.tcl``) rated, on the placed
base: ideal M5 and M6 would take field_1's 1.46% to 0.67%, ideal M8 and M9 to 0.74%, and
ideal M7 only to 1.38%, so the remaining drop lies in the rows' lower straps and in the
sideways run on M8 and M9. None of these was built in this record. The small margin is
listed as a weakness.
