===========
Constraints
===========

Each level has one SDC file for each mode, in ``constraints/``: ``atu_slice_func.sdc``,
``atu_slice_shift.sdc``, ``atu_top_func.sdc`` and ``atu_top_shift.sdc``. Times are in ps
and loads in fF, the units of the ASAP7 libraries. Synthesis, the layout flow and sign-off
all read the same files.

The block ships in two speed grades from one layout per level and revision: 850 MHz
(1,176 ps) and 950 MHz (1,052 ps), both at SS. Both grades read the same files, which take
the core period from the variable ``ATU_CLK_PERIOD_PS``. Sign-off sets it in each mode of
each configuration (``signoff/atu_slice.toml`` at 1176, ``signoff/atu_slice_950.toml`` at
1052, and the same for the top and the ECO revisions), and make sets it to 1052 for
synthesis and the layout flow, so the layouts are built for the faster grade. A reader
that leaves it unset stops at the first line. Only two values differ between the grades:
the period of ``clk`` in ``func`` and the bound from ``clk`` to ``ring_clk`` at the top,
which is one core period in both modes. Every port budget, derate, driver, load and
exception is the same in both.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Mode
     - ``clk``
     - ``ring_clk`` (top only)
     - ``scan_en``
   * - ``func``
     - 1,176 ps (850 MHz) or 1,052 ps (950 MHz)
     - 5,000 ps
     - held at 0: every flop takes its data input and every clock gate follows its enable
   * - ``shift``
     - 10,000 ps
     - 10,000 ps
     - held at 1: every flop takes its scan input and every clock gate is open

Both modes carry the specification's uncertainty and on-chip variation: 35 ps for setup and
8 ps for hold, and derates of 5% early and late on cells and nets. The register file has a
typical Liberty view only, so its arcs get 10% instead. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF.

Port delays count from the mean clock arrival at the level's registers
(``at_mean_arrival`` of sign-off's SDC helper). Before the clock tree that is the ideal
clock edge. After it, the budgets follow the built tree, so the flow sources the SDC again
once the tree stands. In ``shift`` the port budgets stay as in ``func``, because the logic
on the other side of a port is the same and does not get slower with the test clock.

Top
===

The lane request, load return and ring budgets are the specification's targets. The two
resets come from the cluster's reset controller and are timed as ordinary inputs of their
own clock: ``rst_n`` like the lane requests and ``ring_rst_n`` like the ring inputs. Scan
chains 0 to 7 are timed on ``clk`` like the lane requests, and chain 8 on ``ring_clk``.

``clk`` and ``ring_clk`` are asynchronous. Every path between them ends in a two-flop
synchronizer or in held data that a synchronized toggle qualifies, so it is bounded by one
core period, ``set_max_delay 1176 -ignore_clock_latency`` at 850 MHz and 1052 at 950 MHz,
and hold between the two clocks is cut by ``set_false_path -hold``. There are no clock
groups, so the bound stays checked. The bound also keeps the ring station's arm flag ahead
of the toggle: the flag falls two core cycles before a core reset can clear the toggle, so
with both crossing delays inside one core period it reaches its synchronizer first. The same constraints stand in ``shift``, where the
clocks come from separate tester pins and no scan chain crosses between them, and the
bound there is the grade's core period too.

Slice
=====

The slice's ports face the top's spine, and every slice port meets a register of the top
there:

* ``sreq_*`` leave the request crossbar's pipeline register, which sits in the spine
  opposite the slice's pin field,
* ``sret_*`` go to the return crossbar's register in the spine, the mirror of the request
  path,
* ``rst_n`` is the top's registered core reset, one flop in the middle of the spine that
  feeds all eight slices,
* ``scan_in`` and ``scan_out`` join core flops of the top next to the pin field.

Each budget below is the top's share of such a path, and the slice gets the rest of the
period, less the uncertainty. A request path, for example, holds the crossbar register's
clock to output (about 60 ps for an LVT ``DFFHQNx2`` at SS), two buffers of about 30 ps,
under 25 um of wire across the half spine (a few ps), and the clock offset between the
top's register and the slice's mean arrival, which the skew budgets of the specification
bound by 30 + 40 = 70 ps. That is about 195 ps, and 350 ps (30% of the period) leaves the
top a margin of over 150 ps. The slice then has 1,176 - 350 - 35 = 791 ps from its pin to
its input register at 850 MHz, and 667 ps at 950 MHz, since the top's share is wire and
register delay that does not shrink with the clock.

The reset net is the long one. From the middle of the spine to the pin field of slice 0 or
4 is about 200 um along the spine and 25 um across it. Buffered every 50 um on M6 and M7,
that is about 150 ps of buffers and wire, and with the clock to output and the clock
offset about 280 ps. The top takes half the 850 MHz period, and the slice keeps
1,176 - 590 - 35 = 551 ps to fan the reset out to its own registers, or 427 ps at 950 MHz.

All minimum delays are 0. The slice repairs its own hold as if the top's register
launched with no delay at the mean clock arrival, which also covers the clock offset
between the levels.

.. list-table:: Slice port budgets (``func`` and ``shift``)
   :header-rows: 1
   :widths: 22 26 16 16 20

   * - Ports
     - Top register
     - Maximum
     - Minimum
     - Left to the slice
   * - ``sreq_*``
     - request crossbar
     - 350 ps in
     - 0
     - 791 ps
   * - ``sret_*``
     - return crossbar
     - 350 ps out
     - 0
     - 791 ps
   * - ``rst_n``
     - core reset flop
     - 590 ps in
     - 0
     - 551 ps
   * - ``scan_in``, ``scan_out``
     - core flops in the spine
     - 350 ps in and out
     - 0
     - 791 ps

The slice's sign-off configuration holds the same budgets as its port limits, so its SDC
cannot drift from them.
