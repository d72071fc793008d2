First cell count and the window depth
=====================================

The slice was synthesized at the slow corner with the synthesis script of the project
(three thresholds, registers kept by name), first at the planned ``WINDOW_DEPTH`` of 16
(run trial_count_1, commit 5d43655) and then, with only the depth changed, at 24 (run
trial_count_2). The plan expects about 22,000 cells per slice and leaves the depth to
the first count, within 10 to 24.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - registers
     - cell area (um2, without macros)
     - LVT
     - RVT
     - SLVT
   * - 16
     - 13,869
     - 2,496
     - 1,885
     - 11.9%
     - 77.7%
     - 10.3%
   * - 24
     - 18,826
     - 3,444
     - 2,561
     - 10.9%
     - 80.1%
     - 8.9%

Each window entry costs about 620 cells, so 22,000 cells would need a depth of about 29,
outside the range that the credit loop and the architects allow. The depth is set to 24,
the nearest within the range. The slice is then about 15% under its estimate in cells and
5% under in cell area (2,561 against 2,700 um2). The function is neither padded nor cut,
so the planned size of the slice is corrected to about 19,000 cells before placement.

The synthesis estimate of the layout (wires by fan-out, before repair) put the worst path
at depth 24 in stage one of the accumulate loop with 9 ps to spare, and at depth 16 on the
window's select into a macro's read clock gate with 2 ps. Synthesis sizes for area until
the paths just meet, so these margins say little; placement decides.

::

   cells 18826
   registers 3444
   area 4761.941            (with the eight macros, 275.2 um2 each)
   LVT     2059  10.9%
   RVT    15087  80.1%
   SLVT    1672   8.9%
