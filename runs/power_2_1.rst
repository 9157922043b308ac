Power recovery of release 2.1
=============================

Release 2.1 lays out the power variant of the RTL on the outline and floorplan of release 2.0. This
record gives each fix with its reason from the analysis of release 2.0 (runs/power_2_0.rst) and its
saving on its own, the attempts that saved nothing and were not kept, and what glitches add.

The goal was at most 26.8 mW in the standard cells on the workload at TT, 10% below the 29.8 mW of
release 2.0. Three attempts on different causes missed it, so the goal stays on signoff/pending. The
best layout is that of the release run.

Fixes kept
----------

Clock gating in the RTL
~~~~~~~~~~~~~~~~~~~~~~~

Reason: registers that hold their value in most cycles draw 1.16 mW at their clock pins (the register
table of runs/power_2_0.rst). The power variant gates the tap products, the NCO angles and phasors, the
LMS phasor hold, the echo power register, the transmit history's write registers and the applied
configuration with its commit records, 40 gates in all, as the specification describes. The locked
testbench passes all 12 runs, coverage is 100% of lines and branches, and the mutants reach 28 of 30
and 19 of 20 (``signoff run signoff/echo_canceller_power.toml --only design,bench,coverage,mutants``).
The equivalence checker proved the placed netlist of the variant equal to its RTL (``make
ci-equivalence VARIANT=power``, 54 s). Equivalence of the variant's RTL with the frozen RTL was tried
and gave no answer, because the gated registers have new names and no partners. The outputs of the two
were compared value for value in all 12 testbench runs and were equal.

The saving could only be measured by a whole power check, because the activity of the gated registers
comes from the simulation of the new netlist (``signoff run ... --only power``, on the layout of the
variant with the flow fix below).

=========================  ========  ==========  ======
Class (mW)                  Rel 2.0  Variant     Change
=========================  ========  ==========  ======
Clock tree                    3.516       3.322  -0.194
Clock gates                   0.050       0.145  +0.095
Register clock pins           5.962       5.203  -0.759
Register data                 5.254       5.283  +0.029
Combinational logic          12.990      12.702  -0.288
Repair buffers                1.753       1.741  -0.012
Hold cells                    0.270       0.357  +0.087
Standard cells               29.793      28.753  -1.040
=========================  ========  ==========  ======

The 88 clock gates now draw 0.145 mW, and the hold cells grew by 927 to 3,589, because the gates of a
group stand behind the group gate and the tree builder leaves more skew between registers on nested
gates. Of the 1.04 mW, about 0.07 mW is the flow fix below, so the gating saves about 0.97 mW.

Power recovery on the global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reason: 12.4% of the cells are LVT and 10.5% SLVT outside the registers and the clock tree, and
moving all of them to RVT would save at most 0.95 mW. The repair after placement sets thresholds by
the wireless estimate, with no price for power. After setup repair on the global routes,
``flow/scripts/power_recovery.tcl`` moves every cell whose paths keep 60, 40 and then 25 ps beyond a
30 ps margin to the regular threshold or one size down, and takes back the moves on any path that
falls below the margin. The router's own ``repair_timing -recover_power`` was tried first and took its
changes back each time ("it saved no area, or it cost slack").

The saving was measured on the frozen RTL with the compact settings, built twice at 4 threads from the
same placement, with the flow's own extraction and the toggle densities of release 2.0
(``flow/scripts/power_estimate.tcl``).

=====================  ===========  =============  ========
Build                  Final setup  Cells moved    Standard cells (mW)
=====================  ===========  =============  ========
Without recovery       +30.8 ps     none           30.205
With recovery          +38.6 ps     21,269 kept    30.139
=====================  ===========  =============  ========

It saves 0.066 mW. The first pass moved 26,500 cells and took 6,706 back, and the later passes took
back nearly all that they moved. A first build of the variant recovered down to the 20 ps margin of the
repair and lost 9 ps from the global routes to the final report (20.1 to 11.1 ps), so the margin of the
recovery was raised to 30 ps.

Attempts not kept
-----------------

Each was built at 4 threads from the same placement as the builds above and priced the same way.

====================================================  ============  =========  ===========
Trial                                                  Clock tree    Setup      Standard cells (mW)
====================================================  ============  =========  ===========
Recovery, clock tree of BUFx12f SLVT (kept)             231 cells    +38.6 ps   30.139
Recovery, clock tree of BUFx6f RVT                      705 cells    +39.4 ps   30.839
Recovery, clock tree of BUFx12f RVT                     321 cells    +17.7 ps   30.264
No recovery, workload priced in placement and repairs   251 cells    +35.0 ps   30.168
====================================================  ============  =========  ===========

* Clock tree buffers. Pricing the 2.0 tree with RVT or smaller buffers in their places saved 0.25 to
  0.59 mW, but a tree built of them needs more cells: 705 with BUFx6f RVT and 321 with BUFx12f RVT, against
  231, and more hold cells behind the later insertion. Both cost power.
* Workload-priced placement. The router can price the power of a test in its placement and repairs
  (``set_power_test``, with a VCD of the workload's ports, 2,048 cycles at most). With it in global
  placement, the clock tree and global routing, the standard cells drew 0.04 mW less than without it,
  within the spread of a rebuild. The trial's settings were a scratch copy and are not committed.

What is left
------------

At 28.75 mW the goal is missed by 1.95 mW. The rest is in cells whose data changes in nearly every
cycle of the workload: 8.4 mW of combinational switching and 5.3 mW of register data in the rotators,
LMS update, filters and phase loop, and the clock pins of the 7,000 registers that load in more than
90% of cycles. Only a change of the arithmetic or of the pipeline can lower it. One such change was
found and not made: the phase loop keeps the top bits of every replica for three cycles in a shift
register (576 flip-flops, 1.13 mW), which a three-entry buffer written once a cycle would replace, for
an estimated 0.5 mW.

Glitch power
------------

The sign-off figure comes from a simulation without delays, so it holds no glitches. The workload was
run on the routed netlist of release 2.0 with the simulator, once with the delays of an SDF at TT and
once without, and every net's transitions were counted over 1,999 cycles at full load (3,000 to 5,000
ns). Extra transitions were priced at 0.5 C V² with each net's extracted and pin capacitance, and the
driving cell's internal power was scaled by its own net's ratio.

=================  ============  =============  =====  ==========  =========
Unit               Zero delay    With delays    Ratio  Added (mW)  Sign-off (mW)
=================  ============  =============  =====  ==========  =========
Rotators            14,690,278    20,381,232    1.387       1.51       7.031
Replica filters      6,631,877    12,343,747    1.861       1.65       3.489
Whole block         42,927,239    65,066,815    1.516       6.05      52.447
=================  ============  =============  =====  ==========  =========

Most of the added energy is in the full adders of both units. The router's own replay of the workload
with delays gives 1.9, 1.7 and 7.0 mW. Glitch power is left out of the goal, as the sign-off figure
leaves it out. It was measured on release 2.0 only.

The measurement has limits. It counts only the pulses that the simulator passes, every counted toggle
is charged a full swing, and the delays are those of one corner with the coupling capacitance taken to
ground. The internal power is scaled from the driving cell alone, which the router's figure exceeds by
30 to 50%. One seed and one window were run. The timed run also made 70,232 transitions to an unknown
value on 289 nets of the transmit history, none in the rotators or filters, which were neither priced
nor traced. ``make glitch GLITCH_RELEASE=build/signoff/release_2_0`` repeats it after ``make
release-2.0``, and a second run through make in a scratch copy gave the same SDF, VCDs and tables.
