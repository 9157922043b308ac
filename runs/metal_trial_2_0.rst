Metal-only trial on release 2.0
===============================

This trial shows that the function of a live datapath gate of release 2.0 can be moved onto a spare that
the compact flow placed, by metal alone. It ran on a scratch copy of run 26 (the flow variant
``eco_trial_2_0``), which is not released. ``make eco-metal-trial-2.0 THREADS=4`` applies the change list
eco/trial/metal_only_2_0.txt to the routed database of 2.0 with the ECO stage in metal-only mode, lets
the final report and the GDS merge run on the result, times the moved gate's output net before and
after, runs sign-off's frozen, routing and timing checks with ``signoff/echo_canceller_trial_2_0.toml``,
whose ``[frozen]`` start is the DEF of 2.0, and then the equivalence check of the trial's netlist against
the frozen RTL.

The change
----------

The gate is the AOI22 ``_0593_`` of the filter at group 1, polarization 0, position 0
(``AOI22xp5_ASAP7_75t_R`` at 140.886, 63.720 um), which drives the filter's net ``_0087_``. Its worst
paths had +122.0 ps of setup at SS and +133.9 ps of hold at FF in the functional mode, far from the
release margins. ``eco/nearest_spare.py 140.886 63.720 aoi22 --table eco/spare_cells_compact.txt`` named
``spare_11_aoi22``, a cell of the same master and drive, 0.270 um away in the row below (Manhattan
distance between the cells' lower-left corners). No gate of a filter, rotator or LMS unit has a spare of
its own kind nearer. Only a NAND2 of the phase loop does, at 0.216 um.

The list disconnects each of the spare's four inputs from the cluster's tie net ``spare_11_low`` and
connects it to the net of the same pin of the gate (``_2446_``, ``u_filter/_0045_``, ``u_filter/_0044_``
and ``_2486_``), disconnects the gate's output and connects the spare's output to ``_0087_``. The gate
stays placed with its inputs on their nets and its output open. The stage placed, moved and resized
nothing, and lifted no filler::

    eco: metal_only_2_0.txt applied
    eco: 0 buffers, 0 cells, 0 nets, 5 connections, 5 disconnections, 0 nets to reroute
    eco: 9 edits on cells or nets kept from repair, which stay kept
    eco: 6 nets rerouted

The router left 6 violations after its first pass over the six nets and none after the fourth. It also
moved wires of three neighbouring nets (``u_tap_products/_0027_``, ``u_tap_products/_0034_`` and
``net2376``), so sign-off counts 9 nets rerouted.

Wires and layers
----------------

``eco/trial_wires.py`` compares the DEF of 2.0 with the trial's on the rerouted nets and on every other
net (build/eco_trial_2_0/wires.txt). No net outside these nine changed.

======  =================  ================  ================
Layer   Six rerouted nets  Three neighbours  Together
======  =================  ================  ================
M2      +0.279 um          +0.378 um         +0.657 um
M3      +5.070 um          -0.021 um         +5.049 um
M4      +10.074 um         -0.396 um         +9.678 um
M5      -5.076 um          0                 -5.076 um
M6      -8.736 um          0                 -8.736 um
Total   +1.611 um          -0.039 um         +1.572 um
======  =================  ================  ================

The six nets hold 75.9 um of wire after the change against 74.3 um before. The router moved
their wire from M5 and M6 down to M3 and M4, with 13 more VIA34 and 15 fewer VIA45 and VIA56. The
number of VIA12 stayed at 88 on the rerouted nets and 40 on the neighbours, but 26 of them are in new
places, each with its lower enclosure on M1. Five are the spare's new pin connections (A1, A2, B1 and B2
at 140.913 to 141.129 um, and Y at 141.183, 63.675 um). The other 21 are the same pins reached at another
point, because the stage rips up every wire of a rerouted net. Among the 26 taken away is the one on
the gate's output pin. The trial thus touches M1 to M6 and V1 to V5, and nothing on M7, M8, V8 or M9.

Sign-off checks
---------------

