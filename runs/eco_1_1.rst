ECO of release 1.1 (run 22)
===========================

Release 1.1 is release 1.0 with 670 delay cells ahead of scan inputs and 80 clusters of spare gates, added by ``make eco`` on the routed database of 1.0. The outline, the pins, the clock tree and every placed cell of 1.0 stay where they are, so the chip's floorplan, straps and clock tree need no change. This record is run 22 of the runs table, from commit ab7e163 at 8 threads, signed off by the whole run of ``signoff/echo_canceller_eco.toml`` with ``--record``.

How the stage works
-------------------

The stage starts from ``6_final.odb`` of the base flow and writes its results as the flow variant ``eco``, in build/flow/results/asap7/echo_canceller/eco. ``eco/apply_changes.tcl`` reads the change lists in eco/changes in order (``hold.txt``, then ``spares.txt``). Each line inserts a buffer ahead of given load pins, places a cell near a point, creates a net, connects or disconnects a pin, or names a net to reroute. The script then takes these steps:

#. Record every filler and decap cell with its place, then lift them all.
#. Open an incremental global route and apply the lists.
#. Hold every existing cell locked and legalise only the new ones.
#. Put back every filler that no new cell overlaps, under its own name and place, and fill the gaps beside the new cells with new fillers (``ECO_FILLER_*``).
#. Remove the wires of every net whose pins changed, close the incremental global route, and route in detail.

The final report and the GDS merge of the flow then run on the variant unchanged, so its figures are measured as for any other run (OpenRCX, both corners, sign-off's constraints). The hold list is written by a separate script from the endpoints of 1.0 (runs/eco_hold_endpoints.rst). The spare list comes from ``eco/spare_plan.py`` on the DEF of 1.0. The next ECO reuses the stage with lists of its own.

What was added
--------------

===========================  =====  ===================================================
Cells                        Count  Where
===========================  =====  ===================================================
HB1xp67_ASAP7_75t_R          670    beside the flop whose SI pin each drives, at most
                                    0.97 um from its target (median 0.27 um)
Spare gates                  640    80 clusters of eight kinds, on a regular grid
Spare tie cells              80     one TIELOx1 per cluster
===========================  =====  ===================================================

The clusters stand on six rows of the grid over the full-width rows south of the SRAM band (76 clusters) and in the tapped rows at each end of the band (two at each end). Legalisation moved a spare at most 2.92 um. The picture shows the delay cells in green and the spares in yellow over the die:

.. image:: eco_added_cells.png

The delay cells follow the scan links, so they gather where the stitched chains run between neighbouring flops in the lane rows. Of the 79,735 fillers of 1.0, 78,063 went back unchanged and 1,672 gave way to new cells, with 1,860 new fillers in the gaps left beside them. The detailed router rerouted the touched nets and cleared its 228 first violations to none by the sixth pass, in under ten seconds.

Results
-------

=======================================  =============  =================
Figure                                   Release 1.0    Run 22 (ECO)
=======================================  =============  =================
Setup, functional, SS                    +11.1 ps       +10.8 ps
Hold, SS (both modes)                    +21.6 ps       +29.4 ps
Hold, TT (both modes)                    +13.3 ps       +19.6 ps
Hold, FF (both modes)                    +6.9 ps        +12.9 ps
Setup, shift, SS                         +3.66 ns       +3.66 ns
Placed cells                             63,681         65,071
Cell area                                8,449 um2      8,566 um2
Static drop, VSS / VDD                   1.28% / 1.23%  1.28% / 1.23%
Power on the workload, TT                77.1 mW        77.2 mW
SLVT share (project script)              16.1%          15.8%
Cells added / removed / resized / moved  \-             1,390 / 0 / 0 / 0
Nets rerouted (frozen check)             \-             1,518
=======================================  =============  =================

Every figure but the SLVT share comes from the whole sign-off run, which passed::

    PASS  frozen       8 of 8 items passed, 372 s
    PASS  slack        36 of 36 items passed, 291 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS echo_canceller_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The new worst hold endpoint at FF is an unfixed scan link at +12.93 ps, within the 1 ps that the list left above +12 ps. The worst setup path is the same as in 1.0 (``u_alignment/symbols[13]`` to ``u_filter/filter[13]``, in group 0), 0.34 ps lower. Its start flop's QN net is not one that the stage rerouted, and no further cause was traced. The router also rerouted 98 nets beside the 1,420 whose pins changed.

The frozen check's configuration keeps ports, pins, pin order, outline, clock tree, placement and logic. The spares are listed under ``except``, because each spare flop counts as a clock-tree sink added and each cluster as logic added. Its figures count no removed start cell, because the fillers are not among the cells that it compares. A later run of the check alone, with M8, V8 and M9 added to ``layers``, passed 11 of 11, so the supply straps are as in 1.0 too.

Repeatability
-------------

The stage was run again on the same start, once at 8 threads and once at 4, after its done marker was removed. Each time it wrote ``6_1_fill.odb``, ``6_final.odb``, ``6_final.def`` and ``6_final.v`` byte for byte as before (same MD5), in 1 min 42 s and 1 min 51 s.
