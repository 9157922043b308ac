Sign-off pass on run 17
=======================

Run 17 is the layout of the frozen RTL (commit 3f05ed5) built by the flow of commit cbb214d, with the testbench of commit dc5a5a5. Between run 8 and run 17 the flow gained a 20 ps input hold guard from global routing on (its own constraints only), double spacing on every clock net from M5 to M7, and SRAM clock buffers fed and sized for a 15 ps lead. The configuration gained the unread bus inputs and the five crossings.

The whole sign-off run on run 17 (both modes, SS, TT and FF, 42 minutes) ended in ``SIGNOFF PASS echo_canceller: 28 passed``, and wrote its figures to runs/signoff.csv.

==========================  ==========================  ==========================
Figure                      Run 8                       Run 17
==========================  ==========================  ==========================
Verdict                     FAIL (24 passed)            PASS (28 passed)
Setup slack, SS             +25.0 ps                    +22.9 ps
Hold slack, SS              +25.7 ps                    +21.4 ps
Hold slack, FF              +0.05 ps                    +6.6 ps
Shift mode setup, SS        +3.73 ns                    +3.67 ns
Clock skew, insertion       18 ps, 196 ps               24 ps, 187 ps
IR drop                     1.28%                       1.28%
Power on the workload       76.4 mW                     77.1 mW
Placed cells                64,165                      63,440
Coverage, lines, branches   100%, 99.7%                 100%, 100%
==========================  ==========================  ==========================

The worst setup path of dsp_clk is the phase accumulator of group 1 (``u_nco/phase[0]`` to ``phase[30]``), and the worst hold path at FF is a scan chain link between the two phase loops. timing_run17_excerpt.txt holds both.

The project's own scripts were run on the same layout and passed: SLVT share 17.4% of 63,440 cells (limit 28%), every cell on the approved list, the scan shift simulation of all 16 chains (8,389 flip-flops, each chain with its length and inversion), and the four-state simulation of the RTL.

Not run: ``make signoff`` from a clean checkout in one piece. The layout was built by make from committed files and the sign-off run was started on a copy of its final files.
