First hand-off views of both levels and their read-back
=======================================================

The hand-off views of the base revision were built (``make handoff``, commit d9f402c,
2 min 40 s on 4 threads) from the final layouts that sign-off judged: the slice of run
slice_signoff_3 (layout of dd0c508) and the top of run top_signoff_1 (layout of 32a313c).
No layout stage ran. Each level's folder holds the merged GDS, the LEF, Liberty at the slow,
typical and fast corners, the final netlist, SPEF for each corner and an SDC for each mode
and corner, 15 files with their ``SHA256SUMS``.

Plain-number SDC
----------------

The constraints count every port budget from the clock arrival at a reference register
near the mean of its clock (``at_mean_arrival``). The writer reads them in a session of the
layout tool on the routed database and its SPEF, one corner at a time, and writes budget
plus the register's late arrival for ``-max`` and plus its early arrival for ``-min`` (minus
for outputs). The arrivals it found are the same in ``func`` and ``shift``:

.. list-table:: Reference arrivals, early and late (ps)
   :header-rows: 1

   * - clock
     - reference register
     - SS
     - TT
     - FF
   * - slice ``clk``
     - ``u_window.entry_data[379]``
     - 184.6, 217.8
     - 131.4, 154.5
     - 101.9, 119.5
   * - top ``clk``
     - ``u_ret_xbar.return_tag[29]``
     - 435.0, 499.8
     - 321.4, 366.6
     - 256.3, 293.1
   * - top ``ring_clk``
     - ``u_ring.copy_add[25]``
     - 50.2, 59.6
     - 37.7, 44.5
     - 31.0, 36.2

A request input of the top at SS thus reads ``set_input_delay -clock clk -max 1029.758``
and ``-min 434.970``, and ``req_ready`` reads ``-max 30.242`` and ``-min -434.970``. In
openroad the slice's SDC of ``func`` at SS gave the same worst setup and hold slack with the
procedure as with the numbers (+24.0 and +48.3 ps), and the port paths alone came within
0.6 ps of each other. The slice's Liberty and LEF written from the new SDC are byte for byte
those that sign-off read for the top, and the top's Liberty has the size of the earlier
``make handoff-top`` output at each corner.

Read-back
---------

``make -j4 check-handoff`` read each of the 12 SDC files once into a fresh openroad session
with the hand-off netlist, Liberty and SPEF (9 min 40 s). Every file read without a message
and every slack is positive::

   atu_slice func slow base: setup WNS 24.0 ps (inputs 135.4, outputs 520.6), hold WNS 48.3 ps (inputs 58.5, outputs 132.1) PASS
   atu_slice func fast base: setup WNS 343.3 ps (inputs 343.3, outputs 669.8), hold WNS 17.9 ps (inputs 19.7, outputs 57.6) PASS
   atu_top func slow base: setup WNS 130.3 ps (inputs 130.3, outputs 180.6), hold WNS 24.7 ps (inputs 28.4, outputs 107.5) PASS
   atu_top func fast base: setup WNS 323.9 ps (inputs 323.9, outputs 365.9), hold WNS 8.6 ps (inputs 8.6, outputs 52.5) PASS
   atu_top shift slow base: setup WNS 904.6 ps (inputs 8954.3, outputs 9004.6), hold WNS 44.1 ps (inputs 48.7, outputs 192.2), 3289 of 4558 registers without a rising clock edge PASS

.. list-table:: Worst slack, read-back against sign-off (ps)
   :header-rows: 1

   * - level, mode
     - corner
     - setup, read-back
     - setup, sign-off
     - hold, read-back
     - hold, sign-off
   * - slice, ``func``
     - SS
     - +24.0
     - +31.1
     - +48.3
     - +48.0
   * - slice, ``func``
     - TT
     - +270.1
     - +273.2
     - +31.2
     - +30.3
   * - slice, ``func``
     - FF
     - +343.3
     - +345.5
     - +17.9
     - +17.6
   * - slice, ``shift``
     - SS
     - +8,848.0
     - +8,855.1
     - +48.3
     - +48.0
   * - slice, ``shift``
     - FF
     - +9,167.3
     - +9,169.5
     - +17.9
     - +17.6
   * - top, ``func``
     - SS
     - +130.3
     - +116.7
     - +24.7
     - +25.2
   * - top, ``func``
     - TT
     - +254.3
     - +240.9
     - +17.0
     - +18.1
   * - top, ``func``
     - FF
     - +323.9
     - +308.8
     - +8.6
     - +7.7
   * - top, ``shift`` (partial)
     - SS
     - +904.6
     - +846.2
     - +44.1
     - +25.2
   * - top, ``shift`` (partial)
     - FF
     - +1,037.9
     - +1,012.3
     - +18.9
     - +7.7

Sign-off's figures are those of its reports in runs slice_signoff_3 and top_signoff_1.
The hand-off SPEF is the layout flow's extraction, and sign-off extracts the layout afresh
with its own via resistances, so the two differ by a few ps on each path. The top's worst
setup path is the same in both (``req_op[14]`` to ``u_req_port.illegal_event``), with the
reference register's late arrival at 499.8 against 502.7 ps and the data arrival at
1,422.3 against 1,438.2 ps. At the slice the flow's SPEF is the tighter one, as in the flat
timing check (+22.9 ps).

In ``shift`` the read-back leaves the registers behind clock gates untimed: with
``scan_en`` held at 1 the kit's clock gate passes no rising edge in openroad, so 3,289 of
the top's 4,558 registers and the slice's eight register files get none. The top's
``shift`` rows therefore cover only its free registers (its worst hold is the scan hop
``u_ret_collect.ret_data[197]`` to ``value[6]`` behind two gates, +25.2 ps in sign-off,
which the read-back does not see). The check prints the count and does not fail on it.
Sign-off times those registers.

Failing inputs
--------------

``make check-handoff-fails`` gives the slice's SDC of ``func`` at SS three faults, and each
fails the read-back as it should::

   atu_slice func slow base: 1 SDC lines are not plain SDC
   atu_slice func slow base: the SDC reads with messages:
   [WARNING STA-0366] port 'sreq_nothing*' not found.
   atu_slice func slow base: setup WNS -552.0 ps (inputs -440.6, outputs -55.4), hold WNS 48.3 ps (inputs 58.5, outputs 132.1) FAIL

The first is an input delay written through ``at_mean_arrival`` as the constraints have it,
the second a port that the slice does not have, and the third a 600 ps clock. With
``REVISIONS=eco`` before the ECO layouts of both levels existed, ``make handoff`` stopped at
the top's stamp (``atu_top eco: the final layout in build/atu_top_eco is incomplete``) and
``make check-handoff`` at its file list (``atu_top eco: missing views: ...``).

Not checked
-----------

The ECO revision has no views yet. Nothing here reads the GDS or the LEF beyond the LEF's
use in linking the top, and the netlists are the layout's own, not compared again with the
RTL here.
