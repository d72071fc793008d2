Read-back of the shift views with every register timed
=======================================================

The read-back of the hand-off SDC passed in ``shift`` although it left 3,289 registers of
the top and the eight register files of each slice without a clock (runs handoff_1 and
handoff_2). The SDC writer now makes the ``shift`` views time every register in
OpenSTA with the kit's own Liberty, and the read-back fails on any register without a
rising clock edge and on any finding of ``check_setup``. Both revisions were built with
``make handoff REVISIONS="base eco"`` into a scratch folder from the layouts of the working
tree (those of release 1.0), in 2 min 16 s, and read back with ``make -j4 check-handoff``.
Only the six ``shift`` SDC files of each revision changed. Every other view matched the
``SHA256SUMS`` of the existing views byte for byte.

Cause
-----

The constraints hold ``scan_en`` at 1 on its port in ``shift``, and the case value reaches
the ``SE`` pin of every clock gate (``ICGx1_ASAP7_75t_R``, 68 in the top and 16 in each
slice). The gate's Liberty has a falling arc from ``CLK`` to ``GCLK`` with the condition
``(ENA) + (!ENA * SE)`` beside its unconditional arc for both edges. OpenSTA switches the
unconditional arc off once a condition of another arc evaluates to 1, so with ``SE`` at 1
only the falling edge reaches the registers behind the gate. Sign-off reads a copy of the
Liberty with that condition removed, which a chip's timer does not have. In the top,
``check_setup`` reports 3,545 unconstrained endpoints. In the
slice it finds nothing, since the falling edge still counts as a clock at the register
files' pins, so only the count of clock pins without a rising arrival catches both.

Fix
---

``scripts/handoff_sdc.tcl`` now replaces a port's case analysis that reaches a gate's test
enable with 1 by the same value on the port's buffer tree, at the highest pins whose
fan-out holds no gate. In the top that is 79 buffer outputs, 852 flop ``SE`` pins and one
slice's ``scan_en`` pin, and in the slice 53 buffer outputs and 113 flop ``SE`` pins. The
gates' ``SE`` then has no constant, and the unconditional arc stays in. The port is static
in ``shift``, so the gates' checks on ``SE`` are switched off and the port gets an input
delay of 0 only to tie it to ``clk``. A first try with ``set_false_path -from [get_ports
scan_en]`` in place of the disabled checks failed the new read-back, since ``check_setup``
counted the gates' test enables as unconstrained endpoints::

   atu_slice shift slow eco: setup WNS 8838.4 ps (inputs 8957.9, outputs 9346.2), hold WNS 48.3 ps (inputs 56.9, outputs 133.7), 3412 of 3412 registers timed, 0 untimed, 16 check_setup findings FAIL

Holding the gates' ``SE`` at 0 instead makes openroad warn (STA-1521) that the propagated
value differs, and ``-combinational`` generated clocks on the gates' outputs kept the
slice's read-back busy for over 30 minutes without a result. The ``func`` files and the constraints in ``constraints/`` are unchanged,
so sign-off was not run again.

``scripts/handoff_timing.tcl`` counts the register clock pins without a rising arrival and
the findings of ``check_setup -verbose``, and fails on either. A dollar sign inside braces
now passes the plain-SDC test, because the flops' names end in ``$_DFF_P_``.
``make check-handoff-fails`` has a fourth case, the slice's ``shift`` file at SS with
``scan_en`` held at its port again, which must fail for its untimed registers. On the new
views each of the four cases failed for its own reason (5 min 35 s), the new one with
``3404 of 3412 registers timed, 8 untimed``.

Read-back
---------

The read-back of the existing views (``build/handoff``) failed in every ``shift`` file of
both revisions and passed every ``func`` file (15 min 3 s)::

   atu_slice shift slow base: setup WNS 8848.0 ps (inputs 8959.4, outputs 9344.6), hold WNS 48.3 ps (inputs 58.5, outputs 132.1), 3404 of 3412 registers timed, 8 untimed, 0 check_setup findings FAIL
   atu_top shift slow base: setup WNS 904.4 ps (inputs 8951.7, outputs 9006.2), hold WNS 44.1 ps (inputs 45.6, outputs 195.3), 1269 of 4558 registers timed, 3289 untimed, 3545 check_setup findings FAIL

