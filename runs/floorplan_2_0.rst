Outline and floorplan of release 2.0
====================================

Release 2.0 is the same frozen RTL and synthesized netlist as release 1.x on a smaller outline, built by
``make final VARIANT=compact`` with the settings of flow/compact.mk over those of 1.x. This record gives
the outline, the floorplan chosen for it and why, and each layout of the outline that was judged at
placement and global route before it was routed.

Outline
-------

``floorplan_size.tcl`` sizes the core from the synthesized cell area, with every flop at the area of its
scan twin, and the eight SRAMs. At 65% it gave:

=========================  ======================  ======================
Item                       Release 1.x (52%)       Release 2.0 (65%)
=========================  ======================  ======================
Cells and SRAMs            13,757.6 um2            13,757.6 um2
Core                       207.36 x 129.60 um      183.168 x 114.480 um
Start utilization          0.52                    0.656
Die                        211.68 x 133.92 um      187.488 x 118.800 um
Die area                   28,348.2 um2            22,273.6 um2 (-21.4%)
=========================  ======================  ======================

The core keeps the 1.6:1 aspect ratio and the 2.16 um margin, and its height stays on the 2.16 um step
that holds whole row pairs and the M4 track pitch. The rounding of that step puts the start at 0.656
where 0.650 was asked.

Floorplan
---------

The SRAM band of 1.x is 174.0 um wide and the new core 183.17 um, so the band still fits along the north
edge, with 4.6 um at its west end and 4.4 um at its east end. Rows that short beside a macro get no
taps, so both ends are blocked, where 1.x had 16 um of tapped rows with two spare clusters at each end.
All the logic now lies in the full-width rows south of the band, 71.4 um high (13,078 um2), where 1.x had
88 um. The channels, their blockages, the macro orientations and the SRAM clock feeds are those of 1.x.

The band was kept because the data flow asks for it:

* The receive bus runs straight west to east, with each lane row's ``rx_data`` and ``out_data`` pins
  at the same height on the two edges. The band leaves both edges free from the south edge to the band,
  so the eight lane rows keep their full spread (y 14.5 to 65.0 um).
* Two half-bands, one on the north edge at its west end and one on the south edge at its east end,
  leave both side edges free only between the half-bands, from y 45 to 72 um. The lane rows' pins must
  then share that stretch of each edge, the read multiplexer gathers its 64-bit words from two groups
  of macros 70 um apart, and the south half-band sits on the edge that carries the AHB-Lite and scan
  pins.
* The order of the macros along the band does not shorten a path. Each slot of the frame reads one macro
  for either group, chosen by the delay, so every macro feeds the same multiplexer.

The two-edge floorplan was also built, as run 27t (``make final VARIANT=compact_two_edges``, with
``FLOORPLAN_STYLE=two_edges`` over the compact settings), to see what the congestion map and the worst
paths say of it. The same pin script put the 160 receive bits into y 57.4 to 65.6 um of the west edge,
at the least M4 pitch of 0.048 um, and their outputs likewise on the east edge, and moved the bus pins
west of the south half-band (x 27.3 to 72.9 um). It routed with no violation and read more setup than
the band (table below), with the same share of congested gcells. The band was kept for release 2.0,
because the two-edge pin plan crowds 320 pins of the receive bus into 8 um of each side edge, where the
chip's neighbouring blocks and its receive bus must meet them, and moves the bus pins off the centre of
the south edge, while the plan asks that the pins keep 1.x's edges and order spread over the new edges.
The band meets every target with 20 ps of setup above its goal. Run 27t was not signed off.

Pins keep their edges and order, spread over the new edges by the same script: the lane rows' bits on
the west and east edges at y 14.5 to 65.0 um, ``tx_symbols`` beside the band's west end, and the bus and
scan pins on the south edge. The M8 and M9 straps keep the pitch of 21.6 um and the offsets from the
die's origin of 1.x (VDD at x 9.36 + 21.6 k and VSS at x 6.16 + 21.6 k on M9), so nine of each fit on M9
where 1.x has ten.

Layouts judged at placement and global route
--------------------------------------------

Every layout below has the outline above, and all but run 27t the band. Each was judged at global
placement and at global route before it was routed. Density is the global placer's target (each asked
0.62, and the band's were raised to the uniform 0.63 that their free area allows) and its final
overflow. Global-route overflow is
that of the first routes and the gcell edges left above the adjusted capacity, all with free tracks left.
Setup is the flow's own figure at SS, in ps.

