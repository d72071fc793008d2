=============
ATU interface
=============

The ATU is the shared-memory unit of one shader cluster. It takes loads, stores
and FP32 atomic adds from the load-store pipeline (LSU) on eight lane slots,
executes them on 64 KB of SRAM in eight banks, and hands load data back on one
return port. An atomic add returns nothing, and the value it leaves in memory
depends only on the data of the instructions, never on bank conflicts, stalls
or timing. A register ring on its own clock reads an identity word, a status
word and three request counters.

This document gives what can be seen at the ports of ``atu_top``. The
testbench is written from it alone, and the reference model
(``model/atu_model.py``) computes the memory image and the load data by the
rules given here.


Ports
=====

Every output is driven straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 10 61

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, active low
   * - ``req_valid``
     - in
     - 8
     - ``clk``
     - bit i: slot i holds a request
   * - ``req_ready``
     - out
     - 8
     - ``clk``
     - bit i: slot i can take a request (all eight bits are equal)
   * - ``req_data``
     - in
     - 256
     - ``clk``
     - store or add operand, slot i at [32i+31:32i]
   * - ``req_addr``
     - in
     - 128
     - ``clk``
     - byte address, slot i at [16i+15:16i]
   * - ``req_op``
     - in
     - 24
     - ``clk``
     - op code, slot i at [3i+2:3i]
   * - ``req_lane``
     - in
     - 40
     - ``clk``
     - lane in the warp (0 to 31), slot i at [5i+4:5i]
   * - ``req_age``
     - in
     - 48
     - ``clk``
     - warp age, slot i at [6i+5:6i]
   * - ``ret_valid``
     - out
     - 1
     - ``clk``
     - ``ret_data`` holds the load data of one beat
   * - ``ret_data``
     - out
     - 256
     - ``clk``
     - load data, slot i at [32i+31:32i]
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a packet is on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 44
     - ``ring_clk``
     - packet from the previous station
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a packet is on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 44
     - ``ring_clk``
     - packet to the next station
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 9
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs

Slot i is a position on the port. The lane is the value on ``req_lane`` and is
what the quad rules below use.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
   * - functional
     - 1.176 ns (850 MHz)
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - 0
   * - scan shift
     - 10 ns
     - 10 ns
     - 1

Both resets arrive synchronous to their own clock. The block uses the rising
edge of each clock only. The port budgets below are the share of the period
that is spent outside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay
   * - ``req_*`` inputs and ``req_ready``
     - 530 ps
   * - ``ret_valid``, ``ret_data``
     - 590 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 2.0 ns

Cycle counts in this document use edge numbers of one clock. A signal is *seen*
at edge n when a monitor samples it at that rising edge, so a flop that loads
a value at edge n has it seen at edge n+1.


Requests
========

Handshake
---------

A beat is the set of slots whose ``req_valid`` is high in one cycle. The eight
``req_ready`` bits are always equal, so a beat is accepted whole, at the first
edge at which ``req_ready`` and at least one ``req_valid`` are seen high. We
call it the acceptance edge. The LSU holds ``req_valid`` and every field of its
beat steady until that edge, and it may raise ``req_valid`` whether or not
``req_ready`` is high. The fields of a slot whose ``req_valid`` is low are
ignored. A new beat can follow in the next cycle.

LSU contract
------------

The LSU keeps these rules, and the testbench driver asserts them:

1. A beat carries lanes of exactly one warp instruction, so every valid slot of
   a beat has the same ``req_age``.
2. Within a beat, ``req_lane`` increases strictly with the slot index over the
   valid slots.
3. The beats of one instruction come one after the other in ascending lane
   order, and all of them come before the first beat of the next instruction.
4. Every active lane of an aligned lane quad (lanes 4q to 4q+3) is in the same
   beat.
5. ``req_age`` is the issue order of the instruction modulo 64, one higher for
   each new instruction, and at most 32 instructions are in flight, a load
   instruction until its last return and a store or add instruction until
   its last beat is accepted.
6. The slots of one beat may carry different ops.

A beat whose valid slots carry different ages sets the sticky flag
``age_mismatch`` in the status register and is otherwise executed like any
other beat. The block does not detect a breach of the other rules, and the
results after one are not specified. The values of the ages never change a
result.

Op codes
--------

