========================
Slice micro-architecture
========================

A slice serves one bank of the ATU: 2,048 FP32 words held in eight 128x64
register files. It takes at most one request per cycle from the top's request
crossbar, keeps it in a 16-entry sort window until its word is free, and
issues one load, store or complete quad group per cycle. Loads return their
data with their tag on ``sret_``. Atomic adds return nothing. Their quad group
is summed by the quad tree, and the accumulate loop adds that sum to the word
and writes the result back. The top places eight copies, slice ``s`` serving
bank ``s``.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Job
   * - ``atu_slice``
     - Top of the partition: op pipeline, data line, load return and write
       port
   * - ``atu_slice_in``
     - Input register of the ``sreq_`` bus
   * - ``atu_sort_window``
     - Window entries, dependence vectors, age order, issue select, issue
       register and credit return
   * - ``atu_quad_tree``
     - Three ``atu_fp_add`` in the shape (a+b)+(c+d), absent leaves as +0
   * - ``atu_accumulate``
     - Accumulate loop with the bypass of writes that a group's read missed
   * - ``atu_bank``
     - Eight ``atu_sram_128x64``, address decode, write mask and read
       multiplexer

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's registered core reset, active low, synchronous
   * - ``sreq_valid``
     - in
     - 1
     - a request from the crossbar register
   * - ``sreq_op``
     - in
     - 2
     - 0 load, 1 store, 2 add
   * - ``sreq_word``
     - in
     - 11
     - word in the bank (byte address bits [15:5])
   * - ``sreq_data``
     - in
     - 32
     - store data or add operand
   * - ``sreq_tag``
     - in
     - 6
     - load tag, returned on ``sret_tag``
   * - ``sreq_leaf``
     - in
     - 2
     - leaf of an add in its quad (lane bits [1:0])
   * - ``sreq_last``
     - in
     - 1
     - this add is the highest leaf of its group
   * - ``sret_valid``
     - out
     - 1
     - load data on ``sret_data`` and ``sret_tag``
   * - ``sret_data``
     - out
     - 32
     - load data
   * - ``sret_tag``
     - out
     - 6
     - the load's ``sreq_tag``
   * - ``sret_credit``
     - out
     - 3
     - window entries freed in the previous cycle, 0 to 4
   * - ``scan_en``
     - in
     - 1
     - opens every clock gate in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains, stitched after synthesis (``scan_out`` is 0 in the RTL)

Every output but ``scan_out`` comes straight from a flop.

Pipeline
========

Edges are counted from the issue edge E. The window selects the operation in the
cycle that starts at E, from a window entry or from the slice input register,
so a request that finds nothing in its way issues in the cycle right after it
reached the input register. Every operation may read its macro at E+1 and
write it at E+9. Loads only read, stores only write, and
add groups do both. Each row of the table below names what that edge
loads.

.. list-table:: Edges after issue
   :header-rows: 1
   :widths: 8 26 26 40

   * - Edge
     - Load
     - Store
     - Add group
   * - E
     - input register, when it issues at once
     - same
     - input register, when the last leaf issues at once
   * - E+1
     - macro read, issue register
     - issue register (data as operand 0)
     - macro read, issue register holds the leaves
   * - E+2
     - ``sret_valid``, ``sret_data``, ``sret_tag``
     - data line
     - memory word in the data line, first stage of the pair adders
   * - E+3
     -
     - data line
     - pair sums
   * - E+4
     -
     - data line
     - first stage of the quad adder
   * - E+5
     -
     - data line
     - quad sum and memory word at the accumulate input
   * - E+6
     -
     - data line
     - accumulate stage one (operand select and alignment)
   * - E+7
     -
     - data line
     - accumulate stage two (significand add)
   * - E+8
     -
     - data line, on the write port
     - result register, on the write port
   * - E+9
     -
     - macro write
     - macro write

For a conflict-free load E is edge 2 of the load's life (acceptance at 0,
crossbar register at 1), so it reads at 3 and ``sret_valid`` rises at 4, as
the specification requires. The write lands at E+9 because the result
register is loaded at E+8 and drives the write port in the following cycle.
Stores use the same edge to keep one write per issue slot.

