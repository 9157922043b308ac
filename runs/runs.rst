Runs
====

Every layout run that decided something, in order. Timing is at the slow corner (setup and hold) and the fast corner (hold), in ps, from the flow's own reports after extraction at the stage reached. From run 12 on the flow's own constraints take inputs 10 or 20 ps earlier for hold than sign-off does, so their fast-corner hold reads that much low on input paths (sign-off measured +6.6 ps on run 17). Overflow is that of global routing, DRC the router's violations after detailed routing. Area is the core area. Instances count every instance but the fill and decap cells: the standard cells that sign-off counts as placed cells, the tap cells and the eight SRAMs. In run 19 that is 66,265 = 63,681 placed cells (logic, flip-flops, clock, repair and hold buffers, and 14 tie cells) + 2,576 taps + 8 SRAMs, beside 79,735 fill and decap cells.

Up to run 19 the final figures came from the router's own extraction, read once for both corners under the flow's constraints. That extraction read 10.2% more capacitance than OpenRCX on run 19, and the flow's constraints take inputs 20 ps earlier for hold, so the final setup read +3.1 ps where sign-off measured +11.1. From row run19f on, the final step extracts its DEF with OpenRCX and the kit's via resistance, as sign-off does, reads that extraction at the slow and the fast corner, and times the block under sign-off's functional constraints. Run 19's final report redone that way (commit 2f4a993, row run19f) gave setup +11.0 ps at SS and hold +21.6 ps (SS) and +6.9 ps (FF), against sign-off's +11.1, +21.6 and +6.9 ps on the same paths.

The records of runs 0 to 17 name commits of the project's earlier history, which this repository does not hold. Its own history starts with the files of run 17 (commits 734f0e7 to e123963), and run 18 rebuilt run 17 from them.