.. list-table::
   :header-rows: 1

   * - ``req_op``
     - Operation
   * - 0
     - load: returns the 32-bit word on ``ret_data``
   * - 1
     - store: writes ``req_data`` to the word unchanged
   * - 2
     - add: FP32 atomic add of ``req_data`` to the word, no return
   * - 3 to 7
     - illegal: accepted and dropped, sets the sticky flag ``illegal_op``

An illegal slot changes no memory, is not counted, and reads as zero in its
``ret_data`` slot.

Address map
-----------

Requests act on whole 32-bit words. Consecutive words go to consecutive banks,
so eight lanes that access eight consecutive words meet no bank conflict.

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - ``addr[1:0]``
     - ignored
   * - ``addr[4:2]``
     - bank, which is also the slice number
   * - ``addr[15:5]``
     - word in the bank (0 to 2047)
   * - word ``[10:8]``
     - macro of the bank (0 to 7)
   * - word ``[7:1]``
     - row of the 128x64 macro
   * - word ``[0]``
     - half of the row (0 selects bits [31:0], 1 selects bits [63:32])

The reference model and its memory image number words by ``addr[15:2]``
(0 to 16383). For example, byte address 0x1234 is word 0x48D, in bank 5 as
word 145 of that bank, which is the upper half of row 72 of macro 0.

No reset clears the memory, and its contents are unknown after power-up and
after scan shift. A test stores to every word before it loads it or adds to
it. A store of the whole memory takes 2,048 beats of eight lanes.


Results
=======

Execution order
---------------

The memory image and the data of every load are those of a plain sequential
run of the accepted requests, beat by beat in acceptance order and slot by slot
within a beat, with the quad grouping of adds described next. A load returns
the word unchanged, and a store writes it unchanged, so denormal and NaN
patterns that a store left are returned as they are. Banks are independent, so
the block keeps this order only among requests to one bank.

Quad groups
-----------

Within one beat, the adds to one word from lanes of one aligned quad (lanes 4q
to 4q+3) form a quad group. Leaf k of the group is lane 4q+k when that lane
adds to the word, and is absent otherwise. The group sum is::

    sum = (leaf0 + leaf1) + (leaf2 + leaf3)

where each + is the FP32 add below, and the word then becomes word + sum. A
lane that is the only adder to its word in its quad forms a group of one leaf.

The base revision feeds +0 (0x00000000) in place of an absent leaf. In the
signed-zero ECO revision an adder with one absent operand passes the other
operand through unchanged, and the top adder passes the sum of the one pair
that has leaves. The two revisions therefore differ only in the sign of a zero
result, as example 2 below shows.

A group is applied to memory at the slot of its highest leaf. A load or store
of another lane of the quad to the same word that comes before that slot sees
the word without the group, and one that comes after it sees the word with the
group. Several groups of one beat to one word are therefore applied in
ascending quad order, and groups of later beats after them.

The examples below are all one beat on one word, with one slot for each lane
in lane order. Values are FP32 bit patterns with their decimal value.

.. list-table::
   :header-rows: 1
   :widths: 4 26 30 40

   * - No.
     - Word before
     - Lanes (lane: op and value)
     - Result
   * - 1
     - 0x00000000 (+0)
     - 0: add 0x3F800000 (1.0), 1: add 0x33800000 (2^-24), 2: add 0x33800000,
       3: add 0x33800000
     - 0x3F800001. A sequential sum would give 0x3F800000, because
       1.0 + 2^-24 rounds back to 1.0 while the pair 2^-24 + 2^-24 is exact.
   * - 2
     - 0x80000000 (-0)
     - 0: add 0x80000000, 1: add 0x80000000
     - base 0x00000000, signed-zero ECO 0x80000000. In the base,
       (-0 + -0) + (+0 + +0) gives +0, and -0 + +0 is +0.
   * - 3
     - 0x40A00000 (5.0)
     - 0: add 0x3F800000 (1.0), 1: load, 2: add 0x40000000 (2.0), 3: load
     - lane 1 returns 0x40A00000, lane 3 returns 0x41000000 (8.0), and the
       word holds 0x41000000
   * - 4
     - 0x40A00000 (5.0)
     - 0: add 0x3F800000 (1.0), 1: store 0x41200000 (10.0),
       2: add 0x40000000 (2.0)
     - 0x41500000 (13.0). The store comes before the group's highest leaf.
       With the store on lane 3 instead, the word would hold 10.0.
   * - 5
     - 0x00000000 (+0)
     - 0: add 0x3F800000 (1.0), 5: add 0x3F800000
     - two groups (quads 0 and 1), word = (0 + 1.0) + 1.0 = 0x40000000

