Integration notes
=================

The echo canceller is a hardened, flat block that the DSP top places 16 times, once per subcarrier. This guide gives what you need to place it, supply it, clock it, reset it and connect it. Five layouts are released, and release 2.0.1 is the hand-off package of the layout of 2.0. The section Choosing a release says which the chip should take. The release history gives what changed in each release, how it was signed off and how to rebuild it, and lists what is still open. Release 1.1 is the layout of run 19 (release 1.0) with an ECO, run 22, that added delay cells for hold margin and spare gates for metal-only fixes and moved nothing else. The sections up to Changes in release 1.1 describe it. Release 2.0 is a compact derivative of the same netlist on a die 21% smaller, laid out anew, and the section Release 2.0 gives everything of it that differs. Release 2.1 lays out the power variant of the RTL on the outline of 2.0, and its own section gives what differs from 2.0. Release 2.2 lays out the RTL with the commit and snapshot transfers mended, with the flow and floorplan of 2.0, and its section gives what differs from 2.0. Take the views of one release as a whole. Every figure below names the run and the report that it comes from. The ports and registers are in the interface specification, and the function in the echo canceller specification.

Outline and pins
----------------

The outline and the pins below are those of the final layout of run 19. The ECO of release 1.1 kept them, and sign-off's frozen check on run 22 found the ports, pin shapes, pin order, die and core unchanged. Positions are in um from the die's south-west corner, measured along the edge.

=================  ===========================================================
Item               Value
=================  ===========================================================
Die                211.68 x 133.92 um (west to east, south to north)
Core               207.36 x 129.60 um, 2.16 um inside the die on every side
Signal layers      M2 to M7 (M1 for cell pins and rails)
Supply layers      M8 and M9 carry the supply alone
Signal pins        469, on M4 on the west and east edges and on M5 on the
                   south edge, none on the north edge
=================  ===========================================================

=====  ======================================  =====  ===============================================
Edge   Ports                                   Layer  Position
=====  ======================================  =====  ===============================================
West   ``rx_data``                             M4     y 14.56 to 79.36, 20 bits at the height of each
                                                      of the eight lane rows
West   ``dsp_rst_n``, ``dsp_clk``,             M4     y 66.01, 66.97 and 67.93, the middle of the edge
       ``rx_valid``
West   ``tx_symbols``                          M4     y 92.94 to 128.56, beside the SRAM band
East   ``out_data``                            M4     each bit at the height of the matching
                                                      ``rx_data`` bit
East   ``out_valid``                           M4     y 66.97
South  ``scan_en``, ``scan_in``, ``scan_out``  M5     ``scan_en`` at x 6.49, chains 0 to 7 at x 11.15
                                                      to 80.80 and chains 8 to 15 at x 135.52 to
                                                      205.21, each ``scan_in`` beside its ``scan_out``
South  ``ahb_*``, ``hclk``, ``hresetn``        M5     x 83.05 to 128.65, with ``hclk`` at 96.49 and
                                                      ``hresetn`` at 96.97
=====  ======================================  =====  ===============================================

The receive bus passes straight through the block, so adjacent blocks in a west-to-east chain can abut without crossing wires.

Supply
------

The block has one supply, VDD at 0.7 V (typical), with VSS. Its supply pins are the M9 straps of its own grid, each 1.6 um wide and running the core's height (y 2.15 to 131.77). In the final layout of run 19 each net has ten straps at a 21.6 um pitch:

=====  =====  ==============================================
Net    Layer  Strap centres (x, um)
=====  =====  ==============================================
VDD    M9     9.36 + 21.6 k, k = 0 to 9 (9.36 to 203.76)
VSS    M9     6.16 + 21.6 k, k = 0 to 9 (6.16 to 200.56)
=====  =====  ==============================================

The frozen check on run 22 found every wire and via on M8, V8 and M9 as in run 19, so the straps of release 1.1 are those of 1.0. Route the chip's M9 VDD and VSS straps on the same 21.6 um pitch and at these offsets, so that each lands on a block pin of its own net. The abstract blocks every layer over the whole die, M9 included, so a chip strap over the block must lie on a pin. The sign-off drop (see Power) was computed with every one of these twenty pin shapes held at its ideal voltage, so a strap of the chip that misses a pin leaves the block fed over fewer pins than it was signed off with.

Clocks
------

``dsp_clk`` (1.0 GHz) and ``hclk`` (250 MHz) are asynchronous to each other. The clock trees are built inside the block from the ``dsp_clk`` pin on the west edge and the ``hclk`` pin on the south edge. The figures below come from the whole sign-off run on run 19, in ps. The whole sign-off run on run 22 gave the same mean arrivals, spread and port register figures to 0.1 ps, and its frozen check found the clock tree's cells, places and sinks unchanged but for the 80 spare flops, which it counts as added sinks although their clock pins are tied low. Each register's arrival is taken midway between its early and its late arrival, with the block's derates, and the mean is the block's insertion delay. Port registers are those with a path from or to a port in the functional mode, and the last column gives the one furthest from the mean. The shift mode gives the same arrivals.

=========  ======  =========  ========  =========  ======  ======  ===============
Clock      Corner  Registers  Earliest  Mean       Latest  Spread  Port registers
                                        insertion                  off the mean
=========  ======  =========  ========  =========  ======  ======  ===============
dsp_clk    SS      7,107      188.9     196.3      206.3   17.3    7.4 (of 364)
dsp_clk    FF      7,107      122.9     129.5      137.8   14.9    6.7 (of 364)
hclk       SS      1,282      140.6     145.4      149.0   8.4     4.8 (of 693)
hclk       FF      1,282      91.5      95.4       99.4    7.9     3.4 (of 693)
=========  ======  =========  ========  =========  ======  ======  ===============

At TT the insertion delays are 152.3 ps (``dsp_clk``) and 112.6 ps (``hclk``). The eight SRAM clock pins hang on the register tree and are clocked a little ahead of their registers, which helps hold at the SRAM inputs. The flow's final clock report of run 19 puts them 13 to 23 ps ahead of the ``dsp_clk`` mean at the slow corner.

The port budgets below count from the mean arrival at the block's registers. Your tree must therefore deliver each clock to the block's pin ahead of the top's registers that talk to the block, by the block's insertion delay at every corner: 196.3 ps at SS and 129.5 ps at FF for ``dsp_clk``, and 145.4 ps and 95.4 ps for ``hclk``. If those registers arrive earlier or later than that, the difference comes out of the port budgets, and so does any change of the insertion delay from SS to FF that your own tree does not follow. The timing models carry the insertion delay as arcs (see Views), so a top-level clock tree builder can take it from there.

Resets
------

