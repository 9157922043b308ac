Release 1.0: the release run
============================

Release 1.0 of the echo canceller is the layout that ``make release`` built from a clean checkout of commit ecaaa08, with an empty build folder, at 8 threads for the flow and 14 cores for sign-off (``make release THREADS=8 RELEASE_CORES=14``). The run started at 17:59 UTC on 2026-12-21 and passed in 35 minutes: 7 for the flow from synthesis to GDS, 25 for the whole sign-off run with the release bars, and 3 for the project's own scripts and the views. It is layout run 20 in the runs table.

The final DEF, netlist and database of the release run are byte for byte those of run 19, so every layout figure of run 19 holds for the release. The GDS differs only in the dates of its structures, and the layout picture in runs/ drawn from the release run's DEF is the same file as run 19's.

Sign-off
--------

The whole run with ``--release``, where nothing may stay open, passed (signoff_release_excerpt.txt holds every verdict line)::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS echo_canceller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals include the outline's die area (28,348 um2, at most 28,350). Every figure of runs/signoff.csv was measured again within its tolerance, and equal to the recorded value, so the file was not written again. The mutant check drew the same 50 mutants as on run 19, with the directed checks of the mutant record in the testbench, and caught 28 of 30 and 18 of 20. Its four survivors (9, 23, 93 and 98) are equal in function, three of them with a proof (runs/mutants_run19.rst).

====================================  ===========================  ========================
Figure                                Specification                Release run
====================================  ===========================  ========================
Setup, functional, SS                 met                          +11.1 ps
Hold, functional, SS / TT / FF        met                          +21.6 / +13.3 / +6.9 ps
Setup at the outputs, functional, SS  met                          +64.0 ps
Scan shift, setup at SS, hold at FF   met                          +3.66 ns, +6.9 ps
Port registers off the mean, SS       at most 50 ps (dsp_clk)      7.4 ps
Clock skew, insertion delay, SS       reported                     17.3 ps, 196.3 ps
Static IR drop, VSS / VDD             at most 2% per rail          1.28% / 1.23%
Power on the workload, TT             reported                     77.1 mW
Placed cells, synthesized cells       about 50,000 (planned)       63,681, 61,665
Die area                              at most 28,350 um2           28,348 um2
Coverage, lines and branches          90%                          100%, 100%
DRC outside the stock rules, LVS      clean                        0, clean
====================================  ===========================  ========================

timing_release_excerpt.txt holds the slack and clock items of every mode and corner.

Own scripts and views
---------------------

After sign-off the target ran the project's six scripts, then ``make views``, which ends with ``make views-check``. Each passed::

    check_cells: PASS
    check_vt_share: PASS: SLVT on 16.1% of 63681 cells
    SCAN PASS: 16 chains, 8389 flops, every bit arrived with its chain's length and inversion
    FOURSTATE PASS
    layer_rc check: PASS
    stage_guards: PASS
    views-check: passed, func mode, 3 models of 469 pins timed in a top
    views-check: passed, shift mode, 3 models of 469 pins timed in a top
    release: sign-off with the release bars, 6 own checks and the views passed

The layer RC check found the global-route capacitance within -0.2 to -2.8% of OpenRCX on M2 to M7 and the placement estimate -2.6%, as on run 19. Its resistance column now reads 35 to 66% low, because the extraction has given the cut layers the kit's via resistance since commit 2f4a993 and the table's vias were fitted without it. Resistance is reported and not judged. The final report of the release run read setup +11.0 ps at SS and hold +21.6 ps (SS) and +6.9 ps (FF) on OpenRCX, within 0.1 ps of sign-off.

The views sessions printed the same worst slack as on run 19 (runs/views_run19.rst), for example +11.05 ps of setup and +6.88 ps of hold in the functional mode at SS and FF.

Not run
-------

The release run does not repeat the records that rest on further runs: the DRC deck on six more draws of the windows, the two further mutant draws, the mutant proofs and the comparison of the views' arcs with the block were run on run 19 and its testbench, and the release layout is the same. The ``-rejects`` targets of the own scripts were not part of the release run. No flat timing of the block inside the chip was run, and no check reaches the SRAM beyond its typical-only views, so the SRAM timing and power stay estimates.
