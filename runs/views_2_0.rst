Timing views of release 2.0
===========================

The views of release 2.0 were written by ``make views VIEWS_FROM=build/flow/results/asap7/echo_canceller/compact VIEWS_OUT=build/views_2_0`` from the compact layout of run 25, in the same sessions as for 1.x: one session of the router for each mode and corner, with that corner's libraries alone, OpenRCX's extraction of the final DEF, and the mode's constraints without ``set_driving_cell``. The release run of 2.0 wrote them again from its own layout, which is byte for byte that of run 25 (runs/release_2_0.rst).

Models and the block's slack
----------------------------

The sessions reported this worst slack, in ps:

=====  ======  ========  =======
Mode   Corner  Setup     Hold
=====  ======  ========  =======
func   SS      +30.83    +40.19
func   TT      +123.36   +26.25
func   FF      +165.62   +16.15
shift  SS      +3644.17  +40.19
shift  TT      +3723.36  +26.25
shift  FF      +3765.62  +16.15
=====  ======  ========  =======

Setup at SS and every hold figure agree with the whole sign-off run of run 25 within 0.1 ps. Setup at TT and FF reads about 12 to 15 ps below sign-off's for the reason traced in runs/views_1_1.rst. ``make views-check`` passed in both modes::

    views-check: passed, func mode, 3 models of 469 pins timed in a top
    views-check: passed, shift mode, 3 models of 469 pins timed in a top

Arcs against release 1.1
------------------------

``make views-arcs`` compared the same ports as for 1.1, at SS on max paths and at FF on min paths, and the shift mode gave the same figures as the functional one on every port that both compare. Each arc that moved by more than 5 ps was traced in OpenSTA on both releases' netlists, SPEF and constraints, as ``flow/scripts/views_arcs.tcl`` loads them. Each session wrote the arc's path with its slews, loads and clock, and the model was read again under the script's wrapper, which reproduced every model arc to 0.01 ps. A setup arc splits into the delay from the first cell to the register, the part of the pin's wire that the model keeps inside the arc (the block's driver delay less the wrapper's), the register's setup time, the capture clock latency, and the model's own difference from the block. A hold arc splits the same way with the signs turned, and a clock-to-output arc on the nominal path into launch latency, clock to Q and Q to the pin. The parts add up to each change within 0.01 ps.

Changes above 5 ps
------------------

===========================  ======  ======  ======  ===============================================================
Arc                          1.1     2.0     Change  Main parts of the change
===========================  ======  ======  ======  ===============================================================
rx_valid setup, SS           48.6    54.9    +6.3    pin wire +7.6, setup time -2.3, model against block +0.9
rx_valid hold, FF            63.0    58.5    -4.5    pin wire -3.8, hold time +2.0, model against block -3.7
ahb_addr[2] setup, SS        1080.7  1130.2  +49.5   pin to register +30.5, setup time +10.4, pin wire +5.5, model +3.1
ahb_addr[2] hold, FF         40.4    34.5    -5.9    model against block -5.6, capture +2.8, pin wire -2.7
ahb_rdata[0] late, SS        1304.4  1298.8  -5.6    clock to Q -36.3, Q to pin +33.0, launch latency -2.3
ahb_rdata[0] early, FF       191.4   197.8   +6.3    launch latency +3.3, Q to pin +4.1
scan_in[0] setup, SS         19.1    83.4    +64.3   delay cells +41.7, capture latency -20.8, setup time +3.6
scan_in[0] hold, FF          73.3    44.6    -28.7   capture latency -15.8, delay cells +15.2
scan_out[0] late, SS         363.9   338.0   -25.9   launch latency -18.8, Q to pin -9.6, clock to Q +3.1
scan_out[0] early, FF        199.4   179.3   -20.1   launch latency -12.0, Q to pin -5.1, clock to Q -2.5
scan_en setup, shift, SS     461.8   560.5   +98.7   input buffer +21.0, enable tree +72.2, capture latency -4.0
scan_en hold, shift, FF      72.3    43.3    -29.0   enable tree +16.9, capture latency -10.1, hold time -1.3
dsp_clk max tree, SS         198.3   189.4   -8.9    tree -8.4, clock pin driver share -0.4
dsp_clk min tree, FF         109.7   97.2    -12.5   tree to the SRAM clock pin -12.0, driver share -0.4
===========================  ======  ======  ======  ===============================================================

