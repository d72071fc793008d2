ECO top: taps on buffered copies
================================

Run release_1_1 (commit 5d84044) signed off the ECO top with +7.5 ps of setup slack, but
the own flat timing check (``make own-checks-eco``, ``scripts/flat_timing.tcl``, every
slice timed from its own cells and SPEF) missed setup in ``func`` at SS by 15.3 ps at
7 endpoints. This record finds the cause, changes the ECO stage
(``flow/eco/eco.tcl``, commit a709f92) and gives the figures of the new ECO top on the
same base (layout field_2, run record top_field_1). The base and the patch are unchanged:
the same 286 cells are added (265 of the plan and 21 side buffers), none of the base's
cells moves.

The miss
--------

All 7 failing endpoints are request crossbar registers (``u_req_xbar.sreq_data[115]``,
``[106]``, ``[100]``, ``[99]``, ``sreq_word[35]``, ``sreq_op[7]``, ``sreq_data[123]``),
and all start at the base's credit register ``u_arbiter.credits[18]``. They run through
the base's AND5 ``_26377_``, the patch's AO21x2 ``eco_301`` and the base's grant gate
``_28234_``, whose B input the patch moved to ``eco_301``. The same path in the base, timed
flat on the same layout, has +118.7 ps. The 134 ps it lost, stage by stage (flat timing,
``func``, SS):

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - ECO, release_1_1
     - cause
   * - ``credits[18]`` clock to QN
     - 81.0 ps, 0.55 fF
     - 142.2 ps, 9.00 fF
     - the patch's AND3 ``eco_275`` reads the flop's output net directly, and stood
       40 um away at (230.1, 122.0) um, between the flop at (270.4, 129.9) um and the
       grant logic; 7.9 fF of new wire hung on an SDFHx1
   * - buffer chain to ``_26377_``
     - 122 ps
     - 138 ps
     - the slower edge out of the flop
   * - ``_26377_`` (AND5x1)
     - 48.8 ps, 1.91 fF
     - 68.6 ps, 6.99 fF
     - the side buffer ``eco_side_11`` on its output net was placed between the net's
       driver and its two readers, 18 um from the driver
   * - ``eco_301`` (AO21x2)
     - none
     - 32.9 ps
     - the patch's credit term joins the grant here; this is the patch's own cost

The first two rows are load that the patch put on a path of the base that it does not
change logically, and they cost more than the new gate itself.

The change
----------

Two rules in the ECO stage, both for the top only (``ECO_TAP_COPIES`` and the existing
``ECO_SIDE_READERS`` in ``flow/eco.mk``):

* **Taps on buffered copies.** The base's repair buffers carry many a net across the die
  as a chain of copies. After the first placement of the new cells, each new cell's input
  on such a net moves to the copy whose driver stands nearest to the cell, and the new
  cells are placed again. A copy is the output of a base cell whose master is a plain
  buffer (``BUFx*``), so it carries the same value one buffer later; the move adds delay
  only ahead of the new cell, never on a base path, and never shortens a hold path. The
  stage moved 17 inputs of 10 new cells (``eco_275`` now reads the copies beside
  ``_26377_`` and stands at (205.3, 122.3) um).
* **Side buffers at the driver.** A side buffer exists to keep its readers' load off a base
  net, so it now stands at that net's driver, and its own net takes the long wire
  (``eco_side_11`` at (184.9, 117.2) um, beside ``_26377_``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release_1_1 (5d84044)
     - this stage (a709f92)
   * - own flat timing, ``func`` SS setup
     - -15.3 ps, 7 endpoints
     - +13.5 ps, 0 endpoints
   * - own flat timing, ``func`` FF hold
     - +15.7 ps
     - +15.6 ps
   * - own flat timing, ``shift`` SS setup, FF hold
     - +770.7, +15.7 ps
     - +887.4, +15.6 ps
   * - ``credits[18]`` to ``sreq_data[115]``, flat
     - -15.3 ps
     - +82.8 ps
   * - ``credits[18]`` QN load; ``_26377_`` load
     - 9.00 fF; 6.99 fF
     - 0.55 fF; 2.21 fF
   * - the stage's own estimate on global routes
     - -72.3 ps
     - +1.3 ps
   * - sign-off setup, hold (worst of modes and corners)
     - +7.5, +11.7 ps
     - +37.2, +11.4 ps
   * - cells added, moved
     - 286, 0
     - 286, 0

The flat worst path of the ECO top is now inside the ECO slices
(``u_tree.u_pair_low.partial_q[2]``, +13.5 ps in every slice), the same path and figure as
before the change; it is the slice ECO's own path, which this change does not touch.

The sign-off figures of the last rows come from
``signoff run signoff/atu_top_eco.toml --only slack,electrical,routing,frozen,goals,placement,clocks``
on the working tree's layouts: placement, frozen (6 items), electrical (13), slack (36),
routing (6) and clocks (16) passed. Its goals check failed only on the bench figures, which
a run with ``--only`` does not measure; cells added and moved were within their goals.
The whole sign-off of this layout is run release_1_1b.

What was not done
-----------------

* The rule picks a copy by distance, not by timing. A new cell's own path through a later
  copy is longer by that copy's buffers; on this layout every new path met timing, but the
  rule does not check it.
* The slice's ECO stage does not use either rule (its revision is unchanged).
