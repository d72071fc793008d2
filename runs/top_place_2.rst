Second placement of the top
===========================

The top was placed again (``make place-top``, 6 threads) with the RTL of commit dd0c508,
in which the quad tagger works from the stored beat instead of the request inputs and the
unread ``sreq_leaves`` bus is gone, and with slice views written from the second routed
slice (the same commit). The floorplan, pins, grid and regions are those of run
top_place_1.

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_1 (commit 3583c6d)
     - top_place_2 (commit dd0c508)
   * - WNS at SS (ps)
     - -21.9
     - +32.4
   * - TNS (ps)
     - -163.7
     - 0
   * - hold slack (ps)
     - +0.7
     - +0.7
   * - placed cells
     - 32,159
     - 32,404
   * - SLVT share
     - 2.9%
     - 1.0%

The tagger paths are gone from the list. The worst endpoints are now the collector's
``used`` and ``tail`` counters and its ``ret_data`` flops, fed from ``req_valid`` and
``req_op`` across the south row, and the ``req_ready`` flops::

   u_ret_collect.used[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1110.5 1078.1   32.4 (MET)
   ret_data[53] (output)                                      551.0  513.9   37.1 (MET)
   u_ret_collect.tail[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1107.4 1067.7   39.7 (MET)
   u_req_port.req_ready[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  1109.3 1047.7   61.6 (MET)

The floorplan check passes its 21 checks on the first placement; this run changed none
of the settings that it reads. The clock tree of the top, routing and the top's sign-off
were not run on this placement.
