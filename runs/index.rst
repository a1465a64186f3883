Runs
====

Each run that decided something has a record below. Figures are at the slow corner (1.08 V, 125 C) with
5% derates and the setup uncertainty unless a row says otherwise. Until the tree is built, clocks are ideal.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - run01
     - 24f40b4
     - both
     - synthesis (yosys, typical library)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - channel 0.70 mm2, top 0.41 mm2 (no scan)
   * - run02
     - 24f40b4
     - sdi_channel
     - detailed placement, 1030 um wide
     - -1.045
     - -14.09
     - not run
     - not run
     - not run
     - 0.94 mm2 cells with scan, die 1030 x 2820 um
   * - run03
     - 0cd3168
     - sdi_channel
     - detailed placement, 1230 um wide
     - 0.000 (worst path +0.279)
     - 0.000
     - not run
     - not run
     - not run
     - 0.94 mm2 cells with scan, die 1230 x 2359 um, 47.2% at global placement

   * - run04
     - 6f24203
     - sdi_gateway
     - detailed placement on the partition's placed abstract
     - -0.028
     - -0.051
     - not run
     - not run
     - not run
     - strip 268.38 um at 47.6%, die 5048.64 x 2649.78 um
   * - run05
     - 6f24203
     - sdi_channel
     - clock tree and hold repair, estimated wires
     - +0.35
     - 0.000
     - +0.22 slow, +0.05 fast; 871 buffers, 1.28%
     - global route not finished
     - not run
     - 1,111,342 um2 of standard cells
   * - run07
     - 39010e2 (RTL of 790642c)
     - sdi_channel
     - routed to GDS
     - +0.028 at global route (flow estimate)
     - 0.000
     - +0.222 slow, +0.050 fast; 1,043 buffers, 1.52%
     - 0
     - 0 (router), 0 antenna
     - 1,123,023 um2 of standard cells
   * - run09
     - 39010e2 (RTL of 790642c)
     - sdi_channel
     - full sign-off of run07's layout
     - -0.869 (extracted)
     - 20.2
     - -0.913 shift on the SDI inputs; func met
     - 0
     - 0 (KLayout deck)
     - 1,132,300 um2 of cells
   * - run10
     - af50371
     - sdi_gateway
     - global route on the routed partition's views
     - -0.766 at global route (flow estimate)
     - -4.16
     - +0.193 slow, +0.046 fast; 495 buffers, 1.15%
     - 2,167 gcells
     - not routed
     - 700,202 um2 of standard cells

   * - run11
     - 7e9e79a (RTL of 790642c)
     - sdi_channel
     - routed to GDS with fitted wire figures, full sign-off
     - -0.346 (extracted)
     - -3.142
     - met in both modes; 1,188 buffers, 1.72%
     - 0
     - 0 (KLayout deck), 0 antenna
     - 1,128,415 um2 of standard cells
   * - run12
     - 7e9e79a
     - sdi_gateway
     - global route on run11's views, strip sized for its wires; detailed route not finished
     - +0.031 at global route (flow estimate)
     - 0.000
     - +0.350 slow, +0.071 fast; 547 buffers, 1.30%
     - 0
     - not routed
     - 688,496 um2 of standard cells
   * - run13
     - ee9563e, 28bbeeb (variant)
     - sdi_gateway
     - routed to GDS once without repair after detailed routing; layout and timing checks of sign-off
     - -0.404 (extracted)
     - -8.615
     - met in both modes; 555 buffers, 1.32%
     - 0
     - 0 violations in routing; 169 antenna nets
     - 12.27 mm2 of cells with the four partitions (flow report)
   * - run14
     - 7e9e79a (RTL of 790642c)
     - sdi_channel
     - ECO on run11's layout with every wire routed again
     - -0.840 (own extraction)
     - -35.706
     - +0.236 slow, +0.053 fast
     - 0
     - 0 violations in routing, 0 antenna
     - run11's cells plus 75 buffers
   * - run15
     - ee9563e
     - both
     - ``make signoff`` from a clean checkout; partition as run11, top stopped in detailed routing
     - -0.346 (partition)
     - -3.142
     - met (partition)
     - 0
     - 0 (partition)
     - as run11
   * - run16
     - 776f60d
     - sdi_channel
     - GDS on the rx_input fix, sign-off in full (DRC run apart)
     - -0.705
     - -1.026
     - met
     - 0
     - 0 (routing); DRC see record
     - hold buffers 2.70%
   * - run17
     - 1ed9369
     - sdi_gateway
     - GDS on run16's partition, sign-off in full
     - -0.256
     - -0.784
     - met
     - 0
     - not yet reported
     - 154 antenna nets
   * - run18
     - d7949ff
     - sdi_gateway
     - GDS on run16's partition, sign-off in full (OPEN)
     - -0.296
     - -0.308
     - met
     - 0
     - 0; 26 antenna nets
     - hold buffers 0.94% (SDI outputs)
   * - run19
     - 9d6e617
     - sdi_channel
     - GDS with a 0.8 ns setup margin and a taller die, sign-off in full (OPEN on electrical)
     - +0.687
     - 0.000
     - met
     - 0
     - 0
     - utilization 52.8%
   * - run20
     - 9d6e617
     - sdi_gateway
     - GDS on run19's views over run16's stale outline; sign-off stopped at macros
     - not counted
     - not counted
     - not counted
     - 0
     - not run
     - flow fix in the floorplan stage
   * - run21
     - b59a79f
     - sdi_gateway
     - detailed routing on run19's views; the antenna round's detailed route stalled
     - +0.799 (flow, global route)
     - 0.000
     - met (flow)
     - 0
     - not run
     - 406 hold buffers (SDI outputs)
   * - run22
     - 8a377f1
     - sdi_channel
     - GDS from global routing with 35% slew and 30% capacitance margins, sign-off in full (PASS)
     - +0.741
     - 0.000
     - met
     - 0
     - 0
     - no slew or capacitance pin over
   * - run23
     - 0c2bfe6
     - sdi_gateway
     - GDS on run22's views, 1.0 ns setup margin; slack, electrical, antenna, clocks and sdc signed off
     - +0.917
     - 0.000
     - met
     - 0
     - not run; 173 antenna nets
     - hold buffers 0.97% (SDI outputs)
   * - run24
     - 02c0908
     - sdi_gateway
     - run23's route with the antenna round in the final stage, sign-off in full (OPEN on antenna and electrical)
     - +0.930
     - 0.000
     - met
     - 0
     - 0; 16 antenna nets
     - one slew pin 8 ps over
   * - run25
     - b59a79f
     - both
     - ``make signoff`` from a clean checkout: partition GDS and sign-off, top stopped in detailed routing
     - +0.687 (partition)
     - 0.000
     - met
     - 0
     - 0 (partition)
     - run19 and run21 again
   * - run26
     - 452c0a8
     - both
     - ``make signoff`` from a clean checkout: both levels to GDS; partition sign-off FAIL on ``rtl`` alone
       (tool weakness), top as run24
     - +0.741 (partition), +0.930 (top)
     - 0.000
     - met
     - 0
     - 0 (partition and top)
     - run22 and run24 again
   * - run27
     - 5bc1e07
     - sdi_gateway
     - run23's route, final stage with three antenna rounds and the electrical ECO; sign-off in full
     - +0.945
     - 0.000
     - met (+0.010)
     - 0
     - 0; no antenna net
     - one split buffer more than run24
   * - run28
     - trunk-passes (not merged)
     - sdi_gateway
     - ``core_clk`` trunk balanced in passes; stopped in detailed routing (pins 0.41 ns apart after legalization)
     - +0.025 at global route
     - 0.000
     - met
     - 0
     - not run
     - not measured
   * - run29
     - pclk
     - sdi_channel
     - tree to global routing on run22's placement: twins for leaves across an SRAM, dummy loads off the
       register tree; ``core_clk`` spread 0.460 ns at global route (0.548 in run22)
     - +0.725 at global route
     - 0.000
     - met (+0.031)
     - 0
     - not run
     - 1,157,850 um2 at global route (1,167,347 in run22)
   * - run30
     - 8428569
     - sdi_gateway
     - global route, strip of 76 rows, deskew FIFOs fenced over their partitions
     - -0.575 at global route (flow estimate)
     - -1.811
     - +0.164 slow, +0.058 fast; 1,034 buffers, 2.28%
     - 0
     - not routed
     - 741,954 um2 of standard cells after hold repair (51.3% of the strip), die 5048.64 x 2770.74 um
   * - run31
     - working tree of run32
     - sdi_gateway
     - placement with the middle of the strip fenced, three versions, stopped
     - -4.95, -3.85 after placement; c diverged in global placement
     - not timed
     - not run
     - not run
     - not run
     - not measured
   * - run32
     - see its record
     - sdi_gateway
     - global route, strip of 76 rows, every unit fenced in data-flow order
     - +0.126 after hold repair
     - 0.000
     - +0.060 slow, +0.055 fast; 961 buffers, 2.11%
     - 26 (14 squares of 21.6 um)
     - not routed
     - 745,016 um2 of standard cells after hold repair
   * - run33
     - see its record
     - sdi_gateway
     - global route of run30's strip without the north band, stopped
     - -1.353 after hold repair
     - -35.307
     - +0.276 slow, +0.056 fast; 363 buffers, 0.82%
     - about 1,300 after 20 rounds, not converged
     - not routed
     - 727,148 um2 of standard cells after hold repair (50.2% of the strip)
   * - run34
     - see its record
     - sdi_gateway
     - global route, run30's strip with a clock buffer for each pass-through stage
     - -0.597 at global route (flow estimate)
     - -1.903
     - +0.301 slow, +0.065 fast; 377 buffers, 0.84%
     - 0
     - not routed
     - 747,562 um2 of standard cells after global routing (51.6% of the strip), die 5048.64 x 2770.74 um
   * - run35
     - bb04d69
     - sdi_channel
     - routed, electrical ECO; sign-off without DRC, power, IR and mutants: all pass after the ECO (electrical failed on 2 pins before it)
     - +0.832 at sign-off (+0.596 at global route)
     - 0
     - +0.043 fast; 1,539 buffers, 2.21% (flow report)
     - 0
     - no violation in detailed routing; DRC not run
     - 1,150,847 um2 of standard cells, 52.45%; die 1230 x 2453.22 um
   * - run36
     - cac0d45
     - sdi_gateway
     - stopped in detailed placement on run35's views
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - die 5048.64 x 2766.96 um, strip 77 rows
   * - run37
     - see its record
     - sdi_gateway
     - global route on run35's views; the stage failed on congestion after its repair
     - -1.19 after the tree (flow estimate)
     - see its record
     - 117 buffers, 0.26%
     - 0 in the first route, congestion after the repair
     - not routed
     - 732,994 um2 of standard cells
   * - run38
     - see its record
     - sdi_gateway
     - timing-driven placement, strip of 77 rows; detailed route stopped in its second pass
     - +0.736 at global route (flow estimate)
     - 0.000
     - +0.057 fast; 138 buffers, 0.32%
     - 0
     - 43,255 after the first pass
     - 698,020 um2 of standard cells, die 5048.64 x 2766.96 um
   * - run39
     - see its record
     - sdi_gateway
     - strip of 94 rows; detailed route stopped in its fourth pass
     - +0.588 at global route (flow estimate)
     - 0.000
     - +0.049 fast; 119 buffers, 0.28%
     - 0
     - 12,820 after the third pass
     - 695,975 um2 of standard cells, die 5048.64 x 2831.22 um
   * - run40
     - f02b7c5
     - both
     - ``make signoff`` from a clean checkout: partition sign-off FAIL on ``rtl`` alone, top stopped in
       detailed routing
     - +0.831 (partition), +0.588 at global route (top, flow estimate)
     - 0.000
     - +0.045 fast (partition), +0.049 fast (top, flow estimate)
     - 0 (top)
     - 0 (partition); top 1,171 after nine passes
     - partition 1,150,899 um2 of cells, die 1230 x 2453.22 um
   * - run41
     - f02b7c5 with one setting changed (three placements), c01f420
     - sdi_gateway
     - placement of run40's top in three ways; c01f420 stopped in the setup repair after the tree
     - +0.474 after the placement repair with lifted FIFO fences (ideal clocks)
     - see its record
     - not run
     - not run
     - not routed
     - see its record
   * - run42
     - 4bc89a4
     - both
     - ``make signoff`` from a clean checkout: partition sign-off OPEN on ``rtl`` (run alone PASS), top routed,
       build failed at the time limit of its first antenna round
     - +0.831 (partition), +0.814 at global route (top, flow estimate)
     - 0.000
     - +0.045 fast (partition), +0.081 fast (top, flow estimate)
     - 0 (top)
     - 0 (partition); 0 in the top's detailed route
     - partition 1,150,899 um2 of cells, top strip 711,375 um2 (39.7%)
   * - run43
     - f69afa8 (trials T1 to T6)
     - sdi_gateway
     - detailed route trials on run42's placement; T4 to GDS, its sign-off stopped with four checks failed
     - +0.808 at global route (T4, flow estimate)
     - 0.000
     - +0.078 fast (T4, flow estimate); -0.00036 in shift at fast (T4 sign-off)
     - 0
     - 0 in T4's route; one antenna net
     - see its record
   * - run44
     - 1743240, 4ff1793, 0836eca (T1)
     - sdi_gateway
     - T1 to GDS on run42's partition, sign-off OPEN on ``levels`` and ``goals``; T2 stopped in detailed routing
     - +0.131 (T1)
     - 0.000
     - +0.044 shift, +0.248 func at fast (T1); 296 buffers, 0.69%
     - 0
     - 0 (T1)
     - 715,516 um2 of standard cells (T1), strip 40.0%
   * - run45
     - adb7ccb (partition), ff74552 (top)
     - both
     - ``make signoff`` not finished: partition release run PASS, top stopped in detailed routing
     - +0.831 (partition), +0.708 at global route (top, flow estimate)
     - 0.000
     - +0.045 (partition), +0.082 fast (top, flow estimate)
     - 0 (top)
     - partition release PASS; top 75 after seven passes
     - partition 1.1509e+06 um2 of cells
   * - run46
     - a84690b (RTL of 2106f93)
     - both
     - ``make signoff``: both levels to GDS, partition sign-off FAIL on ``crossings`` and ``gatesim``, top
       sign-off by hand not finished
     - +0.714 (partition), +0.422 (top)
     - 0.000
     - +0.053 (partition), +0.055 (top) at fast
     - 0
     - 0 in the detailed route of both levels
     - partition 1,154,653 um2 of cells (die 3,026,759 um2), top strip 44.2%
   * - run47
     - 06b6676
     - both
     - ``make signoff``: partition PASS, top OPEN on ``goals`` (die area); ``clock_skew`` and
       ``strict_antenna`` FAIL
     - +0.714 (partition), +0.422 (top)
     - 0.000
     - +0.053 (partition), +0.055 (top) at fast; buffers 2.64% and 0.56%
     - as run46 (same routes)
     - 0 (both levels)
     - partition 1,154,653 um2, top 790,797 um2 of standard cells
   * - run48
     - 098b356
     - both
     - sign-off (partition FAIL: die area, one NW.b1, one clock slew; top FAIL on levels)
     - +0.718 (partition)
     - 0
     - +0.043 (partition)
     - 0
     - 1 (partition, NW.b1)
     - partition 1230 x 2479.68 um (3.05e6 um2)
   * - run49
     - 60c2a2f
     - both
     - sign-off (partition PASS; top FAIL on setup)
     - +0.666 (partition), -1.107 (top)
     - -1.763 (top, 5 endpoints)
     - +0.060 (partition), +0.086 (top)
     - 0
     - 0
     - partition 1230 x 2460.78 um (3,026,759 um2), top 14,331,978 um2
   * - run50
     - 72c1723
     - both
     - sign-off (partition PASS; top OPEN on the die area)
     - +0.843 (partition), +0.116 (top)
     - 0
     - +0.035 (partition), +0.065 (top) at fast
     - 0
     - 0
     - partition 1,131,068 um2 of cells (51.3%), top 14,331,978 um2
   * - run53
     - 2bbf5b5
     - both
     - partition sign-off (PASS); top detailed route, stopped at 82 violations after seven passes
     - +0.625 (partition), +0.539 (top, global route estimate)
     - 0
     - +0.054 (partition) at fast
     - 0
     - partition 0; top 82 in the detailed route
     - partition 3,026,759 um2
   * - run54
     - 08bd0cc
     - sdi_gateway
     - top on run53's partition; sign-off not ended at the landing
     - -0.058 (top, sign-off slack check)
     - -0.058 (1 endpoint)
     - not reported at the landing
     - 0
     - detailed route 0; strict antenna deck PASS (7 nets at 200.0 to 201.9)
     - top 14,331,978 um2
   * - run55
     - f67f0aa
     - sdi_gateway
     - run54's detailed route through the new setup ECO and the final stage; sign-off's slack check alone
     - +0.156 (top, sign-off slack check)
     - 0
     - +0.079 at fast
     - 0
     - not run
     - top 14,331,978 um2
   * - run57
     - a8de678 (a88cd54 from 07:55)
     - both
     - partition final; its sign-off and release run failed ``electrical`` on one pin; top in detailed route when the machine was replaced
     - not kept (partition sign-off slack check passed)
     - 0 (partition)
     - not kept (partition slack check passed); top +0.12 after the tree (estimate)
     - 0 (top global route)
     - top detailed route 261 in its sixth pass, not ended
     - partition 3,026,759 um2
   * - run58
     - c1a061e
     - sdi_channel
     - run57's partition through the new electrical stage; no sign-off ran
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - partition 3,026,759 um2
   * - run59
     - c1a061e
     - both
     - partition signed off; top stopped in detailed route
     - +0.839 (partition, sign-off); top +0.721 at global route (estimate)
     - 0 (partition)
     - +0.052 at fast (partition, sign-off); top +0.078 at global route (estimate)
     - 0 (top global route)
     - partition 0; top detailed route 20 after twelve passes, not ended
     - partition 3,026,759 um2


