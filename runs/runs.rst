Runs
====

One row for each run that decided something. WNS and TNS are setup at the
slow corner, hold is the worst hold slack at the fast corner, and area is the
cell area without macros. A dash marks a figure that the run did not produce.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``01_first_synthesis``
     - both
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 4,061 and 3,327
   * - ``02_lane_group_plan_outline``
     - lane_group
     - global route
     - 0
     - 0
     - -
     - 1 track
     - -
     - -
   * - ``03_outline_resize`` (62% outline)
     - lane_group
     - global route
     - -
     - -
     - -
     - failed (200 nets over 225 tracks)
     - -
     - -
   * - ``03_outline_resize`` (chosen outline)
     - lane_group
     - routed
     - +14.8
     - 0
     - +10.3
     - 0
     - 0
     - -
   * - ``04_lane_group_first_signoff``
     - lane_group
     - sign-off
     - +18.0
     - 0
     - +9.8
     - -
     - 0
     - 5,465
   * - ``06_top_placement`` (no regions)
     - sfu
     - placement
     - -584
     - -664
     - -
     - -
     - -
     - -
   * - ``06_top_placement`` (strip regions)
     - sfu
     - clock tree
     - -1,086
     - -362.7
     - met in the flow
     - fails (2,837 nets over 2,768 tracks)
     - -
     - -
   * - ``07_lane_group_signoff``
     - lane_group
     - sign-off (no function group)
     - +19.9
     - 0
     - +9.6
     - 0
     - 0
     - 5,213
   * - ``08_top_routed`` (run 6)
     - sfu
     - routed
     - -58.7
     - -0.50
     - -17.5
     - 0 edges short
     - 1
     - -
   * - ``08_top_routed`` (run 10)
     - sfu
     - routed
     - -16.2
     - -0.016
     - -8.4
     - 0 edges short
     - 0
     - -
   * - ``09_full_pass``
     - lane_group
     - sign-off, whole (PASS)
     - +21.8
     - 0
     - +9.6
     - 0
     - 0
     - 5,218
   * - ``09_full_pass`` (after the ECO)
     - sfu
     - sign-off, whole
     - +17.6
     - 0
     - +8.0
     - 1 edge short
     - 0
     - 7,028
   * - ``10_shift_clock_gates``
     - lane_group
     - flow-results check, routed
     - +24.5
     - 0
     - +9.8
     - -
     - 0
     - -
   * - ``10_handoff`` (hand-off views timed alone)
     - both
     - hand-off, checks
     - +17.6
     - 0
     - +8.0
     - -
     - -
     - -
   * - ``10_utilization_attempts`` (chosen outline, rebuilt)
     - sfu
     - global route
     - -182.7
     - -2.88
     - -
     - 816 tracks, 3 edges short
     - -
     - 7,267
   * - ``10_utilization_attempts`` (A, balanced halves)
     - lane_group
     - global route
     - +9.7
     - 0
     - -
     - 695 tracks, 1 edge short
     - -
     - 5,231
   * - ``10_utilization_attempts`` (A, balanced halves)
     - sfu
     - global route, failed
     - -479.5 (after the tree)
     - -196.1
     - -
     - 373,636 tracks
     - -
     - 8,321
   * - ``10_utilization_attempts`` (A, channels alone)
     - lane_group
     - global route
     - +7.1
     - 0
     - -
     - 780 tracks, 2 edges short
     - -
     - 5,297
   * - ``10_utilization_attempts`` (A, channels alone)
     - sfu
     - global route
     - -122.6
     - -0.73
     - -
     - 1,487 tracks, 2 edges short
     - -
     - 7,121
   * - ``10_utilization_attempts`` (B, columns at the goal)
     - lane_group
     - global route
     - -142.8
     - -7.36
     - -
     - 416 tracks, 6 edges short
     - -
     - 5,496
   * - ``10_utilization_attempts`` (B, columns at the goal)
     - sfu
     - global route, failed
     - +13.6 (after the tree)
     - 0
     - -
     - 4,103 tracks, 281 edges short
     - -
     - 7,238
   * - ``10_utilization_attempts`` (B, wider bar)
     - lane_group
     - global route
     - -86.4
     - -4.57
     - -
     - 58 tracks, 4 edges short
     - -
     - 5,729
   * - ``10_utilization_attempts`` (B, wider bar)
     - sfu
     - global route
     - -8.8
     - -0.009
     - -
     - 32 tracks, 0 edges short
     - -
     - 7,272
   * - ``10_bench_gaps``
     - sfu
     - bench, mutants and netlist simulation
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``10_ci_time`` (clean copy, 6 cores)
     - both
     - CI, both levels to GDS
     - +24.5 and +29.5 (flow check)
     - 0
     - +9.8 and +8.6
     - -
     - 0
     - -
   * - ``10_top_power_grid`` (grid trials, final grid)
     - sfu
     - detailed route and ECO
     - -15.0 (flow, after the ECO)
     - -0.40
     - +7.6
     - 1,538 tracks, 3 edges short
     - 0
     - -
   * - ``10_west_congestion`` (new grid, before the ECO)
     - sfu
     - detailed route
     - -92.8
     - -1.00
     - -8.6
     - 1,538 tracks, 3 edges short
     - 0
     - -
   * - ``11_clean_signoff`` (make signoff, clean checkout)
     - lane_group
     - sign-off, whole, and release
     - +21.8
     - 0
     - +9.6
     - -
     - 0
     - 5,218
   * - ``11_clean_signoff`` (make signoff, clean checkout)
     - sfu
     - sign-off, whole
     - -11.4
     - -0.017
     - +6.2
     - 1,538 tracks, 3 edges short
     - 0
     - 7,168
   * - ``12_top_eco`` (ECO with detour rounds, flow)
     - sfu
     - post-route ECO
     - -10.7
     - -0.36
     - +7.6
     - 1,538 tracks, 3 edges short
     - 0
     - 7,168
   * - ``13_top_signoff`` (sign-off of the layout of ``12_top_eco``)
     - sfu
     - sign-off, whole
     - +0.8
     - 0
     - +6.2
     - 1,538 tracks, 3 edges short
     - 0
     - 7,168
   * - ``14_clean_signoff`` (make signoff, clean checkout)
     - lane_group
     - sign-off, whole
     - +21.8
     - 0
     - +9.6
     - -
     - 0
     - 5,218
   * - ``14_clean_signoff`` (make signoff, clean checkout)
     - sfu
     - sign-off, whole
     - +0.8
     - 0
     - +6.2
     - 1,538 tracks, 3 edges short
     - 0
     - 7,168
   * - ``15_west_bar`` (far lanes at both ends, 4 um pin channel)
     - sfu
     - detailed route
     - -75.6 at global route
     - -1.24 at global route
     - -
     - 183 tracks
     - 61 left
     - -
   * - ``15_west_bar`` (adopted: third column facing the second)
     - sfu
     - post-route ECO
     - +4.3 (-36.0 before the ECO)
     - 0 (-0.15 before)
     - +9.9
     - 301 tracks
     - 0
     - -
   * - ``16_clean_signoff`` (make signoff, clean checkout of ``9791d0e``)
     - sfu
     - sign-off, whole
     - +5.0
     - 0
     - +8.0
     - 301 tracks
     - 0
     - 6,931
   * - ``17_top_signoff`` (sensor corridor kept clear by the ECO)
     - sfu
     - sign-off, whole
     - +5.0
     - 0
     - +8.0
     - 301 tracks
     - 0
     - 6,931
   * - ``18_release_1_0`` (clean checkout of ``8e05af8``)
     - both
     - sign-off, whole
     - +21.8 and +5.0
     - 0
     - +9.6 and +8.0
     - -
     - 0
     - 5,218 and 6,931
   * - ``19_outline_attempt`` (fourth attempt, group)
     - lane_group
     - global route
     - -20.8
     - -
     - -17.4
     - 234 tracks
     - -
     - -
   * - ``19_outline_attempt`` (fourth attempt, top, round 1)
     - sfu
     - global route, failed
     - -115.7 after the tree's repair
     - -49.1
     - -
     - 7,900 tracks
     - -
     - -
   * - ``20_partition_budgets`` (first budgets, clean checkout of ``6f8b02f``)
     - lane_group
     - routed, stopped before sign-off
     - -15.0
     - -2.0
     - -29.3
     - -
     - -
     - -
   * - ``20_partition_budgets`` (trimmed budgets, ``ec1c766``)
     - lane_group
     - sign-off, slack check
     - +4.4
     - 0
     - +3.0
     - -
     - -
     - -
   * - ``21_release_1_1`` (clean checkout of ``ac332fb``)
     - both
     - sign-off, whole, and the group's release run
     - +21.8 and +5.0
     - 0
     - +9.6 and +8.0
     - -
     - 0
     - 5,218 and 6,931

   * - ``22_partition_budgets`` (hold minimums by corner, ``302ed0c``)
     - lane_group
     - sign-off, whole (fails record alone)
     - +1.1
     - 0
     - +8.7
     - -
     - 0
     - -
   * - ``22_partition_budgets`` (top on that group, release 1.0's ECO)
     - sfu
     - ECO
     - -60.4
     - -
     - +9.3
     - -
     - 0
     - -
   * - ``22_partition_budgets`` (straps cleared, far return stage early, ECO in four rounds, ``41ffd11``)
     - sfu
     - ECO; sign-off slack, electrical and clocks; flat timing
     - +13.7 (sign-off), -7.4 flat
     - 0
     - +5.4
     - -
     - 0
     - -
   * - ``22_partition_budgets`` (release 1.1's layouts again, clean checkout of ``1e2f7c3``)
     - both
     - sign-off, whole
     - +21.8 and +5.0
     - 0
     - +9.6 and +8.0
     - -
     - 0
     - -
   * - ``23_reset_crossings`` (top on the new RTL, detailed routing, before the ECO)
     - sfu
     - detailed route
     - -39.8
     - -0.418
     - +7.4
     - 0 (617 edges over, free tracks)
     - 2
     - -
   * - ``23_reset_crossings`` (ECO in four rounds, hold where it misses, repeater round)
     - sfu
     - ECO; sign-off slack and electrical
     - +4.5 (ECO), +7.7 (sign-off)
     - 0
     - +6.4
     - -
     - 0
     - -
   * - ``23_reset_crossings`` (release 1.2, clean checkout of ``a76c411``)
     - both
     - sign-off, whole
     - +21.8 and +7.7; +2.3 flat
     - 0
     - +9.6 and +6.4
     - -
     - 0
     - 5,217.96 and 7,070.85
   * - ``24_long_resets`` (top on the new RTL, release 1.2's ECO)
     - sfu
     - ECO; sign-off slack and electrical
     - +6.0 (ECO), +3.2 (sign-off)
     - 0
     - +7.2 (ECO), -1.1 (sign-off)
     - 0 (73 edges over, free tracks)
     - 0
     - -
   * - ``24_long_resets`` (ECO on OpenROAD's extraction)
     - sfu
     - ECO; sign-off slack and electrical
     - +4.4 (ECO), +0.5 (sign-off)
     - 0
     - +9.6
     - -
     - 0
     - -
   * - ``24_long_resets`` (release 1.3, clean checkout of ``bd631eb``)
     - both
     - sign-off, whole
     - +21.8 and +0.5; +7.3 flat
     - 0
     - +9.6 and +9.6
     - -
     - 0
     - 5,217.96 and 6,904.8