FP32 add
--------

Every add in the quad tree and against memory follows these rules. The first
matching row gives the result.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Operands
     - Result
   * - either operand is a NaN
     - 0x7FC00000
   * - +inf and -inf
     - 0x7FC00000
   * - an infinity and anything else
     - that infinity (0x7F800000 or 0xFF800000)
   * - a denormal operand
     - is taken as a zero of its own sign before the rows below
   * - two zeros
     - -0 when both are -0, else +0
   * - exact sum zero from nonzero operands (x + -x)
     - +0
   * - magnitude of the exact sum below 2^-126
     - zero of the sign of the exact sum
   * - sum rounded to 24 bits reaches 2^128
     - infinity of the sign of the sum
   * - any other
     - exact sum rounded to nearest, ties to even

These are IEEE 754 binary32 addition in round to nearest even, with denormals
flushed to zero of the same sign on input and output, and one quiet NaN. A
sum of two normal numbers below 2^-126 is always exact, so the flush never
follows a rounding. The adders take the usual steps of exponent compare,
alignment, significand add, normalization and rounding ("A CAD Tool for
Scalable Floating Point Adder Design and Generation Using C++/VHDL", section
"Floating point Addition"), and the accumulate adder anticipates the leading
zeros ("Hybrid LZA: A Near Optimal Implementation of the Leading Zero
Anticipator", section "Error Detection"). Neither changes a result defined
here.

.. list-table::
   :header-rows: 1

   * - a
     - b
     - a + b
   * - 0x3F800000
     - 0x33800000
     - 0x3F800000 (tie, stays even)
   * - 0x3F800001
     - 0x33800000
     - 0x3F800002 (tie, rounds up to even)
   * - 0x3F800000
     - 0xBF800000
     - 0x00000000
   * - 0x80000000
     - 0x80000000
     - 0x80000000
   * - 0x80000000
     - 0x00000000
     - 0x00000000
   * - 0x80000001
     - 0x80000000
     - 0x80000000 (denormal taken as -0)
   * - 0x00800000
     - 0x80C00000
     - 0x80000000 (exact sum -2^-127 is flushed)
   * - 0x7F7FFFFF
     - 0x7F7FFFFF
     - 0x7F800000
   * - 0x7F800000
     - 0xFF800000
     - 0x7FC00000
   * - 0x7FA00000
     - 0x3F800000
     - 0x7FC00000 (signaling NaN in)
   * - 0xFF800000
     - 0x7F7FFFFF
     - 0xFF800000

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two beats on one word
     - acceptance order
   * - two slots of one beat on one word, neither an add
     - slot order. A load in a higher slot than a store returns the stored
       data, and of two stores the higher slot's data stays.
   * - adds of one beat to one word in one quad
     - one quad group
   * - a load or store between the leaves of a group on the same word
     - lane order against the group's highest leaf (examples 3 and 4)
   * - adds of one beat to one word in different quads
     - one group per quad, in ascending quad order
   * - lanes of one beat on one bank but different words
     - order free, no result depends on it. The bank serves one request per
       cycle, so the beat's loads return later.
   * - requests to different banks
     - order free
   * - returns of several beats
     - acceptance order, whatever banks they use
   * - lane slots or return collector full
     - every ``req_ready`` is low, waiting beats keep their order and none is
       lost
   * - an illegal op among valid slots
     - the other slots execute as usual
   * - a ring read of a counter while a snapshot lands
     - order free. The old or the new snapshot is read, both within the
       freshness bound.
   * - an ``error_clear`` write in the ring cycle in which a snapshot reports
       the same error
     - the flag stays set


Load return
===========

``ret_valid`` is high for one cycle for each accepted beat that holds at least
one load, in acceptance order. In that cycle slot i of ``ret_data`` holds the
data of the load in slot i, and zero for a slot that was not a load (store,
add, illegal op or not valid). A beat without loads makes no return.
``ret_data`` is not specified while ``ret_valid`` is low. The return has no
back pressure, and the returns of consecutive beats can come in consecutive
cycles.

A beat of loads accepted at edge A on conflict-free traffic makes
``ret_valid`` go high just after edge A+6, so it is seen at edge A+7. This
counts as a latency of 6 cycles, and this block gives exactly 6 for every
conflict-free load beat, which a testbench checks. The architecture bounds the
latency at 8, which leaves room for one more register on each crossbar path,
and the checked figure below is held to that bound.

Traffic is conflict-free when every beat uses each bank at most once and no
word is used by two requests accepted less than 16 cycles apart.

A load waits until the older stores and adds to its word have written. When
no other request reaches the banks of a load beat, the beat returns at a fixed
edge after the beats that wrote its words. The adds of a chain to one word
issue three cycles apart, so each add after the first lands three cycles after
the one before.

.. list-table:: Load beat accepted at edge A behind writes to its words
   :header-rows: 1

   * - Words last written by
     - ``ret_valid`` seen at
     - Latency
   * - a beat of stores accepted at W
     - the later of A+7 and W+16
     - max(6, W+15-A)
   * - n beats that each add once to every word, accepted at W to W+n-1
     - the later of A+7 and W+13+3n
     - max(6, W+12+3n-A)

For example, a load beat accepted at edge 51 behind a store beat to the same
words at edge 50 is seen returning at edge 66, a latency of 14. With bank
conflicts or other traffic on the bank the latency has no fixed bound, and
the returns stay in acceptance order.


Flow control and throughput
===========================

Requests wait in a lane slot until the arbiter sends them to their bank, and
load beats hold a slot of the return collector until they return. Every
``req_ready`` is low while a lane slot or the collector could not take another
beat, and after a reset as given below. It comes from flops and never depends
on ``req_valid`` in the same cycle. On conflict-free traffic it stays high, so
the block takes one beat of eight requests per cycle. After the LSU stops
presenting beats, ``req_ready`` is high again within 1,000 cycles, which a
testbench can use as its drain timeout.

Inside the block, each bank has a credit count of free entries in its sort
window. The base revision sends a request to a bank when it has one credit,
and the credit ECO waits for four before it sends the first add of an
instruction to a bank. Strictly, the ECO holds the first request to the bank
from each beat of the instruction that carries an add, which is its first add
whenever the slots of a beat share one op. Neither rule is visible at the
ports except through the timing of ``req_ready``, and both revisions follow
the rule above.

Each bank takes one request per cycle. A chain of quad groups to one word
retires one group every three cycles, because of the accumulate loop. Chains
to different words overlap, and other requests to the bank pass a waiting
chain. Note that a group of four leaves still takes four cycles at the bank
input, one per lane.


Register ring
=============

The ring is a daisy chain of stations on ``ring_clk`` that carries one packet
per cycle. The ATU is one station.

.. list-table::
   :header-rows: 1

   * - Bits of ``ring_*_data``
     - Field
   * - [43]
     - write (1) or read (0)
   * - [42:36]
     - hop count
   * - [35:32]
     - register number
   * - [31:0]
     - data

Each packet seen on ``ring_in`` leaves on ``ring_out`` at the same edge, so it
is seen there one edge later and packets keep their order. The station
decrements the hop count of every packet modulo 128. It takes a packet whose
hop count arrives as zero. A taken write updates the register and leaves with
its data unchanged, and a taken read leaves with the register value in place
of its data. A taken packet leaves with hop count 127, so no later station
takes it on a ring of at most 127 stations. The sender addresses the n-th
station after itself with hop count n-1. ``ring_out_data`` is not specified
while ``ring_out_valid`` is low.

For example, a read of register 0 with hop count 0 seen at edge 40 is seen on
``ring_out`` at edge 41 with hop count 127 and data 0x41545530. A packet with
hop count 1 leaves with hop count 0 and its data unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 14 8 12 60

   * - Reg
     - Name
     - Access
     - Reset
     - Contents
   * - 0
     - identity
     - read
     - 0x41545530
     - "ATU0" in ASCII
   * - 1
     - status
     - read
     - 0x00000001
     - [0] ``core_in_reset``, [1] ``idle``, [2] ``illegal_op``,
       [3] ``age_mismatch``, [31:4] zero
   * - 2
     - error_clear
     - write
     - 0x00000000
     - a write with data bit 2 or 3 set clears that flag of status, reads
       return 0
   * - 3
     - load_count
     - read
     - 0x00000000
     - loads accepted, modulo 2^32
   * - 4
     - store_count
     - read
     - 0x00000000
     - stores accepted, modulo 2^32
   * - 5
     - add_count
     - read
     - 0x00000000
     - adds accepted, modulo 2^32
   * - 6 to 15
     -
     -
     - 0x00000000
     - read 0, writes ignored

Writes to registers 0, 1 and 3 to 5 are ignored. ``idle`` is 1 when no
request is held in the block and no return is pending. A request is held
from its acceptance until it issues from its bank's sort window, and ``idle``
reads 1 within the 1,000-cycle drain bound after the last acceptance once
every return is in. ``illegal_op`` and
``age_mismatch`` are sticky. They are set by the snapshot that follows the
offending beat, and cleared only by ``error_clear`` or a ring reset. A core
reset does not clear them.

Snapshots
---------

The counters and ``idle`` live on ``clk``. Every 32 core cycles the core takes
a snapshot of the three counters, ``idle`` and the errors seen since the last
snapshot, and hands it to the ring side through a synchronizer, so the ring
never waits on the core. A value read by a packet taken at ring edge t is the
value of some core edge, counting the requests accepted before that edge, no
more than 12 ring cycles (60 ns) before t. A sticky
flag is therefore set within that bound of the offending beat's acceptance,
and counters read that long after the last acceptance are exact.

The resets are the exception. ``core_in_reset`` follows ``rst_n`` through a
synchronizer and changes at most 3 ring cycles after edge R or X, and a core
reset shorter than two ring cycles (10 ns) may not show in it at all. An
error of a beat accepted less than 37 core cycles before edge R of a core
reset can be lost. After a ring reset it reads
1 until that synchronizer has filled, at most 3 ring cycles after the release. While it reads 1, the
counters and ``idle`` read 0. After the release of either reset they read 0
until the first snapshot after the release lands, which takes at most the
same 12 ring cycles.


Resets
======

Either reset can be asserted alone, in the middle of traffic, for one edge or
more. The first core reset after power-up lasts at least three edges. Below, R
is the first edge at which the reset input is seen low and X is the first edge
at which it is seen high again, both counted on the reset's own clock.

Core reset
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Behaviour for ``rst_n``
   * - ``req_ready``
     - loads 0 at edges R to X and 1 at X+1, so it is seen low at R+1 to
       X+1 and high at X+2
   * - ``req_*`` inputs
     - a beat accepted at R or before counts as in flight. No beat is
       accepted at R+1 to X+1, and a beat presented at release is accepted at
       X+2.
   * - ``ret_valid``
     - loads 0 at edges R to X, so it is seen low at R+1 to X+1. A return
       seen at R or before is valid, and no beat accepted before the reset
       returns after it.
   * - ``ret_data``
     - not specified while ``ret_valid`` is low
   * - ``ring_*``
     - not affected, and the station keeps forwarding
   * - ring registers
     - ``core_in_reset`` is set and cleared as given under Snapshots. The
       counters restart from zero, and a beat accepted at R is not counted.
       The sticky flags keep their values.
   * - ``scan_out``
     - no function in functional mode

Memory keeps its contents, apart from requests in flight. Every store or add
accepted more than 202 cycles before R has taken effect. One accepted later,
up to edge R, may have taken effect or not, but for each word the requests
that took effect are the first ones of that word's requests in execution
order, with a quad group counted as one request. The
testbench reads the words that such requests touched and accepts any value of
that sequence.

For example, with ``rst_n`` seen low at edges 100 to 103 (R = 100, X = 104):

.. list-table::
   :header-rows: 1

   * - Edge
     - 99
     - 100
     - 101
     - 102
     - 103
     - 104
     - 105
     - 106
   * - ``rst_n`` seen
     - 1
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
     - 1
   * - ``req_ready`` seen
     - 1
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
   * - ``ret_valid`` seen
     - any
     - any
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - beat accepted
     - yes
     - yes, in flight
     - no
     - no
     - no
     - no
     - no
     - yes

A load beat accepted at edge 106 is returned with ``ret_valid`` seen at edge
113 on conflict-free traffic.

Ring reset
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Behaviour for ``ring_rst_n``
   * - ``ring_out_valid``
     - loads 0 at edges R to X, so it is seen low at R+1 to X+1
   * - ``ring_in_*``
     - packets seen at R to X are dropped. The first packet taken or
       forwarded is the one seen at X+1, and it is seen on ``ring_out`` at
       X+2.
   * - ``ring_out_data``
     - not specified while ``ring_out_valid`` is low
   * - ring registers
     - reset values from R+1, so the sticky flags are cleared. An error of
       a beat accepted before X can be lost. ``core_in_reset`` and the
       counters come back as given under Snapshots, and the counters then
       give the core's running totals, which the ring reset does not
       restart.
   * - ``req_*``, ``ret_*``
     - not affected, traffic goes on
   * - ``scan_out``
     - no function in functional mode

For example, with ``ring_rst_n`` seen low at ring edges 20 and 21 (R = 20,
X = 22), a packet seen at edge 19 is seen on ``ring_out`` at edge 20,
``ring_out_valid`` is seen low at edges 21 to 23, packets seen at edges 20 to
22 are lost, and a packet seen at edge 23 is seen on ``ring_out`` at edge 24.

When both resets are asserted together, each port follows its own domain's
table.


Scan
====

Every flop is on one of nine scan chains, and no chain crosses clock domains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 7
     - ``clk``
     - chain k runs through the four chains of slice k and part of the top's
       core flops
   * - 8
     - ``ring_clk``
     - the ring station and the ring side of the crossings

In shift mode ``scan_en`` is high and both clocks run at 10 ns. Each chain
takes ``scan_in`` at the rising edge of its clock, and ``scan_out`` shows the
last flop of the chain, so a bit is seen on ``scan_out`` after as many edges as
the chain has flops. The chain lengths come from scan insertion and are
reported with the netlist. ``scan_en`` also opens every clock gate, so the
SRAM clocks run during shift and the memory contents are lost. Both resets are
held high during shift, and functional operation after a shift starts with
both resets. In the RTL ``scan_out`` is tied to zero and ``scan_in`` is not
used.


Revisions
=========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Revision
     - What changes at the ports
   * - base
     - the rules above with +0 for an absent leaf
   * - signed-zero ECO
     - an absent leaf passes the other operand through, which changes only
       the sign of some zero results (example 2)
   * - credit ECO
     - only the timing of ``req_ready`` and of returns behind waiting adds.
       Every result is the same.

Each ECO can be applied alone, and the delivered ECO revision carries both.


Reference model
===============

``model/atu_model.py`` runs an instruction list and prints the load returns,
every word that differs from the starting image, the counters and the sticky
flags. It is run from the repository root, and ``--help`` lists its options.
The instruction list is plain text. A ``#`` starts a comment, a line ``beat``
starts a new beat, and each following line until the next ``beat`` is one
valid slot::

    # slot op lane age address data
    beat
    0 add   0 5 0040 3f800000
    1 load  1 5 0040 0
    2 add   2 5 0040 40000000
    3 load  3 5 0040 0

The op is ``load``, ``store``, ``add`` or a number from 0 to 7. Slot, lane and
age are decimal, and address and data are hexadecimal with an optional
``0x``. Slots not listed are not valid. Memory starts at zero unless
``--initial`` gives an image. The model checks the LSU contract and stops on a
breach, except that different ages in one beat only set ``age_mismatch``.
``--no-check`` leaves out the checks between beats.

The model can also write files for ``$readmemh`` with one value per line:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Option
     - File contents
   * - ``--image FILE``
     - 16,384 words of 8 hex digits in word order, the image after the run
   * - ``--returns FILE``
     - one line of 64 hex digits per return, as ``ret_data[255:0]``
   * - ``--beats FILE``
     - one line of 128 hex digits per beat, 512 bits with slot i at
       [64i+63:64i] holding {1'b0, valid, op[2:0], lane[4:0], age[5:0],
       addr[15:0], data[31:0]}
   * - ``--initial FILE``
     - the starting image, in the format of ``--image``

``--revision signed_zero`` selects the signed-zero ECO, and ``--credit-eco``
is accepted and changes nothing.


Checked figures
===============

One workload run of the testbench prints these lines, which sign-off holds to
the limits given.

.. list-table::
   :header-rows: 1
   :widths: 35 10 55

   * - Line
     - Limit
     - Measured on
   * - ``FIGURE lane_ops_per_cycle``
     - >= 7.95
     - lane requests accepted divided by the cycles from the first acceptance
       to the last, inclusive, over at least 1,000 conflict-free beats of
       eight valid slots with mixed ops
   * - ``FIGURE chain_cycles_per_group``
     - <= 3
     - beats of one add each (lane 0, one instruction per beat) to one word,
       presented back to back. The figure is the cycles between the
       acceptance of beat 64 and of beat 64+n, divided by n, with n at least
       192, so the sort window is full and retirement paces acceptance.
   * - ``FIGURE load_latency_cycles``
     - <= 8
     - the largest load latency, as counted under Load return, over the
       conflict-free load beats of the workload run