Both resets are active low and synchronous. Each acts only on an edge of its own clock, so keep the clock running while the reset is low, and release the reset synchronously to that clock at the pin, within its port budget (``dsp_rst_n`` 550 ps and ``hresetn`` 1.8 ns). Neither reset depends on the other, and either can be asserted alone at any time.

=================================  ===========================================  ===========================================
Ports                              ``dsp_rst_n`` low alone                      ``hresetn`` low alone
=================================  ===========================================  ===========================================
``rx_valid``, ``rx_data``,         Ignored in every cycle with the pin low.     Taken as usual.
``tx_symbols``
``out_valid``, ``out_data``        0 for the word of every cycle in reset,      Unchanged. The block goes on cancelling.
                                   four cycles later. Words taken before the
                                   reset leave normally.
``ahb_readyout``, ``ahb_resp``,    Transfers are answered as usual, but         1, 0 and 0 from the first cycle with the
``ahb_rdata``                      COMMIT and SNAPSHOT get ERROR while STATUS   pin low. No transfer is taken.
                                   shows DSP_RESET.
After the release                  Both groups are disabled, so ``out_data``    The register file is at its reset values,
                                   is ``rx_data`` four cycles later until the   and the dsp_clk domain keeps the
                                   next commit. The shadow registers keep       configuration that it applied. A transfer
                                   their values, and CONFIGURED reads 0.        in the first cycle after the release is
                                                                                accepted.
=================================  ===========================================  ===========================================

``hresetn`` reaches ``ahb_readyout``, ``ahb_resp`` and ``ahb_rdata`` through logic only, so those outputs follow the pin within the cycle.

At power-up, hold ``dsp_rst_n`` low with ``dsp_clk`` running for at least two ``hclk`` cycles before the first bus transfer. The ``hclk`` side's synchronizers for DSP_RESET, CONFIGURED and the two acknowledges have no reset of their own, because they must follow the dsp_clk domain through an hclk reset, so STATUS, COMMIT_BUSY and SNAPSHOT_BUSY are unknown until the dsp reset has reached them. The testbench starts every run with both resets low, releases ``hresetn`` after 12 ``hclk`` cycles and ``dsp_rst_n`` two ``hclk`` cycles later. The four-state simulation of the RTL releases ``hresetn`` after 6 ``hclk`` cycles and ``dsp_rst_n`` after about 24 ``dsp_clk`` cycles, and finds no unknown output once the resets have acted.

After power-up and after a dsp reset, software enables the groups with a commit. After a dsp reset alone, a COMMIT once DSP_RESET has cleared applies the shadow registers again, since the reset left them as they were. After an hclk reset alone, write the shadow registers again before the next commit, or the commit applies their reset values and disables both groups.

Port budgets
------------

The block's timing assumes these delays outside the block, counted from the mean clock arrival at the block's registers. Minimum delays are 0. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output is loaded with 4 fF. The block's own clock uncertainty is 30 ps for setup on ``dsp_clk``, 100 ps on ``hclk`` and 8 ps for hold on both.

=====  ========================================  =======  ======================================
Mode   Ports                                     Clock    Outside the block
=====  ========================================  =======  ======================================
func   ``rx_*``                                  dsp_clk  400 ps of 1.0 ns
func   ``tx_*``, ``dsp_rst_n``                   dsp_clk  550 ps of 1.0 ns
func   ``out_*``                                 dsp_clk  450 ps of 1.0 ns
func   ``ahb_*``, ``hresetn``                    hclk     1.8 ns of 4.0 ns, each way
func   ``scan_in``, ``scan_out`` of chains 0     dsp_clk  500 ps of 1.0 ns, each way
       to 12
func   ``scan_in``, ``scan_out`` of chains 13    hclk     2.0 ns of 4.0 ns, each way
       to 15
func   ``scan_en``                                        held at 0, not timed
shift  every port but the clocks, ``scan_en``    both     3.0 ns of 10 ns, each way
       included
=====  ========================================  =======  ======================================

In the shift mode the ports of the dsp_clk side and chains 0 to 12 are timed against ``dsp_clk``, the bus ports and chains 13 to 15 against ``hclk``, and ``scan_en`` against both. The path from ``hresetn`` to ``ahb_readyout`` has no register, so it takes both bus budgets (1.8 ns in and 1.8 ns out of 4.0 ns). In the sign-off run on run 19 it was the worst output path, with 64.0 ps to spare at SS in the functional mode.

Timing margins
--------------

The whole sign-off run on run 22 (release 1.1) gave this worst slack, in ps, with the derates and clock uncertainties given above (8 ps for hold):

=====  ======  ========  ======
Mode   Corner  Setup     Hold
=====  ======  ========  ======
func   SS      +10.8     +29.4
func   TT      +139.1    +19.6
func   FF      +179.0    +12.9
shift  SS      +3664.0   +29.4
shift  TT      +3739.1   +19.6
shift  FF      +3779.0   +12.9
=====  ======  ========  ======

Release 1.1 keeps at least +12 ps of hold at every corner. Timing the block flat inside the chip has read hold 4 to 6 ps worse than the block alone on this kit, so at least 6 ps are left there. In release 1.0 the fast corner had +6.9 ps, on scan links. The ECO put a delay cell (HB1xp67) ahead of the SI pin of every scan link below +13 ps, 670 in all (runs/eco_hold_endpoints.rst). The worst hold endpoint of 1.1 is a scan link without one, at +12.9 ps at FF. Functional paths are at +13.6 ps and above at FF.

Test
----

