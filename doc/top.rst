==========================
ATU top micro-architecture
==========================

The top takes beats of up to eight lane requests from the LSU, sends each
request to the slice of its bank in (age, lane) order, collects load data back
into beats, and runs the ring station. All of its logic sits in the spine
between the two slice rows. The slot registers, the arbiter and the collector
are placed near the middle of the spine, close to the lane request and load
return pins, and each slice's crossbar and return registers are placed
opposite that slice's pins. The ring station sits at the west end of the spine
beside the ring pins, and it is the only logic on ``ring_clk``.

The behaviour at the ports, including the LSU contract and the reset edge
counts, is given in "ATU interface". This document explains
how the top produces it.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Contents
   * - ``atu_req_port``
     - Two beat slots of eight lane entries, the quad tagger on the stored
       beats, the eight ``req_ready`` flops, and the request counters and
       error events for the ring
   * - ``atu_arbiter``
     - Beat order, one grant per slice and cycle, and the credit counters
   * - ``atu_req_xbar``
     - For each slice a one-hot multiplexer over the sixteen lane entries and
       the register that drives the slice's ``sreq_`` pins
   * - ``atu_ret_xbar``
     - For each slice the register that takes ``sret_valid``, ``sret_data``,
       ``sret_tag`` and ``sret_credit``
   * - ``atu_ret_collect``
     - ``COLLECTOR_SLOTS`` (8) beat slots for load data and the ``ret_``
       output flops
   * - ``atu_ring``
     - Snapshot of the counters on ``clk``, the ring station on ``ring_clk``
       and the crossings between them
   * - ``atu_top``
     - The units above, the two reset registers ``rst_q`` and ``ring_rst_q``,
       and the slices ``u_slice0`` to ``u_slice7``

Slice ``s`` serves bank ``s``, which is byte address bits [4:2].


Request port
============

Beat slots
----------

The port has two beat slots, and each holds a whole beat: one entry for each
of the eight lane slots. Each lane slot therefore holds up to two entries,
one in each beat slot. An entry keeps what the slice and the quad tagger
will need, and nothing of the request that is used only at acceptance:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Bits
     - Source
   * - valid
     - 1
     - ``req_valid``
   * - op
     - 3
     - ``req_op``. The slice gets bits [1:0].
   * - bank
     - 3
     - ``req_addr[4:2]``
   * - word
     - 11
     - ``req_addr[15:5]``
   * - data
     - 32
     - ``req_data``
   * - lane
     - 5
     - ``req_lane``. Bits [1:0] are the leaf.
   * - pending
     - 1
     - set at acceptance for a legal op, cleared when the entry is sent

Each beat slot also keeps the collector slot that its beat took (3 bits).
The age is used only at acceptance, for the age check.

A beat slot is free when none of its entries is pending. The free slot (slot
0 when both are free) loads the whole request bus at each edge through its
clock gate, whether or not a beat is accepted, and only the pending bits
record an acceptance. The clock gate's enable and the slot choice come from
flops, so the request inputs reach the entry flops without logic in between.
An illegal op is written like any other entry but does not become pending,
so it is not sent.

The ready rule
--------------

The eight ``req_ready`` flops load the same value at each edge:

    ready = ``rst_n`` and ``rst_q`` and (at most one beat is held after this
    edge) and (the collector has a free slot for the next beat after this
    edge)

where a beat is held while any of its entries is pending, and a collector
slot is taken at the acceptance of a beat that holds at least one load. A
``req_ready`` loaded at edge k lets a beat be accepted at edge k+1, so the
rule guarantees a free beat slot and, for a beat with loads, a free collector
slot at that edge.

Whether a beat is accepted at this edge depends on ``req_valid`` and
``req_op``, which arrive 530 ps into the cycle. Everything else is known from
flops, so both outcomes are prepared and the late inputs only select one:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - This edge
     - Condition for ready
   * - accepts a beat
     - both beat slots empty after the edge, apart from the new beat
   * - accepts no beat
     - at least one beat slot empty after the edge
   * - accepts a beat with loads
     - at least two collector slots free after this edge's release
   * - accepts no beat with loads
     - at least one collector slot free after this edge's release