With the new writer all 24 files passed (15 min 23 s)::

   atu_slice shift slow base: setup WNS 8848.0 ps (inputs 8959.4, outputs 9344.6), hold WNS 48.3 ps (inputs 58.5, outputs 132.1), 3412 of 3412 registers timed, 0 untimed, 0 check_setup findings PASS
   atu_top shift slow base: setup WNS 840.6 ps (inputs 8951.7, outputs 9006.2), hold WNS 24.8 ps (inputs 25.6, outputs 110.2), 4558 of 4558 registers timed, 0 untimed, 0 check_setup findings PASS
   atu_top shift fast eco: setup WNS 1009.6 ps (inputs 9135.3, outputs 9189.8), hold WNS 7.6 ps (inputs 7.6, outputs 52.3), 4595 of 4595 registers timed, 0 untimed, 0 check_setup findings PASS

.. list-table:: ``shift`` read-back, registers untimed and worst slack before and after (ps)
   :header-rows: 1

   * - level, revision
     - corner
     - untimed, before
     - untimed, after
     - setup, before
     - setup, after
     - hold, before
     - hold, after
   * - slice, base
     - SS
     - 8 of 3,412
     - 0
     - +8,848.0
     - +8,848.0
     - +48.3
     - +48.3
   * - slice, base
     - FF
     - 8 of 3,412
     - 0
     - +9,167.3
     - +9,167.3
     - +17.9
     - +17.9
   * - top, base
     - SS
     - 3,289 of 4,558
     - 0
     - +904.4
     - +840.6
     - +44.1
     - +24.8
   * - top, base
     - FF
     - 3,289 of 4,558
     - 0
     - +1,037.7
     - +1,009.6
     - +18.9
     - +9.3
   * - slice, ECO
     - SS
     - 8 of 3,412
     - 0
     - +8,838.4
     - +8,838.4
     - +48.3
     - +48.3
   * - slice, ECO
     - FF
     - 8 of 3,412
     - 0
     - +9,167.2
     - +9,167.2
     - +17.9
     - +17.9
   * - top, ECO
     - SS
     - 3,289 of 4,595
     - 0
     - +865.7
     - +840.6
     - +25.6
     - +24.8
   * - top, ECO
     - FF
     - 3,289 of 4,595
     - 0
     - +1,020.9
     - +1,009.6
     - +7.6
     - +7.6

The typical corner behaved alike. The top's worst ``shift`` slack is now within 6 ps of
sign-off's (+846.2 and +25.2 ps at SS, +1,012.3 and +7.7 ps at FF, run top_signoff_1), and
its worst hold equals that of ``func`` at each corner, since both modes share the tree and
the hold uncertainty. Both worst paths touch registers that were untimed before: setup
runs from ``u_ring.snap_load[0]``, behind the ring's publish gate, into the ring domain under the bound of
1,176 ps, and hold ends in ``u_ret_collect.g_slot[6].g_lane[3].value[6]``, behind one of
the return collector's gates. The slice's figures did not move, since its worst paths do
not touch the register files. Every ``func`` file read as before, with every register
timed and no finding of ``check_setup``.

Not checked
-----------

* The views in ``build/handoff`` were left as they were. The writer's hash is part of each
  level's stamp, so the next ``make handoff`` rewrites them.
* Only openroad read the new files. The commands are standard SDC, but no other timer was
  tried. With ``SE`` free, the gates' falling edge also takes the arc for a closed gate,
  which sign-off leaves out. That matters only to pulse-width checks, which the read-back
  does not make.
* The ECO revision's ``shift`` figures have no sign-off figure to compare with, since the
  record of run release_1 gives none.
* The writer finds clock gates by the kit's cell name (``ICG*``) and their test enable by
  the pin name ``SE``, and walks only through buffers and inverters. A gate reached
  through other logic would stay held, and the read-back would then fail on its registers.