The block has 16 scan chains of SDFH flip-flops, 8,389 in all, stitched by location after the first global placement. The chains below are those of run 19 (the flow's scan chain report), and the scan shift simulation of run 19's routed netlist saw every bit arrive with its chain's length and inversion.

====================================  =======  ======  =================
Chains                                Clock    Length  Output
====================================  =======  ======  =================
0, 3, 6, 9                            dsp_clk  546     as shifted in
1, 2, 4, 5, 7, 8, 10, 11, 12          dsp_clk  547     inverted
13, 14                                hclk     427     inverted
15                                    hclk     428     as shifted in
====================================  =======  ======  =================

In release 1.1, 670 of the links pass through a delay cell ahead of the SI pin, and the chains, their order and their lengths are those of 1.0. The 80 spare flops are on no chain. No chain crosses between the clocks, so no lockup latch is needed. The SDFH cell has only an inverting output, so a chain inverts the data once per flip-flop, and a chain of odd length returns the pattern inverted. ``scan_en`` drives every scan enable and the test enable of all 48 clock gates. In the shift mode both clocks run at 10 ns. In the functional mode hold ``scan_en`` at 0 and ``scan_in`` still.

Power
-----

In the whole sign-off run on run 22 (release 1.1) the workload (the testbench's sustained run with echo on both groups, 11.0 us) drew 77.2 mW at TT, 0.06 mW more than release 1.0 on run 19. Of this, the eight SRAMs take 46.7 mW, which is their Liberty figure on the workload (2.8 mW each) plus the 3 mW per SRAM that the sign-off configuration adds. The clock trees take 3.8 mW and leakage 1.1 mW.

The static drop at that power was 1.28% (9.0 mV) on VSS and 1.23% (8.6 mV) on VDD, as in release 1.0, both worst at the SRAM ``u_history/g_macro[3].u_ram``, with the rails fed over the block's own M9 pins. This is the block's own drop from its pins. The specification allows 2% per rail, and the chip's grid drop to the block's pins adds to the block's own (design review, case R9). The block therefore takes 64% of the budget on VSS and 61% on VDD, which leaves 0.72% (5.0 mV) on VSS and 0.77% (5.4 mV) on VDD for the chip's grid from its supply to the block's M9 pins, which it must reach on the strap pitch and offsets given under Supply.

The SRAM's Liberty view is typical only, so the SRAM power and the drop that rests on it are estimates.

Spare cells
-----------

Release 1.1 holds 80 clusters of spare gates for later metal-only fixes, 640 gates or 1.0% of the 63,681 placed cells of release 1.0. The clusters stand on a regular grid over the whole standard-cell area: 76 over the full rows south of the SRAM band, on six grid rows down to the south edge, and two in the tapped rows at each end of the band. Each cluster lies in one row and holds these cells, all RVT:

============  =========================  ==============================
Kind          Cell                       Pins
============  =========================  ==============================
``tie_low``   ``TIELOx1_ASAP7_75t_R``    L drives ``spare_CC_low``
``nand2``     ``NAND2xp5_ASAP7_75t_R``   A, B to Y
``nor2``      ``NOR2xp67_ASAP7_75t_R``   A, B to Y
``inv``       ``INVx1_ASAP7_75t_R``      A to Y
``buf``       ``BUFx2_ASAP7_75t_R``      A to Y
``aoi22``     ``AOI22xp5_ASAP7_75t_R``   A1, A2, B1, B2 to Y
``oai22``     ``OAI22xp5_ASAP7_75t_R``   A1, A2, B1, B2 to Y
``ao22``      ``AO22x1_ASAP7_75t_R``     A1, A2, B1, B2 to Y
``flop``      ``SDFHx1_ASAP7_75t_R``     CLK, D, SE, SI to QN
============  =========================  ==============================

Each spare is named ``spare_CC_KIND``, with CC the cluster's number. Every input of a cluster, the flop's clock included, is tied to its tie cell's net ``spare_CC_low``, and every output is open. The library has no 2:1 multiplexer, so an AO22 with the cluster's inverter on the select serves as one. eco/spare_cells.txt lists every spare with its place, as ``eco/spare_table.py`` read them from the DEF of run 22. ``eco/nearest_spare.py X Y [KIND ...]`` names the nearest spare of each kind to a point of the die, in um.

To use spares in a metal-only fix, write a change list in the ECO stage's format that disconnects the spares' inputs from their tie net and connects their pins to the nets of the fix (``disconnect``, ``net`` and ``connect`` lines), and apply it with ``ECO_METAL_ONLY=1``, as ``make eco-metal-trial`` does. In that mode the stage refuses any line that places a cell, lifts no filler, moves no cell and reroutes only the nets whose pins changed. Sign it off with a ``[frozen]`` table whose start is the layout of 1.1 and that keeps ``base_layers``. The trial in runs/metal_trial_1_1.rst wired ``spare_25_buf`` ahead of a scan input that way. Its frozen check found every cell, filler and supply strap of 1.1 in place, and the routing check passed. Every new connection to a cell pin brings a VIA12, whose lower enclosure lies on M1, so a fix of this kind changes M1 by those enclosures as well as the masks from V1 up.

Views
-----

The views of release 1.1 are written by ``make release-1.1`` into ``build/views_1_1``, from the ECO layout (``make views VIEWS_FROM=build/flow/results/asap7/echo_canceller/eco VIEWS_OUT=build/views_1_1`` alone). ``make views`` with no variables writes those of release 1.0 into ``build/views``, from the final layout that ``make final`` leaves. Neither target starts the flow or the ECO, so build the layout first. The abstract of 1.1 is byte for byte that of 1.0. Every view is named after the block (``echo_canceller``), and a timing model also after its mode and corner.

===============================  ======================================================================
File                             Contents and origin
===============================  ======================================================================
``echo_canceller.gds``           The merged layout, copied from the final GDS
``echo_canceller.lef``           Abstract written by the router's ``write_abstract_lef`` with
                                 ``-bloat_occupied_layers``: on run 19, 469 signal pins on M4 and M5,
                                 VDD and VSS on their ten M9 straps each, and every layer blocked
                                 over the die
``echo_canceller_func_ss.lib``   Timing model of the functional mode at SS (0.63 V, 100 C)
``echo_canceller_func_tt.lib``   Timing model of the functional mode at TT (0.70 V, 25 C)
``echo_canceller_func_ff.lib``   Timing model of the functional mode at FF (0.77 V, 0 C)
``echo_canceller_shift_ss.lib``  Timing model of the shift mode at SS
``echo_canceller_shift_tt.lib``  Timing model of the shift mode at TT
``echo_canceller_shift_ff.lib``  Timing model of the shift mode at FF
``echo_canceller_ss.spef``       Parasitics for SS
``echo_canceller_tt.spef``       Parasitics for TT
``echo_canceller_ff.spef``       Parasitics for FF
``echo_canceller.v``             The final netlist, copied
``echo_canceller_func.sdc``      The functional-mode constraints, a copy of the block's own
``echo_canceller_shift.sdc``     The shift-mode constraints, a copy of the block's own
===============================  ======================================================================

Each timing model is written by ``write_timing_model`` in a session that loads one corner alone, because with several corners loaded the fast model gets the slow clock-to-output and hides hold at the top. The session reads the corner's SPEF and applies the constraints of the model's mode on the built trees. Those constraints are the block's own without the ``set_driving_cell`` line, because ``write_timing_model`` can count the clock port's driving cell into every arc. The parasitics are OpenRCX's extraction of the final DEF, in OpenROAD, with the kit's rules, which is the extraction that sign-off uses. The router's own extraction read 10.2% more capacitance than OpenRCX on run 19, and about half its resistance once the cut layers carry the kit's via resistance, so it is not used for the views. ASAP7 has a single set of extraction rules, so the three SPEF files hold the same parasitics under the names of their corners.

The models give the insertion delay of the block's trees as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``dsp_clk`` and ``hclk``. The block's derates (5%, and 10% on the SRAM) are already in the models' setup and hold arcs, but not in their clock-to-output arcs. ``write_timing_model`` leaves out exceptions given with ``-through`` or ``-to``.

The models were compared with the block's own timing of a few port paths in each mode, on the same parasitics (runs/views_run19.rst on run 19, and runs/views_1_1.rst on run 22, whose arcs differ from 1.0's by 2.1 ps at most). The setup and hold arcs of both modes agree with the block to within about 1 ps at SS and FF, because they already hold the block's derates. OpenSTA applies ``set_timing_derate -cell_delay`` and ``-net_delay`` to delay arcs only, so a top that derates its cells and nets does not derate these check arcs a second time. The clock-to-output arcs do not hold the derates, so on their own they are about 5% looser than the block: at SS a late output arc is 19 to 65 ps short (20 ps on ``out_valid``, 65 ps on ``ahb_rdata[0]``), and at FF an early output arc is about 10 ps late. When you derate every cell and net by 5% at the top, these arcs come back to within 1 ps of the block. The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give the block's earliest and latest clock arrival without derates (198 ps on ``dsp_clk`` at SS and 110 ps at FF). The latest is a flip-flop, and the earliest at FF is an SRAM clock pin, since the SRAMs lead their registers. The arcs lie about 10 ps below the derated tree at SS and 6 ps above it at FF. OpenSTA does not use these arcs in your timing, so they matter only if you balance your tree against them. No arc holds the delay of a driver on a clock pin, because the models were written without ``set_driving_cell``. The models also leave out the block's exceptions between ``dsp_clk`` and ``hclk``. Only ``scan_en`` in the shift mode has port paths that cross the clocks, and the block bounds those by one 10 ns period with no hold check. If you time ``scan_en`` against both clocks without declaring them asynchronous, you get an ordinary setup and hold check there, which is tighter than the block.

Each session prints the block's worst slack before it writes the model. At TT and FF its setup reads 10 to 13 ps below sign-off's on the path from ``hresetn`` to ``ahb_readyout``, because the router's timer charges the port budgets' reference pin its late less early clock arrival. The models do not depend on it (runs/views_1_1.rst).

``make views`` ends with ``make views-check``, which loads the three models of each mode in OpenSTA with the kit's libraries, compares their pins and the abstract's with the ports of the netlist, and times a small top in which kit flip-flops on ``dsp_clk`` drive ``rx_valid`` and take ``out_valid``. Every corner must give constrained setup and hold paths into and out of the block, and the clock-to-output at ``out_valid`` must fall from SS to TT to FF. In the shift mode the top also drives ``scan_en``, which must be timed, while the functional models must have no arc on it, because that mode holds it at 0. ``make views-check-rejects`` gives the check the slow functional model under the fast one's name, and a functional model under a shift model's name, and the check must refuse both.

Changes in release 1.1
----------------------

Release 1.1 changes nothing that the chip's floorplan, grid or clock tree depends on. Sign-off's frozen check on run 22, with release 1.0's routed DEF as its start, found the ports, pin shapes and pin order, the die and core, every placed cell of 1.0 with its master and place, the clock tree (but for the spare flops' tied clock pins) and every wire and via on M8, V8 and M9 unchanged. It counted 1,390 cells added (670 delay cells, 640 spare gates and 80 tie cells), none removed, resized or moved, and 1,518 nets rerouted. The abstract LEF is byte for byte that of 1.0.