.. list-table:: Pipeline registers
   :header-rows: 1
   :widths: 28 12 60

   * - Register
     - Loaded at
     - Holds
   * - ``u_in``
     - E
     - the request
   * - issue register (``u_window``)
     - E+1
     - kind, word, tag, present leaves and four 32-bit operands
   * - ``stage_writer``, ``stage_store``, ``stage_word``
     - E+2 to E+8
     - the op pipeline, which gives the accumulate its word at E+5, the
       write port its word at E+8, and the window its pending writers
   * - ``line_data``
     - E+2 to E+8
     - read data of a load or group, or store data
   * - ``sret_valid``, ``sret_tag``
     - E+2
     - load return (``sret_data`` is ``line_data`` at E+2)

The first data line register takes the macro read data of a load or group
and the data of a store. Loads return from it, groups find their memory word
in it at E+5, and stores reach the write port through it at E+8. This shares
four 32-bit registers between the two uses. Note that ``sret_data`` changes
in every cycle with an issue, and only ``sret_valid`` qualifies it.

Sort window
===========

Entries
-------

A request takes an entry at the edge after it reached the input register,
unless it issued from there. It takes the free entry of lowest index, found
from the valid bits of the cycle before, so the entries of the operation
that issues in that cycle are not reused before the next edge. The top sends
a request only with a credit, so the window and the input register together
never hold more than ``WINDOW_DEPTH`` requests and a free entry always
exists.

.. list-table:: Entry
   :header-rows: 1
   :widths: 20 8 72

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - entry in use (reset to 0)
   * - kind
     - 3
     - load, store or follower, and a leader when none is set
   * - ``entry_word``
     - 11
     - word in the bank
   * - ``entry_data``
     - 32
     - store data or add operand
   * - ``entry_tag``
     - 6
     - load tag
   * - ``entry_leaf``
     - 2
     - leaf of an add, 0 for loads and stores
   * - ``older_same``
     - 16
     - entries that are older, of the same word, and matter to this one
   * - ``wait_count``
     - 4
     - cycles to wait after a writer of the word
   * - age
     - 120 in all
     - one bit per pair of entries, set when the lower index is older

A leader is the add that carries ``sreq_last`` and stands for its whole quad
group. A follower is an earlier leaf of a group. Followers never issue and
leave the window with their leader.

At insertion the request's word is compared with every valid entry, and the
match is masked by what matters to the new entry. A load keeps older
writers (stores and leaders), a store keeps older loads, stores and leaders,
and an add keeps every older entry of its word, followers included. The new
entry is younger than all others, so its column of ``older_same`` is cleared
in every other row and it becomes the youngest in the age order.

Quad groups
-----------

A group is applied at the slot of its highest leaf ("ATU interface", section
Quad groups). The window gets this by letting the leader stand for the group.
A load or store that arrives between two leaves of a group is not held by
the open follower, and the leader, which arrives after it, waits for it as
for any older entry of its word.

Group forming needs no compare of its own. All lanes of one quad reach the
slice before any lane of the next quad, and a group closes with its highest
leaf, so at most one group per word is open at a time. When a leader issues,
every valid follower of its word that is older than the leader belongs to its
group. A follower of an older group would still have its own leader in the
window, and that leader would block this one. The leader's ``older_same``
row therefore marks its followers, so the slice needs no mask of the group's
leaves from the top.

Take example 3 of that section, on one word holding 5.0. Lane 0 adds 1.0 (a
follower), lane 1 loads, lane 2 adds 2.0 with ``sreq_last`` (the leader),
lane 3 loads. The load of lane 1 has no older writer and returns 5.0. The
leader waits for the load of lane 1, then issues with lane 0's entry as leaf 0
and its own as leaf 2. The load of lane 3 waits for the leader and its write,
and returns 8.0.

Issue rules
-----------

.. list-table:: An operation may issue in the cycle after edge t when
   :header-rows: 1
   :widths: 14 86

   * - Operation
     - Condition
   * - load
     - no older store or leader of its word is in the window, and every
       store or group of its word that issued earlier has landed, at t or
       before (issued at t-9 or earlier)
   * - store
     - no older load, store or leader of its word is in the window
   * - add group
     - its leader has arrived, no older load, store or leader of its word is
       in the window, and no store or group of its word issued at t-1 or t-2

