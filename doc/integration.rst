Integration notes
=================

The echo canceller is a hardened, flat block that the DSP top places 16 times, once per subcarrier. This guide gives what you need to place it, supply it, clock it and connect it. The ports and registers are in the interface specification, and the function in the echo canceller specification.

Outline and pins
----------------

=================  ===========================================================
Item               Value
=================  ===========================================================
Die                211.68 x 133.92 um (west to east, south to north)
Core               207.36 x 129.60 um, 2.16 um inside the die on every side
Signal layers      M2 to M7 (M1 for cell pins and rails)
Supply layers      M8 and M9 carry the supply alone
Supply pins        VDD and VSS on M9 straps, 1.6 um wide, at a 21.6 um pitch
West edge          ``dsp_clk`` (middle), ``dsp_rst_n``, ``rx_valid``, ``rx_data``,
                   ``tx_symbols`` (next to the SRAM band in the north)
East edge          ``out_valid``, ``out_data``, each bit at the height of the
                   matching ``rx_data`` bit
South edge         ``hclk``, ``hresetn``, ``ahb_*``, ``scan_en``, ``scan_in``,
                   ``scan_out``
=================  ===========================================================

The receive bus passes straight through the block, so adjacent blocks in a west-to-east chain can abut without crossing wires. Route the chip's M9 supply straps on the block's 21.6 um pitch so that they land on the block's pins.

Clocks and resets
-----------------

``dsp_clk`` (1.0 GHz) and ``hclk`` (250 MHz) are asynchronous to each other. Both resets are active low and must be deasserted synchronously to their own clock at the pin. ``dsp_rst_n`` is timed like the transmit symbols (550 ps from outside the block) and ``hresetn`` like the register interface (1.8 ns).

The clock trees are built inside the block from the ``dsp_clk`` pin on the west edge and the ``hclk`` pin on the south edge. The figures below are those of run 19 at the clock tree stage, in ps, with derates.

=========  ======  =========  =========  ===========  ======  ======
Clock      Corner  Registers  Earliest   Mean         Latest  Spread
=========  ======  =========  =========  ===========  ======  ======
dsp_clk    slow    7,107      174.4      195.9        225.6   51.2
dsp_clk    fast    7,107      111.2      126.6        148.8   37.6
hclk       slow    1,282      126.1      142.5        158.6   32.4
hclk       fast    1,282      81.8       92.4         104.8   23.0
=========  ======  =========  =========  ===========  ======  ======

The eight SRAM clock pins hang on the register tree and are clocked a little ahead of their registers, which helps hold at the SRAM inputs. The port budgets below count from the mean arrival, so a top-level tree should deliver the clock to the block's pin balanced against that mean insertion delay.

Port budgets
------------

The block's timing views assume these delays outside the block, counted from the mean clock arrival at the block's registers. Minimum delays are 0. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output is loaded with 4 fF.

==========================  ========  ===============================
Ports                       Mode      Outside the block
==========================  ========  ===============================
``rx_*``                    func      400 ps of 1.0 ns
``tx_*``, ``dsp_rst_n``     func      550 ps of 1.0 ns
``out_*``                   func      450 ps of 1.0 ns
``ahb_*``, ``hresetn``      func      1.8 ns of 4.0 ns, each way
``scan_*``                  func      0.5 ns (held still by the chip)
every port                  shift     3.0 ns of 10 ns, each way
==========================  ========  ===============================

Test
----

The block has 16 scan chains of SDFH flip-flops, stitched by location: chains 0 to 12 on ``dsp_clk`` (546 or 547 flip-flops each) and chains 13 to 15 on ``hclk`` (427 or 428). No chain crosses between the clocks, so no lockup latch is needed. The SDFH cell has only an inverting output, so a chain inverts the data once per flip-flop: a chain of even length returns the pattern as shifted in, and one of odd length returns it inverted. ``scan_en`` drives every scan enable and the test enable of every clock gate. In shift mode both clocks run at 10 ns.

Power
-----

