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

=====  =====  =====================  =====  ===========  =====
Mode   Delay  Arc                    Ports  Over 5 ps    Worst
=====  =====  =====================  =====  ===========  =====
func   SS     setup                  235    17           14.3
func   TT     setup                  235    15           8.2
func   TT     hold                   235    2            8.7
func   FF     hold                   235    1            7.9
func   SS     clock to output, late  211    0            3.7
func   TT     clock to output, late  211    0            2.2
func   TT     clock to output, early 211    1            9.9
func   FF     clock to output, early 211    1            8.6
shift  SS     setup                  237    17           14.3
shift  TT     setup                  237    15           8.2
shift  TT     hold                   237    2            8.7
shift  FF     hold                   237    1            7.9
shift  all    clock to output        211    0            3.7
=====  =====  =====================  =====  ===========  =====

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

Not run here: the comparison of every port of 2.1 with 2.0. The earlier comparison of this layout with
2.0 found 322 to 431 ports that moved by more than 5 ps, from the new layout, but its files were lost
with the machine, and it was not run again in the time of the release.