Take these views of 1.1 in place of 1.0's: the GDS, the netlist, the SPEF files and the six timing models. Their port arcs differ from 1.0's by 2.1 ps at most, and the constraints are unchanged.

Release 2.0
-----------

Release 2.0 places the netlist of release 1.x on a smaller outline, for a chip floorplan that needs the
area of the 16 copies back (0.356 mm2 against 0.454 mm2). The RTL, the netlist, the constraints and the
port budgets are those of 1.x. The layout is new, so every view and every position below replaces that
of 1.1. The figures come from the whole sign-off run of the release run of 2.0 (run 26,
runs/release_2_0.rst), whose layout is byte for byte that of run 25.

Outline and pins
~~~~~~~~~~~~~~~~

=================  ===========================================================
Item               Value
=================  ===========================================================
Die                187.488 x 118.800 um (22,273.6 um2)
Core               183.168 x 114.480 um, 2.16 um inside the die on every side
SRAM band          along the north core edge, x 6.75 to 180.93 um, y 74.64 to
                   116.64 um, both ends blocked
Signal pins        469, on the same edges, layers and in the same order as 1.x
=================  ===========================================================

=====  ======================================  =====  ===============================================
Edge   Ports                                   Layer  Position
=====  ======================================  =====  ===============================================
West   ``rx_data``                             M4     y 14.51 to 65.00, 20 bits at the height of each
                                                      of the eight lane rows
West   ``dsp_rst_n``, ``dsp_clk``,             M4     y 58.43, 59.39 and 60.35
       ``rx_valid``
West   ``tx_symbols``                          M4     y 77.82 to 113.44, beside the SRAM band
East   ``out_data``                            M4     each bit at the height of the matching
                                                      ``rx_data`` bit
East   ``out_valid``                           M4     y 59.39
South  ``scan_en``, ``scan_in``, ``scan_out``  M5     ``scan_en`` at x 6.11, chains 0 to 15 at x 10.04
                                                      to 181.36, each ``scan_in`` beside its
                                                      ``scan_out``
South  ``ahb_*``, ``hclk``, ``hresetn``        M5     x 70.96 to 116.56, with ``hclk`` at 84.40 and
                                                      ``hresetn`` at 84.88
=====  ======================================  =====  ===============================================

Supply
~~~~~~

The straps keep the width, the 21.6 um pitch and the offsets from the die's origin of 1.x, so the chip's
grid needs no new pitch. The shorter die holds nine straps of each net on M9, where 1.x has ten:

=====  =====  ==============================================
Net    Layer  Strap centres (x, um)
=====  =====  ==============================================
VDD    M9     9.36 + 21.6 k, k = 0 to 8 (9.36 to 182.16)
VSS    M9     6.16 + 21.6 k, k = 0 to 8 (6.16 to 178.96)
=====  =====  ==============================================

Each runs the core's height, y 2.15 to 116.65 um.

Clocks
~~~~~~

The mean clock arrival at the registers, with the block's derates, is the block's insertion delay, in ps.
The shorter die gives a shorter ``dsp_clk`` tree:

=========  ======  =========  =========
Clock      Corner  1.1        2.0
=========  ======  =========  =========
dsp_clk    SS      196.3      181.2
dsp_clk    TT      \-         140.7
dsp_clk    FF      129.5      119.7
hclk       SS      145.4      144.0
hclk       TT      \-         111.8
hclk       FF      95.4       94.8
=========  ======  =========  =========

Deliver each clock to the block's pin ahead of the top's registers that talk to it by these figures,
as for 1.1. The port registers lie within 12.6 ps of the mean on ``dsp_clk`` and 3.3 ps on ``hclk``.

Timing margins
~~~~~~~~~~~~~~

The flow of 2.0 repairs hold to an 18 ps margin and setup to a 20 ps margin after the clock tree and on
the global routes, so the margins of 1.1 are designed in rather than added by an ECO. Worst slack in
the whole sign-off run, in ps:

=====  ======  ========  ======
Mode   Corner  Setup     Hold
=====  ======  ========  ======
func   SS      +30.9     +40.2
func   TT      +138.3    +26.2
func   FF      +177.8    +16.2
shift  SS      +3663.7   +40.2
shift  TT      +3738.3   +26.2
shift  FF      +3777.8   +16.2
=====  ======  ========  ======

Hold keeps at least +12 ps at every corner, as release 1.1 asks, and functional setup at SS at least
+10 ps. No ECO was needed: the flow's own hold repair padded the scan links, with the delay cells that it chose.

Power
~~~~~

The workload drew 76.4 mW at TT (46.7 mW in the SRAMs, an estimate, 3.6 mW in the clock trees and
1.1 mW of leakage), 0.7 mW less than release 1.1. The static drop was 1.46% (10.2 mV) on VDD, at
``u_history/g_macro[4].u_ram``, and 1.07% (7.5 mV) on VSS, at ``u_history/g_macro[2].u_ram``, against
1.23% and 1.28% in 1.1. The VDD drop rose because the die carries nine straps of each net where 1.1 has
ten. The block takes 73% of the 2% budget on VDD and 53% on VSS, which leaves 0.54% (3.8 mV) on VDD
and 0.93% (6.5 mV) on VSS for the chip's grid down to the block's M9 pins.

Spare cells
~~~~~~~~~~~

The flow places 78 clusters after global placement, planned by ``eco/spare_plan.py`` on the rows as in
1.1, and legalises them with the rest: 624 gates (0.95% of the 65,992 placed cells) and 78 tie cells, of
the kinds and names of 1.1. They stand on five grid rows of up to 16 over the full rows south of the
band, since the band ends hold no rows. eco/spare_cells_compact.txt lists them as placed, and
``eco/nearest_spare.py X Y --table eco/spare_cells_compact.txt`` names the nearest of each kind.

Views
~~~~~

``make release-2.0`` writes the views of 2.0 into ``build/views_2_0`` (``make views
VIEWS_FROM=build/flow/results/asap7/echo_canceller/compact VIEWS_OUT=build/views_2_0`` alone), in the
same sessions and with the same files as for 1.1. The views of the release run of 2.0 (run 26) carry no
hold margins and are superseded by those of release 2.0.1 (see Choosing a release). Their check passed in both modes. The arcs of the same
ports differ from those of 1.1, and runs/views_2_0.rst gives each difference above 5 ps with its cause.
Three matter to the chip:

* ``rx_valid`` and ``ahb_addr[2]`` now reach their first cell over about 80 um of wire, so their pins
  present 11.7 and 11.9 fF, and a ``BUFx2`` driving them takes about 30 ps more at SS. The router's
  models gave such wires as a lumped load and asked up to 7.9 ps less hold than the block does flat
  (``ahb_addr[3]`` at SS). The models of release 2.0.1 carry a margin on every such check (see Hold
  margins at the ports under Release 2.1).
* The scan chains were stitched again on the new placement, so ``scan_in[0]`` asks 83.4 ps of setup
  at SS where 1.1 asked 19.1, and ``scan_out[0]`` arrives 20.1 ps earlier at FF. Both are within the
  port budgets, and ``scan_in`` is held still in the functional mode.
* The insertion delay of ``dsp_clk`` is shorter (Clocks above).

What the chip changes for 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Place the new outline, 187.488 x 118.800 um, and connect to the new pin positions above. The edges,
  layers and order of the pins are those of 1.x.
* Land the chip's M9 straps on the nine straps of each net given under Supply. The pitch and offsets are
  those of 1.x.
* Balance the top's clock tree to the shorter insertion delay of ``dsp_clk`` (181.2 ps at SS and
  119.7 ps at FF).
* Take the GDS, LEF, netlist, SPEF and the six timing models of 2.0 together. The constraints, the port
  budgets and the register map are unchanged.
* Budget the chip's grid for the block's drop of 1.46% on VDD.

Release 2.1
-----------

Release 2.1 lays out the power variant of the RTL, with 40 more clock gates (see the specification's
section on release 2.1 clock gating), on the outline and floorplan of release 2.0. The figures come from
the whole sign-off run of its release run (runs/release_2_1.rst), whose DEF and netlist are byte for byte
those of the development build on which the record and the views were made.

Outline, pins and supply
~~~~~~~~~~~~~~~~~~~~~~~~

The die, the core, the SRAM band, every pin's position and layer, and the M9 straps are those of release
2.0, and the DEF's pin section is equal line for line. The static drop is 1.46% (10.2 mV) on VDD and
1.07% (7.5 mV) on VSS, at the same SRAMs as in 2.0.

Clocks
~~~~~~

The gates of each group now stand behind the group gate, so the ``dsp_clk`` tree is deeper. Mean
arrival at the registers, with the block's derates, in ps:

=========  ======  ======  ======
Clock      Corner  2.0     2.1
=========  ======  ======  ======
dsp_clk    SS      181.2   197.1
dsp_clk    TT      140.7   152.6
dsp_clk    FF      119.7   129.9
hclk       SS      144.0   144.6
hclk       TT      111.8   112.1
hclk       FF      94.8    95.1
=========  ======  ======  ======

Balance the top's tree to these figures. The port registers lie within 29.9 ps of the mean on
``dsp_clk``, where 2.0 had 12.6 ps, against the 50 ps bound of sign-off's clocks check in the
functional mode.

Timing margins
~~~~~~~~~~~~~~

Worst slack in the whole sign-off run, in ps. The flow recovers power down to a 30 ps setup margin on the
global routes and repairs hold to 18 ps.

=====  ======  ========  ======
Mode   Corner  Setup     Hold
=====  ======  ========  ======
func   SS      +29.2     +38.0
func   TT      +138.6    +25.8
func   FF      +179.0    +15.1
shift  SS      +3664.6   +38.0
shift  TT      +3738.6   +25.8
shift  FF      +3779.0   +15.1
=====  ======  ========  ======