The window issues the oldest eligible entry. The request in the input
register takes part as the youngest candidate, so it issues at once when no
window entry is eligible and nothing blocks it. Stores are held only by
operations still in the window, because every write lands at the same
distance after issue, in issue order.

The conditions on the window use the dependence vectors. An entry is
blocked while ``older_same`` marks a valid entry that is not a follower. The
conditions on writers that have issued use ``wait_count``. When a store or leader issues, every load that marks it
in ``older_same`` sets its count to 8 and every leader that marks it sets its
count to 2. The counts run down by one per cycle, and an entry is eligible at
0. The request in the input register has no count yet, so it compares its
word with the op pipeline instead, which holds the writers issued in the last
eight cycles. A load there waits on a hit in any of the eight stages, and a
leader on a hit in the two newest. When it goes into the window, its count is
taken from the newest hit, or from the writer that issues from the window in
the same cycle.

Selection is kept shallow for the cycle in which the macro address is
formed. Eligibility is an AND-OR over registered vectors, the age order is a
second AND-OR of 16 inputs, and the read address is a one-hot multiplexer
of 17 sources (16 entries and the input register). The leaf operands, the
tag and the freed entries follow the same grant and end at flops.

Credit return
-------------

An issue frees one entry for a load or store and the leader with its
followers for a group, whether the last request came from a window entry or
straight from the input register. The number freed equals the number of
present leaves of the issue (one for a load or store), counted from the leaf
selects and loaded into the ``sret_credit`` flop at E+1. A
group of four leaves returns 4. The top adds ``sret_credit`` to its counter
for the slice, which starts at ``WINDOW_DEPTH`` after reset.

Conflict-free traffic issues one request per cycle from the input register
and the window stays empty, so a request's credit is back at E+1 and the
slice takes one request per cycle without a stall.

Clock gates
-----------

The window's entries hold still unless a request waits, which conflict-free
traffic never makes one do. Each entry therefore has two clock gates of the
kit (``ICGx1``). One clocks the entry's fields and wait count, and is enabled
when the entry is allocated, when a writer of its word issues, or while its
wait count is above zero. The other clocks the entry's row of dependence bits
and its row of age bits, and is enabled when any entry is allocated, since a
new entry clears its column in every row. ``scan_en`` drives each gate's test
enable, so every flop shifts in ``shift``. The valid bits, the issue register
and the credit stay on the free clock. At release 1.2 the 48 gates took the
window's flops from 2.52 to 0.20 mW on the bench workload, and the slice from
19.35 to 16.19 mW (run record power_1).

The proofs on the RTL (``make check-proofs``), the record-reset proof among
them, read each gate as held open, so that every gated register takes every
edge. That gives the same states because no gated register would change in a
cycle whose gate is shut, and ``make check-gate-hold`` proves this for every
register behind the window's 48 gates, from any state and for any input
(``tests/formal/gate_hold.sv``). It also fails if a gate clocks a register that
the check does not name.

Accumulate bypass
=================

A group that issues at E reads its word at E+1. The read sees every write that
landed at E or before. A write that lands at E+1 itself is not seen, because
the macro returns the old contents when a row is read and written at one
edge. The group selects its operand in stage one, in the cycle between E+5
and E+6, so every write of its word that lands from E+1 to E+6 must come from
the bypass instead of memory.

The add group rule places every older writer of the word at E-3 or earlier,
so it lands at E+6 or earlier. Younger writers issue after E and land at E+10
or later. The writes that matter are therefore those landing at the six edges
E+1 to E+6, which is what ``atu_accumulate`` covers with ``RECORD_DEPTH`` of
6 (``GROUP_DELAY + 1``): the live write port (landing at E+6) and the
registered writes of the five cycles before it (landing at E+1 to E+5). It
takes the newest match, and memory when none matches. The result register is
not a source of its own. When the operation three slots ahead is a group, its
result is on the write port in exactly the cycle of this group's stage one, so the port
already gives that value.

