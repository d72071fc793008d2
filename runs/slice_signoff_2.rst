Second whole sign-off of the slice
==================================

After the fixes of run slice_signoff_1 (the tie net that kept a scan port's name, the
unread ``sreq_leaves`` bus, the arbiter checks before reset) the slice was rebuilt from
synthesis to GDS (``make final-slice views-slice``, 8 threads, 4 minutes 50 seconds) with
the RTL of commit dd0c508 and ran the whole sign-off with ``--record`` (6 cores, about 30
minutes). It ended SIGNOFF FAIL with 26 checks passed and mutants alone failing::

   PASS  structure    6 of 6     PASS  rtl        6 of 6     PASS  equiv     6 of 6
   PASS  gatesim      24 of 24   PASS  bench      15 of 15   PASS  coverage  3 of 3
   PASS  slack        36 of 36   PASS  clocks     10 of 10   PASS  ir        2 of 2
   PASS  drc          3 of 3     PASS  lvs        7 of 7     PASS  routing   6 of 6
   FAIL  mutants      0 of 2 items passed
         fail all: 63.333 % (at least 85), 19 of 30 caught (2 others proved equivalent)
         fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

.. list-table:: Figures of this run, with run slice_signoff_1 for comparison
   :header-rows: 1

   * - figure
     - slice_signoff_1
     - slice_signoff_2
     - limit
   * - setup slack (ps)
     - +21.4
     - +31.1
     - 0
   * - hold slack (ps)
     - +16.9
     - +17.6
     - 0
   * - clock latency and skew at SS (ps)
     - 199.6, 11.0
     - 199.9, 9.4
     - 250 and 40
   * - static IR drop
     - 0.374%
     - 0.478% (3.35 mV)
     - 0.5%
   * - power on the workload (mW)
     - 19.25
     - 19.35, 12.53 in the register files
     - 
   * - cells, synthesis and placed
     - 18,602 and 20,725
     - 18,412 and 20,182
     - 44,000
   * - line and branch coverage
     - 100% and 100%
     - 100% (254 lines) and 100% (53 branches)
     - 90%
   * - mutants caught, all and control
     - 20/30, 12/20
     - 19/30, 13/20
     - 85% and 70%

The IR drop rose from 0.374% to 0.478% with the same grid, because this layout's power
map differs; it is within the slice's 0.5% but leaves little margin. It rests on the
register file's typical-only Liberty and the 1.2 mW per macro of the limits, so it is an
estimate. DRC ran on 36 of the die's 117 windows, as the command draws them, and 16,804
markers in 12 rules that stock blocks also break were not judged. ASAP7 has no LVS deck,
so LVS traced the GDS's metal to the cells' pins.

The survivors are almost all in the sort window: the allocation of entries 11 to 23, the
``older_same`` matrix and its clear, the age order, and the load wait counter. The bench
reaches 100% of lines and branches but does not hold a slice's window full for long, so
these entries carry traffic too rarely to show a changed order at the ports. The figures
of this run are in ``runs/signoff.csv``.
