Static IR drop of the top: where the drop comes from
====================================================

The top's layout of commit 32a313c dropped 2.22% on VDD and 2.23% on VSS (15.6 mV) in
sign-off run top_signoff_1, against the top's 1.5% share. This record splits that figure by place
and along its path before changing the grid.

.. image:: atu_top_ir_vdd_top_signoff_1.png
   :width: 100%

The picture (``scripts/ir_map.py`` on the run's ``ir/VDD.voltage.csv``) fills each slice
with the drop at its supply pins and marks every standard cell of the top as a dot, from
blue (none) to red (2.5%). The western slices are worst on VDD and the slices around
x = 334 um on VSS, which are the slices farthest from a bump column of their net.

By place
--------

.. list-table::
   :header-rows: 1

   * - where
     - VDD
     - VSS
   * - worst slice
     - 15.57 mV, 2.22% (``u_slice4``)
     - 15.63 mV, 2.23% (``u_slice6``)
   * - worst cell of the top
     - 10.88 mV, 1.55% (south edge, x = 242.9 um)
     - 11.46 mV, 1.64% (south edge, x = 242.8 um)

The slices carry 155 mW of the top's 167 mW. The top's own worst cells sit in the row
along the south edge, 33 um below the lowest bump row, where the only way in is down the
4 um M9 stripe under the bump column.

Along the path
--------------

The analysis reports currents for every piece of the grid (``ir/VDD.current.csv``) but
voltages only at instance terminals. The analysis was therefore repeated with the run's
instance powers (``scripts/ir_what_if.tcl``) and set one layer's resistance near zero at a
time. The base case gives exactly the sign-off figure. The parts do not add up exactly,
because the current takes other ways once a layer is ideal.

.. list-table:: Worst VDD drop with one part of the path made ideal
   :header-rows: 1

   * - made ideal
     - worst drop
     - share of 15.6 mV
   * - nothing
     - 15.6 mV (2.22%)
     - \-
   * - M9, bump feed and the stripes under the columns
     - 13.1 mV
     - 2.5 mV
   * - M8, carrying the current sideways
     - 8.6 mV
     - 7.0 mV
   * - M7
     - 13.0 mV
     - 2.6 mV
   * - vias V6, V7 and V8
     - 14.5 mV
     - 1.1 mV
   * - M6, the slices' supply pins
     - 6.7 mV
     - 8.9 mV

Two parts dominate. The largest is the slices' attachment. The analysis draws each
slice's current at the middle of every M6 supply pin (x = 66.879 um on ``u_slice4``,
2.2 mA a pin), and from there it runs along the 0.288 um pin to the nearest M7 strap of its
net. On ``u_slice4`` those straps lie 4.94 um west and 5.86 um east, because the top's M7
straps are on a die-wide 10.8 um pitch that falls differently on each slice. The current
file gives 1.214 mA through that 4.94 um piece, about 6.5 ohm, so 7.9 mV of the 15.6 mV is
lost on the slice's own pin. On VSS, ``u_slice4``'s middle is 0.46 um from a VSS strap and
the slice drops only 8.5 mV. The second part is M8, which carries every slice's current
up to 54 um from the bump columns of its net. The columns of one net are 108 um apart, and
M8 is already at its widest straps (2 um, 1 um apart). M9 was a single 4 um stripe under
each column, so a bump's 12 mA went down one stripe.

Trials of the grid
------------------