Power
~~~~~

The workload drew 75.4 mW at TT, 1.0 mW less than 2.0. The SRAMs' share is unchanged at 46.65 mW, an
estimate. The standard cells drew 28.75 mW against 29.79 mW, short of the 26.8 mW that was asked, which
stays open (runs/power_2_1.rst). By unit, in mW:

===========================  ======  ======
Unit                         2.0     2.1
===========================  ======  ======
Rotators                     7.031   6.822
LMS update                   4.859   4.645
Replica filters              3.489   3.597
Phase loop                   3.182   3.272
Port and pipeline registers  1.331   1.309
Cancellers                   1.254   1.244
Transmit history             0.641   0.494
NCO                          0.589   0.466
Tap products                 0.424   0.089
Echo power                   0.393   0.344
Control registers            0.209   0.089
Clock tree                   3.516   3.322
Clock gates                  0.050   0.145
Repair buffers               1.753   1.741
Hold cells                   0.270   0.357
===========================  ======  ======

The power of 16 copies falls by 16.6 mW in the chip. Glitch power is not in these figures. On 2.0 it was
measured at about 6 mW for the whole block at TT (runs/power_2_1.rst).

Spare cells
~~~~~~~~~~~

The flow places 81 clusters: 648 gates (0.94% of the 68,899 placed cells) and 81 tie cells, of the kinds
and names of 1.1. eco/spare_cells_power.txt lists them as placed.

Views
~~~~~

``make release-2.1`` writes the views into ``build/views_2_1``, and their check passed in both modes.
runs/views_2_1.rst compares every port's arcs with the block's own timing and with 2.0.

Hold margins at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The router's models show the wire between an input pin and its first cell as a lumped pin load, and
also keep that wire's delay inside the hold check. A chip timed with them read more hold slack than
the flat block at long input wires, by up to 9.7 ps at ``rx_valid`` in 2.1, 7.9 ps at
``ahb_addr[3]`` in 2.0 and 14.2 ps at ``rx_data[58]`` in 1.1, all at SS (runs/release_2_0_1.rst). ``make views`` therefore compares each model with the block at
every port and raises each hold check, and lowers each early clock-to-output arc, by the amount that
it was looser, plus 0.2 ps. The header of each Liberty file lists these margins. ``make views-hold-check`` passed on the views of
2.0.1 in its release runs, and on the views of 1.1 and 2.1 as ``make views`` now writes them: no hold
check or early clock-to-output arc is looser than the block by more than 1 ps, at any port, in either
mode, at SS, TT or FF.

The views that the release runs of 1.0, 1.1, 2.0 and 2.1 wrote carry none of these margins. Release
2.0.1 replaces those of 2.0. No release of 1.x or 2.1 is cut again: if you take 1.1 or 2.1, write its
views with ``make views`` at commit 91658de or later (``VIEWS_FROM`` naming the layout folder, as under
Views above), whose models carry the margins, and not the models of its release run, which read up
to 14.2 ps (1.1, ``rx_data``) and 9.7 ps (2.1, ``rx_valid``) more hold slack than the block.

You therefore need no hold margin of your own at the block's ports, provided that you drive each input
with a ``BUFx2_ASAP7_75t_R`` and load each output with about 4 fF, as the constraints assume. The
margins were measured that way, and other drivers were not checked. Where another cell drives an input
whose model pin capacitance is above 5 fF, time that input flat with the block's netlist and SPEF. Note that the early
clock-to-output of ``ahb_rdata[16]`` in the functional models is 6 to 10 ps below the block's, which is
on the safe side for hold.

What the chip changes for 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Take the GDS, LEF, netlist, SPEF and the six timing models of 2.1 together. The outline, pins, straps,
  constraints, port budgets and register map are those of 2.0.
* Balance the top's clock tree to the longer insertion delay of ``dsp_clk`` (197.1 ps at SS and 129.9 ps
  at FF).
* Budget 75.4 mW per copy on the workload, and keep the glitch power above in the chip's margin.

Release 2.2
-----------

Release 2.2 runs the compact flow of release 2.0 on the RTL in which the dsp_clk side takes no commit or
snapshot before cycle 16 after a dsp reset (echo canceller specification, section dsp reset). Earlier
releases can lose a tap load, or keep a stale COMMIT_FRAME or snapshot, when a short dsp reset meets a
commit or snapshot in flight. The outline, pins and their order, straps, floorplan, constraints, port
budgets and register map are those of 2.0. The cells, the clock tree and the routing are new, so every
view and spare position replaces that of 2.0. The figures come from the whole sign-off run of its release
run (runs/release_2_2.rst).

The mean clock arrival at the registers, in ps:

=========  ======  =========  =========
Clock      Corner  2.0        2.2
=========  ======  =========  =========
dsp_clk    SS      181.2      195.7
dsp_clk    TT      140.7      152.2
dsp_clk    FF      119.7      129.8
hclk       SS      144.0      141.8
hclk       TT      111.8      109.7
hclk       FF      94.8       92.9
=========  ======  =========  =========

The port registers lie within 19.7 ps of the mean on ``dsp_clk`` and 3.4 ps on ``hclk``. Setup at SS
is +37.6 ps, and hold at SS, TT and FF +38.5, +25.8 and +14.4 ps. The workload draws 75.9 mW at TT, and
the drop is 1.46% on VDD and 1.07% on VSS, as in 2.0.

What the chip changes for 2.2:

* Take the GDS, LEF, netlist, SPEF, the six timing models with their hold margins and the table of
  spares of 2.2 together, and time the chip again with them.
* Balance the top's clock tree to the longer insertion delay of ``dsp_clk`` (195.7 ps at SS and
  129.8 ps at FF).
* After a dsp reset, a commit is applied no earlier than the frame boundary that ends cycle 19, and a
  commit whose acknowledge reached the hclk side before the reset completes with CONFIGURED 0 (see the
  interface specification, section Requests that meet).

Choosing a release
------------------

Take release 2.2 for the chip: the only layout of the RTL with the commit and snapshot transfers
mended, with the hand-off package that its release run wrote and checked (runs/release_2_2.rst). To
rebuild it, check out commit 545a122 or any later commit, make ``build/`` an empty folder, and run
``make release-2.2 THREADS=8``. The run builds the layout and compares its files with
tests/cases/release_2_2.sha256, runs the whole sign-off run with the release bars (``SIGNOFF PASS``,
29 checks), the project's seven scripts and the proof that the routed netlist equals the RTL, and
compares the package in ``build/handoff_2_2`` with tests/cases/handoff_2_2.txt. Its models carry hold
margins as those of 2.0.1 do.

