=============
Design review
=============

The plan was reviewed before design work by working concrete cases through
it, and was then fixed. Rows R1 to R11 come from the first review, and rows
C1 to C4 from a second review of the ordering and port rules. Every fix is in
the RTL frozen at commit dd0c508, except R9's, which belongs to the credit ECO
(``eco/credit.patch``) of the ECO revision. Row P1 is the power change of release 1.2,
made in the RTL after the freeze (commit ad2380a) for the reason it gives. Rows S1 to S4
come from the review of the 950 MHz speed grade's plan.

The last two columns name what covers each case on the final design and how
it came out. Test names are the testbench's (``+test=NAME``). Both whole
sign-off runs, slice_signoff_3 and top_signoff_1, ran all twelve tests on the
RTL and on the synthesized and final netlists, and every one passed. The LSU
contract checker is active in every test. The Murphi runs are those of
``make model``, with the results listed in "Murphi models of the ordering
protocol" (section "Running"). They check the protocol's rules, not the RTL
itself. The twelve tests also ran in Verilator on commit ca3f0a6, and
again on commit de9c64c with ``eco/credit.patch`` applied. All passed in both.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 26 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A warp's 32 lanes each add 1.0 to one word. A group read memory as it
       left the window but chose its operand five cycles later, when the
       result register could hold another word's sum, so older quad sums were
       lost (12.0 written instead of 32.0) and the result changed with
       unrelated traffic.
     - high
     - Every operation reads one edge after issue and writes at one fixed
       later edge. Stage one takes the newest older value of its word from
       the result register or a record of the writes that landed after its
       read.
     - spacing, counterexamples, Murphi ``pipeline``
     - passed
   * - R2
     - With one slot register per lane, a registered ``req_ready`` could not
       know that this cycle's request would leave, so each lane took a
       request every other cycle and conflict-free traffic ran at four per
       cycle.
     - high
     - Two entries per lane slot, with ready meaning at most one entry held
       after the edge.
     - workload, 8.000 lane operations per cycle against at least 7.95
     - passed
   * - R3
     - A station took a packet with hop count zero and passed it on still at
       zero, so every later station took it too. A read of station 10 on a
       96-station ring came back with station 95's identity.
     - high
     - Every station decrements every packet, a taken packet leaves at 127,
       and a ring has at most 127 stations.
     - ring (a taken packet leaves at 127, a passed one one lower). The
       bench has one station, so a long ring is not simulated.
     - passed
   * - R4
     - Lanes 28 to 31 of one instruction and lanes 0 to 3 of the next, all
       adding to one word, could share a beat. Lowest lane first then added
       the younger instruction first, while a split beat did not, and the
       stored values differed by a rounding.
     - high
     - The LSU contract puts one instruction in a beat, with the age counting
       issue order modulo 64 and at most 32 instructions in flight.
     - determinism, and the contract checker in every test
     - passed
   * - R5
     - Stores wrote one cycle after issue and adds eight, so stores behind a
       run of adds to one macro waited for the write port, and the cluster
       fell to about 5.6 operations per cycle.
     - medium
     - Stores go down a delay line to the adds' write time, so each issue
       slot owns one read and one write.
     - store_add (adds then stores to one macro in every bank, 8.000 per
       cycle) and workload
     - passed
   * - R6
     - A collector of eight slots fell to 7.1 loads per cycle once a spare
       register lengthened the load latency. The longer credit loop, with a
       window of 8 and the four-credit rule, starved a stream of lone first
       adds to 5 to 6.7 per cycle.
     - medium
     - The collector holds the load latency plus two beats. ``WINDOW_DEPTH``
       is at least the credits in flight plus four, so 10 to 24 is usable.
     - loads (load beats and lone first adds, each at least 7.95 per
       cycle), load latency of 6 in workload. With the credit ECO applied,
       lone first adds still run at 8.000 (Verilator only), and the Murphi
       ``messages_*_eco`` runs check its credits.
     - passed
   * - R7
     - Synchronizers on the resets made the ports follow ``rst_n`` by two or
       three edges, so a load just after reset was lost or not, and a ring
       packet in the first cycle after ``ring_rst_n`` rose was taken or
       dropped at random.
     - medium
     - Both resets arrive synchronous to their clocks, are registered once
       and timed as inputs. The interface specification gives the edge count
       for every port.
     - core_reset, ring_reset, check-reset-x
     - passed
   * - R8
     - A core reset returned the publish toggle to zero, so after an even
       number of snapshots the ring showed old counters with core-in-reset
       clear. A reset too short for the ring clock to sample lets that
       change copy a snapshot from before the reset. After a ring reset with
       the core idle, nothing was published again.
     - medium
     - An arm flag, low from the first edge of any core reset until 16 core
       cycles after its release and synchronized into ``ring_clk``, clears the
       ring-side copies and gates every copy. A core reset clears the toggle
       only two cycles after the flag falls. core-in-reset has its own
       synchronizer and masks the counter and idle reads. The core publishes
       every 32 cycles, so the counters are fresh within a stated bound after
       either reset.
     - core_reset, ring_reset, ring (core reset under ring reads), and the
       ring reset testbench (``make ring-reset-bench``: counters, status,
       sticky), which fails on the station without the arm flag
       (``make ring-reset-bench-fails``)
     - passed
   * - R9
     - The credit ECO told a new instruction by a change of age. That
       missed two instructions of a warp with one age and an age that wrapped
       64 instructions later, and cost 48 flops with their comparators.
     - medium
     - A new instruction is told at acceptance, by an age that differs from
       the last accepted beat's, and one flag per bank collects the banks of
       its earlier beats. Each beat slot keeps a flag per slice until it
       sends there (ATU top micro-architecture, section Credits).
     - ``credit_marks`` in the ECO bench (a first add, the same age 64
       instructions later, and the next instruction each wait for four
       credits), ``credit_stall``, and the cell count of the routed ECO top
       (266 added, run record eco_top_2; 286 with the side buffers of
       release 1.1, run release_1_1b).
     - passed in the ECO bench; the mark falls on a beat's first request to
       a bank, which can be a load or store in a beat with mixed ops
   * - R10
     - The 614 um from the northeast pin to slices 0 and 4 takes about 314 ps
       with RVT buffers, over the trunk's 300 ps (259 ps with LVT, 226 ps
       with SLVT).
     - low
     - The trunk uses LVT buffers on M6 and M7 with a non-default rule.
     - check-clock-top on top_signoff_1's layout: 253.5 to 260.9 ps from
       the pin to the slices' ``clk`` pins at SS, 423.3 to 466.7 ps to every
       flop (limit 595)
     - passed
   * - R11
     - The macro's Liberty charges 1.345 pJ for each edge of ``rclk`` and
       ``wclk``, about 4.6 mW for a free-running macro on top of the 1.2 mW
       that power analysis adds.
     - low
     - Each macro's read and write clocks are gated by their own enables.
     - slice_signoff_3: 19.35 mW on the workload and 0.478% static IR
       drop against 0.5%, both estimates on the register file's
       typical-only Liberty
     - passed
   * - C1
     - An add could miss or overtake an older store to its word. A store
       issued at edge 0 writes at 8, and an add issued at 1 read the old
       value. In add, store, add to one word, the store overwrote the second
       add.
     - high
     - An add group issues only after every older operation to its word has
       issued, and at least three issue slots after a store or add group to
       its word. Stage one of the accumulate takes the newest of the write on
       the bank's write port in its own cycle, a record of the five writes
       before it, and memory. The pipeline model found that without the live
       write port a store three slots ahead was lost, so the port is part of
       the record.
     - store_add, spacing, counterexamples, Murphi ``pipeline``, and
       ``pipeline_no_live_port`` still fails as it should
     - passed
   * - C2
     - The LSU cannot use a same-cycle ready within the port budgets. With a
       ready per lane, an LSU acting on a registered ready could split a beat
       and change the shape of a quad.
     - high
     - All eight ``req_ready`` flops carry one condition, and the LSU holds
       valid whatever ready is, so a beat is accepted whole.
     - workload, determinism, and the contract checker in every test
     - passed
   * - C3
     - The contract let the beats of two instructions interleave, which made
       float results depend on timing.
     - high
     - The contract requires every beat of an instruction before the first
       beat of the next, in age order, and the testbench asserts it.
     - determinism, random (seeds 1 and 7), and the contract checker in
       every test
     - passed
   * - C4
     - Stores to one word ran at one per eight cycles, because a store waited
       for an older store to that word to write.
     - medium
     - A store issues once every older operation to its word has issued. The
       fixed write time keeps the writes in order.
     - store_add, 160 stores to one word at 1.000 cycle each (limit 1.5)
     - passed
   * - P1
     - Release 1.2 lowers power for margin under the static drop limit. At
       release 1.1 (run release_1_1b) the sort window's 2,423 flops drew
       2.52 mW of the slice's 19.35 mW, nearly all of it clock pin power,
       since every entry took every edge. On the bench workload no request
       waits in the window, so its entries never change.
     - medium
     - Each window entry's fields and wait count run on a clock gate enabled
       when the entry is allocated or its wait count may change, and its
       dependence and age rows on one enabled when any entry is allocated
       (48 gates, each with ``scan_en`` as its test enable). The function is
       unchanged.
     - every testbench test, equivalence of the netlists with the RTL, scan
       shift through every chain
     - slice 16.19 mW (run record power_1)
   * - S1
     - The locked crossing bound of 1.052 ns binds in every mode, but constraints made from
       the 850 MHz ones with only the period changed would keep 1,176 ps from ``clk`` to
       ``ring_clk`` in func and shift.
     - high
     - Both grades read one set of SDC files, with the core period from
       ``ATU_CLK_PERIOD_PS``, and the crossing bound is that period in both modes.
     - sdc check of atu_top_950 and atu_top_eco_950 (run release_1_3)
     - passed, bound 1.052 ns in func and shift
   * - S2
     - Both grades of the slice share one GDS and RTL, so a top that found its slices' run
       by the GDS could count the other grade's power.
     - high
     - Each top configuration names its own grade's and revision's slice report.
     - power of each top against its own cells and eight slice runs (run release_1_3)
     - 142.66 = 11.72 + 8 x 16.37 mW, 158.95 = 13.07 + 8 x 18.23 mW
   * - S3
     - The ECO top had no slack budget at 950 MHz: at release 1.2's layout it missed
       by 76.8 ps, and the ECO stage can't win slack back.
     - high
     - The layouts are built for 1.052 ns with repair margins and the lane port buffers in
       the spine, and the credit patch's flops and flag loads are faster (run record
       speed_grade_1).
     - sign-off of atu_top_eco_950 and atu_slice_eco_950 (run release_1_3)
     - passed, +15.1 and +60.8 ps
   * - S4
     - The register file's 1.2 mW is scaled to 1.35 mW at 950 MHz on top of its Liberty
       power, a margin of about 0.07 points of the top's drop.
     - medium
     - Kept as locked, since the 1.2 mW stands for a real macro's array power.
     - ir check of atu_top_950 (run release_1_3)
     - passed, 1.390% against 1.5%
