Mutant survivors of the ECO revision
====================================

The mutant runs of release_1 left four survivors at the top's ECO revision and two at the
slice's, against the frozen RTL. Two of them change only timing at the ports, one shows
only when the slots of a beat differ in one age bit, one needs a quad group whose last
leaf lands below an earlier leaf in the sort window, and two change no output at all.
The third mutant runs (``signoff run ... --only mutants``, 2 threads each) took the new
testbench against the same RTL, so the draw is the one of release_1, mutant for mutant.
Each configuration now catches 29 of 30 and 20 of 20. The one survivor left at each is
proved equivalent below, by a script in ``tests/formal/``.

.. list-table::
   :header-rows: 1

   * - configuration
     - release_1 (all, control)
     - mutants_3 (all, control)
     - bar
   * - atu_slice
     - 29/30, 20/20
     - 29/30, 20/20
     - 26/30, 14/20
   * - atu_top
     - 29/30, 20/20
     - 29/30, 20/20
     - 26/30, 14/20
   * - atu_slice_eco
     - 28/30, 20/20
     - 29/30, 20/20
     - 26/30, 14/20
   * - atu_top_eco
     - 27/30, 19/20
     - 29/30, 20/20
     - 26/30, 14/20

The report lines, with the paths to the ECO sources shortened to ``build/eco/src``::

    atu_slice      PASS  mutants      2 of 2 items passed, 392 s
                   all:     96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
                   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
                   note: survivor 4 (all): rtl/slice/atu_accumulate.sv:52: 'history_valid[k] <= 1'b0'
                   stuck at 0, in the logic of u_accumulate.history_valid
    atu_top        PASS  mutants      2 of 2 items passed, 950 s
                   all:     96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
                   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
                   note: survivor 6 (all): rtl/slice/atu_slice_in.sv:32: u_slice3.u_in.in_leaf[1]
                   inverted (Yosys's $dff, pin Q, bit 1 of 2)
    atu_slice_eco  PASS  mutants      2 of 2 items passed, 379 s
                   all:     96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
                   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
                   note: survivor 4 (all): build/eco/src/rtl/slice/atu_accumulate.sv:52:
                   'history_valid[k] <= 1'b0' stuck at 0, in the logic of u_accumulate.history_valid
    atu_top_eco    PASS  mutants      2 of 2 items passed, 944 s
                   all:     96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
                   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
                   note: survivor 7 (all): build/eco/src/rtl/slice/atu_slice_in.sv:32:
                   u_slice3.u_in.in_leaf[1] inverted (Yosys's $dff, pin Q, bit 1 of 2)

Causes and fixes
----------------

**Top ECO 24, the first-add flag of a later beat.** The mutant keeps
``fresh_same[b] & banks_seen[s]`` at 0 for one slice and beat slot, so a later beat of an
instruction still marks its first add to a bank that an earlier beat of the instruction
reached, and the add waits for four credits. ``credit_stall`` and ``credit_marks`` only
probed bank 0. ``credit_probe`` now takes the bank and can put the probe in the third
beat of its instruction instead of the fourth. With the port held by the stalled beats
before it, the fourth beat lands in beat slot 1 and the third in slot 0. At the end of
``credit_stall`` the probe goes through all eight banks in both slots, once as the first
add of its instruction to the bank and once after an earlier add there. The first must
take at least three cycles longer than the later one under the four-credit rule, and
exactly as long under the base rule. On the design the later probe takes 166 cycles (126
in the third beat) and the first 177 (137) on every bank. All 16 places of the mutant
fail, for example "bank 4, probe in beat 2: first add 137 cycles, later add 137
(four-credit rule)". The sweep runs in ``revision``, which calls ``credit_stall``.

**Top ECO 23, age bit 1.** ``age_ones[1]`` stuck at 0 loses the age mismatch of a beat
whose slots differ in bit 1 alone. The only mismatched beat of the testbench had a slot
17 above the others, which differs in bit 0 as well. ``break_age`` can now invert chosen
bits of one slot's age instead, and ``ring`` sends six beats whose last slot differs in
one age bit each, bits 0 to 5, and reads ``age_mismatch`` set (status bits [3:2] = 10)
after each and clears it. Caught in ``ring`` ("status flags 00, expected 10").

**Top ECO 99, load wait of window entry 22.** The mutant sits in the wait that a load in
entry 22 of slice 4 takes when a writer of its word issues from the window, and makes it
9 cycles instead of 8. Under the four-credit rule each beat of the loads run's add chains
is an instruction of its own and waits for four credits, and the chains no longer bring
a waiting load up to entry 22. ``loads`` now also sends chains of 28 to 42 add beats cut
into instructions of four beats, where only the first beat of an instruction waits, with
a load beat behind each. The return edge is checked against W+13+3n of "ATU interface"
(section "Load return") and holds on the design for every length, also where the later
chains are accepted a few cycles late. Caught in ``loads`` ("load beat 42 cycles behind
36 add beats in instructions of four seen returning at 122, not 121").

**Slice ECO 0, group membership.** ``grant[s] && older_same[s][i]`` stuck at 0 for
s = 11 and i = 12 leaves out a follower in entry 12 when its leader issues from entry 11.
A leader only lands below its follower when a lower entry is freed between the two. In
the base the run ``random`` with seed 7 places that pair, and the ECO's list runs
``revision`` in its place. ``store_add`` now ends with ``window_turns``. A chain of
one-add beats on one word of every bank comes at full rate and then one beat every three
cycles, as fast as the chain issues, so each freed entry is taken again at once and the
oldest add moves up through the occupied entries. A quad then puts its first leaf on the
lowest free entry, a load of another word on the next and its last leaf on the entry
that the oldest add has just left. The 126 cases take blocks of 4 to 15 occupied entries
with every position of the oldest add, and over the whole run slice 0 sees 90 of the 276
pairs of a leader below its follower, 11 below 12 among them. Caught in ``store_add`` (a
wrong load of a chain's word).

Equivalent mutants
------------------

**Top 6 and top ECO 7, leaf bit 1 of slice 3.** Inverting ``in_leaf[1]`` at the input
register swaps leaves 0 and 2, and 1 and 3, of every add. The present bits and the operands move
together, the group and credit logic does not look at the leaf number, and the quad tree
then forms (l2+l3)+(l0+l1). With the signed-zero change an absent leaf enters as -0 on
either side. ``tests/formal/quad_swap.ys`` compares the quad tree with a copy whose leaves
are permuted this way, for every operand and pattern of present leaves, in both
revisions, from the fifth cycle on (yosys SAT, 30 s), and proves them equal. For the base
this repeats what ``fp_commute.ys`` gave in mutants_2, now on the tree itself.

**Slice 4 and slice ECO 4, the record's lost clear.** The mutant keeps position 0 of the
accumulate record through a reset. Every other position is cleared, so after the reset
only that one valid bit can differ, and it moves up one position an edge until it leaves
the record five edges later. The record is only read by an add group in stage one of the
accumulate loop. ``tests/formal/record_reset.sby`` marks the positions that can differ
(set at position 0 by every reset edge, shifted with the record) and proves by
k-induction, from any state of the slice with the register files cut out, that no add
group is in stage one while any position is marked. It holds in both revisions (sby,
about 10 s). The earliest group after a reset reaches stage one six edges after it, so
the bit would have to stay two more positions for a group to see it. A test cannot catch
this mutant, and sign-off's own proof starts from zeros, where the bit is already clear.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - credit probe on every bank and slot
     - ``fresh_same[b] & banks_seen[s]`` forced to 0 for each of the 16 slices and slots,
       by hand in a copy of the ECO RTL
     - all 16 fail ``credit_stall``, the later probe as slow as the first
   * - ages differing in one bit
     - ``age_ones[1]`` forced to 0 in a copy of the ECO RTL
     - ``ring`` fails, "status flags 00, expected 10"
   * - loads behind chains of four-beat instructions
     - load wait of entry 22 of slice 4 set to 9 in a copy of the ECO RTL
     - ``loads`` fails, return one cycle late
   * - ``window_turns``
     - the member term of entries 11 and 12 of slice 0 forced to 0 in a copy of the ECO
       RTL
     - ``store_add`` fails on a load of a chain word
   * - ``quad_swap.ys``
     - present bits swapped as 0-1, 2-3 while the operands swap as 0-2, 1-3, and a tree
       of (l0+l2)+(l1+l3)
     - SAT finds a counterexample for each, on the base tree, where the script stops
   * - ``record_reset.sby``
     - seven marked positions instead of five (``-G SUSPECT_DEPTH=7``)
     - base case and induction fail, six positions still pass

The mutants of the sign-off runs above fail the same tests (column run of
``mutants/mutants.csv``).

Bench, coverage and what is open
--------------------------------

Sign-off's bench and coverage checks pass at all four configurations with the new
testbench, lines and branches at 100% (``signoff run ... --only bench,coverage``). The
twelve runs of each configuration take 8.0 s (atu_slice), 8.3 s (atu_top), 8.5 s
(atu_slice_eco) and 8.2 s (atu_top_eco) together in sign-off's Verilator build. The
longest is still ``determinism`` at 16,172 cycles, under the watchdog of 30,000.
``store_add`` grows from 860 to 9,796 cycles, ``loads`` from 5,871 to 8,034, ``ring`` from
2,485 to 3,149 and ``revision`` from 2,258 to 11,221. ``make bench`` passes all fifteen
runs of the base in 12.3 s (Verilator) and 23.9 s (simulator), and ``make eco-bench`` all
fifteen of the ECO revision in 11.4 s and 23.9 s.

The two equivalent mutants stay survivors in sign-off's count, since its own proof gives
up on them. ``make check-proofs`` runs the three proofs of ``tests/formal/`` (the adder's
operand order, the leaf swap and the record's clear) on both revisions, about 20 s, and is one of
the own checks of ``make signoff``; it fails on a failed or undecided proof. The bad inputs of
the table above were given to the proofs by hand, in copies of the scripts; no make target
repeats them. The credit sweep runs in ``make bench`` through ``credit_stall``.