Two cases show the spacing at its limit. A group at 3 after a group at 0 on
the same word finds the first result on the write port, straight from the
result register, in the cycle of its stage one. A group at 3 after a
store at 0 finds the store data on the write port in the same cycle, one edge
before it lands. A store to the word at 1 or 2 holds the group until 4 or 5,
so the slice keeps one spacing rule for stores and groups alike.

A load waits for the write itself, because it has no bypass. A load behind a
writer issued at 0 may issue at 9, the edge the write lands, and reads at 10.

Write port and bank
===================

The write port is driven from the end of the op pipeline in the cycle before
E+9: the word from ``stage_word`` and the data from the data line for a store
or from the result register for a group. The same port feeds the accumulate
record, so every bank write is bypassed.

.. list-table:: Word address in the bank
   :header-rows: 1
   :widths: 20 80

   * - Word bits
     - Use
   * - [10:8]
     - macro
   * - [7:1]
     - row
   * - [0]
     - half of the 64-bit row (0 is bits [31:0])

A write drives the word into both halves and masks the other half. The read
path registers the macro and half at the read edge and holds them between
reads, so ``read_data`` stays still while no load or group reads, as the
macro outputs do.

Each macro has its own read and write clock gates inside
``atu_sram_128x64``. A macro's read enable is set only in the issue cycle of
a load or group to it, and its write enable only in the cycle before the
write edge of a store or group to it, so the clocks of an idle macro do not
toggle. Its Liberty charges every clock edge, and the gates bring a macro
that runs free at 850 MHz (about 4.6 mW) down to the few edges it uses.
``scan_en`` opens every gate in ``shift``.

Quad tree
=========

The issue register holds four leaf operands and the present mask. An operand
register loads only when its leaf is present in the issuing group or holds a
store's data, so the adders' inputs stay still on loads and idle cycles. The
tree then forces an absent leaf to +0 in one small block at its inputs, ahead
of the two pair adders. The signed-zero ECO changes only that block. Feeding
-0 in place of +0 is enough for it, because x + -0 is x under round to
nearest even, and the accumulate adder treats a NaN or denormal quad sum
alike whether or not the tree has already made it canonical or flushed it.

Reset
=====

``rst_n`` resets the valid bits: the input register, the window entries, the
issue register's kinds, ``sret_credit``, the op pipeline, ``sret_valid`` and
the valid chains of the adders and the accumulate loop. Data registers have
no reset. The memory keeps its contents. Requests in the slice at the reset
edge are lost, and writes already on their way through the pipeline are
dropped with their valid bits. The top resets its credit counters at the
same edge.

Sizes
=====

.. list-table:: Synthesis at the slow corner, RVT and LVT, 1,176 ps, hierarchy kept
   :header-rows: 1
   :widths: 40 15 15 30

   * - Unit
     - Flops
     - Cells
     - Area (um2)
   * - ``atu_sort_window``
     - 1,475
     - 6,570
     - 870
   * - ``atu_quad_tree`` with its three adders
     - 238
     - 4,092
     - 382
   * - ``atu_accumulate``
     - 399
     - 2,138
     - 251
   * - ``atu_slice`` and ``atu_slice_in``
     - 377
     - 855
     - 135
   * - ``atu_bank`` without the macros, with 16 clock gates
     - 4
     - 403
     - 39
   * - eight ``fakeregfile_128x64``
     -
     - 8
     - 2,202
   * - total
     - 2,493
     - 14,066
     - 3,878

In the window, the entry data (512 flops), the dependence vectors (256) and
the entry words (176) are the largest parts. In the slice the data line
takes 224 flops and the op pipeline 91.

With the hierarchy flattened the slice maps to 13,390 cells (2,460 flops, 16
clock gates and the 8 macros) and 1,633 um2 of standard cells, below the
plan's estimate of 22,000 cells and 2,700 um2. The estimate of the layout
meets 1,176 ps, and the same sources still meet 950 ps, so the slice has
about 19% of margin before placement. At 950 ps the longest paths are the
quad tree adders and the issue select into a macro's read clock gate. That
gate's enable is due about 260 ps before the edge, because the gate sits at
the start of the macro's clock path, so the window's select has about 900 ps
at 1,176 ps and uses about 570 to 680 ps of it.