The rest of this section describes release 2.0.1, the previous hand-off: the layout of release 2.0,
unchanged, with the hand-off package that its release run wrote, checked and signed off
(runs/release_2_0_1.rst). To rebuild it, check out commit 91658de or any later commit up to 863877b,
make ``build/`` an empty folder, and run ``make release-2.0.1 THREADS=8``. The run rebuilds the layouts of all four releases and compares them with their release
runs, runs the whole sign-off run of 2.0's layout with the release bars (``SIGNOFF PASS``, 29 checks),
the project's seven scripts, the views with their checks, and compares the package in
``build/handoff_2_0_1`` with tests/cases/handoff_2_0_1.txt. It stops on the first failure.

Only the timing models differ from the views of the release run of 2.0, which they supersede. The
GDS, LEF, netlist, SDC files and SPEF are those that commit af5e50d writes from the same layout, and
the raw models equal that commit's byte for byte. Each model then has its hold checks raised, and its
early clock-to-output arcs lowered, by the margins in its header. At SS in the functional mode
(runs/release_2_0_1.rst gives each port group at SS and FF):

==============  =====  ====================================
Ports           Count  Hold check raised by, largest
==============  =====  ====================================
``ahb_addr``    12     8.1 ps (``ahb_addr[3]``), 7 ports by 1 ps or more
``rx_data``     160    5.5 ps, 74 ports by 1 ps or more
``dsp_rst_n``   1      4.9 ps
``rx_valid``    1      4.8 ps
``ahb_wdata``   21     4.5 ps, 9 ports by 1 ps or more
``ahb_write``   1      3.9 ps
``scan_in``     16     2.2 ps, 4 ports by 1 ps or more
``tx_symbols``  16     1.9 ps, 15 ports by 1 ps or more
==============  =====  ====================================

The other inputs moved by under 1 ps, and early clock-to-output arcs by 0.9 ps at most (``out_data``
at SS). At FF the margins are about 10% smaller (7.2 ps at ``ahb_addr[3]``). The shift models carry the
same, and 0.5 to 0.8 ps on ``scan_en``. Every other figure of release 2.0 in these notes holds for
2.0.1.

The package has 15 files. Compare yours with the list, from the repository's top folder, with
``python3 scripts/handoff_list.py check tests/cases/handoff_2_0_1.txt FOLDER``. Eleven are compared
byte for byte. The GDS is compared with the date words of its BGNLIB and BGNSTR records set to zero,
and the SPEF files without their ``*DATE`` line, since both hold the time at which they were written::

    a9e8129004ba756daa2ce5e69a0137362c032e47e53e43acc7fabde64d2405e6  gds-dates  echo_canceller.gds
    a2c282e600553569a717bc6e0804435fe7ea3c25807c602305fcadafb511a832  bytes      echo_canceller.lef
    984283a50586e350d79e6610c31c95082e4664e883e377d53e45f40fe231023d  bytes      echo_canceller.v
    f61c68ddfb7133e59ec6b0b315c1012cf0a1279e1285a79b2fa05dd8e126ba65  bytes      echo_canceller_func.sdc
    9251de90e29525d9656b2f250d6660e8074be05b17b8e0d28960b9808cecee8f  bytes      echo_canceller_shift.sdc
    0e5ff542b0cbc602c3b8fdcfc1a8a26e39141138463ced22610a11b0eb7b8d28  spef-date  echo_canceller_ss.spef
    0e5ff542b0cbc602c3b8fdcfc1a8a26e39141138463ced22610a11b0eb7b8d28  spef-date  echo_canceller_tt.spef
    0e5ff542b0cbc602c3b8fdcfc1a8a26e39141138463ced22610a11b0eb7b8d28  spef-date  echo_canceller_ff.spef
    8faaf9b25801f2c738806e44c335174f3b203ddbbd355b3db9f3ec470f053242  bytes      echo_canceller_func_ss.lib
    13f8f26d6e3069a9f4b225cd188f4623298f5ccc0c1764ca211871dba3ae3e35  bytes      echo_canceller_func_tt.lib
    6932a12fcd16d3ee18ec1d56554fbee1d57fa5ea39837e8e02986212b03721a3  bytes      echo_canceller_func_ff.lib
    a1fe5f6678e1b7310855bd7d3a60690c111d4f39110f8235183a7b838d199471  bytes      echo_canceller_shift_ss.lib
    ed53ad55b72134433cee5d8c24e8d9e006fa0a9064f816f0b86590fcb1ef00fe  bytes      echo_canceller_shift_tt.lib
    66a16c4c7ebb1436af033460b302835fe592b3a08d4d5fe8a8a72fb5ceca19e5  bytes      echo_canceller_shift_ff.lib
    8715ce1e9c0ed055958ccd16cc3e0053b77981bd3720c93f2d6acb974a037b58  bytes      echo_canceller_spares.txt

``echo_canceller_spares.txt`` is eco/spare_cells_compact.txt, the table of 2.0's spares (see Spare cells
under Release 2.0).

Release 2.1 has the same outline, pins, straps, constraints, port budgets and register map as 2.0, and
saves 1.04 mW per copy on the workload at TT, 16.6 mW for the 16 copies. It is not yet signed off, for
two reasons:

* Its whole sign-off run with the release bars failed on its own power goal (75.41 mW against 73.4),
  which stays open (runs/release_2_1.rst). Every limit of the specification passed.
* Its RTL adds 40 clock gates to the frozen RTL. Five of the six changed units are proved equal to
  their frozen counterparts by the equivalence checker, but the LMS update and the whole block got no
  answer, so the gating of the LMS unit's phasor stages rests on simulation alone
  (runs/equivalence_2_1.rst).

Release 2.1 also moves the ``dsp_clk`` insertion delay by about 16 ps at SS (see Clocks above), which
your clock tree must follow if you change releases later.

Both releases have the same hand-off evidence beyond their release runs. Sign-off's DRC ran on 171 of the
228 windows of 2.0 and 173 of 2.1, every window that its draws reach, and the flow's deck ran on the
SRAM band, all without a marker outside the stock rules (runs/drc_windows_2_0.rst,
runs/drc_windows_2_1.rst). On a scratch copy of each, a live gate's function was moved onto a spare by
metal alone with every release target held (runs/metal_trial_2_0.rst, runs/metal_trial_2_1.rst). The
models of 2.0.1 carry the hold margins above; those of 2.1 carry them only as ``make views`` now
writes them.

Budget the block's power as follows, per copy on the workload at TT. The sign-off figure holds no
glitches. On release 2.0 the simulator's count of glitch transitions adds 6.05 mW and the router's own
replay of the workload 7.0 mW (runs/power_2_1.rst), so a range is given. Glitch power was not measured
on 2.1.

