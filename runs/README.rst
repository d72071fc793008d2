Runs
====

One row per run that reached a stage. Slack is at SS with the 5% derates and the
uncertainty of the SDC, in ps; hold is the worst hold slack at the stage. Overflow is the
global router's, and DRC counts the router's markers. Area is standard-cell area in um2.
A dash means the stage did not measure it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - trial_count_1
     - atu_slice
     - 5d43655
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,885
   * - trial_count_2
     - atu_slice
     - 0ea3f41
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,561
   * - slice_layout_1
     - atu_slice
     - 5509a5d
     - placement
     - +57.1
     - 0
     - \-
     - \-
     - \-
     - 2,949
   * - slice_layout_1
     - atu_slice
     - 5509a5d
     - clock tree
     - +28.1
     - 0
     - +20.0
     - \-
     - \-
     - 2,999
   * - slice_layout_1
     - atu_slice
     - 5509a5d
     - routing
     - +10.3
     - 0
     - +19.1
     - 0
     - 0
     - 3,023
   * - slice_layout_1
     - atu_slice
     - 5509a5d
     - sign-off slack (extracted)
     - +21.4
     - 0
     - +16.9
     - \-
     - 0
     - \-
   * - slice_signoff_1
     - atu_slice
     - 5509a5d
     - sign-off (whole)
     - +21.4
     - 0
     - +16.9
     - \-
     - 0
     - 2,970
   * - slice_layout_2
     - atu_slice
     - dd0c508
     - placement
     - +51.8
     - 0
     - \-
     - \-
     - \-
     - 5,157 with macros
   * - slice_layout_2
     - atu_slice
     - dd0c508
     - clock tree
     - +25.9
     - 0
     - +20.0
     - \-
     - \-
     - 5,223 with macros
   * - slice_layout_2
     - atu_slice
     - dd0c508
     - routing
     - +18.8
     - 0
     - +20.0
     - \-
     - \-
     - 5,230 with macros
   * - slice_signoff_2
     - atu_slice
     - dd0c508
     - sign-off (whole)
     - +31.1
     - 0
     - +17.6
     - \-
     - 0
     - 2,931
   * - top_place_1
     - atu_top
     - 3583c6d
     - placement
     - -21.9
     - -163.7
     - +0.7
     - \-
     - \-
     - see record
   * - top_place_2
     - atu_top
     - dd0c508
     - placement
     - +32.4
     - 0
     - +0.7
     - \-
     - \-
     - 4,784
   * - slice_signoff_3
     - atu_slice
     - dd0c508
     - sign-off (bench of 437886d)
     - +31.1
     - 0
     - +17.6
     - \-
     - 0
     - 2,931
   * - top_layout_1
     - atu_top
     - bc01a0a
     - clock tree
     - +61.6
     - 0
     - +20.0
     - \-
     - \-
     - 5,007
   * - top_layout_1
     - atu_top
     - bc01a0a
     - routing
     - +35.4
     - 0
     - +17.1
     - 1 gcell edge
     - 0
     - 6,037
   * - top_layout_1
     - atu_top
     - 32a313c
     - routing, extracted
     - +130.9
     - 0
     - +24.3
     - 1 gcell edge
     - 0
     - 6,016
   * - top_signoff_1
     - atu_top
     - 38d944a
     - sign-off (layout of 32a313c)
     - +116.7
     - 0
     - +7.7
     - \-
     - 0
     - 6,016
   * - top_grid_1
     - atu_top
     - 166e2c9 with the run's settings
     - routing, extracted
     - -3.3
     - -3.3
     - +17.5
     - none
     - 0
     - 5,812
   * - top_grid_2
     - atu_top
     - 166e2c9 with the run's settings
     - global routing, failed
     - \-
     - \-
     - \-
     - south pin field
     - \-
     - \-
   * - top_grid_3
     - atu_top
     - 166e2c9 with the run's settings
     - global routing, failed
     - \-
     - \-
     - \-
     - south pin field
     - \-
     - \-
   * - top_grid_5
     - atu_top
     - 166e2c9 with the run's settings
     - routing, extracted
     - \-
     - \-
     - -4.3
     - allowed
     - 0
     - 5,807
   * - top_grid_6
     - atu_top
     - 166e2c9 with the run's settings
     - detailed routing, stopped
     - \-
     - \-
     - \-
     - allowed
     - 5,431
     - \-
   * - top_grid_7
     - atu_top
     - 166e2c9 with the run's settings
     - global routing, failed
     - \-
     - \-
     - \-
     - south pin field
     - \-
     - \-
   * - top_grid_8
     - atu_top
     - 166e2c9 with the run's settings
     - routing, extracted
     - -3.3
     - -3.3
     - +17.5
     - none
     - 0
     - 5,812
   * - top_grid_9
     - atu_top
     - 166e2c9 with the run's settings
     - routing, extracted
     - -69.5
     - -279.2
     - +17.5
     - none
     - 0
     - 5,816
   * - top_grid_10
     - atu_top
     - 166e2c9 with the run's settings
     - routing
     - -21.9
     - \-
     - +17.1
     - none
     - 0
     - 5,794
   * - top_grid_11
     - atu_top
     - a384ce2
     - routing, extracted
     - +116.2
     - 0
     - +8.5
     - none
     - 0
     - 6,016
   * - eco_slice_1
     - atu_slice
     - e918144
     - signed-zero ECO on the routed base, sign-off checks
     - +31.1
     - 0
     - +17.6
     - \-
     - 0
     - 2,933
   * - clean_signoff_1
     - atu_slice
     - a384ce2
     - sign-off, SIGNOFF PASS
     - +31.1
     - 0
     - +17.6
     - \-
     - 0
     - 2,931
   * - clean_signoff_1
     - atu_top
     - a384ce2
     - sign-off, SIGNOFF OPEN (IR drop)
     - +116.2
     - 0
     - +8.5
     - \-
     - 0
     - 6,016
   * - slice_eco_signoff_1
     - atu_slice_eco
     - 4280675
     - sign-off, SIGNOFF PASS
     - +31.1
     - 0
     - +17.6
     - \-
     - 0
     - 2,933
   * - eco_top_1
     - atu_top
     - 2149cf6 to fb657e7
     - credit ECO on the routed base, detailed routing, failed
     - \-
     - \-
     - \-
     - \-
     - 69,809
     - \-

   * - eco_top_2
     - atu_top
     - layouts 1 to 16 from uncommitted states of e7a1a16 and eb28171, 17 at eb28171,
       18 at 1e1b358
     - credit ECO on the routed base, 18 layouts to GDS (own timing session, see record)
     - +7.6
     - \-
     - -4.0
     - \-
     - 0
     - 6,059
   * - top_eco_try_1
     - atu_top_eco
     - eb28171
     - sign-off trial without bench and DRC, FAIL (frozen, electrical, clocks)
     - +28.1
     - 0
     - +7.7
     - \-
     - \-
     - 6,059
   * - top_eco_try_2
     - atu_top_eco
     - 1e1b358
     - sign-off trial of frozen, slack, electrical and clocks, pass
     - +29.1
     - 0
     - +4.4
     - \-
     - \-
     - 6,059
   * - handoff_2
     - both
     - 1e1b358
     - hand-off views of both revisions and their read-back, pass
     - +14.0 (ECO top, read-back)
     - \-
     - +7.6
     - \-
     - \-
     - \-
   * - release_try_1
     - all four
     - a6bc7f5
     - make signoff with the release bars, refused for both slices, stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - release_1
     - atu_slice
     - 84b64e0
     - sign-off, SIGNOFF PASS
     - +31.1
     - 0
     - +17.6
     - \-
     - 0
     - 2,931
   * - release_1
     - atu_top
     - 84b64e0
     - sign-off, SIGNOFF OPEN (IR drop)
     - +116.2
     - 0
     - +8.5
     - \-
     - 0
     - 6,016
   * - release_1
     - atu_slice_eco
     - 84b64e0
     - sign-off, SIGNOFF PASS
     - +23.6
     - 0
     - +17.6
     - \-
     - 0
     - 2,933
   * - release_1
     - atu_top_eco
     - 84b64e0
     - sign-off, SIGNOFF OPEN (IR drop)
     - +29.1
     - 0
     - +4.4
     - \-
     - 0
     - 6,059
   * - top_field_1
     - atu_top
     - 01d6394
     - measurements of the south pin field on release_1 and top_grid_8
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - field_1
     - atu_top
     - 24a502c
     - routing, extracted; drop 1.607% VDD, 1.505% VSS
     - +85.1
     - 0
     - +6.2
     - 8
     - 0
     - \-
   * - field_1 ECO
     - atu_top_eco
     - ab1b514
     - ECO stage on field_1, extracted
     - +15.4
     - 0
     - +6.3
     - \-
     - 0
     - \-
   * - field_2
     - atu_top
     - 46a6947
     - routing, extracted; drop 1.466% VDD, 1.263% VSS
     - +41.9
     - 0
     - +13.3
     - none
     - 0
     - \-
   * - field_2 ECO a
     - atu_top_eco
     - ab1b514 on field_2
     - ECO stage, extracted
     - -3.2
     - \-
     - +11.6
     - \-
     - 0
     - \-
   * - field_2 ECO b
     - atu_top_eco
     - b52c232
     - ECO stage with side buffers, extracted
     - +7.5
     - 0
     - +11.7
     - \-
     - 0
     - \-
   * - field_2 ECO c (eco_top_3)
     - atu_top_eco
     - a709f92
     - ECO stage with taps on buffered copies, extracted; own flat timing +13.5
     - +37.2
     - 0
     - +11.4
     - \-
     - 0
     - \-
   * - mutants_3
     - all four
     - fb30585
     - mutants with the new tests: 29/30 and 20/20 at each
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - handoff_3
     - both levels, both revisions
     - bcd0067
     - hand-off views of release_1's layouts read back, every register timed in shift
     - +840.6 (top, shift)
     - \-
     - +24.8
     - \-
     - \-
     - \-
   * - credit_mixed_1
     - atu_top_eco
     - 6277d8b
     - bench only: mixed-op beats, 7 cycles in 17,187
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - release_1_1
     - atu_slice
     - 5d84044
     - sign-off, SIGNOFF PASS
     - +31.1
     - 0
     - +17.6
     - \-
     - 0
     - 2,931
   * - release_1_1
     - atu_top
     - 5d84044
     - sign-off, SIGNOFF PASS
     - +41.9
     - 0
     - +13.3
     - \-
     - 0
     - 5,951
   * - release_1_1
     - atu_slice_eco
     - 5d84044
     - sign-off, SIGNOFF PASS
     - +27.6
     - 0
     - +17.6
     - \-
     - 0
     - 2,933
   * - release_1_1
     - atu_top_eco
     - 5d84044
     - sign-off, SIGNOFF PASS; own flat timing -15.3 ps
     - +7.5
     - 0
     - +11.7
     - \-
     - 0
     - 5,995
   * - release_1_1b
     - atu_slice
     - a709f92
     - sign-off, SIGNOFF PASS; release bars PASS
     - +31.1
     - 0
     - +17.6
     - \-
     - 0
     - 2,931
   * - release_1_1b
     - atu_top
     - a709f92
     - sign-off, SIGNOFF PASS; release bars PASS
     - +41.9
     - 0
     - +13.3
     - \-
     - 0
     - 5,951
   * - release_1_1b
     - atu_slice_eco
     - a709f92
     - sign-off, SIGNOFF PASS; release bars PASS
     - +27.6
     - 0
     - +17.6
     - \-
     - 0
     - 2,933
   * - release_1_1b
     - atu_top_eco
     - a709f92
     - sign-off, SIGNOFF PASS; release bars PASS; own flat timing +13.5
     - +37.2
     - 0
     - +11.4
     - \-
     - 0
     - 5,995
   * - handoff_4
     - both levels, both revisions
     - a709f92
     - hand-off views of release 1.1 read back, 24 of 24 pass
     - +19.0 (ECO slice, func SS)
     - \-
     - +15.6
     - \-
     - \-
     - \-
   * - eco_taps_1
     - atu_top_eco
     - a59294f on release_1_1b
     - input pins of the ECO cells: 755, 17 tapped, on sign-off's extraction
     - +56.7 (new pins)
     - 0
     - +6.7 (new pins, FF)
     - \-
     - \-
     - \-
   * - releases
     - all four
     - 84b64e0, a709f92
     - accounts of release 1.0 (release_1) and release 1.1 (release_1_1, release_1_1b)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - handoff_5
     - both levels, both revisions
     - a709f92
     - hand-off views of release 1.1 on sign-off's extraction, 24 of 24 within 0.5 ps of sign-off
     - +27.6 (ECO slice, func SS)
     - \-
     - +11.4
     - \-
     - \-
     - \-
   * - power_slice_1
     - atu_slice
     - ad2380a, tree defaults
     - sign-off power, ir, slack, clocks; own clock check FAIL (skew 40.4 ps)
     - +40.5
     - 0
     - +16.7
     - \-
     - \-
     - \-
   * - power_slice_2
     - atu_slice
     - ad2380a
     - sign-off power, ir, slack, clocks: 16.19 mW, drop 0.35%
     - +39.6
     - 0
     - +16.3
     - \-
     - \-
     - \-
   * - power_top_1
     - atu_top
     - d1b89ac
     - sign-off slack FAIL (hold -10.8 ps at FF, 37 endpoints)
     - +88.3
     - 0
     - -10.8
     - \-
     - \-
     - \-
   * - power_top_2
     - atu_top
     - 3328080
     - sign-off power, ir, slack, electrical
     - +84.2
     - 0
     - +6.5
     - \-
     - \-
     - \-
   * - release_1_2a
     - all four
     - 944f3bf
     - make signoff: slice and top FAIL on the die area goal (10,634 and 125,164 um2); stopped
     - +67.0 (slice)
     - 0
     - +4.3 (top)
     - \-
     - 0
     - \-
   * - power_slice_3
     - atu_slice
     - 6bd08a6
     - sign-off power, ir, slack, clocks: 16.30 mW, drop 0.355%
     - +67.0
     - 0
     - +15.8
     - \-
     - \-
     - \-
   * - power_top_3
     - atu_top
     - 6bd08a6
     - sign-off slack; ECO top +47.2 and +3.3
     - +77.1
     - 0
     - +4.3
     - \-
     - \-
     - \-
   * - release_1_2b
     - all four
     - 6bd08a6
     - make signoff: three SIGNOFF PASS, the ECO top refused (its folder held files of the stopped run release_1_2a)
     - +67.0 (slice)
     - 0
     - +4.3 (top)
     - \-
     - 0
     - \-
   * - window_unit_1
     - atu_sort_window
     - 5094b36
     - unit testbench: 276 of 276 pairs decided both ways, both age mutants caught
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - release_1_2
     - atu_slice
     - bd0a80b
     - sign-off, SIGNOFF PASS, 16.30 mW, drop 0.355%; release bars PASS
     - +67.0
     - 0
     - +15.8
     - \-
     - 0
     - 3,041
   * - release_1_2
     - atu_top
     - bd0a80b
     - sign-off, SIGNOFF PASS, 141.93 mW, drop 1.241%; release bars PASS
     - +77.1
     - 0
     - +4.3
     - \-
     - 0
     - 5,950
   * - release_1_2
     - atu_slice_eco
     - bd0a80b
     - sign-off, SIGNOFF PASS, 20 cells added, 0 moved; release bars PASS
     - +64.6
     - 0
     - +15.8
     - \-
     - 0
     - 3,042
   * - release_1_2
     - atu_top_eco
     - bd0a80b
     - sign-off, SIGNOFF PASS, 286 cells added, 0 moved, 142.20 mW, drop 1.244%; release bars PASS
     - +47.2
     - 0
     - +3.3
     - \-
     - 0
     - 5,994
   * - handoff_6
     - both levels, both revisions
     - 392eaaf on release_1_2
     - hand-off views of release 1.2, 24 of 24 within 0.4 ps of sign-off
     - +47.5 (ECO top, func SS)
     - \-
     - +3.3
     - \-
     - \-
     - \-
   * - timing_950_1
     - atu_slice
     - 017def2 on release_1_2
     - sign-off timing only, at 1.052 ns (950 MHz) on release 1.2's layout
     - -57.0
     - \-
     - +15.8
     - \-
     - \-
     - \-
   * - timing_950_1
     - atu_slice_eco
     - 017def2 on release_1_2
     - sign-off timing only, at 1.052 ns (950 MHz) on release 1.2's layout
     - -59.4
     - \-
     - +15.8
     - \-
     - \-
     - \-
   * - timing_950_1
     - atu_top
     - 017def2 on release_1_2
     - sign-off timing only, at 1.052 ns (950 MHz) on release 1.2's layout
     - -46.9
     - \-
     - +4.3
     - \-
     - \-
     - \-
   * - timing_950_1
     - atu_top_eco
     - 017def2 on release_1_2
     - sign-off timing only, at 1.052 ns (950 MHz) on release 1.2's layout
     - -76.8
     - \-
     - +3.3
     - \-
     - \-
     - \-
   * - vt_share_1
     - atu_slice
     - a709f92 and bd0a80b (layouts read)
     - SLVT cells 700 to 1,754, 1,073 of them from the repair after the clock tree; 23.80 uW leakage
     - +61.9 (own session)
     - \-
     - \-
     - \-
     - \-
     - \-
   * - slice_clock_1
     - atu_slice
     - 017def2
     - routing at 1.052 ns, chains by place, 1,467 hold buffers, insertion 197.7 to 218.2 ps at SS
     - +13.4
     - 0
     - +18.7
     - 3
     - 0
     - 3,085
   * - slice_clock_1
     - atu_slice
     - d88e659
     - routing at 1.052 ns, chains by clock branch, 345 hold buffers, insertion 198.4 to 217.7 ps at SS
     - +18.0
     - 0
     - +18.5
     - 1
     - 0
     - 3,006
   * - layout_950_1
     - atu_slice
     - 017def2
     - layout at 1.052 ns, sign-off timing; 16.33 mW and 0.312% at 850 MHz
     - +20.9
     - \-
     - +18.2
     - \-
     - \-
     - \-
   * - layout_950_1
     - atu_top
     - 017def2
     - layout at 1.052 ns, sign-off timing
     - +30.5
     - \-
     - +3.2
     - \-
     - \-
     - \-
   * - layout_950_1
     - atu_top_eco
     - 017def2
     - ECO at 1.052 ns, sign-off timing
     - -20.0
     - \-
     - \-
     - \-
     - \-
     - \-
   * - layout_950_1b
     - atu_top_eco
     - 7edf662
     - ECO with the patch's flops in SLVT, sign-off timing
     - -4.7
     - \-
     - \-
     - \-
     - \-
     - \-
   * - layout_950_2
     - atu_slice
     - d88e659 and margins
     - repair margin 30 ps, chains by clock branch; 16.37 mW and 0.408% at 850 MHz, 18.23 mW and 0.456% at 950 MHz
     - +60.8
     - \-
     - +13.8
     - \-
     - \-
     - \-
   * - layout_950_2
     - atu_top
     - 7edf662 and margins
     - repair margin 40 ps, sign-off timing
     - +35.9
     - \-
     - +15.2
     - \-
     - \-
     - \-
   * - layout_950_2
     - atu_top_eco
     - 7edf662 and margins
     - ECO, sign-off timing
     - -38.6
     - \-
     - \-
     - \-
     - \-
     - \-
   * - layout_950_3
     - atu_top
     - 855675f
     - lane port buffers in the spine, sign-off timing
     - +59.3
     - \-
     - +4.2
     - \-
     - \-
     - \-
   * - layout_950_3
     - atu_top_eco
     - 855675f
     - ECO, sign-off timing
     - -0.06
     - \-
     - \-
     - \-
     - \-
     - \-
   * - layout_950_3b
     - atu_top_eco
     - d9c266e
     - ECO with the patch's flag loads restructured, sign-off timing
     - +15.1
     - \-
     - +4.0
     - \-
     - \-
     - \-
   * - release_1_3
     - atu_slice
     - b8d7198
     - sign-off, SIGNOFF PASS, 16.37 mW, drop 0.408%
     - +184.8
     - 0
     - +13.8
     - \-
     - 0
     - \-
   * - release_1_3
     - atu_slice_950
     - b8d7198
     - sign-off, SIGNOFF PASS, 18.23 mW, drop 0.456%
     - +60.8
     - 0
     - +13.8
     - \-
     - 0
     - \-
   * - release_1_3
     - atu_top
     - b8d7198
     - sign-off, SIGNOFF PASS, 142.66 mW, drop 1.247%
     - +183.3
     - 0
     - +4.2
     - \-
     - 0
     - \-
   * - release_1_3
     - atu_top_950
     - b8d7198
     - sign-off, SIGNOFF PASS, 158.95 mW, drop 1.390%
     - +59.3
     - 0
     - +4.2
     - \-
     - 0
     - \-
   * - release_1_3
     - atu_slice_eco
     - b8d7198
     - sign-off, SIGNOFF PASS, 17 cells added, 0 moved
     - +184.8
     - 0
     - +13.9
     - \-
     - 0
     - \-
   * - release_1_3
     - atu_slice_eco_950
     - b8d7198
     - sign-off, SIGNOFF PASS, 17 cells added, 0 moved
     - +60.8
     - 0
     - +13.9
     - \-
     - 0
     - \-
   * - release_1_3
     - atu_top_eco
     - b8d7198
     - sign-off, SIGNOFF PASS, 289 cells added, 0 moved, 142.95 mW
     - +139.1
     - 0
     - +4.0
     - \-
     - 0
     - \-
   * - release_1_3
     - atu_top_eco_950
     - b8d7198
     - sign-off, SIGNOFF PASS, 289 cells added, 0 moved, 159.26 mW
     - +15.1
     - 0
     - +4.0
     - \-
     - 0
     - \-
   * - ring_reset_1
     - atu_top
     - aa6be13
     - sign-off, SIGNOFF FAIL on hold at FF (4 endpoints), 142.20 mW, drop 1.244%
     - +188.6
     - 0
     - -4.3
     - \-
     - 0
     - \-
   * - ring_reset_2
     - atu_slice
     - 2eb86a4
     - sign-off, SIGNOFF PASS, 16.37 mW, drop 0.408%
     - +184.8
     - 0
     - +13.8
     - \-
     - 0
     - \-
   * - ring_reset_2
     - atu_slice_950
     - 2eb86a4
     - sign-off, SIGNOFF PASS, 18.23 mW, drop 0.456%
     - +60.8
     - 0
     - +13.8
     - \-
     - 0
     - \-
   * - ring_reset_2
     - atu_top
     - 2eb86a4
     - sign-off, SIGNOFF PASS, 142.30 mW, drop 1.245%
     - +180.4
     - 0
     - +6.8
     - \-
     - 0
     - \-
   * - ring_reset_2
     - atu_top_950
     - 2eb86a4
     - sign-off, SIGNOFF PASS, 158.54 mW, drop 1.387%
     - +56.4
     - 0
     - +6.8
     - \-
     - 0
     - \-
   * - ring_reset_2
     - atu_slice_eco
     - 2eb86a4
     - sign-off, SIGNOFF PASS, 17 cells added, 0 moved, 16.37 mW, drop 0.408%
     - +184.8
     - 0
     - +13.9
     - \-
     - 0
     - \-
   * - ring_reset_2
     - atu_slice_eco_950
     - 2eb86a4
     - sign-off, SIGNOFF PASS, 17 cells added, 0 moved, 18.24 mW, drop 0.456%
     - +60.8
     - 0
     - +13.9
     - \-
     - 0
     - \-
   * - ring_reset_2
     - atu_top_eco
     - 2eb86a4
     - sign-off, SIGNOFF PASS, 285 cells added, 0 moved, 142.59 mW, drop 1.248%
     - +151.2
     - 0
     - +6.2
     - \-
     - 0
     - \-
   * - ring_reset_2
     - atu_top_eco_950
     - 2eb86a4
     - sign-off, SIGNOFF PASS, 285 cells added, 0 moved, 158.87 mW, drop 1.390%
     - +27.2
     - 0
     - +6.2
     - \-
     - 0
     - \-

Records
-------

.. toctree::

   trial_count
   slice_layout_1
   slice_signoff_1
   slice_signoff_2
   top_place_1
   top_place_2
   mutants_1
   slice_signoff_3
   top_layout_1
   top_signoff_1
   handoff_1
   mutants_2
   top_ir_1
   clean_signoff_1
   eco_slice_1
   eco_top_1
   eco_top_2
   handoff_2
   release_1
   top_field_1
   mutants_3
   handoff_3
   credit_mixed_1
   release_1_1
   eco_top_3
   release_1_1b
   handoff_4
   eco_taps_1
   releases
   handoff_5
   window_unit_1
   power_1
   release_1_2
   handoff_6
   timing_950_1
   vt_share_1
   slice_clock_1
   speed_grade_1
   release_1_3
   ring_reset_2
