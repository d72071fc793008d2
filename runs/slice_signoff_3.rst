Third whole sign-off of the slice
=================================

The slice's layout is that of run slice_signoff_2 (RTL of commit dd0c508, rebuilt to the
same GDS), and the testbench now has the window stress phase and the cancelling FP pairs
of run mutants_1. The whole sign-off ran again (``signoff run signoff/atu_slice.toml
-j 6``, 22 minutes) with the bench of commit 437886d. It ended SIGNOFF PASS, with 28
checks passed and six not applicable (frozen, antenna, rebuilt, levels, goals, faults)::

   PASS  slack        36 of 36 items passed, 345 s
   PASS  clocks       10 of 10 items passed, 828 s
   PASS  coverage     3 of 3 items passed, 923 s
   PASS  bench        15 of 15 items passed, 989 s
   PASS  ir           2 of 2 items passed, 1186 s
   PASS  drc          3 of 3 items passed, 1258 s
   PASS  mutants      2 of 2 items passed, 1352 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS atu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table:: Figures of this run against run slice_signoff_2
   :header-rows: 1

   * - figure
     - slice_signoff_2
     - slice_signoff_3
     - limit
   * - setup and hold slack (ps)
     - +31.1 and +17.6
     - +31.1 and +17.6
     - 0
   * - clock latency and skew at SS (ps)
     - 199.9, 9.4
     - 199.9, 9.4
     - 250 and 40
   * - static IR drop (estimate)
     - 0.478%
     - 0.478% (3.35 mV)
     - 0.5%
   * - line and branch coverage
     - 100% and 100%
     - 100% and 100%
     - 90%
   * - mutants caught, all and control
     - 19/30, 13/20
     - 26/30 (86.7%), 18/20 (90%)
     - 85% and 70%

Every layout figure is unchanged, since the layout is. The mutant score now passes, but
26 of 30 is the fewest that meets the 85% bar, so one more survivor would fail it.
The IR drop and power still rest on the register file's typical-only Liberty and the
1.2 mW per macro of the limits, and DRC again ran on 36 of the die's 117 windows.
