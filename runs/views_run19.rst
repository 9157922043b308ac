Timing views of run 19 in both modes
====================================

The DSP top times the echo canceller from its hand-off views, and these now hold a timing model for each mode, functional and scan shift, at each of SS, TT and FF. The views of run 19, the layout to be released, were written by ``make views`` from a saved copy of that run's final results (``VIEWS_FROM``). The 14 files are the merged GDS, the abstract, the netlist, the constraints of each mode, one SPEF for each corner and the six models, named as in the Views section of the Integration notes.

Models and the block's slack
----------------------------

Each model is written by ``write_timing_model`` in a session of the router that loads one corner's libraries alone. The session reads OpenRCX's extraction of the final DEF, with the kit's via resistance, and the mode's own constraints less their ``set_driving_cell`` line. The sessions reported this worst slack for the block, in ps:

=====  ======  ========  ======
Mode   Corner  Setup     Hold
=====  ======  ========  ======
func   SS      +11.05    +21.62
func   TT      +126.60   +13.25
func   FF      +168.63   +6.88
shift  SS      +3648.07  +21.62
shift  TT      +3726.60  +13.25
shift  FF      +3768.63  +6.88
=====  ======  ========  ======

Functional setup at SS and every hold figure agree with the sign-off figures of run 19 to 0.1 ps. The other setup figures lie 10 to 13 ps below them. For shift setup at SS, OpenSTA read +3663.98 ps on the same SPEF with the mode's full constraints, against the session's +3648.07 ps and sign-off's +3.66 ns, which points to the input drivers that the sessions leave out. Functional setup at TT and FF was not timed with the full constraints, so its difference is not explained.

The functional constraints hold ``scan_en`` at 0 by case analysis, while the shift constraints leave it free with the tester's 3 ns budget against both clocks. The shift models therefore carry four arcs that the functional ones lack, setup and hold on ``scan_en`` to each clock. Compared at the first entry of every table, the only other differences between the modes are the early clock-to-output of ``ahb_rdata[19]`` and ``ahb_rdata[20]``, which is 8 to 12 ps earlier in the functional model, and ``minimum_period``, which differs by under 0.01 ps.

Checks
------

``make views-check`` passed in both modes. Each session loads the three models of its mode with the kit's libraries and times the small top at the mode's clock periods (1.0 and 4.0 ns, or 10 ns on both clocks). The shift session also times a kit flip-flop into ``scan_en``::

    views-check: ff model echo_canceller_shift_ff.lib, 469 pins, 4 arcs on scan_en
    views-check: shift ff max path through u_block/scan_en,  arrival    32.3 ps, slack  9725.8 ps
    views-check: passed, func mode, 3 models of 469 pins timed in a top
    views-check: passed, shift mode, 3 models of 469 pins timed in a top

``make views-check-rejects`` planted both faults and the check refused each for its own reason::

    views-check: FAIL func max clock-to-output does not fall from ss to ff (351.060333, 254.219376, 352.010529 ps)
    views-check-rejects: the slow model given as the fast one was refused, as it must be
    views-check: FAIL ff: the model has no arc on scan_en, which the shift constraints leave free
    views-check-rejects: the functional model given as a shift one was refused, as it must be

The mode fault is planted at FF on purpose. The top's timing graph takes its arcs from the first corner's model alone. With the functional model as the fast shift one, the top still showed constrained paths through ``scan_en`` at FF, so the check counts the arcs on ``scan_en`` in each model's own library. The hold slack that the check prints for its top is negative at FF (-22.8 ps at ``rx_valid``), because the top's flip-flops take the clock at the pin, ahead of the block's own tree. The check judges only that the paths are constrained.

Model arcs against the block
----------------------------

``make views-arcs`` times each compared port twice in OpenSTA, at SS on max paths and at FF on min paths. The block is the routed netlist with the views' SPEF and the mode's released SDC. The model runs alone in a wrapper with the same BUFx2 drivers and 4 fF loads. For an input, the block's figure is the setup (or hold) requirement at its pin. That is the data delay from the pin plus the capturing register's setup (or hold) time, less (or plus) the clock's delay from the block's clock pin to that register. For an output, it is the clock-to-output from the clock pin. Both sides count from the block's pins, so the drivers' own delays are taken off as the wrapper shows them. The BUFx2 takes 14.7 ps to the ``dsp_clk`` pin at SS and 6.2 ps at FF. Each block figure is the worst path of the port that its own clock launches and captures, with the constraints' derates and then without them. The model's figure is its arc at the pins' slews, as written and as a top that derates every cell and net by 5% sees it. The insertion delay arcs are read from the tables at the clock pin's slew. They are compared with the latest (SS) or earliest (FF) flip-flop clock arrival, SRAMs aside.

