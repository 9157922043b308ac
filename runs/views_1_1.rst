Timing views of release 1.1
===========================

The views of release 1.1 were written by ``make views VIEWS_FROM=build/flow/results/asap7/echo_canceller/eco VIEWS_OUT=build/views_1_1`` from the ECO layout of run 22, in the same sessions as for release 1.0 (runs/views_run19.rst): one session of the router for each mode and corner, with that corner's libraries alone, OpenRCX's extraction of the final DEF, and the mode's constraints without ``set_driving_cell``. The abstract is byte for byte that of release 1.0, because the ECO kept the outline, the pins and the supply straps.

Models and the block's slack
----------------------------

The sessions reported this worst slack, in ps:

=====  ======  ========  =======
Mode   Corner  Setup     Hold
=====  ======  ========  =======
func   SS      +10.71    +29.47
func   TT      +126.72   +19.63
func   FF      +168.63   +13.01
shift  SS      +3648.07  +29.47
shift  TT      +3726.72  +19.63
shift  FF      +3768.63  +13.01
=====  ======  ========  =======

Setup at SS and every hold figure agree with the whole sign-off run of run 22 within 0.1 ps. ``make views-check`` passed in both modes::

    views-check: passed, func mode, 3 models of 469 pins timed in a top
    views-check: passed, shift mode, 3 models of 469 pins timed in a top

Arcs against release 1.0
------------------------

``make views-arcs`` compared the same ports as for release 1.0, at SS on max paths and at FF on min paths. The shift mode gave the same figures as the functional one on every port that both compare, and adds ``scan_en`` (setup 461.8 ps, hold 72.3 ps). The model arcs of release 1.1 differ from those of 1.0 by 2.1 ps at most, in ps:

============  ======================  ===========  ===========  =======  ==========
Port          Check                   Model 1.0    Model 1.1    Block    Difference
============  ======================  ===========  ===========  =======  ==========
rx_valid      setup, SS               48.6         48.6         49.2     -0.6
out_valid     late out, SS            392.4        392.4        412.6    -20.2
ahb_addr[2]   setup, SS               1080.4       1080.7       1081.1   -0.4
ahb_rdata[0]  late out, SS            1302.3       1304.4       1369.1   -64.6
scan_in[0]    setup, SS               19.1         19.1         19.8     -0.7
scan_out[0]   late out, SS            363.9        363.9        382.5    -18.6
rx_valid      hold, FF                63.0         63.0         63.4     -0.3
out_valid     early out, FF           207.6        207.6        196.7    +10.9
ahb_addr[2]   hold, FF                40.3         40.4         40.7     -0.4
ahb_rdata[0]  early out, FF           191.4        191.4        181.8    +9.6
scan_in[0]    hold, FF                73.3         73.3         74.3     -1.1
scan_out[0]   early out, FF           199.4        199.4        189.0    +10.4
dsp_clk       latest flop, SS         198.2        198.3        208.7    -10.5
dsp_clk       earliest flop, FF       109.7        109.7        103.7    +6.0
============  ======================  ===========  ===========  =======  ==========

Block is the block's own figure on the 1.1 netlist and SPEF with the derates, and Difference is model 1.1 less block. The setup and hold arcs agree with the block within 1.1 ps, and the clock-to-output arcs are about 5% looser, because they hold no derates, as in 1.0.

Setup of the sessions at TT and FF
----------------------------------

In release 1.0 the sessions' worst setup at TT and FF (``hresetn`` to ``ahb_readyout``) read 10 to 13 ps below sign-off's. That was traced on the layout of 1.0, in the functional mode, at TT and FF. The difference lies in how the router's timer reads the reference pin of the port budgets, and the models are not affected.

Both budgets of the path count from the mean clock arrival (``at_mean_arrival``), so the input delay of ``hresetn`` and the output delay of ``ahb_readyout`` take ``-reference_pin`` at the same ``hclk`` register's clock pin. OpenSTA, as sign-off runs it, takes that pin's late arrival on both sides of a setup check, so the clock latency cancels. The router's timer takes the early arrival on the capture side and removes no reconvergence pessimism there, so the path is charged the pin's late less early arrival. That spread lies on the part of the tree that launch and capture share, so it is pessimism. The session at TT shows it::

    111.6194 ^ u_control/gen_group[0].gains[9]$_SDFF_PP0_/CLK   (launch, late)
   4095.3782 ^ u_control/gen_group[0].gains[9]$_SDFF_PP0_/CLK   (capture, early)
      0.0000   clock reconvergence pessimism
    126.5955   slack (MET)

A smaller term goes the other way. Without ``set_driving_cell``, ``hresetn`` loses the BUFx2 driver's delay and its input buffer sees a sharper edge. The account closes at both corners, in ps:

=================================================  ======  ======
Term                                               TT      FF
=================================================  ======  ======
Driver left out of the views constraints           +3.73   +2.51
Reference pin, late less early arrival             -16.24  -12.87
Session less sign-off                              -12.51  -10.36
=================================================  ======  ======

With every budget counted from the clock edge instead of the reference pin, the session read +142.84 ps at TT and +181.50 ps at FF, as OpenSTA does with the views constraints. ``write_timing_model`` at TT and FF then wrote libraries byte for byte equal to the released ones, so the budgets and their reference pin reach no arc. A top times ``hresetn`` to ``ahb_readyout`` through the model's combinational arc, with its own drivers, clock tree and pessimism removal. No change was made to the views. The reference pin that ``at_mean_arrival`` picks also differs between the two timers (for example ``gains[9]`` against ``transfer_tap_load[85]`` at TT), but the late arrivals at those pins agree within 0.5 ps, so the choice accounts for none of the difference.

Expect every path into an output to read lower in the sessions than in sign-off, by up to the reference pin's spread (about 19 ps at TT with the drivers in). The same rule would charge hold on paths into outputs, which was not compared. The shift mode and the SS figure of the ``hresetn`` path (+48.1 ps in the session, +64.0 ps in sign-off) were not split into their terms.