Grid changes were tried on the floorplan of 32a313c with the slices' powers of the same run
(the top's own cells are not placed at that stage), using ``scripts/ir_what_if.tcl``.

.. list-table::
   :header-rows: 1

   * - grid
     - bumps
     - VDD
     - VSS
   * - as routed (die-wide M7 at 10.8 um, one 4 um M9 stripe per column)
     - specification
     - 2.21%
     - 2.12%
   * - each slice with own M7 pairs at 5.4 um, one pair over its middle
     - specification
     - 1.62%
     - 1.70%
   * - and an M9 mesh (2 um stripes at 7.2 um, a stripe under every bump)
     - specification
     - 1.39%
     - 1.48%
   * - and an M9 mesh in pairs (two 2 um stripes of one net, 12 um period)
     - specification
     - 1.24%
     - 1.33%
   * - slice M7 pairs, M9 mesh of 2 um stripes at 6 um
     - VDD and VSS alternating along every column, 12 um pads
     - 0.96%
     - 1.08%
   * - the same grid
     - specification's columns, 12 um pads
     - 1.18%
     - 1.29%
   * - the same grid
     - alternating along every column, one 4 um feed a bump
     - 1.13%
     - 1.23%

The slices' own M7 pairs remove most of the attachment loss, and every slice now meets
the same grid. An M9 mesh lets the current spread from each bump in both directions
before it reaches M8. Two 2 um stripes of one net, 1 um apart, take the bump's 4 um feed
between them, and a 12 um period puts such a pair under every VDD column and, half a period
on, under every VSS column 54 um away. That grid passes at the floorplan with the
specification's bump map, so the bump map is left as it is. A bump map with both nets in
every column would give about 0.2% more margin.

Routed attempts
---------------

Each run went through the whole flow to a routed layout (``make final-top`` in a folder of
its own, with the grid script and settings of the run), and the drop is sign-off's ``ir``
check on that layout (``--only power,ir``, with the timing checks where the layout was
otherwise a candidate). All runs use the layout flow's eight threads and repeat exactly:
top_grid_4 gave the same layout as top_grid_1, down to the router's violation counts.

.. list-table::
   :header-rows: 1

   * - run
     - change against the routed top of 32a313c
     - outcome
     - VDD
     - VSS
   * - top_grid_1 (attempt 1)
     - each slice with its own M7 pairs at 5.4 um, one pair over its middle; M9 mesh in
       pairs of stripes; repair margins 20% slew and 10% capacitance
     - routed clean; setup -3.3 ps (``req_op[2]`` to ``u_req_port.illegal_event``), slew
       0.448 ns at ``rebuffer7688/A`` against 0.32 ns
     - 1.57%
     - 1.35%
   * - top_grid_2
     - the grid of top_grid_1, repair margins 40% and 20% as before
     - global routing ended with overflow at (257.6, 1.1) um
     - \-
     - \-
   * - top_grid_3
     - as top_grid_2, south pin field spread to four M7 tracks a pin
     - global routing ended with overflow at (257.6, 1.1) um
     - \-
     - \-
   * - top_grid_5
     - as top_grid_3, global routing allowed to end with overflow
     - routed clean; 8 slew misses and a 4.3 ps hold miss from detours
     - \-
     - \-
   * - top_grid_6
     - the grid of top_grid_1 with M9 in groups of three and M5 straps at 5.4 um in the
       rows; margins 40% and 20%, overflow allowed, a setup repair margin of 20 ps
     - stopped: the M5 via stacks closed M3 and M4, 5,400 router violations after 3 passes
     - \-
     - \-
   * - top_grid_7
     - as top_grid_8, with a setup repair margin of 20 ps
     - global routing ended with overflow at the south pin field
     - \-
     - \-
   * - top_grid_8 (attempt 2)
     - as top_grid_1, M9 mesh in groups of three stripes (21.6 um period)
     - routed clean, the layout of top_grid_1 below M8, so the same setup and slew misses
     - 1.45%
     - 1.24%
   * - top_grid_9
     - as top_grid_8, with repair of slew and setup on the extracted routes after detailed
       routing (sizes and thresholds only)
     - 93 cells changed and 219 nets routed again; 11 slew misses (0.679 ns at
       ``input432/A``) and setup -69.5 ps from the new detours
     - \-
     - \-
   * - top_grid_10
     - slice M7 pairs at 10.8 um (the die-wide density), M9 groups of three, margins 40%
       and 20%
     - routed clean; 13 slew misses (0.517 ns at ``rebuffer9810/A``)
     - \-
     - \-
   * - top_grid_11 (attempt 3)
     - M9 groups of three alone
     - the layout of 32a313c below M8; slack and electrical pass as before
     - 2.09%
     - 1.89%

Attempt 1 brought the slices from 15.6 mV down to 11.0 mV on VDD, and the worst point
moved to the top's own cells at the south edge under the VDD column at x = 243 um
(``load_slew12210``, 11.0 mV), 33 um below the lowest bump. Repeating the analysis on that
layout with one layer ideal at a time put 5.7 mV of that cell's drop on M9, 5.2 mV on M5
and M6, 4.3 mV on M7 and 3.9 mV on M8. The analysis lands each bump on a 2 um square of
every stripe under it, so the feed came first: groups of three stripes of one net at a
3.6 um pitch give each bump three such squares and 6 um of M9 down its column, and the
21.6 um period keeps the VSS group half a period from the VDD one. Denser M5 straps would
have served the south rows, but their via stacks to the rails close M3 and M4 in the south
pin field (top_grid_6).

Attempt 2 met the limit on both nets (10.1 mV on VDD at the same south-edge cell and on
``u_slice5``, 8.7 mV on VSS at ``rebuffer20890`` in the spine), but its layout carries the
setup and slew misses of attempt 1. The denser M7 over the south row of slices leaves the
south pin field less room: with the old repair margins global routing ends with overflow
there (top_grid_2, 3 and 7), and with the smaller ones, or with overflow allowed, the
router's detours leave slew and setup misses (top_grid_1, 5, 9 and 10). A repair after
detailed routing made it worse, because every net it touched was routed again through the
same crowded field (top_grid_9).

.. image:: atu_top_ir_vdd_top_grid_8.png
   :width: 100%

Attempt 3 keeps only the M9 change, which leaves every layer that carries signals as it
was, and gives 2.09% on VDD (14.7 mV at ``u_slice4``) and 1.89% on VSS (13.3 mV at
``u_slice6``). It is the base layout from commit a384ce2 on, and the drop stays open in
``signoff/pending`` with that figure. The attachment loss on the slices' own M6 pins is
still the largest part, and mending it needs the denser M7 over the slices together with
room for it in the south pin field (a wider field on fewer routing layers, or a channel of
its own below the slices), which is the next step.

.. image:: atu_top_ir_vdd_top_grid_11.png
   :width: 100%

Repair margins
--------------

The routed top of 32a313c holds 43,333 cells: about 24,400 from synthesis, 8,215 repair
buffers for slew, capacitance and long wires (``load_slew``), 6,207 from timing repair
(``rebuffer``), 2,845 hold buffers, 573 port buffers, 403 remapped gates, and about 620
clock cells (201 delay cells in front of the clock gates). The slew margin of 40% and the
capacitance margin of 20% were set against detours in the south pin field while the reset
and scan pins sat in its middle. At 20% and 10% (top_grid_1) repair placed 8,784 buffers
against 8,215, in 5,812 um2 of cells against 6,016 um2. The count does not follow the
margin: repair reports 8,231 nets into or over the slices that need sharp edges, and
buffers them whatever the margin. The smaller margins left one slew miss after routing
(0.448 ns against 0.32 ns, top_grid_1), so the margin is still needed, and it stays at 40%
and 20%.

Not done
--------

The bump map was not revised. A trial at the floorplan with VDD and VSS alternating along
every column gave about 0.2% less drop than the specification's map on the same grid,
which would not have closed attempt 3's gap on its own. The slice's own drop (0.478%) was
not changed, so the split of the 2% stays at 0.5% and 1.5%.