A beat empties at an edge when every slice that holds one of its entries
grants it in the cycle before, and no slice holds two. The arbiter computes
this (``beat_done``) from the requests rather than from the grants, because
the grants fan out across the whole crossbar, and an assertion checks that
the two agree.

On conflict-free traffic ready stays high. A beat accepted at edge k is sent
whole in the next cycle, so after edge k+1 only the beat accepted at k+1 is
held, and the following beat is accepted at edge k+2. A bank conflict inside
a beat costs acceptance cycles. For example, a beat A with two lanes on
bank 3 is accepted at edge 0, and beat B at edge 1, since ready was decided
while the port was empty. A still holds one entry after edge 1, so ready
loaded at edge 1 is low. Both beats empty in the cycle after edge 1, ready
rises at edge 2, and the next beat is accepted at edge 3.

A beat whose valid slots are all illegal ops counts as held for the ready
decision of its edge, which can cost one cycle but cannot overfill the
port.

Counters and events
-------------------

The accepted lanes of each op (load, store, add) are registered at
acceptance and added to three 32-bit counters at the next edge. Illegal ops
are not counted. Two event flops are set for one cycle at the acceptance of
a beat with an illegal op (codes 3 to 7) or with valid slots of different
ages. The age check looks at each age bit across the valid slots, which
takes one OR of ones and one of zeros per bit instead of comparing slot
pairs.

Quad tagger
-----------

Two adds belong to one quad group when they are valid, are in one aligned quad
(same lane bits [4:2]) and hit one word (same bank and word). Each add gets the
set of leaves of its group, its own included, and the add in the highest slot
of the group is marked last. Lanes rise with the slot index, so that is the
highest leaf, and it is also the leaf that reaches the slice last. The compare
is symmetric, so every leaf of a group carries the same set.

.. list-table:: Example beat, one slot per lane
   :header-rows: 1

   * - Lane
     - Request
     - Leaves
     - Last
   * - 0
     - add to 0x0100
     - 1011
     - no
   * - 1
     - add to 0x0100
     - 1011
     - no
   * - 2
     - add to 0x0104
     - 0100
     - yes
   * - 3
     - add to 0x0100
     - 1011
     - yes
   * - 5
     - add to 0x0100
     - 0010
     - yes, another quad

Leaves are written with leaf 3 on the left.

Each beat slot has its own tagger, which works on the stored fields in every
cycle. Its marks go into the crossbar's multiplexers beside the entry's other
fields and are not stored. The fields do not change while the beat is held,
so an entry carries the same marks in whichever cycle it is sent. The slot
keeps ``req_valid`` and all three op bits for the tagger, because a free slot
loads the bus in every cycle and an illegal op such as 6 has the low bits of
an add.

The tagger is kept off the request inputs, because they arrive late and
must cross the south slice row to reach the middle of the spine, which leaves
no time for compares in front of the entry flops. Nor are the marks written
into the beat slot one edge after acceptance. An add could then not be sent
in the cycle after its acceptance, so a beat with adds would stay held for a
second cycle and the port would lose one beat per cycle. A load of the next
beat to the same bank would also wait behind the add and miss the load
latency of 6. On the way to the crossbar register the tagger runs beside the
grant logic and has less depth, so the grant remains the longest path into
that register.


Arbiter
=======

Beat order
----------

One flop names the beat slot that holds the older beat. It moves to the other
slot when the older beat has left. A new beat always goes to a free slot, so
when both slots hold beats the named one is the older, and when one holds a
beat the flop points at it.

Grant
-----

For each slice and cycle the arbiter sends at most one entry:

#. Only entries whose bank is the slice are candidates.
#. The older beat goes first. The younger beat's entries are candidates only
   when the older beat has none for this slice.
#. Within the chosen beat, the lowest lane slot goes first. Lane numbers rise
   with the slot index, so this is the lowest lane.
#. The entry is sent only when the slice's credit rule allows it. Otherwise
   the slice sends nothing this cycle, and no younger entry may pass.

Each slice therefore receives its requests in beat order and, within a
beat, in lane order, which is (age, lane) order. The lowest candidate of each
beat is found in parallel, and the choice between the beats comes last.

