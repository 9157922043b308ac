Release 2.1: timing views and their port arcs
=============================================

The release run of 2.1 (run 28, runs/release_2_1.rst) wrote the views into build/views_2_1: a model for
each mode at SS, TT and FF, each in a session of its own, the OpenRCX SPEF, LEF, GDS, netlist and both
SDCs. Their check passed in both modes::

    views-check: passed, func mode, 3 models of 469 pins timed in a top
    views-check: passed, shift mode, 3 models of 469 pins timed in a top

The views were then written again from the same layout in the release run's build folder, since a
mistyped layout folder had reset their stamp, and every port was compared::

    make views-arcs VARIANT=power 'VIEWS_FROM=$(POWER_RESULTS)' VIEWS_OUT=build/views_2_1 \
        VIEWS_ARCS_PORTS=all VIEWS_ARCS_DELAYS="ss_max ff_min tt_max tt_min"

Every port that the constraints time was compared, not a sample: 235 inputs and 211 outputs in the
functional mode (446 port and clock pairs), 237 and 211 in the shift mode, at SS on max paths, at FF on
min paths and at TT on both, 3,592 rows. No port was left without a model arc.

What each row compares
----------------------

For an input, the model's setup or hold arc is compared with the block's requirement at the pin with
the constraints' derates. For an output, the model's clock-to-output arc is compared with the block's
nominal figure, since the model's arcs hold no derates, and the model under a 5% derate in the wrapper
(as a top sees it) with the block's derated figure. Differences over 5 ps, in ps:

=====  =====  ======================  =====  ===========  =====
Mode   Delay  Arc                     Ports  Over 5 ps    Worst
=====  =====  ======================  =====  ===========  =====
func   SS     setup                   235    17           14.3
func   TT     setup                   235    15           8.2
func   TT     hold                    235    2            8.7
func   FF     hold                    235    1            7.9
func   SS     clock to output, late   211    0            3.7
func   TT     clock to output, late   211    0            2.2
func   TT     clock to output, early  211    1            9.9
func   FF     clock to output, early  211    1            8.6
shift  SS     setup                   237    17           14.3
shift  TT     setup                   237    15           8.2
shift  TT     hold                    237    2            8.7
shift  FF     hold                    237    1            7.9
shift  all    clock to output         211    0            3.7
=====  =====  ======================  =====  ===========  =====

The ports over 5 ps:

* Setup, tighter in the model by 11.4 to 14.4 ps at SS and 5.1 to 8.2 ps at TT: the bus inputs
  ``ahb_addr[2..11]``, ``ahb_wdata[0..1]``, ``ahb_write``, ``ahb_ready``, ``ahb_sel``, ``ahb_trans[1]`` and
  ``hresetn``. Their paths run through the AOI322xp5 ``u_control/_5237_``, whose delay the model's
  writer and the block's timer compute differently (67.17 against 51.98 ps at SS in the earlier trace of
  this layout). The model is pessimistic here, so a top loses margin and does not gain it.
* Hold, looser in the model by 7.9 ps at FF and 8.7 ps at TT: ``rx_valid``; by 5.2 ps at TT:
  ``rx_data[112]``. These inputs have long pin wires (13.60 fF on the traced one) that the model keeps
  inside the arc at its own slew. The top must keep 10 ps of hold margin on these two inputs.
* Early clock-to-output, lower in the model by 8.6 ps at FF and 9.9 ps at TT: ``ahb_rdata[16]`` in the
  functional mode. The cause was not traced in this run. A top that times hold on it with the model sees
  the pessimistic side.
* Insertion delay arcs equal the block's latest or earliest register within 0.2 ps nominal. The
  differences of 4.5 to 11.7 ps in the rows are the block's derates.

The figures above are those of the release run's models. The sections below replace the hold advice
and the open cause of ``ahb_rdata[16]`` given there: the models now carry hold margins, and the
comparison of every port of 2.1 with 2.0, which the release run did not make, follows.

Hold and early arcs against the block
-------------------------------------

A model that is looser than the block on hold hides a hold miss from the chip. Every hold check and
every early clock-to-output arc of the 2.1 models must therefore be at least as tight as the block on
the same parasitics, within 1 ps, at every port, in both modes, at SS, TT and FF. The views were
written again from the power layout and compared at every port on max and min paths at all three
corners (5,388 rows a release)::

    make views THREADS=4 VARIANT=power 'VIEWS_FROM=$(POWER_RESULTS)' VIEWS_OUT=build/views_2_1
    make views-arcs VARIANT=power 'VIEWS_FROM=$(POWER_RESULTS)' VIEWS_OUT=build/views_2_1 \
        VIEWS_ARCS_PORTS=all VIEWS_ARCS_DELAYS="ss_max ff_min tt_max tt_min ss_min ff_max"
    make views-hold-check VARIANT=power 'VIEWS_FROM=$(POWER_RESULTS)' VIEWS_OUT=build/views_2_1

