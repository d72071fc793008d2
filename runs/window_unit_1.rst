Sort window unit testbench
==========================

The sort window keeps one age bit for each pair of its 24 entries a < b, set when a is the
older (``age_order[pair(a, b)]`` in ``rtl/slice/atu_sort_window.sv``). Each cycle it grants
the eligible entry that no other eligible entry is older than. Sign-off's mutant test of the
clock-gated window left two survivors in these bits. At the top, slice 5's
``age_order[155]`` (pair 7, 23) held at 0 makes entry 23 always the older of the two. In the
ECO slice, the next value of the bit of pair (13, 15) held at 1 makes entry 13 always the
older. The full testbench never has both entries of such a pair eligible with no older entry
eligible, so the issue order does not change and both mutants pass.

The ECO patches (``eco/signed_zero.patch``, ``eco/credit.patch``, ``eco/bench.patch``) do
not touch the sort window, so the ECO slice has the base's ``atu_sort_window.sv`` and one
unit testbench covers both revisions.

Testbench
---------

``tb/unit/atu_sort_window_unit_tb.sv`` (file list ``tb/unit/atu_sort_window_unit.f``)
drives the window's ports directly with ``scan_en`` low. The pending writer stages hold the
window's own stores and groups as the slice's op pipeline does, and the testbench adds
writers of its own on the busy words in the stages left free, so loads wait up to eight
cycles and groups up to two. The traffic runs in 500 blocks of 200 cycles with the seed
given as ``+seed`` (``UNIT_BENCH_SEED``, 1 unless set):

.. list-table::
   :header-rows: 1

   * - block
     - share
     - traffic
   * - fill
     - 5 in 10, and the first three
     - one to three words, 45 to 65% loads, 25 to 40% stores, the rest groups of one to
       four leaves, a request every cycle, added writers in 70 to 100% of cycles
   * - random
     - 3 in 10
     - two to eight words, 30 to 60% loads, 10 to 30% stores, requests in 60 to 100% of
       cycles, added writers in up to 60%
   * - drain
     - 2 in 10
     - requests in up to 20% of cycles, no added writers

A request is sent only while the window has a free entry, because the window itself has no
stall. In the fill blocks loads queue behind stores of their word and stores behind loads,
so the window fills to all 24 entries and refills the entry freed by each issue with a
younger request. This is what puts younger requests at lower indices.

At every rising edge the testbench reads ``valid``, ``allocate``, ``eligible`` and
``grant`` inside the window. Its own age model gives each allocation the next number of a
counter, and the grant must be exactly the eligible entry with the lowest number, or none
when no entry is eligible. A wrong grant is an ``$error`` that names the pair the window
judged wrongly, the granted entry or else the eligible entry that the window held older than
the oldest. The run stops after 20 of them. Each cycle with an eligible entry also counts,
for the oldest eligible entry and each other eligible entry, a decision of their pair with
that entry the older.

The run fails on a wrong grant, on any of the 276 pairs that was not decided with each of
its entries the older at least once, on a request into a full window and on a window not
empty 500 cycles after the traffic ends. The bar is all 276 pairs rather than only (7, 23)
and (13, 15). Any of the 276 bits held at either value is the same fault as the two
survivors, and another draw of mutants can fall on any of them. The traffic reaches every
pair in both directions at least 11 times in each of 30 seeds, so the full bar costs no run
time.

Results
-------

``make window-unit-bench`` at commit 5094b36 passed in Verilator and in the simulator, seed
1, in 12 s with the Verilator build (0.4 s and 0.7 s for the runs).

.. list-table::
   :header-rows: 1

   * - figure
     - Verilator
     - simulator
   * - cycles
     - 100,046
     - 100,001
   * - cycles with a grant checked
     - 44,740
     - 41,014
   * - with two or more eligible
     - 24,228
     - 21,065
   * - most entries eligible at once
     - 16
     - 17
   * - mean occupancy (of 24)
     - 12.3
     - 11.4
   * - cycles with the window full
     - 12,424
     - 12,087
   * - pairs decided both ways
     - 276 of 276
     - 276 of 276
   * - fewest decisions of a pair one way
     - 20, (22, 23) with 23 older
     - 17, (18, 21) with 21 older
   * - pair (7, 23): 7 older, 23 older
     - 53, 43
     - 39, 53
   * - pair (13, 15): 13 older, 15 older
     - 97, 47
     - 101, 65

Seeds 1 to 30 in Verilator and 1 to 10 in the simulator all passed, with a mean occupancy
of 10.5 to 12.3 and at least 11 (Verilator) and 14 (simulator) decisions of every pair
each way.

Mutants
-------

``tests/mutants/age_7_23.patch`` adds two lines after the age order loop that hold
``older[23][7]`` at 0 and ``older[7][23]`` at 1, which is ``age_order[155]`` held at 0 for
its only reader. ``tests/mutants/age_13_15.patch`` lets the age row write 1 into the bit of
pair (13, 15) at every edge of its row clock. ``make window-unit-bench-fails`` copies the
window to ``build/unit/window/MUTANT/``, applies the patch and runs the testbench on the
copy in both simulators. Each run must exit nonzero with its first error on the pair that
its patch names. Both mutants were caught in both simulators, Verilator's first lines
being::

   [3358000] %Error: atu_sort_window_unit_tb.sv:187: Assertion failed in atu_sort_window_unit_tb.unnamedblk4.unnamedblk6:
   cycle 3354: grant 100000000000000000000000, oldest eligible entry 7, pair (7, 23), 7 older misjudged

   [3634000] %Error: atu_sort_window_unit_tb.sv:187: Assertion failed in atu_sort_window_unit_tb.unnamedblk4.unnamedblk6:
   cycle 3630: grant 000000000000000000000000, oldest eligible entry 15, pair (13, 15), 15 older misjudged

The simulator stopped at the same line, at cycle 5302 with no grant and entry 7 the oldest
eligible, and at cycle 4743 with no grant and entry 15 the oldest eligible. In a cycle with
no grant, three eligible entries each count another of them as older. The same target runs 5
blocks on the design, which must fail on undecided pairs. It did, first on pair (0, 1) in
Verilator and on pair (0, 6) in the simulator.

Not checked
-----------

The testbench checks the grant alone. The issue outputs, the members taken with a group,
the wait counts and the credits are not compared with a model, and eligibility is read from
the window rather than worked out, so a fault that changes which entries are eligible is not
caught here. Both simulators warn that ``age_order`` and the entry fields are written from
one ``always_ff`` block per entry, which the entry clocks require. The targets are not part
of ``make ci``, and sign-off's mutant test still runs the full testbench only, so the two
survivors are caught by this testbench and not by sign-off.
