First routed top and its first two sign-off runs
================================================

The top went from the placement of run top_place_2 through the clock tree, routing and
the final GDS (``make final-top``, 8 threads), with slice views from the routed slice of
run slice_signoff_2. Three things decided this run: the clock tree's balance, a clock pin
that broke M7's width table, and what the first whole sign-off found.

.. image:: atu_top_final.png
   :width: 700
   :alt: routed top, eight slices around the spine with the clock trunk and tap trees

Clock tree
----------

The first tree hung the top's clock gates on the tap nets with the free flops and the
slices. The tree builder put the gates at the leaves of the tap trees (about 210 ps below
each tap) and then built each gate's own tree on top, so the gated flops came out late::

   atu_top SS: 4432 flops of the level, insertion 447.8 to 707.7 ps, skew 259.9 ps
   atu_top SS: every flop, insertion 440.8 to 707.7 ps (limit 595), skew 266.9 ps (limit 100) FAIL

Each column now has a second buffer on the trunk for its clock gates, and after the tree
every gate's clock input gets BUFx2 delay cells until the mean arrival of its flops meets
that of the free flops (``flow/atu_top/cts.tcl``, 175 cells in this build, 201 in the final one). The first try compared names
in two spellings and took every flop as free, which the log showed (4,397 free flops where
about 1,100 are); with that fixed the skew fell as below.

.. list-table:: Clock insertion and skew over every flop of both levels (check-clock-top)
   :header-rows: 1

   * - tree
     - SS insertion
     - SS skew
     - FF skew
   * - first tree (placement parasitics)
     - 440.8 to 707.7 ps
     - 266.9 ps
     - \-
   * - gate taps and delay cells (placement parasitics)
     - 431.4 to 468.7 ps
     - 37.3 ps
     - 28.4 ps
   * - final layout, extracted
     - 432.3 to 474.4 ps
     - 42.2 ps
     - 35.8 ps

Routing
-------

Global routing left one gcell edge over capacity at the middle of the south port field,
which detailed routing resolved. Detailed routing then left a single marker, a Width Table
violation on ``clk`` at its M7 pin, whose 0.064 um width is not in M7's table (0.032,
0.16, ...). The pin is now one track wide and the top routes with no marker.

First whole sign-off
--------------------