For example, beat A holds loads on slot 1 (bank 3), slot 2 (bank 3) and
slot 4 (bank 5), and beat B, accepted one edge later, holds a store on slot 0
(bank 3) and an add on slot 6 (bank 2). In the first cycle with both beats
held, slice 3 takes A's slot 2 (A's slot 1 went in the cycle before), slice 2
takes B's slot 6, and slice 5 has nothing left. B's store to bank 3 waits one
more cycle, behind A.

Credits
-------

Each slice has a credit counter of free entries in its sort window. It is
reset to ``WINDOW_DEPTH`` (24), is decremented by each send and is incremented
by the slice's ``sret_credit`` after one register in the spine. In the base
revision a send needs one credit. The rule is one small block (``credit_ok``),
used by the grant and by ``beat_done``. The counters, the grant order and the
ready rule are the same in both revisions.

The credit ECO makes the first add of an instruction to each slice wait for
four credits. The port tells the arbiter which slot takes a beat, whether the
beat holds adds, and whether its age differs from the last accepted one,
which starts a new instruction. Each beat slot keeps one flag per slice
(``first_left``), set when the slot takes a beat and cleared once it sends to
that slice, and a flag that it holds adds (``slot_adds``). The lowest entry of
a beat for a slice goes first, so the flag covers exactly the beat's first
request there. ``banks_seen`` collects, one flag per bank, the banks that the
instruction's earlier beats reached. It is filled from each beat's pending
entries in its first cycle in the slot, and emptied one cycle after a new
instruction was accepted. In a beat's first cycle the slot's flags for those
banks are dropped. A request from a slot that holds adds and still has the
slice's flag needs four credits (``credit_ok`` per slice and beat).

Nothing of this is worked out from the request inputs in the cycle they
arrive, because they come late (530 ps of the 1,176 ps cycle) and the first
layout of the change missed setup there by over 400 ps (run record
eco_top_2). The change stays at 37 flops and 229 gates. For the same
reason the mark falls on the first request of an add-carrying beat to each
bank, not on its first add. The two are the same when the slots of a beat
share one op. Results do not change in either case.

Beats with mixed ops
~~~~~~~~~~~~~~~~~~~~

The slots of one beat may carry different ops (rule 6 of the LSU contract),
and then the mark of the ECO as built differs from the change's
specification in three ways:

* A load or store ahead of an add to the same bank in the beat waits for
  four credits, and the add behind it goes on one.
* An add-carrying beat's first load or store to a bank where the beat has no
  add waits for four credits, where the specification holds nothing.
* ``banks_seen`` takes every bank that an add-carrying beat reaches, so the
  first add to a bank in a later beat of the instruction goes on one credit
  when an earlier beat reached that bank only with a load or store.

Test ``credit_mixed`` runs 96 instructions of one to four beats on banks 0
and 1, mostly on one hot word a bank, and most of its quads put a load or
store ahead of adds to the same word. Over 12 seeds the ECO as built holds
630 requests that the specification would hold as well, 1,449 that it would
not, and misses 1,346 that it would (2,921 beats). The same traffic was timed on the base,
on the ECO as built and on a reference that marks the first add itself (run
record credit_mixed_1).

.. list-table:: Test ``credit_mixed``, seeds 1 to 12, 1,152 instructions
   :header-rows: 1

   * - revision
     - cycles to the last return
     - per instruction
     - against the base
   * - base
     - 17,175
     - 14.909
     - \-
   * - ECO as built
     - 17,194
     - 14.925
     - +19 (+0.11%)
   * - reference, mark on the first add
     - 17,187
     - 14.919
     - +12 (+0.07%)

The mixed-op difference therefore costs 7 cycles in 17,187 (0.04%), and a
single seed moves by -1 to +7 cycles. It stays small because a counter can
only fall below four when at least 21 requests of the slice are in the
window or on their way to it, and most of them wait on the hot word. Holding
one more request until three further credits come back then delays nothing
that the slice could issue in those cycles. In seeds 1 to 3 the
four-credit rule held a slice's head request in only 37 to 58 of about
1,300 cycles.