Long pin wires at rx_valid and ahb_addr[2]
------------------------------------------

In 1.1 the first cell of both ports sits at the pin. In 2.0 the receive flop and the bus slave moved
east, and the first cell went with them. The port net is a long wire that the model shows as pin
capacitance:

=============  =====================  ========================  ========================
Port           First cell, 1.1        First cell, 2.0           Port net wire, 1.1 to 2.0
=============  =====================  ========================  ========================
rx_valid       input349 HB1xp67,      rebuffer629 HB1xp67,      1.20 to 11.43 fF,
               14 um from the pin     81 um from the pin        385 to 1,830 ohm
ahb_addr[2]    input151 BUFx2,        input186 HB1xp67,         0.38 to 11.90 fF,
               4 um from the pin      74 um from the pin        161 to 1,391 ohm
=============  =====================  ========================  ========================

The 2.0 report at SS shows the driver's load and the slew at the first cell::

     1   11.73   96.17   47.75  644.93 ^ rx_valid (in)
                 99.42    0.00  644.93 ^ rebuffer629/A (HB1xp67_ASAP7_75t_R)

At rx_valid the path otherwise keeps its length (176.9 to 177.6 ps from the first cell). The first
cell is 21.8 ps slower on its 99 ps input slew, and the hold cell is an HB2xp67 (78.5 ps) in place of
an HB3xp67 (98.6 ps). At ahb_addr[2] the HB1xp67 input buffer is 22.9 ps slower than the BUFx2 of
1.1, rebuffer2140 (BUFx3) drives 23.8 fF where it drove 16.8 fF (+12.6 ps), and the endpoint moved
to u_control/snapshot_read[20], whose D pin sees a 72 ps slew through 4.27 fF of wire, so its setup
time grows from 27.1 to 37.5 ps.

The 2.0 hold arcs of both ports are 4.0 and 5.9 ps looser than the block's own figure, where 1.1
agreed within 0.4 ps. To find why, the block was timed with the model sessions' constraints (no
driving cell) and an ideal ramp at each pin, at the slew that the wrapper's BUFx2 makes there. That
gave 58.51 ps and 34.53 ps, against model arcs of 58.53 and 34.47, and within 0.8 ps of every other
probed setup and hold arc. The models are therefore right for a ramp at the pin. The gap comes from
the chip's driver, which sees the 11.7 fF as a lump in the model, while in the flat block it sees the
wire's resistance. A chip timed with the 2.0 models reads 4 to 6 ps more hold slack at these pins
than flat timing does.

Scan chain 0 and scan_en
------------------------

Chains are stitched by location at placement, so chain 0 starts and ends at other flops in 2.0:

============  ==============================================  ================================================
End           1.1                                             2.0
============  ==============================================  ================================================
First flop    reset_port, 49 um from the pin, behind          u_rotator/lower[12] of group 0, Y3, 6 um from
              input351 HB1xp67, hold8120 HB4xp67 and          the pin, behind input386 HB1xp67, hold6583
              hold8910 HB1xp67                                HB3xp67 and hold6584 HB4xp67
Last flop     g_group[0].u_lms/taps[158], QN at 5.50 fF       the same rotator's lower[1], QN at 1.69 fF
============  ==============================================  ================================================

Both new flops hang on the g_group[0] gated branch, whose clock arrives 20.8 ps (capture, SS) and
18.8 ps (launch, SS) earlier than at the flops of 1.1. The delay cells ahead of the first flop add
41.7 ps at SS and 15.2 ps at FF. The scan_en input buffer is an HB1xp67 (45.5 ps at SS) where 1.1 had
a BUFx3 (24.5 ps), and the enable tree to its farthest SE pin has ten stages of mostly RVT cells
where 1.1 had nine with five SLVT cells.

Clock trees
-----------

The first dsp_clk buffer is 4 um from the pin (18 um in 1.1), so the pin presents 2.76 fF instead of
4.10 fF and the wrapper's BUFx2 takes 10.1 ps instead of 14.7 ps at SS. The latest flop at SS is
g_group[1].u_lms/taps[233] behind five buffers and a clock gate, where 1.1 had
u_history/g_newest[1].newest_word[45] behind seven. The earliest dsp_clk sink at FF is an SRAM clock
pin in both releases (u_history/g_macro[1] at 115.7 ps in 1.1 and g_macro[3] at 101.3 ps in 2.0), and
the earliest flops come later (119.4 and 107.8 ps). The path to the earliest SRAM has one tree
level fewer in 2.0, and its feed buffer is a BUFx24 with 15.3 ps of wire, where g_macro[1] of 1.1 had
a BUFx6f with 22.3 ps. Note that the
``is_macro`` filter of views_arcs.tcl does not drop the SRAMs, because their Liberty does not mark them
as macros, and the model's own min arc agrees with the SRAM within 0.1 ps.

