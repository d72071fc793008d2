Hand-off views on sign-off's extraction
=======================================

The hand-off views of release 1.1 (run handoff_4) were timed on the layout flow's SPEF
(``6_final.spef``), while sign-off extracts the same layouts again with its own via
resistances. The two read a path a few ps apart, and the read-back's hold at FF came out
2.3 ps (base top) and 4.2 ps (ECO top) better than sign-off's, and 0.3 ps better in the
slices. The top's setup at FF read 11.4 ps (base) and 3.3 ps (ECO) better as well. An
integrator who timed the block from those views could see a better hold than the block was
signed off with.

Fix
---

``make handoff`` now writes the SDC, the Liberty models and the shipped SPEF of each level
and corner from sign-off's SPEF of that corner (``SS.spef``, ``TT.spef`` and ``FF.spef`` in
``build/signoff/CONFIG/parasitics/``), one corner a session as before. It stops with a
message naming the file when one of these or the run's ``report.json`` is missing, and when
that record names another DEF than the level's build folder holds. ``make
check-handoff-signoff`` holds the worst setup and hold slack of every read-back to the
figure that sign-off wrote for the same configuration, mode and corner in its
``report.json`` (``hold_slack_func_FF_ns`` and the like). It fails when a read-back is more
than 0.5 ps better, or when a figure is missing or does not parse.

Run
---

The layouts are those of release 1.1, commit a709f92, as run release_1_1b built and signed
them off, and the four sign-off records name exactly these DEFs. ``make handoff
REVISIONS="base eco"`` rebuilt both revisions in 71 s, and ``make -j4
check-handoff-signoff REVISIONS="base eco"`` read the 24 SDC files back, four side by side,
in 7.5 minutes. Every file read without a message and every register was timed (3,412 in
each slice, 4,558 in the base top, 4,595 in the ECO top) with no ``check_setup`` finding.
A second run gave the same figures. From the log::

   atu_top func fast eco: setup WNS 293.2 ps (inputs 293.2, outputs 297.3), hold WNS 11.4 ps
     (inputs 19.8, outputs 83.8), 4595 of 4595 registers timed, 0 untimed, 0 check_setup findings PASS
   HANDOFF AGAINST SIGNOFF PASS: 24 read-backs, limit 0.5 ps, 0 problems