Why the base shows no stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change was asked for to remove a head-of-line stall in the base, where
the leaves of a quad enter a full window one credit at a time and the open
group waits there for its leader. At a ``WINDOW_DEPTH`` of 24 the window
never stalls on that. A follower never blocks another entry, because an
entry waits only on older entries of its word that are not followers (ATU
slice micro-architecture, section Issue rules). The slice receives its
requests in order, so no younger request could use an entry that a follower
holds, and the older entries do not depend on the group. In both rules the
leader therefore needs the same fourth credit to come back. The base sends
each leaf as its credit comes back and the leader with the fourth, while
the ECO waits for the fourth and then sends the four leaves one a cycle, so
its leader reaches the slice three cycles later.

.. list-table:: First probe of test ``credit_stall`` on slice 0, in cycles from the
   acceptance of its first beat
   :header-rows: 1

   * - event
     - base
     - ECO
   * - counter first at 0
     - 29
     - 29
   * - fourth credit back since the probe's adds came up
     - 175
     - 175
   * - leaves sent
     - 165, 166, 175, 176
     - 176 to 179
   * - followers in the window
     - one to three from 167 to 177, all 24 entries in use from 168, while the
       older stores and loads go on issuing
     - one or two at 178 and 179
   * - next instruction accepted
     - 177
     - 180

A stall of the kind the change targets needs the followers of an open group
to keep entries that the requests holding up its leader need. A slice has
at most three followers open at a time, because all lanes of a quad reach it
before any lane of the next quad, so that takes a window of three entries,
far below the usable 10 to 24. A search for a case used directed
workloads (36 cases on bank 0): three ways to fill the window (stores and
loads of one word alternating, a chain of eight add groups, loads behind one
store), each with six probes (a whole quad, a quad split over two words, two
quads, a quad at the start of the instruction, a quad with loads to four
other banks in its beat, a lone add) and with or without an earlier add of
the instruction to the bank. The base was never slower. The ECO was 3
cycles slower for a quad, 11 for a lone add and equal where the window did
not fill, and the load behind the probe returned at the same cycle in both
(run record credit_mixed_1). The only cases in which the ECO came out
ahead were second-order ones in random traffic, such as seed 12 of
``credit_mixed`` at 2 cycles in 1,419, where a held request shifts the
slice's issue order.


Request crossbar
================

Each slice has a one-hot multiplexer over the sixteen entries (eight lane
slots in each of two beat slots) and a register in the spine opposite its
pins. The ``sreq_`` outputs come straight from that register.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Slice port
     - Value
   * - ``sreq_valid``
     - a grant this cycle, reset by ``rst_q``
   * - ``sreq_op``
     - 0 load, 1 store, 2 add
   * - ``sreq_word``
     - ``req_addr[15:5]``
   * - ``sreq_data``
     - ``req_data``
   * - ``sreq_tag``
     - {collector slot of the beat, lane slot}
   * - ``sreq_leaf``, ``sreq_last``
     - the entry's leaf, and the tagger's mark of the group's highest leaf

The payload register loads at each edge, and it holds zero in a cycle
without a grant.


Load path
=========

A conflict-free load accepted at edge 0 moves as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Where the load is
   * - 0
     - Entry in a beat slot, and a collector slot taken for its beat
   * - 1
     - Crossbar register (``sreq_``), granted in the cycle before. The credit
       counter drops at the same edge.
   * - 2
     - Slice input register, from which the window can issue at once
   * - 3
     - Slice issue register. The SRAM samples the read address.
   * - 4
     - Slice output register (``sret_``)
   * - 5
     - Return register in the spine
   * - 6
     - ``ret_valid`` and ``ret_data`` flops. The data of the last load of a
       beat goes from the return register straight into ``ret_data``.

``ret_valid`` is therefore seen high at edge 7, a latency of 6 against the
bound of 8.


Credit loop
===========

A credit leaves the counter with a send and comes back when the slice frees
the window entry. With the slice as built, an entry that issues from the
input register is freed at the same edge as its issue register loads:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Credit
   * - t
     - Send: the counter drops and the crossbar register loads
   * - t+1
     - Slice input register
   * - t+2
     - Slice issue register and ``sret_credit`` flop
   * - t+3
     - ``sret_credit`` register in the spine
   * - t+4
     - Counter rises, and the credit can pay for a send at edge t+5