The block has one supply, VDD at 0.7 V (typical) with VSS. In the sign-off run of run 17 the workload (the testbench's sustained run with echo on both groups, 11.0 us) drew 77.1 mW at the typical corner, of which 46.7 mW is the SRAMs' own figure, 3.8 mW the clock trees and 1.2 mW leakage. The static drop on each rail was 1.28% (9.0 mV) of the supply, with each SRAM taken at 3 mW and the rail fed over the block's own M9 pins. This is the block's own drop from its pins, so the chip's grid must keep its share within what is left of the chip's total budget when it lands on the 21.6 um strap pitch.

The SRAM power figures rest on the typical-only Liberty view of the SRAM, so they are estimates.

Views
-----

The views of the routed block are written by ``make views`` into ``build/views``, from the final layout that ``make final`` leaves. Run ``make final`` first, because the target reads that layout and never starts the flow itself. Every view is named after the block (``echo_canceller``).

==========================  ======================================================================
File                        Contents and origin
==========================  ======================================================================
``echo_canceller.gds``      The merged layout, copied from the final GDS
``echo_canceller.lef``      Abstract written by the router's ``write_abstract_lef`` with
                            ``-bloat_occupied_layers``: 469 signal pins on M4 and M5, VDD and
                            VSS on the eleven M9 straps each, and every layer blocked over the die
``echo_canceller_ss.lib``   Timing model at the slow corner (SS, 0.63 V, 100 C)
``echo_canceller_tt.lib``   Timing model at the typical corner (TT, 0.70 V, 25 C)
``echo_canceller_ff.lib``   Timing model at the fast corner (FF, 0.77 V, 0 C)
``echo_canceller_ss.spef``  Parasitics for the slow corner
``echo_canceller_tt.spef``  Parasitics for the typical corner
``echo_canceller_ff.spef``  Parasitics for the fast corner
``echo_canceller.v``        The final netlist, copied
``echo_canceller.sdc``      The functional-mode constraints, a copy of the block's own
==========================  ======================================================================

Each timing model is written by ``write_timing_model`` in a session that loads one corner alone, because with several corners loaded the fast model gets the slow clock-to-output and hides hold at the top. The parasitics are OpenRCX's extraction of the final DEF, in OpenROAD, with the kit's rules, which is the extraction that sign-off uses; the router's own extraction read 10.2% more capacitance and 5.1% more resistance than OpenRCX on run 19, so it is not used for the views. The session reads that SPEF and applies the functional constraints on the built trees. Those constraints are the block's own without the ``set_driving_cell`` line, because ``write_timing_model`` can count the clock port's driving cell into every arc. ASAP7 has a single set of extraction rules, so the three SPEF files hold the same parasitics under the names of their corners. ``write_timing_model`` leaves out exceptions given with ``-through`` or ``-to``, so the models may be tighter than the block on those paths.

The models give the insertion delay of the block's trees as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``dsp_clk`` and ``hclk``. Note that the block's derates (5%, and 10% on the SRAM) are already in the models' setup and hold arcs, by about 17 ps on ``rx_valid`` at SS, but not in their clock-to-output arcs. A top that derates every cell derates those setup and hold arcs once more.

``make views`` ends with ``make views-check``, which loads the three models in OpenSTA with the kit's libraries, compares their pins and the abstract's with the ports of the netlist, and times a small top in which a kit flip-flop on ``dsp_clk`` drives ``rx_valid`` and another takes ``out_valid``. Every corner must give constrained setup and hold paths into and out of the block, and the clock-to-output at ``out_valid`` must fall from SS to TT to FF. ``make views-check-rejects`` gives the check the slow model under the fast model's name, which it must refuse.

Flow results for the next blocks
--------------------------------

Four results of this block's flow are meant to be reused by the blocks that follow on ASAP7. Each is rebuilt or checked by make from the repository.

=======================  ==================================  =========================================================
Result                   Where                               How it was made and how it is held
=======================  ==================================  =========================================================
Technology set-up        ``make platform``, build/platform   Generated from the installed kit: RVT, LVT and SLVT at
                                                             SS, TT and FF, the SRAM's views, signals on M1 to M7.
Approved cell list       build/platform/approved_cells.txt   Derived from the kit's Liberty cells without xp33 drive
                                                             strengths and non-scan flops; ``make check-cell-list``.
Layer RC table           flow/layer_rc.tcl                   Fitted by ``make layer-rc-fit`` to OpenRCX extraction of
                                                             run 18; ``make layer-rc-check`` holds a run's placement
                                                             and global-route estimates within 5% of OpenRCX on every
                                                             routing layer (run 19: -0.2 to -2.8%).
Stage guard table        flow/stage_guards.txt               Least setup and hold slack at placement, clock tree and
                                                             global route, set from runs 18 and 19 against their
                                                             sign-off runs; ``make stage-guards`` holds a run to it.
=======================  ==================================  =========================================================

The layer RC table replaces the kit's, which estimated signal capacitance 15 to 22% above OpenRCX on every routing layer of this block. Its rows are fitted on signal nets grouped by the layer that carries most of their length; clock nets, which keep double spacing on M5 to M7, are reported by the check and not judged (run 19: 7.7% above OpenRCX at global route). Resistance is fitted too and reported, not judged: the extraction gives the vias about a tenth of the kit's values. A block with another layer use or density should run ``make layer-rc-check`` on its own first routed run before it relies on the table, and refit with ``make layer-rc-fit`` if a layer lies outside 5%.

