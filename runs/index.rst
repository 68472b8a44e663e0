Runs
====

Every run that decided something, with its record. Timing is at SS 0.63 V 100 C
in func, with 5% OCV, 27 ps setup uncertainty and the port budgets. Before the
clock tree the clocks are ideal. Cells are counted as placed (no tap, fill or
decap) unless the stage is synthesis. Figures that rest on the SRAMs' typical-only
Liberty are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - lanes
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - utilization
     - record
   * - R01
     - db214c5
     - 8
     - synthesis
     - -35.8
     - -125
     - not run
     - not run
     - not run
     - 41,290
     - not run
     - r01_trial_synthesis.rst
   * - R02
     - 870b930 (RTL of db214c5)
     - 8
     - global placement
     - -26.1
     - -210
     - not run
     - 0
     - not run
     - 41,417
     - 55.97%
     - r02_first_placement.rst
   * - R03
     - 870b930
     - 12
     - synthesis
     - -27.8
     - -68
     - not run
     - not run
     - not run
     - 48,295
     - not run
     - r02_first_placement.rst
   * - R04
     - 1921ec5 (floorplan regexp fixed after)
     - 12
     - global placement
     - -20.5
     - -119
     - not run
     - 0
     - not run
     - 48,172
     - 55.80%
     - r04_place_12_lanes.rst
   * - R05
     - def39aa
     - 12
     - routed, final
     - +6.9
     - 0
     - -2.6 (FF)
     - 0
     - 0
     - 53,648
     - not run
     - r05_first_route.rst
   * - R06
     - def39aa
     - 12
     - signoff (timing, layout, logic subset)
     - +6.9
     - 0
     - -2.6 (func FF), -194 (shift SS)
     - 0
     - 1 short
     - 45,335 (signoff count)
     - 55.8% (placement check)
     - r06_signoff_subset.rst
   * - R07
     - be8b8aa
     - 12
     - ECO on the routed database
     - +3.4
     - 0
     - +3.7 (func FF)
     - 0
     - 0
     - 53,874 (with ECO hold buffers)
     - 58.8%
     - r07_eco.rst
   * - R08
     - 3a59fbd (clean clone, make signoff)
     - 12
     - full sign-off on the ECO stage's database
     - -66.2
     - -1,172
     - +4.0 (FF, both modes)
     - 0
     - 472 (M7.W.2 110, V8.S.1-2 362, grid)
     - 48,112 placed; 56,185 routed
     - 55.83%
     - r08_full_pass.rst
   * - R09
     - 4769d70 (ECO stage on R08's 6_final)
     - 12
     - full sign-off on the ECO stage's database
     - -6.3
     - -22.8
     - +2.7 (FF, both modes)
     - 0
     - 472 (grid, as R08)
     - 56,252 routed
     - as R08
     - r09_eco_slew.rst
   * - R10
     - 31deb0d (clean clone, make signoff)
     - 12
     - detailed routing, stopped
     - -8.0 (global route)
     - -11.8
     - +7.0 (FF, global route)
     - 0
     - not run
     - 48,112 placed
     - 55.83%
     - r10_grid_and_margins.rst
   * - R11
     - 652f56e (ECO stage on R08's 6_final)
     - 12
     - ECO detailed routing, stopped
     - not judged
     - not judged
     - not judged
     - 0
     - 1,218 router markers after iteration 2
     - as R09
     - as R08
     - r11_eco_clock_wires.rst
   * - R12
     - 3a59fbd (study on R08's 5_route and 6_final)
     - 12
     - estimates against extraction
     - -38.2 (new global route), -29.9 (extracted)
     - -544, -156
     - not compared
     - 0
     - as R08
     - as R08
     - as R08
     - r12_estimates.rst
   * - R13
     - 4769d70 (study on R09's 6_eco)
     - 12
     - clock trees and timing models
     - as R09
     - as R09
     - as R09
     - 0
     - as R09
     - as R09
     - as R09
     - r13_views.rst
   * - R15
     - edd9310 (clean clone, make signoff)
     - 12
     - sign-off: 25 pass; slack, clocks and drc fail only on stale pending rows
     - +25.6
     - 0
     - +2.2 (FF, both modes)
     - 0
     - 0 (22,429 in rules that stock blocks also break, 48 of 240 windows)
     - 48,790 placed; 56,579 routed
     - 56.10%
     - r15_full_pass.rst
   * - R14
     - 2440388 (script committed after the run; ECO with explicit edits on R08's 6_final, runs/r14_eco_incremental.tcl)
     - 12
     - ECO detailed routing, stopped by DRT-1231 in iteration 2
     - +16.0 (edits, estimated on changed nets)
     - 0
     - +3.4 (FF)
     - 0
     - 975 router markers in iteration 0, 820 in iteration 1
     - as R08
     - as R08
     - r14_eco_incremental.rst
   * - R16
     - ef2d67b (clean clone, make signoff)
     - 12
     - SIGNOFF PASS; own clock report at SS misses by 1.7 ps on one pin
     - +24.4
     - 0
     - +1.0 (FF, both modes)
     - 0
     - 0 (22,209 in rules that stock blocks also break, 48 of 240 windows)
     - 48,800 placed; 56,822 routed
     - 56.07%
     - r16_signoff_pass.rst
   * - R17
     - a6eabce with the clock-driver step of flow/cts.tcl (from R16's 3_place)
     - 12
     - global route
     - +20.5 (global route)
     - 0
     - +6.1 (FF, global route)
     - 0
     - not run
     - as R16
     - as R16
     - r17_clock_drivers.rst
   * - R18
     - ee9a890 (clean clone, make signoff); release 1.0
     - 12
     - SIGNOFF PASS and every own check; release run of the command passes
     - +8.4
     - 0
     - +0.5 (FF, both modes)
     - 0
     - 0 (22,111 in rules that stock blocks also break, 48 of 240 windows)
     - 48,800 placed; 56,852 routed
     - 56.07%
     - r18_release.rst
   * - R19
     - 642a190 (study on R08's 6_final with R14's edits); flow/eco.tcl of 0582f61 run on R08 and R18
     - 12
     - incremental ECO routed clean once the clock nets' non-default rule came off (earlier attempts stopped by DRT-1231)
     - +16.0 (extracted after the edits)
     - 0
     - +2.0 (FF)
     - 0
     - 0 router markers (iteration 0 141, against 977 with the rule)
     - as R08, 15 buffers added
     - as R08
     - r19_eco_retry.rst
   * - R20
     - ee9a890 (R18's build, read only); scripts of 6d72e1a and ee70305
     - 12
     - diagnosis of R18's 6,482 hold buffers and of each stage's hold estimate
     - +8.4
     - 0
     - +0.5 (FF)
     - 0
     - as R18
     - as R18
     - as R18
     - r20_hold_diagnosis.rst
   * - R21
     - 808775c to ee70305, trials A to D on R18's placement
     - 12
     - global route (A to D), trial D also routed and extracted
     - +15.5 (D, global route); +11.3 (D, extracted)
     - 0
     - +6.6 (D, global route); +4.3 (D, extracted)
     - 0
     - 0 router markers (D)
     - 48,800 placed; 51,304 routed (D)
     - 56.07%
     - r21_hold_recovery.rst
   * - R22
     - ad6b48b (clean clone, make signoff RUN=R22); release 1.1
     - 12
     - SIGNOFF PASS and every own check; release run of the command passes
     - +13.3
     - 0
     - +5.3 (FF, both modes)
     - 0
     - 0 (22,003 in rules that stock blocks also break, 48 of 240 windows)
     - 48,800 placed; 51,304 routed (918 hold cells)
     - 56.07%
     - r22_release.rst
   * - R23
     - ad6b48b with runs/r23_scan_walk.patch and two variants (from R22's 3_place)
     - 12
     - global route, three walks of the scan chains against R22's other cells
     - +16.8 to +19.2 (global route)
     - 0
     - +7.8 to +8.9 (FF, global route)
     - 0
     - not run
     - 48,800 placed; 50,376 to 50,390 other cells at global route (R22 50,386)
     - 56.07%
     - r23_routed_cells.rst
   * - R24
     - 4e5578d and two earlier states of it, from R22's 2_4_slices (a, b, c)
     - 12
     - global route, spare sets and tree splits
     - +19.6, +18.2, +17.9 (global route)
     - 0
     - +8.5, +8.2, +6.0 (FF, global route)
     - 0
     - not run
     - 49,358 placed with 552 spares (48,806 without); 1,008, 989, 908 hold cells at global route
     - 56.39% (56.08% without spares)
     - r24_spares.rst
   * - R25
     - 163b586 with the new flow/eco.tcl, on R22's 6_final (fail, spare and pass trials)
     - 12
     - ECO stage on extracted parasitics, core_clk 20 ps short in scratch constraints
     - -6.7 to +5.0 (scratch); +13.3 to +25.0 (func); extracted
     - 0
     - +5.3 (FF)
     - 0
     - 0 router markers
     - 51,304 routed (one cell resized)
     - 56.07%
     - r25_eco_extracted.rst
   * - R26
     - 8b08c49 (clean clone, make signoff RUN=R26); release 1.2
     - 12
     - SIGNOFF PASS and every own check; release run of the command passes
     - +35.7
     - 0
     - +2.3 (SS), +2.6 (FF), both modes
     - 0
     - 0 (22,196 in rules that stock blocks also break, 48 of 240 windows)
     - 49,358 placed with 552 spares; 51,320 routed and the spares (902 hold cells)
     - 56.39% (56.08% without spares)
     - r26_release.rst
   * - R27
     - 8b08c49 and e2680ba's scripts/eco_trial.sh, on R26's 6_final
     - 12
     - ECO stage on extracted parasitics, core_clk 20 and 45 ps short in scratch constraints
     - +15.7 (20 ps, unchanged); -9.3 to +5.0 (45 ps); +35.7 to +50.0 (func); extracted
     - 0
     - +2.6 to +2.5 (FF)
     - 0
     - 0 router markers
     - 51,872 routed (73 cells resized)
     - 56.39%
     - r27_eco_trial.rst
   * - R28
     - 5951505 to 57d5524, on R26's 6_eco
     - 12
     - revision 2 as a metal-only ECO: mapping, route of the changed nets, sign-off subsets and make eco-signoff (bench then still read release 1.2's cases)
     - +35.7; new paths +314.1 at worst
     - 0
     - +2.24 (SS), +2.55 (FF); new paths +15.0 (FF) at worst
     - 0
     - special wiring: 8 corner-spacing markers; blockages: 0
     - 51,872 (0 added, removed, moved or resized; 11 spares used, 28 nets rerouted)
     - 56.39%
     - r28_eco_trial.rst
   * - R29
     - 9fde45a (clean clone, make signoff RUN=R29); release 1.3
     - 12
     - SIGNOFF PASS for release 1.2's rebuild (29 passed) and for revision 2 (30 passed), every own check on both; release runs of the command pass for both (30 and 31 passed)
     - +27.3 (both)
     - 0
     - +1.8 (SS), +3.4 (FF) rebuilt; +1.3 (SS), +3.4 (FF) revision 2; both modes
     - 0
     - 0 (22,162 in rules that stock blocks also break, 48 of 240 windows)
     - 51,874 (906 hold cells); revision 2: 0 cells added, removed, moved or resized, 11 spares used, 28 nets rerouted on M1 to M4
     - 56.39% (56.08% without spares)
     - r29_release.rst
   * - R30
     - 1a7728c (clean clone, make release-views RUN=R30); views committed in 5196768
     - 12
     - the repeatable flow: three repeats of placement, clock tree and global route identical at every step; base and revision 2 built, views of release 1.3.1; slack check alone: revision 2 misses hold at SS
     - +36.5 (both)
     - 0
     - +0.37 (SS), +4.15 (FF) base; -0.21 (SS), +4.16 (FF) revision 2
     - 0
     - not run
     - 51,878 (907 hold cells); revision 2: 0 cells added, removed, moved or resized, 11 spares used, 28 nets rerouted on M1 to M4
     - 56.39% (56.08% without spares)
     - r30_repeatable_flow.rst
   * - R31
     - 5196768 (clean clone, make signoff RUN=R31); release run of 1.3.1
     - 12
     - base SIGNOFF PASS (30 passed, rebuilt included) with every own check; revision 2 SIGNOFF FAIL on slack alone, rebuilt and every own check passing; databases equal R30's byte for byte
     - +36.5 (both)
     - 0
     - +0.37 (SS), +4.15 (FF) base; -0.21 (SS), +4.16 (FF) revision 2; both modes
     - 0
     - 0 (22,121 in rules that stock blocks also break, 48 of 240 windows)
     - 51,878 (907 hold cells); revision 2 as in R30
     - 56.39% (56.08% without spares)
     - r31_release.rst
   * - R32
     - runs/r32_eco_hold_trial.patch on 5196768's ECO stage, on R30's 6_final
     - 12
     - trial of the ECO stage judging hold at SS: one hold cell; slack check alone on the base and on revision 2 made on it
     - +36.2 (both)
     - 0
     - +23.4 (SS), +4.87 (FF), base and revision 2
     - 0
     - not run
     - 51,879 (one hold cell added)
     - not run
     - r32_eco_hold_trial.rst
   * - R33
     - 23e952b (clean clone, make signoff RUN=R33); Liberty copies that pass the clock through gates held open, ECO stage judging hold at SS
     - 12
     - views of release 1.3.2 written (committed in a87b5bd); every check passes on both layouts but rebuilt (against release 1.3.1's views) and revision 2's two pending rows, which nothing fails under any more; shift-mode models time every scan port; databases equal R30's up to the ECO stage, which adds one hold cell
     - +36.2 (both)
     - 0
     - +23.4 (SS), +4.87 (FF), both layouts, both modes
     - 0
     - 0 (22,123 in rules that stock blocks also break, 48 of 240 windows)
     - 51,879 (908 hold cells)
     - 56.39% (56.08% without spares)
     - r33_shift_models.rst
   * - R34
     - 887ee57 (clean clone, make signoff RUN=R34); release run of 1.3.2
     - 12
     - SIGNOFF PASS for the base and revision 2, rebuilt against views/1.3.2 included, with every own check; the same ECO cell and figures as R33
     - +36.2 (both)
     - 0
     - +23.4 (SS), +4.87 (FF), both layouts, both modes
     - 0
     - 0 (22,123 in rules that stock blocks also break, 48 of 240 windows)
     - 51,879 (908 hold cells)
     - 56.39% (56.08% without spares)
     - r34_release.rst