The frozen table keeps ports, pins, pin order, outline, clock tree, placement, logic and ``base_layers``,
and every wire and via on M8, V8 and M9, as in the trial on 1.1. The run of ``signoff run
signoff/echo_canceller_trial_2_0.toml --only frozen,routing,timing -j 4 --out
build/signoff/metal_trial_2_0`` gave::

    PASS  frozen       11 of 11 items passed, 118 s
    PASS  electrical   13 of 13 items passed, 307 s
    PASS  parasitics   3 of 3 items passed, 309 s
    PASS  corners      11 of 11 items passed, 310 s
    PASS  slack        36 of 36 items passed, 310 s
    PASS  routing      6 of 6 items passed, 315 s
    PASS  constrained  19 of 19 items passed, 589 s
    PASS  clocks       16 of 16 items passed, 589 s
    PASS  exceptions   3 of 3 items passed, 589 s
    PASS  sdc          21 of 21 items passed, 589 s
    SIGNOFF PARTIAL echo_canceller_trial_2_0 (not signed off): 10 passed; not run: ...

Every item of the frozen check reads ``0 changes``, the logic item included, and its figures are 0 cells
added, removed, resized or moved and 9 nets rerouted. The routing check found 0 opens among 75,073
signal nets, 0 shorts and 0 violations of the LEF's rules.

Timing
------

The slack check passed all 36 items. The table gives sign-off's worst setup and hold of each mode and
corner (registers and ports together) for release 2.0 (run 26) and for the trial.

=====  ======  ============  ============  ============  ============  ==============
Mode   Corner  Setup, 2.0    Setup, trial  Hold, 2.0     Hold, trial   Target
=====  ======  ============  ============  ============  ============  ==============
func   SS      +30.9 ps      +30.9 ps      +40.2 ps      +40.2 ps      setup +10, hold +12
func   TT      +138.3 ps     +138.3 ps     +26.2 ps      +26.2 ps      hold +12
func   FF      +177.8 ps     +177.8 ps     +16.2 ps      +16.2 ps      hold +12
shift  SS      +3663.7 ps    +3663.7 ps    +40.2 ps      +40.2 ps      setup 0, hold +12
shift  TT      +3738.3 ps    +3738.3 ps    +26.2 ps      +26.2 ps      setup 0, hold +12
shift  FF      +3777.8 ps    +3777.8 ps    +16.2 ps      +16.2 ps      setup 0, hold +12
=====  ======  ============  ============  ============  ============  ==============

Every target of the release holds. The goals of hold (``hold_slack_ns`` 0.016159, at least 0.012) and of
functional setup at SS (``setup_slack_func_SS_ns`` 0.030886, at least 0.010) are judged here from the
run's figures, because the goals check was left out (see below).

The target's own timing sessions read the release's and the trial's layouts with the OpenRCX extraction
that each final report wrote (build/eco_trial_2_0/timing). Their worst hclk paths are the same on both:
setup +34.1 ps at SS and hold +17.5 ps at FF in the functional mode, and +3634.1 ps and +17.5 ps in
scan shift. The worst paths through ``_0087_``, before through the gate and after through the spare,
moved by a few picoseconds:

=====  ======  ============  ============  ============  ============
Mode   Corner  Setup before  Setup after   Hold before   Hold after
=====  ======  ============  ============  ============  ============
func   SS      +122.0 ps     +113.7 ps     +259.8 ps     +262.6 ps
func   TT      +388.0 ps     +384.3 ps     +182.2 ps     +184.0 ps
func   FF      +532.2 ps     +529.5 ps     +133.9 ps     +135.3 ps
shift  SS      +9122.0 ps    +9113.7 ps    +259.8 ps     +262.6 ps
shift  TT      +9388.0 ps    +9384.3 ps    +182.2 ps     +184.0 ps
shift  FF      +9532.2 ps    +9529.5 ps    +133.9 ps     +135.3 ps
=====  ======  ============  ============  ============  ============

At SS the worst setup path through the net lost 8.3 ps. Before, it started at
``u_tap_products/total[29]`` and entered the gate at A1. After, it starts at
``u_tap_products/difference[29]`` and enters the spare at B2 through the inverter
``u_tap_products/_0764_``, which drives the rerouted ``_2486_`` with 139.5 ps of slew.

Equivalence
-----------

``make ci-equivalence VARIANT=compact EQUIV_DB=build/flow/results/asap7/echo_canceller/eco_trial_2_0/6_final.odb
EQUIV_OUT=build/equivalence_trial_2_0 EQUIV_THREADS=4`` proved the trial's netlist equal to the frozen RTL
of design.json with scan_en held low. The copy holds the spare on the gate's nets and the gate with its
output open, and the checker's verdict line is in build/equivalence_trial_2_0/checker.log::

    equivalence: exit 0 after 34 s: equivalent