At one send per cycle a slice therefore has 4 credits in flight, and its
counter stays at ``WINDOW_DEPTH`` - 4. The base rule needs one credit left,
so a slice runs at full rate from a depth of 5. The credit ECO must still find
four credits for a lone first add at full rate, so ``WINDOW_DEPTH`` must be
at least 4 + 4 = 8. A spare register on each crossbar path adds one credit in
flight per direction, which gives 6 + 4 = 10, the lower end of the usable
range. A window whose entries wait longer only lowers the counter further,
which is the back pressure the credits exist for.


Return collector
================

The collector has ``COLLECTOR_SLOTS`` (8) beat slots used as a ring, with a
head (oldest beat), a tail (next free slot) and a count. A slot holds, for
each lane slot, a load flag, a waiting flag and 32 bits of data.

* Allocation. At each edge the free slot at the tail loads the accepted
  load lanes of the request bus into its load and waiting flags. These are
  zero unless a beat with loads is accepted, in which case the tail and the
  count advance. The tail index is written into the beat slot of the port and
  travels with each of its loads in ``sreq_tag[5:3]``.
* Returns. Each return register carries a tag {collector slot, lane slot}.
  A return clears the waiting flag of its lane and loads the lane's data
  register through a clock gate of its own. There is no back
  pressure, and up to eight returns land in one cycle, for any slots.
* Release. The head beat is released in the cycle in which no load lane of it
  is waiting any more, counting the returns of that cycle. Its data goes into
  the ``ret_data`` flops, with zero in each lane that was not a load, and
  ``ret_valid`` loads 1. Returns of the release cycle take the bypass from the
  return registers. ``ret_data`` holds its value while ``ret_valid`` is low.

The returns for the head slot are decoded apart from the full tag match,
because they feed the ready rule through the count.

A slot freed at edge L can take a new beat at edge L+1, because the ready
rule counts the release of the edge. At one load beat per cycle and a load
latency of 6, six slots are in use after each edge, so a seventh is always
free. The eight slots cover one more cycle of latency, for example a spare
register on a crossbar path, without a wider tag.


Ring station
============

Packets
-------

The station forwards each packet through one ``ring_clk`` register. It
decrements the hop count of all packets modulo 128 and takes the packet
whose hop count arrives as zero, so a taken packet leaves with 127. A taken
read replaces the data with the register value, and a taken write to
``error_clear`` clears the sticky flags named by data bits 3 and 2. The
register map is given in "ATU interface" (section "Register ring"). A
packet is taken or forwarded only while both ``ring_rst_n`` and
``ring_rst_q`` are high, and ``ring_out_valid`` loads ``ring_rst_n`` and
``ring_rst_q`` and ``ring_in_valid``.

Snapshot
--------

The counters live on ``clk``. A 5-bit timer publishes a snapshot every 32
core cycles: the three counters, the idle bit, and for each error whether its
event was seen since the last snapshot. The snapshot flops load through a
clock gate at the publish edge, and a toggle flips at the same edge. The
snapshot flops have no reset, so they change only together with the toggle,
and a core reset cannot change them under the ring's copy.

The idle bit is sampled at the publish edge. It is high when no beat is held
in the port, no collector slot is in use, and every credit counter is back at
``WINDOW_DEPTH``. That covers all requests in the top and in the slices'
windows. Writes of operations that have left the window can still be in a
slice pipeline for up to nine cycles after that.

An arm flag tells the ring side whether the snapshots come from a running
core. It falls at the first edge at which ``rst_q`` is low, however short the
reset, and rises when the timer reaches 15 after the release, 16 core cycles
before the first snapshot after it. It is therefore low for at least 16 core
cycles (16.8 ns at 950 MHz), which every ring clock samples at least three
times. A core reset clears the toggle only from the third edge at which
``rst_q`` is low, so a reset of one or two edges leaves the toggle alone. The
clear is needed at power-up, where the toggle starts unknown; this is why "ATU
interface" (section "Resets") sets a minimum length for the first core reset
after power-up.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Signal
     - Crossing
     - Ring side
   * - toggle
     - ``atu_sync``, never reset
     - An edge flop after the synchronizer. A change copies the snapshot
       while the synchronized arm flag is high.
   * - arm flag
     - ``atu_sync``, reset by ``ring_rst_q``
     - ``armed_sync``. While it is low the copies of the counters and of
       idle are held at zero and no snapshot is copied.
   * - ``rst_q``
     - ``atu_sync``, reset by ``ring_rst_q``
     - ``core_running``. While it is low, status bit 0 (``core_in_reset``)
       reads 1 and the counter and idle reads return zero.
   * - snapshot (99 bits)
     - held data, no synchronizer
     - copied when the synchronized toggle changes