.. toctree::
   :maxdepth: 1

   run01_first_synthesis
   run02_channel_place_1030
   run03_channel_place_1230
   run04_top_place
   run05_channel_tree_hold
   run06_bench
   run07_channel_global_route
   run08_coverage_mutants
   run09_channel_signoff
   run10_top_global_route
   run11_channel_fitted_wires
   run13_top_route
   run14_channel_eco_reroute
   run15_release_from_clean_checkout
   run16_channel_rx_fix
   run17_top_rebuild
   run18_top_margins
   run19_channel_margin_die
   run20_top_on_run19
   run21_top_on_run19
   run22_channel_route_margins
   run23_top_on_run22
   run24_top_antenna_stage
   run25_release_b59a79f
   run26_release_452c0a8
   run27_top_antenna_rounds_eco
   run28_top_trunk_passes
   run29_channel_clock_spread
   run30_top_strip_76_rows
   run31_top_strip_middle_fences
   run32_top_strip_middle_gap
   run33_top_strip_no_band
   run34_top_strip_stage_buffers
   run35_channel_closure_build
   run36_top_on_run35
   run37_top_placement_overflow
   run38_top_timing_driven
   run39_top_94_rows
   run40_release_f02b7c5
   run41_top_strip_density_placements
   run42_release_4bc89a4
   run43_top_route_trials
   run44_top_checks
   run45_release_adb7ccb
   run46_release_mended_rtl
   run47_release_06b6676
   run48_release_098b356
   run49_release_60c2a2f
   run50_release_72c1723
   run53_release_2bbf5b5
   run54_top_08bd0cc
   run55_top_setup_eco
   run57_release_a8de678
   run59_release_c1a061e