Runs that failed
----------------

==============================================  ===========================================================
Run                                             Result
==============================================  ===========================================================
First ECO stage                                 stopped at the first line, ``[ERROR ODB-0370] Attempt to
                                                disconnect term A1 of dont_touch instance spare_11_aoi22``
First sign-off run, with ``goals``              frozen, routing and the 8 timing checks passed with the
in ``--only`` (metal_trial_2_0_goals)           figures above, and goals stopped with an error
                                                (``2 of 7 items passed``)
Equivalence on a miswired copy                  no answer within the budget (exit 2 after 529 s)
==============================================  ===========================================================

The compact flow marks every spare gate and tie net dont_touch, so that repair leaves them alone, and
the database refuses to change their pins. The ECO stage now lifts that mark for the one edit and sets
it again, so the spare stays kept once wired in. The layouts of 1.0 and 1.1 hold no cell or net so
marked (624 cells and 78 nets in that of 2.0), so the stage takes its old course on the lists of 1.1. To
confirm it, the changed stage ran the lists of 1.1 (eco/changes/hold.txt and eco/changes/spares.txt) on
the routed database of 1.0 in a scratch variant (``eco_trial_1_1_rebuild``, at 4 threads), followed by
the final report, as ``make eco`` does. ``sha256sum`` of its results gives the rows of release 1.1 in
tests/cases/releases.sha256::

    eco: 670 buffers, 720 cells, 80 nets, 1840 connections, 0 disconnections, 0 nets to reroute
    eco: 1420 nets rerouted
    8034652f9117eb3ae6a2244eb044fe83f408e5c2f1e84141efb58bfe484a134e  eco_trial_1_1_rebuild/6_final.def
    521c1d3bf7cd25a1c81658c02e36cc6fa58d7159802f45044d37e1f539d28482  eco_trial_1_1_rebuild/6_final.v
    bbd684fc30c650beee2a275f8de77cabc55871a3aa73ca68e9d0caa714faa0a1  eco_trial_1_1_rebuild/6_final.odb

The trial list of 1.1 (eco/trial/metal_only.txt) was not run again. Its start, the layout of 1.1, holds
no kept cell or net either.

The goals check needs the bench figures and the die area, which come from checks outside the three
groups, so it can only be judged in a whole run. Its hold and setup items passed
(``hold_slack_ns: 0.016159 (at least 0.012)``, ``setup_slack_func_SS_ns: 0.030886 (at least 0.01)``).
The target runs the three groups alone since, and ends with the equivalence check. Both steps were run
by hand for this record, with the commands quoted above, which are those of the target.

To see whether the checker would catch a wrong connect line, a copy of the trial's netlist with the
spare's B1 moved onto the net of A2 was checked with ``make ci-equivalence-rejects VARIANT=compact
EQUIV_DB=build/flow/results/asap7/echo_canceller/eco_trial_2_0/6_final.odb EQUIV_OUT=build/equivalence_trial_2_0 EQUIV_THREADS=4 EQUIV_DAMAGE=eco/trial_damage.tcl
TRIAL_DAMAGE="spare_11_aoi22 B1 A2"``. The checker found no relation between the registers within its
600 s budget, which the project counts as a failure, so this trial does not show that the check tells a
miswired spare from a correct one.

Not checked
-----------

Only the frozen, routing and timing groups of sign-off ran. The structure check, which may list the
gate's open output, and sign-off's own equiv and rtl checks, DRC, LVS, antennas, gate simulation, power
and drop were not run on the trial. The GDS was merged but not checked.

Released layouts
----------------

The layout folders of 2.0 and 2.1 were only read. ``sha256sum`` of their DEF and netlist gave the same
values before the first run (19:19 UTC) and after the last (21:38 UTC)::

    583e61536053a266cf57d1b7f13c59bba669b3744c6ffb49e85aaf2c36d32c23  compact/6_final.def
    984283a50586e350d79e6610c31c95082e4664e883e377d53e45f40fe231023d  compact/6_final.v
    2e25dba508184214ce72ad41cf625c136d2d3bbc01eea443876160d1de397c2f  power/6_final.def
    a9a825a48d0e2393ae39656bf68a767b55f5b89115938b01c66986e42653817e  power/6_final.v
