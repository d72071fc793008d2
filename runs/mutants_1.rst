Mutant survivors and the window stress tests
============================================

The first mutant runs (atu_top at commit 40afdf1, atu_slice in run slice_signoff_2)
caught 23 of 30 and 13 of 20 mutants at the top and 19 of 30 and 13 of 20 at the slice,
against 26 of 30 and 14 of 20. Most survivors sat in the sort window: allocation of
entries 11 to 23, the ``older_same`` matrix and its clear, the members of an issuing
group, and the load wait counter. The bench reached every line and branch, but it never
held a slice's window full long enough for those entries to decide an order.

The testbench got a window stress phase at the end of the determinism, spacing and both
random runs: two banks at a time take 160 one-bank beats each, mixing groups split by a
load or store, writers followed by loads, and whole quads that lock leaders and their
followers onto the top entries, so every window reaches its 24 entries. fp_corners gained
cancelling pairs on leaves 2 and 3 with every position of the leading one, with and
without a borrow, on every bank. The runs take 11.7 s together in Verilator.

.. list-table::
   :header-rows: 1

   * - level
     - before (all, control)
     - after (all, control)
     - bar
   * - atu_top
     - 23/30, 13/20
     - 29/30, 18/20
     - 26/30, 14/20
   * - atu_slice
     - 19/30, 13/20
     - 26/30, 18/20
     - 26/30, 14/20

The slice's "all" figure is exactly at its bar, so a change of the draw can put it
under. Survivors that remain, with what was found by reasoning or simulation:

* top 6, ``u_slice3.u_in.in_leaf[1]`` inverted: swaps leaves 0 and 2, and 1 and 3, so the
  tree adds (l2+l3)+(l0+l1); the adder is commutative, and 200,000 pairs on a model of the
  RTL adder gave no difference. Equivalent.
* top 97, ``in_blocked`` stuck at 1: every request goes through the window, which makes
  the conflict-free load latency 7 instead of 6. The specification bounds it at 8, so the
  bench does not fail it. This is a weakness of the latency check.
* top 99 and slice 96, the load wait constant: a load behind a writer issues one cycle
  later; no result changes.
* slice 92, ``|pending_hit`` stuck at 1: the input register always waits, a timing change.
* slice 4, the record's valid reset: idle cycles clear the record before any group reads
  it, so no output changes.
* slice 24, a read enable of macro 5 stuck on: extra reads whose data nobody uses.
* slice 14 and 27, an overflow term of the rounding and a bit of the alignment clamp in
  the FP adders: not reached by the vectors; open.
