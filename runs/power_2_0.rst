Power of release 2.0
====================

This record breaks down the workload power of release 2.0 (run 26, the release run of commit af5e50d)
and ranks its causes, as the starting point of release 2.1.

Workload and method
-------------------

The sign-off power check simulates the routed netlist in the testbench's workload run (``+test=workload
+seed=1``), without cell delays, counts the toggles of every pin, and prices them at TT with the TT
parasitics of the routed layout. The run lasts 10,996 cycles of ``dsp_clk`` at 1.0 ns, with ``hclk``
at 4.0 ns. Group 0 runs alone from cycle 244 to 416 with its phase loop. From cycle 776 to the end, both
groups are enabled, their LMS updates and phase loops adapt, and ``rx_valid`` stays high, so about 93%
of the run is full load.

The figure leaves out two things:

* Glitches. The activity comes from a run without delays, so every net toggles at most once in a
  cycle. The glitch measurement below estimates what this leaves out.
* The SRAMs beyond their typical Liberty view. Each SRAM draws 2.83 mW in that view. The sign-off
  configuration adds its own 3 mW per SRAM, so the SRAMs stand at 46.65 mW of the 76.45 mW in all.

The standard cells draw 29.79 mW (``power_mw`` less ``macro_power_mw``). The tables come from
``scripts/power_split.py`` on the run's own table of every cell. To part the registers' clock pins
from their data, ``flow/scripts/power_estimate.tcl`` priced the run again on the same layout,
parasitics and activity with every register input and output held still. That run gives 52.447 mW
for all cells, against 52.447 mW in the sign-off table, so the two agree.

Power by class
--------------

=========================  ======  ========  =========  =======  =======  =====
Class                       Cells  Internal  Switching  Leakage    Total  Share
=========================  ======  ========  =========  =======  =======  =====
Clock tree                    231     1.143      2.361    0.011    3.516  11.8%
Clock gates                    48     0.028      0.018    0.003    0.050   0.2%
Register clock pins          8389     5.941      0.000    0.021    5.962  20.0%
Register data                         3.789      1.465    0.000    5.254  17.6%
Combinational logic         51665     4.410      8.542    0.037   12.990  43.6%
Repair buffers               2281     0.296      1.447    0.009    1.753   5.9%
Hold cells                   2662     0.161      0.108    0.000    0.270   0.9%
Standard cells                       15.769     13.942    0.081   29.793
SRAMs (Liberty view)            8    21.590      0.032    1.031   22.654
=========================  ======  ========  =========  =======  =======  =====

Figures are in mW. Switching power is charged to the driving cell, so the clock tree's 2.36 mW is
mostly the clock pins of the registers that it drives. The registers' clock pins and the tree
together take 9.5 mW, a third of the standard cells. Leakage of the standard cells is 0.08 mW.

Power by unit
-------------

Both groups are summed. The clock tree, clock gates, repair buffers and hold cells are left out of
this table (5.59 mW).

===========================  ======  =======
Unit                          Cells  mW
===========================  ======  =======
Rotators                      16789    7.031
LMS update                    11777    4.859
Replica filters                6970    3.489
Phase loop                     6215    3.182
Port and pipeline registers     677    1.331
Cancellers                     2235    1.254
Transmit history               1356    0.641
NCO                            3593    0.589
Tap products                   1354    0.424
Alignment                      1060    0.394
Echo power                     1218    0.393
Top-level logic                 804    0.351
Control registers              5849    0.209
Group activity                  247    0.059
===========================  ======  =======

Registers that could be held
----------------------------

``scripts/register_changes.py`` reads a VCD of the RTL in the same workload (``make register-changes``)
and counts, for every register of synthesis's register record, the share of ``dsp_clk`` cycles in
which its value changed. A register that holds its value still draws its clock pin's power, about
0.7 uW at 1 GHz for an SDFHx1. The saving of a gate is bounded by the clock-pin power times the
share of cycles that the register holds. Summed over every register, that bound is 1.16 mW of the
5.96 mW.

=====================  =====  ==========  ========  ===============================================
Unit                    Bits  Clock (uW)  Held (uW)  Registers that hold, changed share
=====================  =====  ==========  ========  ===============================================
LMS update              1272      1224.3     202.8  ``phasor_hold`` 0.31 and 0.20, the rest loads in
                                                    0.93 of cycles
Rotators                1248      1166.7      76.1  none, every register loads in 0.94
Phase loop              1176      1096.8      82.5  none, 0.86 to 0.95
Port registers           599       609.6      32.6  none, ``lms_error`` and the ports load each cycle
Replica filters          352       376.7      24.8  none, 0.94
Tap products             352       327.6     168.6  ``difference``, ``total`` 0.45 to 0.52
NCO                      276       294.4     189.3  ``cosine``, ``sine`` 0.05 to 0.09, ``upper`` 0.46
Cancellers               256       253.8      24.2  none
Transmit history         265       165.1      85.5  ``write_data`` 0.25 (loads in slot 0),
                                                    ``packed_cycles`` 0.75 (one word in each slot)
Echo power               164       161.5      59.3  ``power`` 0.001 (loads at the window's end)
Control registers       2151       130.5     130.2  ``applied_*`` and ``commit_frame_record``
                                                    (load at a commit), the rest already gated
Alignment                232       106.8      38.8  already gated by the window gate
Group activity            46        47.4      47.2  ``active``, ``estimate`` below 0.004
=====================  =====  ==========  ========  ===============================================

The rotators, filters, phase loop, LMS datapath and cancellers load new data in nearly every cycle of
the workload, so a clock gate cannot save anything there.

Causes, ranked
--------------

#. Datapath switching, 8.5 mW of combinational switching and 5.3 mW of register data, in the rotators,
   LMS update, filters and phase loop. Their bits toggle at 0.45 a cycle, because the echo replicas
   and residuals are fresh every cycle. Only a change of the arithmetic can lower it, which this
   release does not make.
#. Register clock pins and the clock tree, 9.5 mW. Of the pin power, 1.16 mW is in registers that hold
   their value, most of it in the tap products, NCO phasors, LMS phasor hold, echo power register,
   the transmit history's write registers and the applied configuration. Gating them also quiets
   their share of the leaf clock nets.
#. Repair buffers and hold cells, 2.0 mW. They serve the setup and hold margins.
#. Threshold voltage. Moving every LVT and SLVT cell outside the registers and the clock tree to the
   regular threshold saves at most 0.95 mW, by the same pricing with timing ignored, so only a share
   of it can be had off the critical paths.
#. The clock tree buffers (BUFx12f SLVT). Pricing the same tree with RVT cells saves 0.25 mW.
#. Leakage, 0.08 mW of the standard cells. It is not worth pursuing.

Glitch power
------------

See the glitch measurement in the release 2.1 record.
