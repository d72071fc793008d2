Mutant survivors answered with new tests
========================================

The second mutant runs (``signoff run ... --only mutants``, 4 threads) took the
testbench of commit 95f5a08 against the frozen RTL. The draw is the same as in the
first runs (mutants_1), mutant for mutant, since neither the RTL nor the seed changed.
At the slice 29 of 30 and 20 of 20 are now caught, and at the top 29 of 30 and 20 of
20. The one survivor at each level can't change an output, for the reasons below.

.. list-table::
   :header-rows: 1

   * - level
     - mutants_1 (all, control)
     - mutants_2 (all, control)
     - bar
   * - atu_slice
     - 26/30, 18/20
     - 29/30, 20/20
     - 26/30, 14/20
   * - atu_top
     - 29/30, 18/20
     - 29/30, 20/20
     - 26/30, 14/20

The report lines::

    atu_slice  PASS  mutants      2 of 2 items passed, 207 s
               all:     96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
               control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
               note: survivor 4 (all): rtl/slice/atu_accumulate.sv:52: 'history_valid[k] <= 1'b0'
               stuck at 0, in the logic of u_accumulate.history_valid
    atu_top    PASS  mutants      2 of 2 items passed, 568 s
               all:     96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
               control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
               note: survivor 6 (all): rtl/slice/atu_slice_in.sv:32: u_slice3.u_in.in_leaf[1]
               inverted (Yosys's $dff, pin Q, bit 1 of 2)

Causes and fixes
----------------

**Slice 14 and 27, FP adders.** Mutant 14 drops the overflow term of the rounding in
the leaf-pair adder of leaves 2 and 3, and mutant 27 clears bit 3 of the clamped
shift where the sticky bit is formed in the quad adder. The unit testbench already
fails both when they are made by hand in the package, since its pairs reach the one
adder function, but fp_corners never put an overflowing pair on leaves 2 and 3, nor a
pair whose sticky alone decides the rounding into the quad adder. The pairs of
``tests/cases/fp_reach.py`` take mantissas of all ones that round into the next
exponent, up to the largest finite value and into infinity, exponent differences
around the clamp (the shift is clamped to 31 from a difference of 32 on, when any of
bits 7 to 5 is set) and at each clamped bit (64, 128 and more), and a guard bit with
sticky bits below it for every difference from 1 to 33. fp_corners sends 412 of them
(differences 30 to 33, and the highest and lowest sticky position) through all four
adders of every bank: leaves 0 and 1, leaves 2 and 3, the quad adder from leaves 0 and
2 or 1 and 3, and the accumulate adder. That is 1,648 cases in 980 more beats. The
unit testbench takes all 7,480 of them, with differences 24 to 35 and every sticky
position. Both take their expected sums from the reference model, and both mutants
now fail fp_corners.

**Top 97, slice 92, conflict-free latency.** A slice that takes every request through
its window (97) or whose input register always waits (92) returns a conflict-free load
after 7 cycles. The interface document now states the 6 cycles that this block gives,
and the testbench checks every conflict-free load beat at exactly 6. Both are caught
(97 first by core_reset, whose first load after the release is timed).

**Top 99, slice 96, load wait constant.** A load behind a writer of its word issued
one cycle later. The interface document now gives the return edge of a load beat
behind a store beat (W+16) or behind a chain of n add beats (W+13+3n) on idle banks,
and the loads run checks loads behind a store, an add and two adds after 0 to 11 idle
cycles, and behind chains of 3 to 35 adds. Mutant 99 sits in the wait of one window
entry only (entry 22 of slice 4), so the chains are long enough for the waiting load
to land in each of the entries 0 to 22. Both are caught by loads.

**Slice 24, a read enable stuck on.** Macro 5 of each bank read whenever its bank
read. The register file's simulation model (``tb/models/fakeregfile_128x64.sv``) now
notes every read and write in a package that the testbench enables after its first
reset, and the testbench fails when two macros of one bank read, or two write, at the
same edge, which one issue per cycle rules out. Each macro finds its bank from its
instance path, which the mutated netlists keep. A checker was first bound into the
macros from the testbench, but sign-off's design check refuses that
(``fail bench/inside: ... bind fakeregfile_128x64``), so the check sits in the model,
which a testbench may feed and read through a package.

Survivors
---------

**Slice 4, the record's valid reset.** The mutant keeps position 0 of the accumulate
record from clearing during a reset, so it holds whatever it had. Every other position,
the issue registers and the write pipeline clear as usual. At the first edge X with
the reset released, position 0 takes the (cleared) write valid and the held bit moves
on, one position an edge, and leaves the record at X+4. The record is only read by a
group in stage one, and the earliest group after the release reaches the slice input
register at X, issues at X+1 and is in stage one between X+5 and X+6. No group reads
the held bit, and groups in flight at the reset never write. It is taken as
unobservable at the ports. Sign-off's proof starts from zeros, where the bit is
already clear, and did not finish in its minute.

**Top 6, the leaf swap of slice 3.** Inverting ``in_leaf[1]`` of slice 3's input
register swaps leaves 0 and 2, and 1 and 3, so its tree forms (l2+l3)+(l0+l1). The
present bits move with the data and the credit count is the same, so only the order of
the quad adder's operands changes. ``tests/formal/fp_commute.ys`` proves that the
adder's sum is the same for (a, b) and (b, a) over every pair of inputs (yosys SAT, 15
s), so this mutant is equivalent.

Checks seen to fail
-------------------

Every new check was run once on a design that should fail it, in the mutant harness
that sign-off builds (its mutated netlist with the new bench) or on a copy of the RTL
with the change made by hand, both outside the repository.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - fp_corners, new pairs
     - slice mutants 14 and 27
     - 16 and 3 wrong loads (e.g. 0x7FC00000 for 0x7F800000)
   * - unit testbench, new pairs
     - overflow term and shift bit 3 forced in the package
     - fails, among others on 0x7F7FFFFF + 0x7F7FFFFF and 0x3F000000 + 0xB2C00000
   * - conflict-free latency of 6
     - slice mutant 92, top mutant 97
     - "returned after 7 cycles, not 6" (over 500 times in loads)
   * - return edges behind writers
     - slice mutant 96, and the load wait set to 9 in one entry at a time
     - "seen returning at 21, not 19"; entries 0 to 22 each fail, entry 23 does not
   * - macro port check
     - slice mutant 24
     - "g_macro[0] ... and g_macro[5] ... both read at one edge" in loads and workload
   * - adder commutativity proof
     - the zero sign taken from operand a alone
     - SAT finds a counterexample

Bench, coverage and what is open
--------------------------------

The twelve runs take about 10 s together in Verilator and 19 s in the simulator
(``make bench``), and the unit testbench passes in both with
207,888 pairs and 260,012 accumulate groups. Sign-off's lock, design, bench and
coverage checks pass at both levels on this testbench.

Entry 23 of a window is never taken by a waiting load in the loads run, so a fault in
the load wait of that entry alone would still pass. The chains fill the window only to
entry 22 before the top's credits hold the beats back.
