Metal-only trial on release 1.1
===============================

This trial shows that a spare of release 1.1 can be wired into the design by metal alone. It ran on a scratch copy of run 22 (the flow variant ``eco_trial``), which is not released. ``make eco-metal-trial`` applies the planted change list eco/trial/metal_only.txt to the routed database of 1.1 with the ECO stage in metal-only mode, lets the final report and the GDS merge run on the result, and then runs sign-off's frozen and routing checks with ``signoff/echo_canceller_trial.toml``, whose ``[frozen]`` start is the DEF of 1.1.

The change
----------

The planted fix puts a spare buffer ahead of the scan input of ``rx_data_port[17]``, the worst scan link that the hold list left (+13.0 ps at FF). ``eco/nearest_spare.py 159.3 71.55 buf`` named ``spare_25_buf``, 10.9 um from that flop. The list disconnects the buffer's input from the cluster's tie net, connects it to the net of the scan link, and moves the flop's SI pin to a new net that the buffer drives. The stage in metal-only mode refuses any line that places a cell, lifts no filler and moves nothing::

    eco: metal_only.txt applied
    eco: 0 buffers, 0 cells, 1 nets, 3 connections, 2 disconnections
    eco: 3 nets rerouted

The router closed the three nets with no violation left.

Sign-off checks
---------------

The frozen table keeps ports, pins, pin order, outline, clock tree, placement, logic and ``base_layers`` (the same cells in the same places, fillers included), and every wire and via on M8, V8 and M9. The run with ``--only frozen,routing`` and its own ``--out`` passed::

    PASS  frozen       11 of 11 items passed, 240 s
    PASS  routing      6 of 6 items passed, 680 s
    SIGNOFF PARTIAL echo_canceller_trial (not signed off): 2 passed; not run: ...

Its figures are 0 cells added, removed, resized or moved, and 3 nets rerouted. The buffer inserted on the scan link is a change that the logic item allows.

Two earlier runs of the check on the same layout failed, and the table was changed after each:

=============================================  =============================================================
Table                                          Result
=============================================  =============================================================
M1, M8, V8 and M9 held, spares excepted        frozen failed on M1: two VIA12 placed on the spare's input and
                                               the new net, whose lower enclosure lies on M1
M8, V8 and M9 held, spares excepted            frozen failed because the exception matched no change, since
                                               the start already holds the spares
M8, V8 and M9 held, no exception               passed
=============================================  =============================================================

Every new connection to a cell pin brings a VIA12, because the ASAP7 cells' pins lie on M1, so a metal-only fix changes M1 by those enclosures. The trial therefore holds the cells and the supply straps, not M1.

Not checked
-----------

Only the frozen and routing checks ran on the trial. Its timing was read from the flow's final report alone, which gave the same worst figures as run 22 (setup +10.7 ps at SS, hold +13.0 ps at FF), since the next scan links lie within 0.1 ps of the one fixed.