=======  ===========================================  ===========  =============  ==========  =====  =====  =====
Run      Settings                                     GP density   GR overflow    Tightest    Place  GR     Final
                                                      (overflow)   (first, left)  area
=======  ===========================================  ===========  =============  ==========  =====  =====  =====
run24t   1.x settings at 65%, no spares (scratch)     0.63 (0.10)  16,093, 6      101%        +28.2  +15.5  +9.6
run24    spares, hold margin 18 ps, 1.x RC table      0.63 (0.10)  16,927, 2      98%         +28.6  +18.8  +21.2
run25t   run 24 with setup repaired to 20 ps          0.63 (0.10)  18,077, 8      100%        +15.7  +30.9  +28.9
run25    run 25t with the compact RC table            0.63 (0.10)  20,251, 6      97%         +20.5  +23.5  +30.8
run27t   run 25 with the SRAMs on two edges           0.62 (0.10)  6,614, 24      99%         +19.7  +33.1  +38.4
run20    release 1.0, for comparison                  0.62 (0.10)  6,930, 6       95%         +31.6  +14.9  +11.0
=======  ===========================================  ===========  =============  ==========  =====  =====  =====

Run 24t used a scratch configuration (flow/config.mk at 65%), which is not committed. The worst paths
of each were:

=======  =====================================================  =====================================================
Run      Global route                                           Final report
=======  =====================================================  =====================================================
run24t   ``u_filter/filter[16]`` to ``u_rotator/lower[11]``     ``applied_gains[16]`` to ``u_lms/taps[121]``, with
         (group 1, X0)                                          37 ps of skew against it
run24    ``u_filter/filter[17]`` to ``u_rotator/upper[30]``     the same lane, ``filter[20]`` to ``upper[30]``
         (group 1, Y2)
run25t   ``u_phase_loop/product[36]`` to ``half_sum[13]``       ``u_filter/filter[1]`` to ``u_rotator/upper[14]``
run25    ``u_alignment/symbols[12]`` to ``u_filter/filter[1]``  ``u_alignment/symbols[16]`` to ``u_filter/filter[2]``
run27t   ``u_alignment/symbols[12]`` to ``u_filter/filter[8]``  (final report: +38.4 ps, hold at FF +16.4 ps)
=======  =====================================================  =====================================================

The worst paths stay inside a lane's filter and rotator, or run from the alignment window into a
filter, as on 1.x. None runs to the SRAMs or along the band. Run 24t showed that the outline can lose
setup after global route (+15.5 to +9.6 ps) on a control register with a fanout of 51, which is why the
compact flow repairs setup again on the built trees and on the global routes (runs/flow_results_2_0.rst).

Congestion
----------

``make congestion-map`` draws each gcell's global-route demand against its capacity on the worst of M2
to M7, counting a net where its guide crosses the gcell along the layer's direction, and taking 75% of
the tracks, as the global router leaves the rest to detailed routing. The maps are
runs/congestion_run25.png, runs/congestion_run27t.png for the two edges and, for comparison,
runs/congestion_run20.png:

==========  =======================  ========  ========  =========  =================================
Run         Gcells                   Over 80%  Over 90%  Over 100%  Densest rows
==========  =======================  ========  ========  =========  =================================
run20       86,814 (211.7 x 133.9)   6.67%     2.05%     0.37%      \-
run25       68,224 (187.5 x 118.8)   13.36%    4.63%     1.25%      y 63.8 to 75.2 um, below the band
run27t      68,224 (187.5 x 118.8)   13.45%    4.40%     1.06%      y 62.7 to 74.1 um, below the
                                                                    north-west half-band
==========  =======================  ========  ========  =========  =================================

The hottest rows lie directly south of the band, where the SRAMs' address and data registers and the
read multiplexer fan out to the pins in the channels, as in 1.x but twice as dense. A second spot lies
at about (120, 20) um. The router's own report puts the tightest area of run 25 at (155.0, 30.8) to
(157.3, 33.1) um, at 97% of what detailed routing can fill, and that of run 25t under the middle pair,
at (108.3, 71.8) um and 100%, with no part of the die above 100% in either. Every run above routed with
no violation.

The map counts each net once a gcell, so the clock nets' double spacing is not weighted, and it counts
more M2 tracks than the router (its M2 capacity is 38% higher), so its M2 ratios read low.
