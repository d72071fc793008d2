Hand-off views of both revisions
================================

The hand-off views of the base and the ECO revision were built with ``make handoff
REVISIONS="base eco"``, and each SDC was read back with ``make check-handoff REVISIONS="base eco"``
(commit 1e1b358). The layouts were those of the working tree, which came out byte for byte
as the release run's (release_1): the same DEF for the base top, the ECO slice and the ECO
top. Each folder under ``build/handoff/REVISION/LEVEL`` holds the 15 files that run record
handoff_1 lists, with their ``SHA256SUMS``.

The base's views and read-back figures are those of handoff_1. For the ECO revision the
reference arrivals of the plain-number SDC moved by less than 2 ps (top ``clk`` at SS: 436.6
and 501.4 ps, against 435.0 and 499.8), since the new flops joined existing leaves.

.. list-table:: Worst slack of the ECO revision's read-back, in ps
   :header-rows: 1

   * - level, mode
     - corner
     - setup
     - hold
   * - slice, ``func``
     - SS
     - +14.4
     - +48.3
   * - slice, ``func``
     - FF
     - +343.2
     - +17.9
   * - top, ``func``
     - SS
     - +14.0
     - +24.8
   * - top, ``func``
     - FF
     - +311.3
     - +7.6
   * - top, ``shift``
     - SS
     - +865.7 (partial)
     - +25.6 (partial)
   * - top, ``shift``
     - FF
     - +1,020.9 (partial)
     - +7.6 (partial)

Every SDC read without a message and every check passed. The ECO top's worst setup is now
on its inputs (``req_valid`` into the new instruction flags), where the base had +127.7 ps,
and its worst hold at FF went from +9.3 to +7.6 ps. The slice's worst setup went from +24.0
to +14.4 ps, on the path from ``u_window.issue_present[1]`` into
``u_tree.u_pair_low.partial_q[2]``, which runs through the signed-zero change. As before,
the ``shift`` read-back leaves the 3,289 top registers behind clock gates untimed (of 4,595
in the ECO revision, 4,558 in the base), so sign-off's figures are the ones to go by there.
