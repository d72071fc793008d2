Release 1.2 at 950 MHz
======================

Before any change for the 950 MHz grade, release 1.2's four routed layouts (commit
bd0a80b, run release_1_2) were timed at the new core period of 1.052 ns. Sign-off ran with
``--only timing`` on each of the four 950 MHz configurations (commit 017def2, the locked
950 MHz limits, the same netlists, DEFs and GDS), and the project's flat timing of the top
ran at the same period. Slack is at SS for setup and at FF for hold, in ps.

.. list-table:: Sign-off at 1.052 ns (run timing_950_1)
   :header-rows: 1

   * - configuration
     - setup, func SS
     - failing endpoints
     - hold, func FF
     - setup, shift SS
     - other misses
   * - atu_slice_950
     - -57.0
     - 224 of 8,021
     - +15.8
     - +8,891
     - \-
   * - atu_slice_eco_950
     - -59.4
     - 227 of 8,021
     - +15.8
     - +8,889
     - \-
   * - atu_top_950
     - -46.9
     - 161 of 9,648
     - +4.3
     - +789
     - min_period of the slice's view, -70.2
   * - atu_top_eco_950
     - -76.8
     - 227 of 9,722
     - +3.3
     - +789
     - min_period of the slice's view, -71.3

Hold does not depend on the period, so it stays as signed off at 850 MHz. The top's
``min_period`` miss is the slice's own worst internal path as its Liberty view records
it, so it goes with the slice's paths. Shift mode keeps 789 ps at the top, which is the
crossing bound of one core period from ``clk`` to ``ring_clk`` that the 950 MHz grade
applies in every mode.

Flat timing of the top (``make check-flat-timing`` at 1.052 ns, the layout flow's
extraction) read setup -69.4 ps with 2,602 failing endpoints, 26 of them from ports, and
hold +4.5 ps at FF. The ECO top read -89.6 ps (2,706 failing, 53 from ports) and +3.3 ps.
Most flat endpoints are the slices' own paths counted eight times.

Failing paths by unit and cause
-------------------------------

``make path-table`` (``scripts/path_table.tcl`` and ``scripts/path_groups.py``) timed each
routed database with sign-off's SS extraction and grouped every endpoint below 0 ps by
start and end register. Depth counts the cells between the launching register (or port)
and the endpoint, and wire is the routed length of the worst path's nets. This session's
Liberty is the kit's, not sign-off's copy, so it finds a few more endpoints (234 against
224 in the slice) and reads the worst path 5 ps lower.

.. list-table:: atu_slice (234 endpoints below 0 ps)
   :header-rows: 1

   * - start
     - end
     - endpoints
     - worst
     - depth
     - wire um
   * - ``u_tree.u_pair_high.partial_q``
     - ``u_tree.u_pair_high.sum``
     - 6
     - -62.1
     - 24
     - 48
   * - ``u_window.issue_operand``
     - ``u_tree.u_pair_high.partial_q``
     - 15
     - -61.5
     - 28
     - 100
   * - ``u_window.issue_operand``
     - ``u_tree.u_pair_low.partial_q``
     - 27
     - -58.1
     - 31
     - 76
   * - ``stage_word``
     - ``u_accumulate.aligned_q``
     - 23
     - -50.1
     - 27
     - 107
   * - ``u_tree.u_pair_low.sum``
     - ``u_tree.u_quad.partial_q``
     - 19
     - -46.7
     - 33
     - 54
   * - ``u_window.entry_follower``
     - ``u_window.issue_operand``
     - 116
     - -36.6
     - 22
     - 355
   * - ``u_accumulate.aligned_q``
     - ``u_accumulate.partial_q``
     - 5
     - -27.3
     - 32
     - 23
   * - ``u_window.entry_follower``
     - ``u_window.g_entry.u_entry_gate.u_icg``
     - 7
     - -23.0
     - 18
     - 284
   * - ``u_window.valid``
     - ``u_window.g_entry.u_entry_gate.u_icg``
     - 7
     - -20.7
     - 21
     - 318
   * - ``u_window.valid``
     - ``u_window.issue_operand``
     - 1
     - -20.4
     - 24
     - 397
   * - ``u_window.entry_follower``
     - ``u_window.wait_count``
     - 2
     - -14.1
     - 22
     - 301
   * - ``u_window.entry_follower``
     - ``u_bank.g_macro.u_sram.u_read_gate.u_icg``
     - 3
     - -10.6
     - 21
     - 371
   * - ``u_window.entry_follower``
     - ``u_window.credit``
     - 1
     - -6.8
     - 25
     - 281
   * - ``u_window.older_same``
     - ``u_window.g_entry.u_entry_gate.u_icg``
     - 2
     - -2.4
     - 19
     - 334

