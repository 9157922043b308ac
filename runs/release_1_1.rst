Release 1.1: the release run
============================

Release 1.1 of the echo canceller is the ECO layout that ``make release-1.1`` built from a clean checkout of commit 46ad3f7, with an empty build folder, at 8 threads for the flow and the ECO stage and 14 cores for sign-off (``make release-1.1 THREADS=8 RELEASE_CORES=14``). The run started at 21:18 UTC on 2026-12-21 and passed in 45 minutes: 4.5 for the flow from synthesis to the GDS of 1.0, 2 for the ECO stage, 31 for the whole sign-off run with the release bars, and 8 for the project's own scripts and the views. A trial sign-off run of ``--only frozen,routing`` shared the machine with it for its first 15 minutes. It is layout run 23 in the runs table.

The base layout that the run built has the DEF and netlist of release 1.0 byte for byte, and the ECO layout has the DEF, netlist and database of run 22 byte for byte, so every figure of run 22 (runs/eco_1_1.rst) holds for the release.

Sign-off
--------

The whole run of ``signoff/echo_canceller_eco.toml`` with ``--release``, where nothing may stay open, passed (signoff_release_1_1_excerpt.txt holds every verdict line)::

    PASS  frozen       11 of 11 items passed, 466 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS echo_canceller_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals are the specification's four and release 1.1's own two, hold of at least +12 ps (``hold_slack_ns`` 0.012931) and functional setup at SS of at least +10 ps (0.010781). Every figure of the ECO's rows in runs/signoff.csv was measured again within its tolerance. The frozen check compared the layout with release 1.0's routed DEF and found no change in ports, pins, pin order, outline, clock tree, placement, logic, or on M8, V8 and M9, with the spares excepted (``cells_added`` 1,390, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 1,518). The lock check has one item here against two for ``echo_canceller``, because no locked limits file carries this configuration's name. It includes the same locked limits file.

================================  ===================  ==================  ========================
Figure                            Target               Release 1.0         Release 1.1
================================  ===================  ==================  ========================
Setup, functional, SS             at least +10 ps      +11.1 ps            +10.8 ps
Hold, SS, both modes              at least +12 ps      +21.6 ps            +29.4 ps
Hold, TT, both modes              at least +12 ps      +13.3 ps            +19.6 ps
Hold, FF, both modes              at least +12 ps      +6.9 ps             +12.9 ps
Setup at the outputs, SS          met                  +64.0 ps            +64.0 ps
Scan shift setup at SS            met                  +3.66 ns            +3.66 ns
Static IR drop, VSS / VDD         at most 2% per rail  1.28% / 1.23%       1.28% / 1.23%
Power on the workload, TT         reported             77.1 mW             77.2 mW
SLVT share                        at most 28%          16.1%               15.8%
Placed cells                      reported             63,681              65,071
Die area                          at most 28,350 um2   28,348 um2          28,348 um2
Mutants, all and control          85% and 70%          28/30, 18/20        28/30, 18/20
DRC outside the stock rules, LVS  clean                0, clean            0, clean
================================  ===================  ==================  ========================

timing_release_1_1_excerpt.txt holds the slack and clock items of every mode and corner.

Own scripts and views
---------------------

After sign-off the target ran the project's seven scripts on the ECO layout, then wrote the views of 1.1 into build/views_1_1 and checked them. Each passed::

    check_cells: PASS
    check_vt_share: PASS: SLVT on 15.8% of 65071 cells
    SCAN PASS: 16 chains, 8389 flops, every bit arrived with its chain's length and inversion
    FOURSTATE PASS
    layer_rc check: PASS
    stage_guards: PASS
    eco-spares-check: eco/spare_cells.txt equals the table of the layout, 720 spares
    views-check: passed, func mode, 3 models of 469 pins timed in a top
    views-check: passed, shift mode, 3 models of 469 pins timed in a top
    release 1.1: sign-off with the release bars, 7 own checks and the views passed

The layer RC check and the stage guards judge the flow's stages up to the routed layout of 1.0, which the ECO does not touch, and gave the figures of release 1.0. The views sessions printed the worst slack of runs/views_1_1.rst.

Not run
-------

The release run does not repeat the records that rest on further runs: the metal-only trial, the comparison of the views' arcs with the block, and the repeat of the ECO stage at 4 threads ran on run 22, whose layout is the same. The ``-rejects`` targets of the own scripts were not part of the release run. Only the sign-off run's own draw of the DRC windows was checked on release 1.1. No flat timing of the block inside the chip was run, and no check reaches the SRAM beyond its typical-only views, so the SRAM timing and power stay estimates.
