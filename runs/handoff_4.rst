Hand-off views of release 1.1
=============================

``make handoff REVISIONS="base eco"`` built both revisions' views from the layouts of the
working tree at commit a709f92, which are byte for byte the DEFs of run release_1_1b, and
``make check-handoff REVISIONS="base eco"`` read every SDC back in a fresh openroad
session of its own (24 read-backs, about 20 minutes one after another). Every file read
without a message, every register was timed (3,412 in each slice, 4,558 in the base top,
4,595 in the ECO top, 0 untimed) and ``check_setup`` found nothing. All 24 passed.
``make check-handoff-fails`` then failed each of its four bad copies for its own reason
(a line that is not plain SDC, a port that the slice does not have, a 600 ps clock, and
``scan_en`` held at its port, which left ``3404 of 3412 registers timed, 8 untimed``).

.. list-table:: Worst slack, read-back and sign-off (run release_1_1b), in ps
   :header-rows: 1
   :widths: 14 16 8 14 14 14 14

   * - revision
     - level, mode
     - corner
     - setup, read-back
     - setup, sign-off
     - hold, read-back
     - hold, sign-off
   * - base
     - slice, ``func``
     - SS
     - +24.0
     - +31.1
     - +48.3
     - +47.9
   * - base
     - slice, ``func``
     - FF
     - +343.3
     - +345.5
     - +17.9
     - +17.6
   * - base
     - slice, ``shift``
     - SS
     - +8,848.0
     - +8,855.1
     - +48.3
     - +47.9
   * - base
     - slice, ``shift``
     - FF
     - +9,167.3
     - +9,169.5
     - +17.9
     - +17.6
   * - base
     - top, ``func``
     - SS
     - +36.6
     - +41.9
     - +37.8
     - +41.2
   * - base
     - top, ``func``
     - FF
     - +308.6
     - +297.2
     - +15.6
     - +13.3
   * - base
     - top, ``shift``
     - SS
     - +887.4
     - +897.6
     - +37.8
     - +41.2
   * - base
     - top, ``shift``
     - FF
     - +1,026.2
     - +1,026.5
     - +15.6
     - +13.3
   * - ECO
     - slice, ``func``
     - SS
     - +19.0
     - +27.6
     - +48.3
     - +47.9
   * - ECO
     - slice, ``func``
     - FF
     - +343.2
     - +345.5
     - +17.9
     - +17.6
   * - ECO
     - slice, ``shift``
     - SS
     - +8,843.0
     - +8,851.6
     - +48.3
     - +47.9
   * - ECO
     - slice, ``shift``
     - FF
     - +9,167.2
     - +9,169.5
     - +17.9
     - +17.6
   * - ECO
     - top, ``func``
     - SS
     - +32.6
     - +37.2
     - +39.3
     - +41.2
   * - ECO
     - top, ``func``
     - FF
     - +296.5
     - +293.2
     - +15.6
     - +11.4
   * - ECO
     - top, ``shift``
     - SS
     - +887.4
     - +889.3
     - +39.3
     - +41.2
   * - ECO
     - top, ``shift``
     - FF
     - +1,022.4
     - +1,022.7
     - +15.6
     - +11.4

The typical corner's read-back passed as well (base top ``func`` +216.3 ps setup, +27.7 ps
hold; ECO top +208.4 ps, +27.7 ps). The read-back times the top with the slice's hand-off
Liberty and the layout flow's SPEF, sign-off with the slice's views and its own
extraction, so the two read a path a few ps apart. At FF the read-back's hold is 2.3 ps
(base) and 4.2 ps (ECO) better than sign-off's, so an integrator's hold figure from these
views can be that much optimistic; the sign-off figures are the ones to trust.

The views are not committed: they are rebuilt from the final layouts by ``make handoff``.
