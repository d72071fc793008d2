Credit marks in beats with mixed ops
====================================

The credit change's specification holds an instruction's first add to each bank for four
credits. As built (``eco/credit.patch``), the mark falls on the first request of an
add-carrying beat to each bank, and in a beat with mixed ops that can be a load or store.
This run measures what that costs, and looks again for the head-of-line stall that the change
was asked to remove. The RTL and the patches were not changed.

Test ``credit_mixed`` (``tb/atu_tb_credit_mixed.svh``) runs 96 instructions of one to four
beats whose quads fall on banks 0 and 1, mostly on one hot word a bank, so both sort windows
fill and the credit counters run low. Two quads in five put a load or store ahead of three
adds to the same word, and the rest are whole add quads, loads and stores, or loose
requests. A last beat loads every word of the pool, and the figure is the cycles from the
first beat's acceptance to that beat's return. Every load is checked by the scoreboard,
and the test prints how many requests each rule would hold::

   credit mixed: 96 instructions, 229 beats, marks on the same request 45, built rule only 132, first add only 120
   credit mixed: 1209 cycles to the last acceptance, 1278 to the last return, 13.31 per instruction (four-credit rule)

It ran on three builds made from copies of the sources: the base, the ECO revision as
built, and a reference that applies ``runs/credit_mixed/first_add.patch`` on the ECO
sources. The patch is for measurement only and is not part of the design. It marks each
add at acceptance when no earlier add of its instruction went to its bank, keeps the mark
in the entry and makes the arbiter hold a marked entry for four credits, as the first form
of the change did (run record eco_top_1). All 36 runs passed.

.. list-table:: Cycles to the last return, Verilator
   :header-rows: 1

   * - seed
     - base
     - ECO as built
     - reference
     - ECO - base
     - ECO - reference
   * - 1
     - 1276
     - 1278
     - 1277
     - +2
     - +1
   * - 2
     - 1387
     - 1387
     - 1387
     - 0
     - 0
   * - 3
     - 1252
     - 1255
     - 1254
     - +3
     - +1
   * - 4
     - 1506
     - 1506
     - 1506
     - 0
     - 0
   * - 5
     - 1431
     - 1436
     - 1437
     - +5
     - -1
   * - 6
     - 1687
     - 1687
     - 1688
     - 0
     - -1
   * - 7
     - 1410
     - 1410
     - 1410
     - 0
     - 0
   * - 8
     - 1483
     - 1483
     - 1483
     - 0
     - 0
   * - 9
     - 1534
     - 1541
     - 1534
     - +7
     - +7
   * - 10
     - 1404
     - 1405
     - 1404
     - +1
     - +1
   * - 11
     - 1386
     - 1389
     - 1390
     - +3
     - -1
   * - 12
     - 1419
     - 1417
     - 1417
     - -2
     - 0
   * - all
     - 17,175
     - 17,194
     - 17,187
     - +19
     - +7

Per instruction that is 14.909 cycles in the base, 14.925 in the ECO and 14.919 in the
reference. The cycles to the last acceptance give 16,582, 16,613 and 16,603. Over the 12
seeds the ECO holds 630 requests that the reference holds as well, 1,449 that the reference
sends on one credit, and sends 1,346 on one credit that the reference holds (2,921 beats).
The difference in marks is large and the difference in cycles is not. A counter falls
below four only when at least 21 requests of the slice are in the window or on their way,
most of them waiting on the hot word, and holding one more request until three more credits
are back then costs the slice nothing it could have issued. A counter inside the arbiter,
added to a copy of the bench (``runs/credit_mixed/wait_monitor.svh``), found the four-credit
rule holding a slice's head request in 37, 58 and 49 cycles of seeds 1 to 3 in the ECO,
and in 48, 72 and 52 in the reference. The 36 search cases below timed alike in the ECO
and in the reference.

The stall
---------

Test ``credit_stall`` gives 177 cycles for both probes in the base, and 180 and 177 in the
ECO and in the reference. A trace of slice 0 in its first probe shows why. The stores and
loads of W fill the window by cycle 29, and from then on a credit comes back as each of
them issues, two about every ten cycles. The base sends the quad's leaves at 165, 166, 175
and 176, each with a returned credit. Its window then holds all 24 entries, one to three of
them followers, but followers never block an entry and the older stores and loads go on
issuing. The ECO waits for the counter to reach four at 175 and sends the leaves from 176
to 179. The leader needs the same fourth credit in both, so the ECO is three cycles later.

A search for a case in which the base stalls used ``runs/credit_mixed/stall_search.svh``,
36 directed cases on bank 0: three fills (stores and loads of one word alternating, eight
add groups on one word, loads behind one store), six probes (a whole quad, a quad split
over two words, two quads, a quad at the start of the instruction, a quad with loads to
four other banks in its beat, a lone add) and each with and without an earlier add of the
instruction to the bank. The base was never slower. The ECO took 3 more cycles to accept
the next instruction after a quad and 11 after a lone add on the first fill, and the same
on the other two, whose windows do not fill. The load behind the probe returned at the
same cycle in both revisions in every case. A stall needs an open group's followers to
keep entries that the requests ahead of its leader need, and a slice has at most three
followers open, so that takes a window of three entries. The only gains of the ECO seen
were second order, in random traffic (seed 12 above, 2 cycles).

How to repeat
-------------

From the repository root::

   OUT=build/credit_mixed runs/credit_mixed/run.sh
   OUT=build/credit_mixed runs/credit_mixed/search.sh base_24 eco_24 ref_24

``run.sh`` copies ``rtl``, ``tb``, ``designs`` and ``tests``, applies the ECO patches and the
reference patch, builds the three benches with ``make bench-verilator`` and prints the
table (``SEEDS`` picks the seeds). ``search.sh`` builds copies with the search test, the
wait counter and the window depth of each argument. Each build takes about 5 minutes on 4
threads, and one run of ``credit_mixed`` about 0.2 s.

Not checked
-----------

* Only Verilator ran the test. It is not in the sign-off run lists.
* The counts of held requests come from the test's own reading of the two rules, and the
  four-credit wait counter reads arbiter signals, so neither runs on a netlist.
* Only banks 0 and 1 carry the traffic, and only a window depth of 24 was timed.
* No bad input was given to ``credit_mixed`` to see it fail. Its result checks are the
  scoreboard's, which the other tests exercise.