The mean flop arrival without derates, from the driver's input, fell from 202.6 to 187.6 ps at SS and
from 125.9 to 116.0 ps at FF on dsp_clk. On hclk it moved by less than 1.5 ps.

Port budgets
------------

Every probed path meets its budget in both releases. Worst slack of each port group, in ps:

=================  =============  =============  =============  =============
Group              SS, 1.1        SS, 2.0        FF, 1.1        FF, 2.0
=================  =============  =============  =============  =============
``rx_*``           250.2          256.5          24.2           38.4
``tx_*``           170.3          115.7          32.7           43.4
bus inputs         64.0           63.7           29.2           39.4
``scan_in``        218.8          194.5          28.5           38.1
``out_*``          186.9          94.1           75.5           85.4
bus outputs        64.0           63.7           45.4           54.5
``scan_out``       218.3          237.2          49.4           44.1
=================  =============  =============  =============  =============

The shift mode keeps more than 6 ns of setup slack on ``scan_en`` and 54.3 ps of hold (33.2 ps in
1.1).

What was not checked
--------------------

* Why the hold repair left scan_in[0] with 53.4 ps of hold slack at FF, 15 ps more than the 18 ps
  margin and the 20 ps input guard of the layout's constraints ask, was not traced.
* The ideal ramp runs cover rx_valid, ahb_addr[2] and scan_in[0] only. The model's hold optimism on
  long pin nets was not checked on the other 51 inputs of 2.0 whose model pin capacitance is above
  5 fF (37 of them ``rx_data``), nor on the 111 such inputs of 1.1.
* The drop of the ``out_*`` setup slack at SS (186.9 to 94.1 ps, at out_data[64]) and of ``tx_*``
  lies outside the probed arcs and was not traced.
* The restructured logic on the ahb_rdata[0] paths and the weaker scan_en tree are the repair's
  choices, and the reasons were not looked for.

Hold and early arcs against the block
-------------------------------------

The models of 2.0 were written again from the compact layout and compared with the block at every
port, in both modes, on max and min paths at SS, TT and FF (5,388 rows), on the same parasitics::

    make views THREADS=4 VARIANT=compact 'VIEWS_FROM=$(COMPACT_RESULTS)' VIEWS_OUT=build/views_2_0
    make views-arcs VARIANT=compact 'VIEWS_FROM=$(COMPACT_RESULTS)' VIEWS_OUT=build/views_2_0 \
        VIEWS_ARCS_PORTS=all VIEWS_ARCS_DELAYS="ss_max ff_min tt_max tt_min ss_min ff_max"
    make views-hold-check VARIANT=compact 'VIEWS_FROM=$(COMPACT_RESULTS)' VIEWS_OUT=build/views_2_0

No hold check and no early clock-to-output arc may be looser than the block by more than 1 ps. The
optimism is the block's hold requirement less the model's, and the model's earliest clock-to-output
less the block's (nominal, and under the wrapper's 5% derate against the derated block, whichever is
worse). ``views_arcs.tcl`` now writes it as the last column of each row. Worst optimism in ps, with its
port. The shift mode gives the same figures in every cell:

=====  ======  =========================  =============  ==========================  ====================
Mode   Corner  Hold, before               Hold, after    Early c-to-o, before        Early c-to-o, after
=====  ======  =========================  =============  ==========================  ====================
func   SS      +7.9 ``ahb_addr[3]``       -0.2           +0.7 ``out_data[155]``      -0.0
func   TT      +7.5 ``ahb_addr[3]``       -0.2           +0.5 ``out_data[45]``       +0.0
func   FF      +7.1 ``ahb_addr[3]``       -0.2           +0.3 ``ahb_rdata[22]``      +0.0
shift  SS      +7.9 ``ahb_addr[3]``       -0.2           +0.7 ``out_data[155]``      -0.0
shift  TT      +7.5 ``ahb_addr[3]``       -0.2           +0.5 ``out_data[45]``       +0.0
shift  FF      +7.1 ``ahb_addr[3]``       -0.2           +0.3 ``ahb_rdata[22]``      +0.0
=====  ======  =========================  =============  ==========================  ====================

