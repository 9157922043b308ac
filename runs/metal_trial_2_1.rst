Metal-only trial on release 2.1
===============================

This trial shows that the function of a live datapath gate of release 2.1 can be moved onto a spare that
the power flow placed, by metal alone. It ran on a scratch copy of run 28 (the flow variant
``eco_trial_2_1``), which is not released. ``make eco-metal-trial-2.1 THREADS=4`` applies the change list
eco/trial/metal_only_2_1.txt to the routed database of 2.1 with the ECO stage in metal-only mode, lets
the final report and the GDS merge run on the result, times the moved gate's output net before and
after, runs sign-off's frozen, routing and timing checks with ``signoff/echo_canceller_trial_2_1.toml``,
whose ``[frozen]`` start is the DEF of 2.1, and then the equivalence check of the trial's netlist against
the power variant's RTL (design_power.json). The trial on 2.0 (runs/metal_trial_2_0.rst) explains the
method, and this record gives what differs.

The change
----------

The gate is the NAND2 ``_11562_`` of the LMS unit of group 1 (``NAND2xp5_ASAP7_75t_R`` at 175.014,
37.800 um), which drives ``u_lms/_05755_`` on paths into the tap register ``taps[41]``. Its worst paths had
+213.7 ps of setup at SS and +160.3 ps of hold at FF in the functional mode. ``eco/nearest_spare.py
175.014 37.800 nand2 --table eco/spare_cells_power.txt`` named ``spare_47_nand2``, a cell of the same
master and drive, 0.216 um away in the same row. No datapath gate of 2.1 has a spare of its own kind
nearer, and two other NAND2 (of the NCO and a rotator) have one as near.

The list disconnects the spare's A and B from the tie net ``spare_47_low`` and connects them to the
gate's nets ``_3484_`` and ``net5866``, disconnects the gate's output and connects the spare's output to
``_05755_``. The gate stays placed with its inputs on their nets and its output open::

    eco: metal_only_2_1.txt applied
    eco: 0 buffers, 0 cells, 0 nets, 3 connections, 3 disconnections, 0 nets to reroute
    eco: 5 edits on cells or nets kept from repair, which stay kept
    eco: 4 nets rerouted

The router left 3 violations after its first pass and none after the second. It also moved
wires of nine other nets, three of them clock nets (``clknet_leaf_29__0601_``,
``clknet_leaf_4_u_control_u_config_transfer__1503_`` and ``clknet_leaf_7_hclk``), so sign-off counts 13
nets rerouted.

Wires and layers
----------------

From ``eco/trial_wires.py`` (build/eco_trial_2_1/wires.txt), with no net changed outside these 13:

======  ================  ================  ================
Layer   Four rerouted     Nine neighbours   Together
        nets
======  ================  ================  ================
M2      +3.348 um         0                 +3.348 um
M3      +0.504 um         0                 +0.504 um
M4      -2.124 um         -0.240 um         -2.364 um
M5      -2.544 um         -0.392 um         -2.936 um
M6      0                 +0.048 um         +0.048 um
M7      0                 +0.320 um         +0.320 um
Total   -0.816 um         -0.264 um         -1.080 um
======  ================  ================  ================

The four nets hold 65.1 um of wire after the change against 65.9 um before. Five VIA12 are in new
places, each with its lower enclosure on M1: the spare's A, B and Y (175.419, 37.917, 175.311, 37.881 and
175.257, 38.025 um), one pin of ``net5866`` reached 36 nm higher, and the tie cell's pin. Five were taken
away, among them the one on the gate's output pin. The neighbours kept every VIA12 in place and lost 2
VIA45 and 2 VIA56 for 4 more VIA67. The trial thus touches M1 to M7 and V1 to V6, and nothing on M8, V8
or M9.

Sign-off checks
---------------

The frozen table is that of the trial on 2.0. The run of ``signoff run
signoff/echo_canceller_trial_2_1.toml --only frozen,routing,timing -j 4 --out
build/signoff/metal_trial_2_1`` gave::

    PASS  frozen       11 of 11 items passed, 210 s
    PASS  electrical   13 of 13 items passed, 597 s
    PASS  parasitics   3 of 3 items passed, 599 s
    PASS  slack        36 of 36 items passed, 601 s
    PASS  corners      11 of 11 items passed, 601 s
    PASS  routing      6 of 6 items passed, 659 s
    PASS  exceptions   3 of 3 items passed, 974 s
    PASS  constrained  19 of 19 items passed, 974 s
    PASS  clocks       16 of 16 items passed, 974 s
    PASS  sdc          21 of 21 items passed, 974 s
    SIGNOFF PARTIAL echo_canceller_trial_2_1 (not signed off): 10 passed; not run: ...

Every frozen item reads ``0 changes``, with 0 cells added, removed, resized or moved and 13 nets
rerouted. The clock tree item holds the tree's cells, places and sinks, not its wires, so the moved
clock wires pass it. The routing check found 0 opens among 76,918 signal nets, 0 shorts and 0
violations.

Timing
------

Sign-off's worst setup and hold of each mode and corner, for release 2.1 (run 28) and for the trial:

=====  ======  ============  ============  ============  ============  ==============
Mode   Corner  Setup, 2.1    Setup, trial  Hold, 2.1     Hold, trial   Target
=====  ======  ============  ============  ============  ============  ==============
func   SS      +29.2 ps      +29.2 ps      +38.0 ps      +38.0 ps      setup +10, hold +12
func   TT      +138.6 ps     +138.6 ps     +25.8 ps      +25.7 ps      hold +12
func   FF      +179.0 ps     +179.0 ps     +15.1 ps      +15.1 ps      hold +12
shift  SS      +3664.6 ps    +3664.6 ps    +38.0 ps      +38.0 ps      setup 0, hold +12
shift  TT      +3738.6 ps    +3738.6 ps    +25.8 ps      +25.7 ps      setup 0, hold +12
shift  FF      +3779.0 ps    +3779.0 ps    +15.1 ps      +15.1 ps      setup 0, hold +12
=====  ======  ============  ============  ============  ============  ==============

Every target of the release holds. ``hold_slack_ns`` is 0.0151 (at least 0.012) and
``setup_slack_func_SS_ns`` 0.029193 (at least 0.010). Hold at TT lost 0.07 ps (0.025761 to 0.025696 ns)
on the same path as in 2.1, from ``group_reset[1]`` to the scan input of ``applied_gains[25]``.

The target's own timing sessions give the same worst hclk paths before and after: setup +38.4 ps at SS
and hold +15.8 ps at FF in the functional mode, and +3638.4 ps and +15.8 ps in scan shift. The worst
dsp_clk setup at SS read +28.9 ps before and +28.8 ps after. Through ``_05755_``:

=====  ======  ============  ============  ============  ============
Mode   Corner  Setup before  Setup after   Hold before   Hold after
=====  ======  ============  ============  ============  ============
func   SS      +213.7 ps     +207.4 ps     +332.5 ps     +336.3 ps
func   TT      +440.6 ps     +436.6 ps     +225.6 ps     +228.3 ps
func   FF      +566.4 ps     +563.3 ps     +160.3 ps     +162.2 ps
shift  SS      +9213.7 ps    +9207.4 ps    +332.5 ps     +336.3 ps
shift  TT      +9440.6 ps    +9436.6 ps    +225.6 ps     +228.3 ps
shift  FF      +9566.4 ps    +9563.3 ps    +160.3 ps     +162.2 ps
=====  ======  ============  ============  ============  ============

The setup path at SS, from ``transfer_delay[16]`` to ``taps[41]``, is the same before and after. The
spare's output takes 72.8 ps where the gate's took 69.8 ps, with 2.7 fF of load against 2.6 fF.

Equivalence
-----------

``make ci-equivalence VARIANT=power EQUIV_DB=build/flow/results/asap7/echo_canceller/eco_trial_2_1/6_final.odb
EQUIV_OUT=build/equivalence_trial_2_1 EQUIV_THREADS=4`` proved the trial's netlist equal to the 19 RTL
files of design_power.json with scan_en held low. It was run by hand after the target, which now ends
with the same command (the checker's verdict line is in build/equivalence_trial_2_1/checker.log)::

    equivalence: exit 0 after 34 s: equivalent

Runs that failed
----------------

The ECO stage had already been changed for the dont_touch spares, and the target ran the three
sign-off groups alone, after the failures recorded for 2.0. The one run that failed on 2.1 is the check
of a miswired copy: ``make ci-equivalence-rejects VARIANT=power
EQUIV_DB=build/flow/results/asap7/echo_canceller/eco_trial_2_1/6_final.odb
EQUIV_OUT=build/equivalence_trial_2_1 EQUIV_THREADS=4 EQUIV_DAMAGE=eco/trial_damage.tcl
TRIAL_DAMAGE="spare_47_nand2 B A"`` moved the spare's B onto ``_3484_``, so that it inverts A alone. The
checker gave no answer within its budget (exit 2 after 535 s), which the project counts as a failure, so
this trial does not show either that the check tells a miswired spare from a correct one.

Not checked
-----------

Only the frozen, routing and timing groups of sign-off ran, and the goals were judged from the run's
figures. The structure check, sign-off's own equiv and rtl checks, DRC, LVS, antennas, gate simulation,
power and drop were not run. The power goal of 2.1 is left out of the trial's configuration because no
workload ran, and the trial changes no cell. The GDS was merged but not checked.

Released layouts
----------------

The layout folders of 2.0 and 2.1 were only read. ``sha256sum`` of their DEF and netlist gave the same
values before the first run (19:19 UTC) and after the last (21:38 UTC)::

    583e61536053a266cf57d1b7f13c59bba669b3744c6ffb49e85aaf2c36d32c23  compact/6_final.def
    984283a50586e350d79e6610c31c95082e4664e883e377d53e45f40fe231023d  compact/6_final.v
    2e25dba508184214ce72ad41cf625c136d2d3bbc01eea443876160d1de397c2f  power/6_final.def
    a9a825a48d0e2393ae39656bf68a767b55f5b89115938b01c66986e42653817e  power/6_final.v