Both modes gave the same figures, to 0.1 ps, on every port that both compare. The table gives them once, in ps, with the difference taken as model arc less block.

============  ===============  ======  ============  ======  ==========  ==========  ========
Port          Check            Model   Derated top   Block   No derates  Difference  Model is
============  ===============  ======  ============  ======  ==========  ==========  ========
rx_valid      setup, SS        48.6    48.6          49.2    31.2        -0.6        same
rx_valid      hold, FF         63.0    63.0          63.4    52.9        -0.3        same
out_valid     late out, SS     392.4   412.0         412.6   392.3       -20.2       looser
out_valid     early out, FF    207.6   197.2         196.7   207.4       +10.9       looser
ahb_addr[2]   setup, SS        1080.4  1080.4        1080.8  1017.6      -0.4        same
ahb_addr[2]   hold, FF         40.3    40.3          40.7    32.8        -0.4        same
ahb_rdata[0]  late out, SS     1302.3  1367.4        1366.8  1301.3      -64.5       looser
ahb_rdata[0]  early out, FF    191.4   181.9         181.8   191.6       +9.6        looser
scan_in[0]    setup, SS        19.1    19.1          19.8    0.6         -0.7        same
scan_in[0]    hold, FF         73.3    73.3          74.3    63.3        -1.1        looser
scan_out[0]   late out, SS     363.9   382.1         382.4   363.5       -18.6       looser
scan_out[0]   early out, FF    199.4   189.5         189.0   199.2       +10.5       looser
scan_en       setup, SS        461.6   461.6         462.5   426.6       -0.9        same
scan_en       hold, FF         72.3    72.3          72.5    62.4        -0.2        same
dsp_clk       insertion, SS    198.2   \-            208.7   198.1       -10.5       \-
dsp_clk       insertion, FF    109.7   \-            103.7   109.4       +6.0        \-
hclk          insertion, SS    145.0   \-            152.6   144.9       -7.6        \-
hclk          insertion, FF    84.4    \-            79.9    84.3        +4.5        \-
============  ===============  ======  ============  ======  ==========  ==========  ========

The ``scan_en`` rows are those of the shift models, and the insertion rows are the ``max_clock_tree_path`` (SS) and ``min_clock_tree_path`` (FF) arcs. A setup or hold arc, or a late clock-to-output, is tighter than the block where it is larger, and an early clock-to-output where it is smaller.

The setup and hold arcs hold the block's derates, so they agree with the block to 1.1 ps, and they lie 8 to 63 ps above the block's figures without derates. OpenSTA's ``-cell_delay`` and ``-net_delay`` derates act on delay arcs alone, so a derating top leaves these check arcs as they are and does not count the derates twice. The remaining differences, at most 1.1 ps, were not traced further.

The clock-to-output arcs do not hold the derates. On their own they are 5% looser than the block in both directions, by 18.6 to 64.5 ps at SS (late) and 9.6 to 10.9 ps at FF (early). They equal the block without derates to 1.0 ps. A top that derates cells and nets by 5% brings them back to within 0.6 ps of the block.

The insertion arcs equal the latest and earliest flip-flop clock arrival without derates, to 0.3 ps. Against the derated tree they lie 7.6 to 10.5 ps below it at SS and 4.5 to 6.0 ps above it at FF. OpenSTA does not apply them at a top. In the wrapper, the clock latency at the block's pin was the driver's delay alone. They matter only to a top tree that is balanced against the block's insertion delay.

The models were written without ``set_driving_cell``, so no arc holds the clock driver's delay, and the block's figures with the drivers taken off agree with the arcs. The clock pin's BUFx2 takes 14.7 ps at SS, which is what a model written with the driver would count into its arcs. No such model was written.

``write_timing_model`` leaves out exceptions given with ``-through`` or ``-to``. Here those are the four between the clocks, a ``set_max_delay -ignore_clock_latency`` and a ``set_false_path -hold`` from each clock to the other. No compared path of the functional mode falls under them, and every port arc of either model is related to the port's own clock. ``scan_en`` in the shift mode is the exception. Its worst setup path into ``dsp_clk`` registers in the block is launched by its ``hclk`` input delay and bounded by the 10 ns ``set_max_delay``, with no hold check. The ``dsp_clk`` path that the model stands for agrees to 0.9 ps. A top that times ``scan_en`` against both clocks, and does not declare them asynchronous, puts an ordinary setup and hold check on the crossing paths, so it is tighter than the block there.

Not checked
-----------

TT was not compared, and only the ports above were. Functional and shift setup at TT and FF were not timed with the full constraints. The cause of the 8 to 12 ps difference between the modes in the early outputs of ``ahb_rdata[19]`` and ``ahb_rdata[20]`` was not looked into. No top tree was built against the insertion arcs.
