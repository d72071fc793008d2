The 950 MHz stepping
====================

Run record timing_950_1 found release 1.2's layouts 57 ps short at the slice and 47 ps at
the top at 1.052 ns, and 77 ps at the ECO top. This record follows the layouts that closed
the new grade, from the cheapest change to the last fix of the ECO top. Every figure is
sign-off's, with ``--only timing`` (and ``power,ir`` where given) on the layouts of the
commit named, setup at SS and hold at FF in ``func``, in ps. The RTL is release 1.2's
throughout.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - slice at 1.052 ns
     - top at 1.052 ns
     - ECO slice
     - ECO top
   * - timing_950_1
     - 017def2 on release_1_2
     - none (release 1.2's layouts)
     - -57.0, +15.8
     - -46.9, +4.3
     - -59.4
     - -76.8
   * - layout_950_1
     - 017def2
     - synthesis and layout with the constraints at 1.052 ns
     - +20.9, +18.2
     - +30.5, +3.2
     - met
     - -20.0
   * - layout_950_1b
     - 7edf662
     - the credit patch's flops in SLVT
     - as above
     - as above
     - as above
     - -4.7
   * - layout_950_2
     - 7edf662 and d88e659
     - repair setup margins (slice 30, top 40), scan chains by clock branch
     - +60.8, +13.8
     - +35.9, +15.2
     - +60.8
     - -38.6
   * - layout_950_3
     - 855675f
     - lane port buffers in the spine north of their pins
     - +60.8, +13.8
     - +59.3, +4.2
     - +60.8
     - -0.06
   * - layout_950_3b
     - d9c266e
     - the credit patch's flag loads as one AOI21, one OA21 and one AO222
     - as above
     - as above
     - as above
     - +15.1, +4.0

The first layout gained 78 ps at the slice and 77 ps at the top by nothing but the period.
Synthesis had met 1.176 ns with its adders built as ripples of full adders and its
increments as chains of AND gates, since that period left it the time. At 1.052 ns it
builds wider carry networks (SLVT from 7.9% to 15.7% of the synthesized cells), and the
layout's repair sizes for the new period. The slice at 850 MHz then drew 16.33 mW with a
drop of 0.312%.

The ECO top's worst path ran from the credit patch's new flop ``u_arbiter.fresh_same[0]``
into ``u_req_xbar.sreq_data[112]``. The RVT flop had 161 ps from clock to output on nine
readers. The patch's gates were already SLVT, and its flops now are too (layout_950_1b).

Repair margins
~~~~~~~~~~~~~~

The ECO stage adds at most 300 cells and moves none, so it can only use the slack that
the base leaves on the paths it joins. The layout's repair now aims 40 ps past the target
at the top and 30 ps at the slice (``SETUP_SLACK_MARGIN``). At the slice that gave
+60.8 ps for 16.37 mW at 850 MHz (from 16.33) and a drop of 0.408% (from 0.312%); its SLVT
share rose from 6.7% to 10.0% of cells. The same run takes the slice's scan chains by clock
branch (run record slice_clock_1), which cut its hold buffers from 1,467 to 345.

The top gained only 5 ps, and the ECO top fell to -38.6 ps on ``req_valid[1]`` into the
patch's ``u_arbiter.fresh_same[1]``. That path spent 170 ps in five buffers before its first
gate:

.. code-block:: text

   req_valid[1] pin           229.6,   0.0  (south edge, lane field)
   load_slew20587  BUFx3      135.7,   0.5  (south row beside the field, 94 um west)
   load_slew13652  BUFx12f    138.1,  93.4  (north through the channel by slice 5)
   rebuffer10583   BUFx3      230.3,  94.8  (east along the spine)
   _27713_         AND2x2     230.3,  95.0

The south rows are cut under the lane field, so global placement had set some lane port
buffers in the rows beside it. Their nets then ran through a channel, 280 um where the
straight M7 wire over slice 5 is 95 um. A choice of clock leaf for the new flops by their
arrival against the mean was tried as well, and left the estimate where it was (-33.3 ps),
since the leaves already lay within 6 ps of the mean. It was dropped.

Port buffers in the spine
~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/atu_top/port_buffers.tcl`` sets each buffer of a ``req_*`` or ``ret_*`` port in the
spine's first row straight north of its pin after global placement (753 buffers), and
detailed placement legalizes them. The base top rose to +59.3 ps and the ECO top to
-0.06 ps. The patch then had five gates in series behind the lane inputs' age compare and
three behind the adds taken. The flag loads became one AOI21 in place of an AND2 and a NOR2,
and an OA21 and an AO222 on the two halves of the adds in place of an OR2 ahead of an AND2
and an AO22. The plan is proved against the patched netlist as before, with 289 cells added.

RTL changes tried
-----------------

Each of the three failing classes got an RTL restructuring in a build of its own, judged at
placement on the first layouts at 1.052 ns. None went into the release, because the layout
changes above met every path with margin and the RTL changes cost flops, tests or proof.

* Quad tree and accumulate adders: each operand shifted by its own distance, equal
  exponents ordered by a compare of the significands, one add or subtract with no select of
  a negative result, and rounding done for both normalizations side by side (Computer
  Arithmetic: Algorithms and Hardware Designs, section on floating-point adders). It was
  proved equal to release 1.2's functions for all inputs and passed the unit benches, but
  at placement every stage landed within the spread of the unchanged adders (+42 to +106 ps
  against +49 to +148), for 1.9% more synthesized area. The placement repair resizes and
  swaps thresholds on every cell, which evens out what synthesis or the RTL gains. Synthesis
  rebuilding the hand-written adders, shifters and normalizers gave the same netlist.
* Sort window: the eligibility vector and the one-hot grant registered a cycle ahead. The
  window's paths gained 69 to 240 ps at placement, and a proof by induction showed the
  window equal to release 1.2's. It adds 48 flops on the free clock, and three new mutants
  of its logic survive the locked testbench (26 of 30 caught, against 29), caught only by the
  window's unit testbench.
* Top: the ready rule as a veto per slot with the lane inputs last, the collector's flags
  written from the port's registered load lanes, the return tag decoded to one-hot slots,
  and the crossbar's select taken before the credit. The lane paths gained 12 to 16 ps when
  routed, but the patched paths stayed short (-52.3 ps at placement), the return path
  swung by over 200 ps between placements, 115 flops were added, and a sequential check
  against release 1.2's RTL found a difference it could not settle.

What stays open
---------------

* The ECO top keeps 15.1 ps at 1.052 ns on the patch's paths from the lane inputs, the
  least of the eight configurations.
* Hold at the top is +4.2 ps at FF (ECO top +4.0 ps), about as at release 1.2.
* The slice's drop at 850 MHz rose from 0.312% to 0.408% with the margins, against the
  0.45% target.