These are the only synchronizers in the top, and all three are ``atu_sync``
instances. The copy is taken at least two ring edges after the toggle
changed, and the next change of the snapshot comes 32 core cycles (37.6 ns)
later, so the held data is stable whenever it is copied.

The toggle synchronizer keeps running through a ring reset. Were it reset,
the first edge after the release could take a stale toggle for a new one and
copy a snapshot that is changing.

A core reset of three edges or more clears the toggle, which looks like a new
snapshot to the ring. The arm flag falls two core cycles earlier, and the
constraints bound both crossings to one core period, so the low flag reaches
its first stage before the toggle change reaches its own, and that copy is
never taken. The flag then stays low until 16 core cycles after the release,
long after any such change has passed. The copies are cleared one ring edge
after ``armed_sync`` falls, while ``core_in_reset`` reads ``core_running``
at once, so the counter and idle reads are also masked with ``core_running``.
Without that mask the first status read that shows ``core_in_reset`` could
still show the old idle bit.

The sticky flags live on the ring side. A copy sets a flag when its snapshot
reports the error, a write to ``error_clear`` clears it, and a set wins over a
clear in the same cycle. A ring reset clears the flags, and a core reset does
not. Because no snapshot from before a core reset is copied after it, a
cleared flag is set again only by the report of a new error.

Freshness
---------

A copy lands at most three ring edges (15 ns) after the toggle changes: two
edges through the synchronizer and one for the copy, or one more when the
first sample catches the toggle as it changes. From that:

* A counter value read at any time is at most 2 core cycles + 37.6 + 15 =
  55 ns old, because a counter trails acceptance by two core edges.
* A sticky flag is set at most 37.6 + 15 = 53 ns after the offending beat's
  acceptance. The exception is an error of a beat accepted less than 37 core
  cycles before edge R of a core reset, which can be lost. Its event reaches
  the ring block one edge after acceptance and is published at most 31 edges
  later. A snapshot published after R+1 has lost it with the event flops,
  and one published at R-4 to R+1 can meet the falling arm flag, because the
  toggle change then leads the flag by less than one ring cycle plus the one
  core period that the crossing delays may differ by. From R-5 down, the lead
  is at least 5.26 ns at 1.052 ns and the copy is taken.
* After a core reset the copies read zero from the ring edge after
  ``armed_sync`` falls. The arm flag rises 16 core cycles after the release,
  and the first snapshot is published 32 core cycles after the release and
  lands within 53 ns of it. A reset too short to show in ``core_in_reset``
  still clears the copies in this way.
* After a ring reset the copies read zero and ``core_in_reset`` reads 1 until
  the reset and arm synchronizers have filled, two ring edges after the
  release. A snapshot that lands before then is not copied, so an error of a
  beat accepted before the release can be lost. Snapshots keep coming every
  37.6 ns, and the first one that lands after that does so within 53 ns of
  the release.

All of these lie inside the 12 ring cycles (60 ns) that "ATU interface"
gives (section "Snapshots").


Resets
======

