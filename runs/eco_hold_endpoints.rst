Hold endpoints of release 1.0 for the 1.1 ECO
=============================================

The chip places the echo canceller 16 times and times it flat, and flat timing on this kit has read hold inside a block 4 to 6 ps worse than the block alone. Release 1.1 therefore aims at +12 ps of hold on every path, at SS, TT and FF in both modes, with the 8 ps hold uncertainty kept in. This record lists what missed that target on release 1.0 and the fix chosen for each class of path.

The figures come from ``make eco-endpoints`` on the routed database of release 1.0 (commit ecaaa08, the layout of run 20). It runs one session of the router for each mode and corner, with that corner's libraries alone, OpenRCX's extraction of the final DEF and the mode's sign-off constraints, as sign-off times the block. The worst endpoint read +6.877 ps at FF against sign-off's +6.858 ps in the release run. ``eco/hold_fixes.py`` sorted the endpoints into classes and wrote the summary below.

Endpoints below +12 ps
----------------------

Nothing misses the target at SS (worst +21.6 ps) or at TT (worst +13.3 ps). At FF, 450 endpoints lie below +12 ps, the same 450 in both modes, and every one is a scan link, the path from one scan flop's QN to the next one's SI.

=====  ======  ======================  =========  ========  =================
Mode   Corner  Class                   Endpoints  Worst ps  Largest shortfall
=====  ======  ======================  =========  ========  =================
func   FF      scan link               450        +6.88     5.12 ps
func   FF      configuration transfer  0          \-        \-
func   FF      history                 0          \-        \-
func   FF      other                   0          \-        \-
shift  FF      scan link               450        +6.88     5.12 ps
shift  FF      other classes           0          \-        \-
=====  ======  ======================  =========  ========  =================

The thin margins in the configuration transfer that the release 1.0 notes named are scan links too (``hold_state[406]`` QN to ``applied_gains[22]`` SI is the worst endpoint of the block). Its functional paths, the transfer register's D pins and the SRAM write data (the history class), lie at +13.6 ps and above. The links are spread over every unit, because the chains are stitched by place:

==========================================  =======  =====  ========
Unit of the capturing flop                  Clock    Links  Worst ps
==========================================  =======  =====  ========
``g_group[].u_lms``                         dsp_clk  97     +7.57
``g_group[].u_phase_loop``                  dsp_clk  93     +7.74
top-level registers                         dsp_clk  53     +8.38
``g_group[]...u_filter``                    dsp_clk  42     +7.97
``g_group[]...u_rotator``                   dsp_clk  42     +8.96
``u_control/u_config_transfer``             hclk     30     +9.12
``u_control/u_config_transfer``             dsp_clk  28     +6.88
``g_group[].u_alignment``                   dsp_clk  20     +8.42
``g_polarization[].g_position[].u_canceller``  dsp_clk  18  +7.27
``u_control``                               hclk     12     +9.73
``g_group[].u_nco``                         dsp_clk  9      +9.45
``u_history``                               dsp_clk  4      +9.48
``g_group[].u_tap_products``                dsp_clk  2      +8.54
==========================================  =======  =====  ========

Fix by class
------------

A scan link is a short wire from QN to SI with no logic on it, so its hold is the clock skew between two neighbouring flops against the flop's own clock-to-QN. The fix belongs at the SI pin: a delay cell ahead of SI delays the shift path alone, leaves the functional D path and its setup untouched, and needs no change to the clock tree that the chip balances against. One buffer cannot serve several links, because each link is a net of its own between two flops.

Each cell was sized from the shortfall. The endpoint sessions insert each candidate ahead of the worst scan input, read the slack, and take the insertion back:

===================  ===========  ===========  ===========  ==========
Delay cell           Added at SS  Added at TT  Added at FF  Width
===================  ===========  ===========  ===========  ==========
HB1xp67 (RVT)        26.5 ps      18.2 ps      12.5 ps      0.216 um
BUFx2 (RVT)          25.8 ps      17.6 ps      12.5 ps      0.270 um
HB2xp67 (RVT)        47.3 ps      31.7 ps      22.0 ps      0.270 um
HB3xp67 (RVT)        69.7 ps      45.9 ps      32.1 ps      0.324 um
HB4xp67 (RVT)        94.0 ps      61.5 ps      43.1 ps      0.378 um
===================  ===========  ===========  ===========  ==========

The list fixes every scan link below +13 ps in any mode or corner, 670 in all, so that 1 ps is left for the change of neighbouring wires when the ECO is routed. Each fix is sized to reach +15 ps. The largest need is 8.1 ps at FF, so the smallest cell, HB1xp67 in RVT, covers every one. It adds no low-Vt cell, and the least setup slack at a fixed scan input was 868.6 ps before the fix.

No fix was needed for the other classes. The functional endpoints below +14 ps at FF are two SRAM write data pins (``wd_in[13]`` and ``wd_in[48]`` of ``g_macro[0]``, +13.6 and +13.9 ps) and one transfer register D pin (``transfer_tap_load[203]``, +14.0 ps), which the list leaves as they are.

The list is ``eco/changes/hold.txt``, one ``buffer`` line a fix, placed at the capturing flop and legalised by the ECO stage. It is written again by ``make eco-hold-list`` and was unchanged when that was rerun.