Each row of ``views_arcs.tcl`` now ends with the model's optimism in ps, positive where the model is
looser than the block. A hold check is compared with the block's derated requirement. An early
clock-to-output arc holds no derates, so it is compared with the block's nominal arrival and, under the
wrapper's 5% derate, with the derated one, and the worse of the two counts. Note that the rows'
difference column compares an output's nominal arc with the derated block, so on outputs it mostly
shows the derate.

Worst optimism in ps, with its port. The shift mode gives the same figures in every cell:

=====  ======  ======================  =============  =======================  ====================
Mode   Corner  Hold, before            Hold, after    Early c-to-o, before     Early c-to-o, after
=====  ======  ======================  =============  =======================  ====================
func   SS      +9.7 ``rx_valid``        -0.2           +1.0 ``out_data[8]``     +0.0
func   TT      +8.7 ``rx_valid``        -0.2           +0.7 ``out_data[6]``     -0.1
func   FF      +7.9 ``rx_valid``        -0.2           +0.5 ``out_data[4]``     -0.1
shift  SS      +9.7 ``rx_valid``        -0.2           +1.0 ``out_data[8]``     +0.0
shift  TT      +8.7 ``rx_valid``        -0.2           +0.7 ``out_data[6]``     -0.1
shift  FF      +7.9 ``rx_valid``        -0.2           +0.5 ``out_data[4]``     -0.1
=====  ======  ======================  =============  =======================  ====================

Before, 568 hold checks were looser than the block by more than 1 ps (410 of them on ``rx_data``, the
rest on the bus inputs, ``tx_symbols``, ``scan_in``, ``rx_valid`` and ``dsp_rst_n``), and no early
arc. After, none is, and the check reads::

    views-hold-check: passed, no hold or early clock-to-output arc looser than the block by more than 1.0 ps

Cause
~~~~~

The hold optimism grows with the wire between the pin and the first cell (the model's pin
capacitance). The path of ``rx_valid`` at TT in the functional mode, falling, with derates, from the
driver's input to the output of the first cell (HB3xp67 ``hold10327``), as OpenSTA times it:

=========================  ==============================  =====================================
Part                       Flat block                      Model in the wrapper
=========================  ==============================  =====================================
Driver to the pin          29.24 ps, 59.3 ps slew          23.79 ps into 14.00 fF lumped,
                                                           50.7 ps slew
Pin to ``hold10327/Y``     62.50 ps (69.1 ps slew at A)    75.71 ps, from a 50.7 ps ramp at the
                                                           pin, as the model's session times it
Sum                        91.74 ps                        99.50 ps
=========================  ==============================  =====================================

The model counts the 14 fF wire twice, once as a lumped load on the chip's driver and again as a
wire driven by an ideal ramp inside the check. Its data arrive 7.8 ps later than in the flat block,
and the remaining 0.9 ps of the 8.7 ps were not split further. The writer has no option that changes
this (its options choose the scene, corner, library and cell name), and a driving cell in the model's
constraints would put one driver into every arc and count the chip's driver twice. The cause is therefore left in place and
corrected after the writer.

Fix
~~~

``make views`` now writes each raw model into ``build/views_2_1/work/raw``, compares it with the block
on min paths at every port (the same block figures that ``make views-arcs`` uses), and
``flow/scripts/views_margins.py`` writes the released model. It raises each hold check that was looser
by the measured amount plus 0.2 ps for the rows' rounding, and lowers each such early clock-to-output
arc the same way. It changes no setup, late, combinational or clock tree arc. The margins and their
reason head each Liberty file. The largest are on ``rx_valid`` (9.9 ps at SS, 8.9 at TT, 8.1 at FF),
and ``rx_data[112]`` takes 6.5, 5.4 and 4.7 ps. Compared row by row with the models before the fix,
1,390 hold checks became tighter by up to 9.9 ps and 1,255 early arcs earlier by up to 1.2 ps, and the
1,416 setup, 1,266 late and 24 clock tree rows are unchanged.

The margins are measured with the constraints' ``BUFx2_ASAP7_75t_R`` at every input and 4 fF at
every output, so they hold for a chip that drives and loads the block that way. They take the place of
the 10 ps of hold margin at ``rx_valid`` and ``rx_data[112]`` that the chip was asked to keep above.

Checks
~~~~~~