.. list-table:: Worst slack, read-back and sign-off (run release_1_1b), in ps
   :header-rows: 1
   :widths: 10 18 8 13 13 13 13 12

   * - revision
     - level, mode
     - corner
     - setup, read-back
     - setup, sign-off
     - hold, handoff_4
     - hold, read-back
     - hold, sign-off
   * - base
     - slice, ``func``
     - SS
     - +31.1
     - +31.1
     - +48.3
     - +47.9
     - +48.0
   * - base
     - slice, ``func``
     - TT
     - +273.2
     - +273.2
     - +31.2
     - +30.3
     - +30.3
   * - base
     - slice, ``func``
     - FF
     - +345.7
     - +345.5
     - +17.9
     - +17.6
     - +17.6
   * - base
     - slice, ``shift``
     - SS
     - +8,855.1
     - +8,855.1
     - +48.3
     - +47.9
     - +48.0
   * - base
     - slice, ``shift``
     - TT
     - +9,097.2
     - +9,097.2
     - +31.2
     - +30.3
     - +30.3
   * - base
     - slice, ``shift``
     - FF
     - +9,169.7
     - +9,169.5
     - +17.9
     - +17.6
     - +17.6
   * - base
     - top, ``func``
     - SS
     - +42.0
     - +41.9
     - +37.8
     - +41.2
     - +41.2
   * - base
     - top, ``func``
     - TT
     - +216.2
     - +219.2
     - +27.7
     - +26.1
     - +26.1
   * - base
     - top, ``func``
     - FF
     - +297.3
     - +297.2
     - +15.6
     - +13.3
     - +13.3
   * - base
     - top, ``shift``
     - SS
     - +897.7
     - +897.6
     - +37.8
     - +41.2
     - +41.2
   * - base
     - top, ``shift``
     - TT
     - +982.7
     - +982.7
     - +27.7
     - +26.1
     - +26.1
   * - base
     - top, ``shift``
     - FF
     - +1,026.6
     - +1,026.5
     - +15.6
     - +13.3
     - +13.3
   * - ECO
     - slice, ``func``
     - SS
     - +27.6
     - +27.6
     - +48.3
     - +47.9
     - +48.0
   * - ECO
     - slice, ``func``
     - TT
     - +273.2
     - +273.1
     - +31.3
     - +30.4
     - +30.4
   * - ECO
     - slice, ``func``
     - FF
     - +345.5
     - +345.5
     - +17.9
     - +17.6
     - +17.6
   * - ECO
     - slice, ``shift``
     - SS
     - +8,851.6
     - +8,851.6
     - +48.3
     - +47.9
     - +48.0
   * - ECO
     - slice, ``shift``
     - TT
     - +9,097.2
     - +9,097.1
     - +31.3
     - +30.4
     - +30.4
   * - ECO
     - slice, ``shift``
     - FF
     - +9,169.5
     - +9,169.5
     - +17.9
     - +17.6
     - +17.6
   * - ECO
     - top, ``func``
     - SS
     - +37.3
     - +37.2
     - +39.3
     - +41.2
     - +41.2
   * - ECO
     - top, ``func``
     - TT
     - +202.7
     - +202.8
     - +27.7
     - +26.1
     - +26.1
   * - ECO
     - top, ``func``
     - FF
     - +293.2
     - +293.2
     - +15.6
     - +11.4
     - +11.4
   * - ECO
     - top, ``shift``
     - SS
     - +889.4
     - +889.3
     - +39.3
     - +41.2
     - +41.2
   * - ECO
     - top, ``shift``
     - TT
     - +977.2
     - +977.1
     - +27.7
     - +26.1
     - +26.1
   * - ECO
     - top, ``shift``
     - FF
     - +1,022.7
     - +1,022.7
     - +15.6
     - +11.4
     - +11.4

No read-back is more than 0.2 ps better than sign-off (the base slice's setup at FF, in
both modes), so the views carry no added margin. The base top's ``func`` setup at TT reads
3.0 ps below sign-off's, which errs on the safe side.

``make check-handoff-signoff-fails`` first passes an unchanged copy of the base slice's
figures, then fails each of three changed copies for its own reason::

   the lower case fails: base atu_slice func FF: read-back hold 17.6 ps is 2.0 ps better than sign-off's 15.6 ps
   the missing case fails: .../missing/signoff/atu_slice/report.json: no setup_slack_shift_TT_ns
   the unparsed case fails: .../unparsed/readback/base/atu_slice_func_slow.txt: no single read-back line with setup and hold WNS

``make check-handoff-source-fails`` stops the hand-off once with an empty sign-off folder
(``missing sign-off parasitics .../atu_slice/parasitics/SS.spef``) and once with a record
whose slice DEF hash was changed. ``make check-handoff-fails`` still fails its four bad SDC
copies.

Not checked
-----------

The comparison covers the flat read-back of each level, not the Liberty models arc by arc.
Sign-off times the top with the slice's views in ``build/atu_slice`` and
``build/atu_slice_eco``, which the layout flow writes from its own SPEF, whereas the top's
read-back and its hand-off model take the slice's hand-off Liberty, now on sign-off's
extraction. The two slice models differ (the input capacitance of ``sret_data[22]`` at FF
is 5.38 fF in the hand-off model and 5.81 fF in the flow's), and the top's read-back still
agrees with sign-off to 0.1 ps.

The read-back of either top finds 27 drivers without parasitics, against 11 with the
layout flow's SPEF. The 16 added are the unread ports ``req_addr`` bits 1:0 of the eight
lanes, which have no wire in sign-off's extraction. The slices find 3 with either SPEF.