``rst_n`` and ``ring_rst_n`` arrive synchronous to their clocks and are
registered once in ``atu_top`` as ``rst_q`` and ``ring_rst_q``. The registered
resets fan out as timed signals, and each slice gets ``rst_q`` on its
``rst_n`` pin.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Flops
     - Reset
   * - ``req_ready`` (8)
     - loads ``rst_n`` and ``rst_q`` and the ready rule, so it loads 0 at edges
       R to X and can load 1 at X+1
   * - ``ret_valid``
     - loads ``rst_n`` and ``rst_q`` and the release
   * - pending bits, beat order, credit counters, collector head, tail,
       count and waiting flags, ``sreq_valid``, return valid and credit
       registers, request counters and event flops, publish timer, arm flag
       and seen flags
     - synchronous reset while ``rst_q`` is low, so they hold their reset
       values after edges R+1 to X
   * - toggle
     - cleared while ``rst_q`` is low from the third such edge, R+3, on
   * - slices
     - ``rst_q``
   * - ``ring_out_valid``
     - loads ``ring_rst_n`` and ``ring_rst_q`` and ``ring_in_valid``
   * - counter and idle copies, sticky flags, the ``rst_q`` and arm flag
       synchronizers
     - synchronous reset while ``ring_rst_q`` is low
   * - toggle synchronizer and its edge flop
     - none, they follow the toggle through a ring reset
   * - entries, crossbar and return payload, collector data and load flags,
       ``ret_data``, snapshot, ``ring_out_data``
     - none, each use is qualified by a valid, pending or waiting bit

The payload flops carry no reset because nothing reads them before a valid
bit that does. A request accepted at edge R is lost at edge R+1, which the
interface allows for requests accepted at R or before.

A store or add reaches memory at most 204 cycles after its acceptance, and it
still lands at R+1, so one accepted more than 202 cycles before R has always
taken effect. Nothing overtakes a request for ever: the arbiter sends each
slice's requests in beat and slot order, and the window issues the oldest
eligible entry and waits only on older writers of the same word. At most 39
requests of its bank can be ahead of it (8 in the other beat slot, 7 in lower
slots of its own beat and 24 credits). The slowest chain on one word
alternates 20 loads and 19 writers, since a load waits 9 cycles behind a
writer, which gives 20 x 9 + 19 + 1 = 200 cycles from the issue of the oldest
writer. That writer issued at least 5 cycles before the acceptance, because
its credit had to come back first, and the write comes 9 cycles after the
issue: 200 - 5 + 9 = 204. The credit ECO's wait for four credits only lowers
the number ahead.


Clock gates and scan
====================

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Gate
     - Enable
     - Flops behind it
   * - one for each beat slot
     - the slot is the write slot
     - 443 (8 x 55 entry bits and 3 for the collector slot)
   * - one for each collector slot and lane (64)
     - a return for that slot and lane
     - 32
   * - ``ret_data``
     - release
     - 256
   * - snapshot
     - publish
     - 99

Each gate is an ``atu_clock_gate``, and ``scan_en`` drives the test enable of
all of them and goes to the eight slices. ``scan_out`` is tied to zero and ``scan_in``
is unused in the RTL, because the chains are stitched after synthesis: core
chain k through slice k and part of the top's ``clk`` flops, chain 8 through
the ring station and the ring side of the crossings. Synthesis must keep the
eight ``req_ready`` flops, which hold the same value, as eight flops next to
their pins.


Timing
======

Every output comes straight from a flop: ``req_ready``, ``ret_valid``,
``ret_data`` and ``ring_out_*``.

The lane request inputs arrive 530 ps into the cycle and leave about 600 ps.
They reach the entry flops directly, and otherwise feed short logic: the
pending bits, the acceptance select of the ready rule, the load lanes of the
collector's tail slot, the count, the op masks and the two event flops. The
longest input path is the quad tagger, a 14-bit address compare and a 3-bit
lane compare followed by an OR over the slots.

The latest internal paths start at the slot registers: the grant through the
crossbar multiplexer into the slice registers, and ``beat_done`` into the
ready flops. Both are single-cycle by the load latency, which fixes the grant
and the crossbar register at edge 1. The crossbar registers stand opposite
their slices' pins, up to about 270 um from the slot registers, so the
multiplexer output crosses half of the spine. Should placement not close that
path, the spare register on the crossbar path (one more cycle of latency and
one more credit in flight) is the planned fallback.

A trial synthesis of the top alone at the SS corner met 1,176 ps, and also
met 1,000 ps with the same port budgets, by the estimate of the layout. It
gave about 24,300 cells. The collector takes about 15,400 of them: its 64 lane
registers of 32 bits can each be loaded from any of the eight return
registers, which is a write multiplexer of eight inputs for each of its 2,048
bits.