``make views-check`` and ``make views-check-rejects`` passed on the new views. The views were first
written again with the block figures of the comparison before the fix (``make -o
flow/scripts/views_arcs.tcl``, because the script's edit adds only the optimism column). A second
``make views`` then timed the block on min paths again with the edited script (18 minutes), and
``make views-hold-check`` passed on its models, whose 2,694 rows on min paths equal those of the
first run. ``make
views-hold-check-rejects`` lowers the hold checks of ``rx_valid`` in the fast functional model by
6 ps, compares it again and runs the check on it::

    views-hold-check: FAIL func ff rx_valid hold: model looser than the block by 5.8 ps (model 50.4, block 56.2 derated, 41.5 nominal)
    views-hold-check-rejects: the loosened hold check of rx_valid was refused, as it must be

Early clock-to-output of ``ahb_rdata[16]``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the functional mode the model's early arc is 9.9 ps below the block at TT, 8.6 at FF and 6.2 at SS,
which is pessimistic for hold. The earliest register path is the same in OpenSTA and in the router
(268.32 and 268.29 ps at TT, nominal, from an ideal clock at the pin, into 4 fF):

    ``u_ahb_slave/data_phase`` (QN) to the NOR2x1 ``_093_``, the AND2x4 ``_094_`` whose other input is
    ``hresetn`` through ``input132``, the inverter ``rebuffer2832``, the BUFx3 ``rebuffer4822``, the
    AOI21xp5 ``remap5501`` (B), the AND2x2 ``_5086_`` and the BUFx2 ``output334``.

The raw model's table gives 258.4 ps at the same clock slew and load. The writer marks this output
and 22 others with an attribute of its own, which says that they lie behind a gate whose inputs carry
one signal, and it times such inputs as switching together, as the router does by default. With that
timing turned off before the model is written, the same table gives 268.2 ps, within 0.1 ps of the
block. The other marked outputs differ by at most 3.0 ps (``ahb_rdata[18..20]``), and the shift
model, written with ``scan_en`` free, gives this arc as the block does (208.0 ps at FF against
199.8 in the functional model). Turning that timing off also moves 22 setup and 8 hold checks of the
TT model, so it was not taken, and the arc is left on its pessimistic side.

2.1 against 2.0
~~~~~~~~~~~~~~~

Both new views were compared row by row: 4,755 of 5,364 port rows, at 444 ports, move by more than
5 ps, so they are given by group below, in the functional mode at SS, TT and FF. The parts come from
the block's own figures of each port (path from the pin to the register, capture clock, the register's
check). The shift mode gives the same changes on every row that both modes compare, but for the early
arcs of ``ahb_rdata[16..20]`` (next to last section).

=========================  ===========  ===============  =====================  ==============================================
Ports                      Arc          Over 5 ps        Median change          Main parts (median)
=========================  ===========  ===============  =====================  ==============================================
``rx_data``, ``rx_valid``  setup        156, 153, 137    +57.1, +30.4, +17.0    path from the pin +84, +54, +39, capture
                                        of 161                                  clock +35, +29, +26
``rx_data``, ``rx_valid``  hold         147, 129, 98     -25.9, -12.5, -3.9     the same parts with their signs turned
``tx_symbols``,            setup        17 of 17         +45.1, +24.7, +12.9    path +57, +37, +27, capture +28, +23, +20
``dsp_rst_n``
the same                   hold         13, 10, 5        -14.5, -7.6, -2.3      the same parts with their signs turned
``scan_in``                setup, hold  6 to 12 of 16    -1 to -4, +5 to +7     capture clock +8 to +13
bus inputs                 setup        40, 38, 34       +32.2, +16.9, +15.1    path from the pin +26, +17, +12, ``hclk``
                                        of 41                                   within 1.6 ps
bus inputs                 hold         32, 25, 24       -0.8, -0.2, +1.1       single ports, -48 to +85 ps
``out_data``,              late         160, 158, 155    +71.0, +51.5, +39.0    latest ``dsp_clk`` register +36, +30, +26,
``out_valid``                           of 161                                  the rest from register to pin
the same                   early        159, 156, 151    +67.5, +48.5, +36.9    earliest register +19, +15, +12, the rest
                                                                                from register to pin
``scan_out``               both         13 to 14 of 16   +11 to +25             launch clock, as for ``out_data``
bus outputs                both         32 to 34 of 34   +9 to +31              single ports, -155 to +152 ps, ``hclk``
                                                                                within 1.4 ps
``scan_en`` (shift)        setup, hold  2 of 2           +36 to +46,            enable tree +37 to +99, capture +13 to +50
                                                         -19 to -53
``dsp_clk`` tree arcs      max          all              +24 to +31             the longer ``dsp_clk`` tree of the power
                                                                                layout (Clocks in the integration notes)
the same                   min          all              +10 to +14             the same
=========================  ===========  ===============  =====================  ==============================================

Two causes account for the medians. The ``dsp_clk`` tree of 2.1 is longer, which moves every
``dsp_clk`` arc. The paths from the ``dsp_clk`` input pins to their registers are slower by 27 to
84 ps at the median, and those from the registers to ``out_data`` by 13 to 49 ps, which the setup and
clock-to-output arcs carry. The ``hclk`` tree is unchanged, and the bus ports move one by one in both
directions, as their logic was laid out again.

Not checked
~~~~~~~~~~~

* The max rows (setup and late clock-to-output) were compared with the block figures of the run
  before the fix, not timed again.
* The margins hold for a ``BUFx2_ASAP7_75t_R`` at each input. A weaker driver on a long input wire
  sees more of the double count and was not tried.
* Each row compares the worst edge of a port. Rise and fall are raised by the same margin, and were
  not compared one by one.
* 20 inputs have no constrained path in the block (``ahb_burst``, ``ahb_prot``, ``ahb_mastlock``,
  ``ahb_trans[0]`` and ``ahb_wdata[21..31]``), and the models have no check arcs on them either.
* Why the paths from the pins and to ``out_data`` are slower in the power layout, and the bus ports
  that move by more than 50 ps, were not traced port by port.
* No flat timing of the block in a chip, and no driver or load other than the constraints'.