Before, 494 hold checks were looser than the block by more than 1 ps (338 of them on ``rx_data``, the
rest on the bus inputs, ``tx_symbols``, ``scan_in``, ``rx_valid`` and ``dsp_rst_n``), and no early arc.
``ahb_addr[2]`` and ``rx_valid``, traced above at 5.9 and 4.0 ps, were not the worst: ``ahb_addr[3]``
presents 14.2 fF at SS. Over all inputs the optimism follows the pin capacitance (correlation 0.89 at
SS), from about 0.5 ps below 2 fF to 4.8 ps on average above 11 fF.

Cause and fix
~~~~~~~~~~~~~

The model counts a long input wire twice: as a lumped load on the chip's driver, and again inside the
hold check, which the router times from an ideal ramp at the pin. The data therefore reach the first
register later in the model than in the flat block, where the driver sees the wire as a distributed
load. The ideal ramp runs above, which agreed with the model within 0.8 ps, time that second part
alone. The path of ``ahb_addr[3]`` at SS in the functional mode, falling, with derates, from the
driver's input to the output of its first cell (HB1xp67 ``input187``), in OpenSTA on this layout's
netlist and SPEF:

=====================  ==============================  =====================================
Part                   Flat block                      Model in the wrapper
=====================  ==============================  =====================================
Driver to the pin      40.21 ps, 88.0 ps slew          36.13 ps into 14.13 fF lumped,
                                                       76.0 ps slew
Pin to ``input187/Y``  55.18 ps (93.4 ps slew at A)    64.84 ps, from a 76.0 ps ramp at the
                                                       pin
Sum                    95.39 ps                        100.97 ps
=====================  ==============================  =====================================

The model's data arrive 5.6 ps later, and the remaining 2.3 ps of the 7.9 ps were not split
further. runs/views_2_1.rst gives the same split for ``rx_valid`` of 2.1.

The writer's options (scene, corner, library and cell name) cannot change this. ``make views`` now
writes each raw model into ``build/views_2_0/work/raw``, compares it with the block at every port on
min paths, and ``flow/scripts/views_margins.py`` raises each looser hold check, and lowers each looser
early clock-to-output arc, by the measured amount plus 0.2 ps. The largest margins are on
``ahb_addr[3]`` (8.1 ps at SS, 7.7 at TT, 7.2 at FF), ``ahb_addr[2]`` (6.7, 7.1 and 6.1 ps) and
``rx_valid`` (4.8, 5.0 and 4.2 ps), and the header of each Liberty file lists every margin with its
reason. Against the models before the fix, 1,396 hold checks became tighter by up to 8.1 ps and 999
early arcs earlier by up to 0.9 ps, and the 1,416 setup, 1,266 late and 24 clock tree rows are
unchanged.

Checks
~~~~~~

``make views-check`` and ``make views-check-rejects`` passed. ``make views-hold-check-rejects`` lowers
the hold checks of ``rx_valid`` in the fast functional model by 6 ps, and the check refuses it::

    views-hold-check: FAIL func ff rx_valid hold: model looser than the block by 5.8 ps (model 56.7, block 62.5 derated, 51.4 nominal)
    views-hold-check-rejects: the loosened hold check of rx_valid was refused, as it must be

The views were first written again with the block figures of the comparison before the fix (``make
-o flow/scripts/views_arcs.tcl``, because the script's edit adds only the optimism column). A second
``make views`` then timed the block again with the edited script, and wrote the same six models, but
for the header's wording. ``make views-hold-check`` passed on them, and their 2,694 rows on min paths
equal those of the first run.

Not checked
~~~~~~~~~~~

* The margins hold for a ``BUFx2_ASAP7_75t_R`` at each input and 4 fF at each output. Other drivers
  and loads were not tried.
* Rise and fall are raised by the same margin, taken from the worse edge of each port.
* The max rows (setup and late clock-to-output) were compared with the block figures of the run
  before the fix, not timed again.
* The hold optimism was split into its parts on ``ahb_addr[3]`` alone. The other ports are covered by
  the measured margins, not by a trace.