.. list-table:: atu_top (164 endpoints below 0 ps)
   :header-rows: 1

   * - start
     - end
     - endpoints
     - worst
     - depth
     - wire um
   * - ``req_valid``
     - ``u_req_port.age_event``
     - 1
     - -48.4
     - 11
     - 261
   * - ``req_op``
     - ``u_arbiter.older``
     - 1
     - -46.5
     - 12
     - 260
   * - ``u_ret_collect.head``
     - ``u_ret_collect.ret_data``
     - 60
     - -42.9
     - 24
     - 340
   * - ``req_op``
     - ``u_req_port.new_loads``
     - 1
     - -39.2
     - 9
     - 365
   * - ``req_valid``
     - ``u_req_port.req_ready``
     - 8
     - -37.9
     - 11
     - 195
   * - ``u_ret_xbar.return_data``
     - ``u_ret_collect.ret_data``
     - 46
     - -33.7
     - 20
     - 287
   * - ``u_ret_xbar.return_tag``
     - ``u_ret_collect.ret_data``
     - 27
     - -28.9
     - 22
     - 297
   * - ``req_op``
     - ``u_ret_collect.used``
     - 4
     - -21.9
     - 16
     - 324
   * - ``req_op``
     - ``u_ret_collect.tail``
     - 3
     - -15.3
     - 17
     - 325
   * - ``req_valid``
     - ``u_ret_collect.waiting``
     - 3
     - -14.6
     - 12
     - 312
   * - ``req_op``
     - ``u_req_port.new_adds``
     - 3
     - -11.3
     - 12
     - 444
   * - ``req_op``
     - ``u_req_port.new_stores``
     - 1
     - -8.5
     - 8
     - 295
   * - ``req_valid``
     - ``u_req_port.illegal_event``
     - 1
     - -7.6
     - 9
     - 301
   * - ``scan_in``
     - ``u_ret_collect.waiting``
     - 1
     - -7.1
     - 17
     - 258
   * - ``u_req_port.g_beat.bank``
     - ``u_req_xbar.sreq_data``
     - 1
     - -3.5
     - 22
     - 373
   * - ``req_op``
     - ``u_ret_collect.waiting``
     - 2
     - -3.2
     - 11
     - 405
   * - ``req_valid``
     - ``u_req_port.new_loads``
     - 1
     - -2.1
     - 11
     - 404

.. list-table:: atu_top_eco, the twelve worst of 30 groups (229 endpoints below 0 ps)
   :header-rows: 1

   * - start
     - end
     - endpoints
     - worst
     - depth
     - wire um
   * - ``req_valid``
     - ``u_req_port.req_ready``
     - 8
     - -79.2
     - 11
     - 220
   * - ``u_arbiter.fresh_same``
     - ``u_req_xbar.sreq_data``
     - 19
     - -75.3
     - 19
     - 423
   * - ``req_valid``
     - ``u_req_port.age_event``
     - 1
     - -63.7
     - 11
     - 252
   * - ``req_op``
     - ``u_arbiter.slot_adds``
     - 2
     - -51.6
     - 13
     - 477
   * - ``u_ret_xbar.return_data``
     - ``u_ret_collect.ret_data``
     - 51
     - -49.8
     - 20
     - 289
   * - ``req_valid``
     - ``u_arbiter.fresh_same``
     - 2
     - -44.6
     - 12
     - 211
   * - ``req_op``
     - ``u_arbiter.older``
     - 1
     - -41.9
     - 12
     - 261
   * - ``u_ret_collect.head``
     - ``u_ret_collect.ret_data``
     - 48
     - -41.2
     - 24
     - 340
   * - ``req_op``
     - ``u_arbiter.fresh_adds``
     - 2
     - -40.9
     - 13
     - 474
   * - ``req_valid``
     - ``u_arbiter.new_start``
     - 1
     - -39.0
     - 11
     - 201
   * - ``u_ret_xbar.return_tag``
     - ``u_ret_collect.ret_data``
     - 43
     - -36.0
     - 22
     - 297
   * - ``req_op``
     - ``u_req_port.new_loads``
     - 1
     - -33.6
     - 9
     - 365

The slice ECO revision adds one group, ``u_window.issue_present`` into
``u_tree.u_pair_high.partial_q`` (17 endpoints, -64.4 ps, depth 29), which is the
signed-zero patch's leaf select on the quad tree's leaves.

Causes
------

* Quad tree and accumulate adders (104 endpoints, -62 to -27 ps): logic depth. Each
  adder stage is 24 to 38 cells on under 110 um of wire. Synthesis at 1.176 ns had built
  the significand add as a ripple of full adders and the rounding increment as a chain of
  AND gates, since that period left it the time.
* Sort window issue select (117 endpoints, -37 to -20 ps) and the window's enables into
  the entry clock gates, the wait count, the credit and the register file read gates (23
  endpoints, -23 to -2 ps): wire. The select reaches across all 48 entries, 355 um on the
  worst path at a depth of 22.
* Lane inputs at the top (``req_valid`` and ``req_op`` into ``u_req_port``,
  ``u_arbiter`` and ``u_ret_collect``, -48 to -2 ps): the input budget of 530 ps does not
  shrink with the clock, so these paths lose all 124 ps of the period. Depth 8 to 17, 195
  to 444 um.
* Return collector read (133 endpoints, -43 to -29 ps): depth 20 to 24 and 270 to 400 um,
  the read of the head entry and the return crossbar's data and tag into ``ret_data``.
* ECO top: the credit patch adds its gate on the lane inputs' path into
  ``u_req_port.req_ready`` (-79.2 ps against -37.9 in the base) and on the grant's path
  from ``u_arbiter.fresh_same`` into the request crossbar's registers (-75.3 ps, 19
  endpoints).

The cheapest fix comes first: the layouts are rebuilt with the constraints at 1.052 ns, so
that synthesis builds its carry networks and the repair sizes for the new period. The
paths that stay short then get RTL changes within the same cycle count.