======  ======  ========  ======  =========  =========  ========  ===  ==========  =========  ==========================================
Run     Stage   Setup     TNS     Hold slow  Hold fast  Overflow  DRC  Core um2    Instances  Note
======  ======  ========  ======  =========  =========  ========  ===  ==========  =========  ==========================================
run0    place   +18.2     0       +1.9       \-         \-        \-   30,591      79,462     T = 3, ideal clocks; 16,534 xp33 cells
run1    place   +26.7     0       \-         -0.5       \-        \-   28,019      69,342     T = 2; don't-use list set before repair
run2    cts     +19.4     0       +26.2      +7.6       \-        \-   26,268      66,334     LMS lag 10; first tree of the own hook
run3    final   +14.9     0       +26.1      +8.5       0         0    26,268      66,349     first pass to GDS
run4    final   +24.6     0       +21.7      +8.3       0         0    26,323      67,225     SRAM clock feed nearest a 15 ps lead
run5    final   +26.0     0       +19.7      +8.3       0         0    26,580      67,987     SRAM feeds chosen on global routes
run6    final   +25.1     0       +23.3      +6.4       0         2    26,874      66,562     core at the exact aspect ratio
run7    final   +21.2     0       +21.0      +3.4       0         0    26,874      66,814     wide trunk rule on M6 and M7 only
run8    final   +17.2     0       +25.2      +7.2       0         0    26,874      66,749     SRAM buffers sized; whole sign-off run
run9    final   +30.0     0       +20.3      +7.0       0         0    26,874      66,746     SRAM buffer swaps rerouted before timing
run10   final   +35.7     0       +24.7      +4.0       0         0    26,874      66,768     SRAMs fed again after the tree's repair
run11   final   +16.8     0       +20.3      +5.2       0         0    26,874      65,996     hold repair pads only ends below margin
run12   final   +16.4     0       +20.9      -3.1       0         0    26,874      66,135     input hold guard 10 ps (flow SDC only)
run13   final   +15.6     0       +18.5      -0.7       0         1    26,874      66,288     input hold guard 20 ps
run14   final   +14.8     0       +21.9      -0.0       0         0    26,874      66,034     trunk at least width, double spacing
run15   final   +16.5     0       +21.7      +0.5       0         0    26,874      66,024     every clock net double spacing M5 to M7
run16   final   +14.9     0       +22.3      -1.8       0         0    26,874      66,444     SRAM lead aimed at 20 ps (too far)
run17   final   +16.5     0       +21.7      +0.5       0         0    26,874      66,024     SRAM lead back at 15 ps; SIGNOFF PASS
run18   final   +16.5     0       +21.7      +0.5       0         0    26,874      66,024     run 17 again on a new machine; RC data
run19   final   +3.1      0       +22.8      +5.2       0         0    26,874      66,265     layer RC table fitted to OpenRCX
run19f  final   +11.0     0       +21.6      +6.9       0         0    26,874      66,265     run 19's final report on OpenRCX
run20   final   +11.0     0       +21.6      +6.9       0         0    26,874      66,265     release 1.0, run 19 rebuilt; SIGNOFF PASS
run21   final   +11.3     0       +21.6      +6.9       0         0    26,874      66,265     run 19 routed with router seed 3
run22   eco     +10.7     0       +29.5      +13.0      \-        0    26,874      67,655     ECO of 1.0: 670 delay cells, 80 spare clusters
run23   eco     +10.7     0       +29.5      +13.0      \-        0    26,874      67,655     release 1.1, run 22 rebuilt; SIGNOFF PASS
run24t  final   +9.6      0       +22.1      +5.2       0         0    20,969      64,572     1.x settings at 65% (scratch configuration)
run24   final   +21.2     0       +23.0      +13.7      0         0    20,969      66,789     compact: spares, hold margin 18 ps, 1.x tables
run25t  final   +28.9     0       +40.6      +14.5      0         0    20,969      66,597     setup repaired to 20 ps after the tree
run25   final   +30.8     0       +40.2      +16.1      0         0    20,969      67,471     compact RC table; SIGNOFF PASS
run26   final   +30.8     0       +40.2      +16.1      0         0    20,969      67,471     release 2.0, run 25 rebuilt; SIGNOFF PASS
run27t  final   +38.4     0       +35.1      +16.4      0         0    20,969      67,632     run 25 with the SRAMs on two edges (trial)
run28   final   +29.2     0       +38.0      +15.1      0         0    20,969      68,899     release 2.1 (c8b4aed); FAIL: power goal
run29   final   +30.8     0       +40.2      +16.1      0         0    20,969      67,471     release 2.0.1 (a0072c3), 2.0 rebuilt; PASS
run30   final   +30.8     0       +40.2      +16.1      0         0    20,969      67,471     release 2.0.1 again (91658de); PASS
run31   final   +37.5     0       +38.5      +14.5      0         0    20,969      67,652     compact flow on the mended RTL
run32   final   +37.5     0       +38.5      +14.5      0         0    20,969      67,652     release 2.2 (5e5beba); stopped at spare table
run33   final   +37.5     0       +38.5      +14.5      0         0    20,969      67,652     release 2.2 (545a122), run 31 rebuilt; PASS
run34   final   +37.5     0       +38.5      +14.5      0         0    20,969      67,652     release 2.2 again (e1b6f8f), lists equal; PASS
======  ======  ========  ======  =========  =========  ========  ===  ==========  =========  ==========================================

The records:

* first_synthesis.rst: the cell count by unit and the choice of two taps per group.
* first_placement.rst: the first placement and the xp33 cells that the floorplan's repair put in.
* first_full_pass.rst: run 8 through GDS and the whole sign-off run on it.
* signoff_run8_excerpt.txt and timing_run8_excerpt.txt: the verdicts of the whole sign-off run on run 8 and two of its paths.
* signoff_pass_run17.rst, signoff_run17_excerpt.txt and timing_run17_excerpt.txt: the whole sign-off run on run 17, which passed.
* layer_rc_run19.rst: the layer RC table fitted on run 18 and checked on run 19, the stage guard table, and the whole sign-off run on run 19; layer_rc_check_run18_kit.txt, layer_rc_check_run19.txt, stage_guards_run19.txt, signoff_run19_excerpt.txt and timing_run19_excerpt.txt hold the reports.
* views_run19.rst: the timing views of run 19 in both modes, their checks, and their port arcs against the block's own timing.
* drc_windows_run19.rst: the DRC deck on six further draws of run 19's windows.
* mutants_run19.rst: the survivors of the mutant check in three draws, the directed checks and the proofs that answer them.
* release_1_0.rst, signoff_release_excerpt.txt and timing_release_excerpt.txt: run 20, the release run from a clean checkout, with the whole sign-off run at the release bars.
* route_seed_run21.rst: run 19's global routes routed again with another router seed, against the stage guards and sign-off's slack.
* eco_hold_endpoints.rst: the hold endpoints of release 1.0 below +12 ps, by class, and the fix chosen for each.
* eco_1_1.rst, eco_added_cells.png and layout_1_1.png: run 22, the ECO of release 1.1 on the routed layout of 1.0, with its whole sign-off run.
* views_1_1.rst: the timing views of run 22, their check, their arcs against 1.0, and the cause of the views sessions' lower setup at TT and FF.
* metal_trial_1_1.rst: a spare wired in by metal alone on a scratch copy of run 22, with sign-off's frozen and routing checks.
* release_1_1.rst, signoff_release_1_1_excerpt.txt and timing_release_1_1_excerpt.txt: run 23, the release run of 1.1 from a clean checkout, with the whole sign-off run of the ECO layout at the release bars.
* floorplan_2_0.rst, congestion_run25.png, congestion_run27t.png and congestion_run20.png: the outline and floorplan of release 2.0, and runs 24t to 25 and 27t judged at placement and global route.
* views_2_0.rst: the timing views of run 25 in both modes, their check, and every arc that moved from 1.1 by more than 5 ps, traced.
* release_2_0.rst, signoff_release_2_0_excerpt.txt and timing_release_2_0_excerpt.txt: run 26, the release run of 2.0 from a clean checkout, with the whole sign-off run at the release bars and the rebuilt layouts of 1.0 and 1.1.
* flow_results_2_0.rst, layer_rc_check_run24.txt and stage_guards_run24.txt: the layer RC and stage guard tables of 1.x tested on run 24, the first compact run, and their refit for the compact layout.
* release_2_1.rst, signoff_release_2_1_excerpt.txt, timing_release_2_1_excerpt.txt, views_2_1.rst, drc_windows_2_1.rst and layout_2_1.png: run 28, the release run of 2.1 from a clean checkout, with the whole sign-off run at the release bars, the own scripts, the views with every port's arcs, and the rebuilt layouts of 1.0, 1.1 and 2.0.
* release_2_0_1.rst, signoff_release_2_0_1_excerpt.txt, timing_release_2_0_1_excerpt.txt and views_hold_2_0_1.txt: runs 29 and 30, the release runs of 2.0.1 from two clean checkouts, with the whole sign-off run of 2.0's layout at the release bars, the views with their hold margins, the hand-off files against their list, and the hold optimism of the views of 1.1 and 2.1.
* release_2_2.rst, signoff_release_2_2_excerpt.txt, timing_release_2_2_excerpt.txt, stage_guards_2_2.txt, layer_rc_check_2_2.txt, views_hold_2_2.txt and layout_2_2.png: runs 31 to 34, the compact layout of the RTL whose commits and snapshots wait after a dsp reset, and the release run of 2.2 with its lists of the layout's and the package's files.
* final_equivalence.rst: the routed netlists of releases 1.0, 1.1, 2.0 (2.0.1's layout) and 2.1 proved equal to their RTL by the equivalence checker, with the digests of each layout and the planted fault on 2.0's netlist. No layout run.
