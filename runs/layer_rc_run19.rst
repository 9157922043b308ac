Layer RC table, stage guards and sign-off on run 19
===================================================

Runs 18 and 19 were built by ``make`` at 8 threads on a new machine from this repository's files. Run 18 is run 17 again (the kit's RC table): it gave the same figures at every stage as run 17, to 0.1 ps and to the instance. Run 19 is the first run with the fitted layer RC table (commit 0e9146d), and the block of the README.

The kit's table against OpenRCX
-------------------------------

``make layer-rc-check`` on run 18, with the kit's table in force (layer_rc_check_run18_kit.txt): the flow's global-route estimate of signal-net capacitance lay 15.3 to 21.8% above OpenRCX's extraction of the routed block on M2 to M6, and 5.1% above on M7; the placement estimate lay 14.8% above. Resistance lay 34 to 178% above, most of it in the vias. That part came from the extraction script, which left the cut layers without resistance because the technology LEF gives none, and not from OpenRCX itself. The script has since given them the kit's values, as sign-off's extraction does. The estimates were pessimistic, so setup gained 4 ps from global route to the flow's final report, and 10 ps to sign-off.

The fit
-------

``make layer-rc-fit RC_RUN="run 18"`` wrote flow/layer_rc.tcl from run 18. It groups the 72,848 signal nets with an estimated wire by the layer that carries most of their global-route length, and solves one equation for each routing layer: over that layer's group, the summed estimate equals the summed extraction. Resistance is fitted by least squares over the nets, with the kit's via values scaled by one factor (0.116). The placement wire is set so that the summed placement estimate equals the extraction.

=====  ============  ============  ==============  ==============
Layer  Kit C fF/um   Fitted C      Kit R kohm/um   Fitted R
=====  ============  ============  ==============  ==============
M2     0.1845        0.1489        0.0462          0.0190
M3     0.1540        0.1345        0.0363          0.0253
M4     0.1894        0.1526        0.0203          0.0172
M5     0.1716        0.1531        0.0193          0.0215
M6     0.1761        0.1430        0.0119          0.0139
M7     0.1470        0.1549        0.0125          0.0197
wire   0.1733        0.1509        0.0323          0.0236
=====  ============  ============  ==============  ==============

The technology set-up installs the table in place of the kit's setRC.tcl, which the layout flow sources at every stage.

Run 19: the check on a run that the fit did not see
---------------------------------------------------

``make layer-rc-check`` on run 19 (layer_rc_check_run19.txt) passed: the global-route estimate lay within -0.2 to -2.8% of OpenRCX on every routing layer, and the placement estimate -2.6%. Clock nets, which keep double spacing on M5 to M7 and are not judged, lay 7.7% above. ``make layer-rc-check-rejects`` estimated the same global routes with M4's capacitance 20% low and was refused (M4 -14.4%, M6 -6.5%).

=========  ==========================  ==========================
Stage      Run 18 (kit's table)        Run 19 (fitted table)
=========  ==========================  ==========================
3_place    setup +25.6, hold FF -16.1  setup +31.6, hold FF -17.3
4_cts      setup +18.3, hold FF +9.9   setup +15.4, hold FF +9.9
5_1_grt    setup +12.6, hold FF +10.0  setup +14.9, hold FF +10.0
6_final    setup +16.5, hold FF +0.5   setup +3.1, hold FF +5.2
sign-off   setup +22.9, hold FF +6.6   setup +11.1, hold FF +6.9
Instances  66,024                      66,265
=========  ==========================  ==========================

Sign-off figures of run 18 are those of run 17, whose layout it repeated; it was not signed off again. The flow's final report extracts with the router's own engine, which read 10.2% more capacitance and 5.1% more resistance than OpenRCX on run 19. That is why its final setup (+3.1 ps) lies below both the global-route estimate and sign-off; the views now take OpenRCX's parasitics (their session read +16.4 ps at SS).

With estimates that match extraction, the repairs no longer spend the kit's pessimism, and sign-off setup fell from +22.9 to +11.1 ps. The worst dsp_clk setup path (timing_run19_excerpt.txt) runs from an alignment symbol register with a fanout of 29 through an inverter to 20 loads and the filter's adder tree; the worst hold path at FF is a scan link in the configuration transfer (+6.9 ps).

Stage guards
------------

flow/stage_guards.txt sets the least slack for placement, the clock tree and global routing from the losses of runs 18 and 19 between each stage and sign-off, plus 5 ps, and says how. Run 19's own losses set most guards, so run 19 meets them by construction; a later run is the first independent test. ``make stage-guards`` passed on run 19 (stage_guards_run19.txt), and ``make stage-guards-rejects``, with the clock tree's setup slack set 1 ps below its guard, was refused.

The whole sign-off run on run 19
--------------------------------

``signoff run signoff/echo_canceller.toml --record`` on run 19 (-j 12, 50 minutes) ended in ``SIGNOFF PASS echo_canceller: 28 passed`` and wrote runs/signoff.csv (signoff_run19_excerpt.txt).

==========================  ==========================
Figure                      Run 19
==========================  ==========================
Setup slack, SS, TT, FF     +11.1, +139.1, +179.0 ps
Hold slack, SS, TT, FF      +21.6, +13.3, +6.9 ps
Shift mode setup, SS        +3.66 ns
Clock skew, insertion       17 ps, 196 ps (SS)
Port register skew          7.4 ps dsp_clk, 4.8 ps hclk (SS)
IR drop                     1.28% (9.0 mV, VSS)
Power on the workload       77.1 mW at TT (46.7 mW SRAM, estimate)
Placed cells                63,681
Mutants                     passed; survivors 9, 23, 93, 98
==========================  ==========================

The project's own checks on run 19 passed: every cell on the approved list (146,000 instances with fill), SLVT on 16.1% of 63,681 cells (limit 28%), the scan shift simulation of the routed netlist (16 chains, 8,389 flip-flops, every bit arrived with its chain's length and inversion, 249 s), and the four-state simulation of the RTL (2,084 dsp_clk and 520 hclk cycles).

``make signoff`` from a clean checkout
--------------------------------------

``make signoff`` in a fresh clone of commit e167276, with an empty build folder, rebuilt the technology set-up, synthesis and the layout (the same figures at every stage as run 19, 66,265 instances), then ran the whole sign-off run and the project's own scripts, in 43 minutes in all. Sign-off ended in ``SIGNOFF PASS echo_canceller: 29 passed``, the record check passing 20 of 20 figures against runs/signoff.csv; every own script passed, the layer RC check and the stage guards with the figures above.