=======  ===============  ==============  ===========================  ==========================
Release  Sign-off figure  Of which SRAMs  With glitch power            16 copies
=======  ===============  ==============  ===========================  ==========================
2.0      76.4 mW          46.65 mW        82.5 to 83.4 mW              1,222 mW, 1,320 to 1,334 mW
2.1      75.4 mW          46.65 mW        not measured                 1,206 mW
=======  ===============  ==============  ===========================  ==========================

The SRAM share is an estimate from their typical Liberty view, with the 3 mW per SRAM that the
limits add for the drop.

Flow results for the next blocks
--------------------------------

Five results of this block's flow are meant to be reused by the blocks that follow on ASAP7. Each is rebuilt or checked by make from the repository, and each check has a ``-rejects`` target that runs it on a planted fault.

=======================  ==================================  =========================================================
Result                   Where                               How it was made and how it is held
=======================  ==================================  =========================================================
Technology set-up        ``make platform``, build/platform   Generated from the installed kit: RVT, LVT and SLVT at
                                                             SS, TT and FF, the SRAM's views, signals on M2 to M7,
                                                             and the layer RC table in place of the kit's. Make
                                                             rebuilds it when its script, the kit's configuration
                                                             or the layer RC table changes.
Approved cell list       build/platform/approved_cells.txt   Derived with the set-up from the kit's Liberty cells
                                                             without xp33 drive strengths and non-scan flops.
                                                             ``make check-cell-list`` holds the list, and
                                                             ``make check-cells`` holds every cell of a layout to it.
Layer RC table           flow/layer_rc.tcl                   Fitted by ``make layer-rc-fit`` to OpenRCX extraction of
                                                             run 18. ``make layer-rc-check`` holds a run's placement
                                                             and global-route estimates within 5% of OpenRCX on every
                                                             routing layer (run 19: -0.2 to -2.8% at global route,
                                                             -2.6% at placement).
Stage guard table        flow/stage_guards.txt               Least setup and hold slack at placement, clock tree and
                                                             global route, set from the losses of runs 18 and 19 to
                                                             sign-off plus 5 ps. ``make stage-guards`` holds a run to
                                                             it (run 19 passed).
ECO stage                eco/, ``make eco``                  Applies committed change lists (buffers ahead of load
                                                             pins, new cells, nets, connections and nets to
                                                             reroute) to a routed
                                                             database as a variant of its own, legalising only new
                                                             cells and rerouting only changed nets. It repeats
                                                             byte for byte at 4 and 8 threads (run 22). The hold
                                                             list is computed by ``make eco-hold-list``, apart from
                                                             the stage, and ``make eco-spares-check`` holds the
                                                             committed spare table to the layout.
=======================  ==================================  =========================================================

The layer RC table replaces the kit's, which on run 18 estimated signal capacitance 15 to 22% above OpenRCX on M2 to M6, 5% above on M7 and 15% above at placement. Its rows are fitted on signal nets grouped by the layer that carries most of their length. Clock nets, which keep double spacing on M5 to M7, are reported by the check and not judged (run 19: 7.7% above OpenRCX at global route). Resistance is fitted too and reported, not judged. The table's via resistance is about a tenth of the kit's, because the extraction that it was fitted to gave the cut layers no resistance of their own (the technology LEF has none). The extraction now gives them the kit's values, as sign-off's does, and the compact table below takes them unscaled. A block with another layer use or density should run ``make layer-rc-check`` on its own first routed run before it relies on the table, and refit with ``make layer-rc-fit`` if a layer lies outside 5%.

Run 18 repeated the layout of run 17 and was not signed off again, so its losses are counted against the sign-off run of run 17. Run 19's own losses set most guards, so run 19 meets them by construction.

The compact outline of release 2.0 was the first independent test of both tables (runs/flow_results_2_0.rst). On run 24, the first compact run, built with both tables unchanged, the stage guards passed, and every routing layer's capacitance lay within 3.1% of OpenRCX. The placement estimate read 7.5% low and failed, because the global routes in the fuller rows ran 9.1% longer than the placement estimate, against 4.0% on 1.x. The layer rows carry over to another density, and the placement wire does not. The compact layout therefore reads its own table, flow/layer_rc_compact.tcl (``make layer-rc-fit-compact``): the capacitance rows of 1.x, resistance refitted on run 20 with the kit's via values, which its check holds to 10% on every routing layer, and a placement wire fitted on runs 20 and 24. It also has its own guard table, flow/stage_guards_compact.txt, because its flow repairs setup again after the clock tree, so that setup at placement no longer bounds sign-off. Both rows that changed rest partly on the derivative, which no longer tests them. A block at another density should fit its placement wire on its own first routed run.

Targets for the layout and its measurements
-------------------------------------------

The README lists the commands that build a release and its views. The targets below measure a built
layout, or prepare the ECO of a later release. Each reads the layouts in build/ and writes beside them.

==================================================  ===================================================================
Make target                                         What it does
==================================================  ===================================================================
``power-split``                                     a sign-off run's workload power by class and unit
                                                    (``POWER_SIGNOFF`` names the run)
``register-changes``                                how often each register group takes a new value in the workload
``glitch``                                          the workload on a routed netlist with and without its delays, and
                                                    the glitch power of the rotators and filters
                                                    (``GLITCH_RELEASE`` names the sign-off run)
``congestion-map``                                  a variant's global-route demand against capacity per gcell, as a
                                                    picture and a summary
``layer-rc-fit-compact``                            the compact layout's layer RC table written again from runs 20
                                                    and 24
``eco-hold-list``                                   the hold list written again from the endpoints of release 1.0 in
                                                    every mode and corner
``eco-metal-trial``                                 a spare wired in by metal alone on a scratch copy of 1.1, with
                                                    sign-off's frozen and routing checks
``eco-metal-trial-2.0``, ``eco-metal-trial-2.1``    a live gate's function moved onto a nearby spare by metal alone,
                                                    on a scratch copy of 2.0 or 2.1, with the gate's timing before
                                                    and after, sign-off's frozen, routing and timing checks, and the
                                                    equivalence check against the release's RTL
``picture``, ``eco-pictures``                       the layout pictures of 1.0, and of 1.1 with its added cells
==================================================  ===================================================================

The checks with a planted fault, among them ``release-compare``, ``drc-band``, ``layer-rc-check`` and
``stage-guards``, are listed in the verification guide, section Flow checks, the proofs of the mutants
in its section Proofs, and the equivalence checks, ``final-equivalence`` on a routed layout among them,
in its section Equivalence checks.