The first run on the routed top (``signoff run signoff/atu_top.toml -j 6``) was stopped
after 21 minutes with these results, each traced to a cause::

   ERROR power  yosys exited with 1: ... Cannot add cell `\clock_gates_0' because a signal
                with the same name was already created
   ERROR placement  error legal: check_placement gave no verdict
   FAIL  parasitics  12 of 46608 loaded nets have no or partial parasitics: clock_gates_1, ...
   FAIL  electrical  slew/func/SS: 11 pins over; worst max_length9336/A 0.4571 ns (at most 0.32)
   FAIL  slack  hold/func/FF: -0.011004 ns, u_ret_collect.ret_data[211]$_DFF_P_/QN to
                u_req_xbar.sreq_data[224]$_DFF_P_/SI

* The trunk's buffers had the names of their output nets. A netlist cannot hold a cell and
  a net of one name, so flattening failed, and the 12 clock nets so named went without
  parasitics. The hold miss came from there: the trunk was timed with no wire, so a gated
  flop in column 1 launched 68 ps before a free flop of column 3 captured. Timed with the
  flow's SPEF, the same path has +61.9 ps. The buffers now carry a ``_buffer`` suffix.
* The placement check's session stops with a vector range error when the database has
  regions. It was seen to stop with the crossbar regions present and pass with them removed,
  and with the boxes moved onto whole rows it still stopped. The regions only steer
  placement, so the final stage now drops them.
* The seven worst slew pins are the ends of two-pin nets of about 210 um from the spine
  down to the south port rows. No row lies between the slice rows to buffer in, and the
  router's repair judged them on global-route estimates; the flow's own extraction gave
  346 to 415 ps. Repair now aims 40% under the limit (``SLEW_MARGIN`` 40, ``CAP_MARGIN``
  20), after which the extracted top has no slew or capacitance violation.

Second whole sign-off
---------------------

With those fixes the rebuilt top passed timing (36 of 36 slack items), electrical,
parasitics, placement, power, routing, LVS and coverage, and found three entries missing
from the configuration and a grid too weak for its bumps::

   FAIL  structure  16 unread inputs not listed under [[allow]] ...: req_addr[0], req_addr[112], ...
   FAIL  crossings  101 crossings with no [[crossing]] entry: rst_q (clk) to
                    u_ring.u_reset_sync.first_stage (ring_clk), u_ring.snap_add[9] (clk) ...
   FAIL  equiv      32 of 496 macro inputs differ from the synthesised netlist: u_slice7/scan_in[0], ...
   FAIL  rtl        the same 32 inputs, and 11 registers undecided with differences elsewhere
   FAIL  ir         drop/VDD: 3.4666 % (at most 1.5), 24.3 mV at u_slice4 (66.879, 50.381)
                    drop/VSS: 3.0707 % (at most 1.5), 21.5 mV at u_slice6 (333.855, 50.765)

The two low address bits of each lane are ignored by the interface, the crossings are the
ring's toggle, reset and snapshot, and the slices' scan inputs are wired by the layout's
scan stitching. Each now has its entry in ``signoff/atu_top.toml``. The run was stopped
after 38 minutes, with DRC on 31 of its 260 windows (every marker in those lay in a rule
that stock blocks break) and mutants not started.

Grid
----

Each rail's bump columns are 108 um apart, so M8 carries every slice's current up to
54 um sideways. Grid changes were tried at the floorplan, in a scratch session of the
layout tool with the sign-off's layer resistances, the same 40 feed points (4 um squares
on M9) and 19.35 mW in each slice (the slice's own power figure), and no power in the
top's cells. These trial scripts are not part of the repository.

.. list-table:: Worst static drop on VDD in the floorplan trial
   :header-rows: 1

   * - grid
     - drop
   * - as routed (M8 1.6 um at 10.8 um, M9 4 um)
     - 2.35%
   * - M8 2.0 um at 6.0 um, M9 4 um
     - 1.43%
   * - M8 1.6 um at 10.8 um, each M9 column as seven 2 um stripes
     - 2.60%
   * - M8 2.0 um at 6.0 um, each M9 column as seven 2 um stripes
     - 1.53%
   * - M8 2.0 um at 6.0 um, each M9 column as three 2 um stripes
     - 1.66%

The sign-off read 3.47% where the trial read 2.35% for the same grid, so the trial ranks
grids but does not predict the sign-off's figure. M8 now has 2.0 um straps (its maximum
width) at 1 um spacing. Split M9 columns lose because a feed point then meets only part of
the column's metal.

South pin field
---------------

The rebuilt top with the new grid came back with ten slew misses (338 to 419 ps against
320 ps, with the flow's own extraction), on nets in the south rows under the pin field:
port nets from a pin to its input buffer and buffer-to-buffer nets, all two-pin nets whose
ends lie under 40 um apart but whose routes ran 208 to 223 um. The congestion report put
the tightest gcells at x = 253 to 260 um, y = 0 to 3 um, the gap at the middle of the
field that held ``rst_n``, ``scan_en`` and four scan chains' ports. The south rows there
held about 2,000 cells (178 input and 226 output buffers, the rest repair buffers).

.. list-table:: Trials on the south field (same RTL, views and grid)
   :header-rows: 1

   * - change
     - result
   * - repair aimed 40% under the slew limit (the build before the grid change)
     - no slew miss, setup +70.5 ps
   * - the same after the grid change
     - ten slew misses, setup +50.9 ps
   * - 10 um of south rows instead of 5 um
     - the placer drew logic from the spine into them, global routing overflowed (2.4% of the die)
   * - a repair round after detailed routing on extracted parasitics
     - 10 misses became 11, then 15 after a second round, as rerouted nets detoured again
   * - four M7 tracks to a pin instead of three
     - global routing overflowed at the middle of the field (1,583 tracks)
   * - reset, scan enable and the four chains' ports on the west edge
     - no slew miss, setup +130.9 ps, hold +24.3 ps, no router violation

The last change is kept. The layout is deterministic: the main build reproduced the trial's
DEF byte for byte.

