Release 2.0: the release run
============================

Release 2.0 of the echo canceller is the compact layout that ``make release-2.0`` built from a clean
checkout of commit af5e50d, with an empty build folder, at 8 threads for the flow and 14 cores for
sign-off (``make release-2.0 THREADS=8 RELEASE_CORES=14``). The run started at 01:38 UTC on 2026-12-22
and passed in 65 minutes: 7 for synthesis and the compact flow to the GDS and picture, 37 for the whole
sign-off run with the release bars, 12 for the project's own scripts and the views, and 8 for the
layouts of 1.0 and 1.1 and their comparison. Sign-off runs of ``--only drc`` with other seeds shared the
machine with it throughout (runs/drc_windows_2_0.rst). It is layout run 26 in the runs table.

The compact layout that the run built has the DEF and netlist of run 25 byte for byte, so every figure
of run 25 (runs/floorplan_2_0.rst, runs/flow_results_2_0.rst, runs/views_2_0.rst) holds for the
release.

Sign-off
--------

The whole run of ``signoff/echo_canceller_compact.toml`` with ``--release``, where nothing may stay open,
passed (signoff_release_2_0_excerpt.txt holds every verdict line)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS echo_canceller_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check found the locked limits file and the three testbench files unchanged (``0 of 4 locked
files are missing or changed``). The goals are the specification's, the die of at most 22,300 um2
(22,274), and the margins of 1.1: hold of at least +12 ps (``hold_slack_ns`` 0.016159) and functional
setup at SS of at least +10 ps (0.030886). Every figure of the compact rows in runs/signoff.csv, which
the sign-off run of run 25 wrote, was measured again within its tolerance.

================================  ===================  ==================  ==================
Figure                            Target               Release 1.1         Release 2.0
================================  ===================  ==================  ==================
Setup, functional, SS             at least +10 ps      +10.8 ps            +30.9 ps
Hold, SS, both modes              at least +12 ps      +29.4 ps            +40.2 ps
Hold, TT, both modes              at least +12 ps      +19.6 ps            +26.2 ps
Hold, FF, both modes              at least +12 ps      +12.9 ps            +16.2 ps
Setup at the outputs, SS          met                  +64.0 ps            +63.7 ps
Scan shift setup at SS            met                  +3.66 ns            +3.66 ns
Static IR drop, VDD / VSS         at most 2% per rail  1.23% / 1.28%       1.46% / 1.07%
Power on the workload, TT         reported             77.2 mW             76.4 mW
SLVT share                        at most 28%          15.8%               11.1%
Placed cells                      reported             65,071              65,992
Die area                          at most 22,300 um2   28,348 um2          22,274 um2
Mutants, all and control          85% and 70%          28/30, 18/20        28/30, 18/20
Coverage, lines and branches      90%                  100%, 100%          100%, 100%
DRC outside the stock rules, LVS  clean                0, clean            0, clean
================================  ===================  ==================  ==================

The worst hold endpoint at FF is the scan link from ``g_group[1].u_alignment/middle[14]`` to the SI pin
of ``g_group[0].u_alignment/middle[56]``, and the worst functional setup runs from the alignment window
``g_group[0].u_alignment/symbols[16]`` into the filter of lane Y3. timing_release_2_0_excerpt.txt holds
the slack and clock items of every mode and corner.

Own scripts and views
---------------------

================================  ==========================================================================
Script                            Result on the release layout
================================  ==========================================================================
Approved cells                    ``check_cells: PASS``, 125,160 instances
SLVT share                        ``PASS: SLVT on 11.1% of 65992 cells``
Scan shift                        ``SCAN PASS: 16 chains, 8389 flops``, 78 spare flops off the chains, 220 s
Four-state                        2,084 dsp_clk and 520 hclk cycles checked from an unknown start
Layer RC (compact table)          ``layer_rc check: PASS``, capacitance -4.0 to +0.0% on M2 to M7, -2.4% at
                                  placement, resistance -3.8 to -0.4%
Stage guards (compact table)      ``stage_guards: PASS``, least margin 9.0 ps (hold at FF)
Spare table                       ``eco/spare_cells_compact.txt equals the table of the layout, 702 spares``
================================  ==========================================================================

The views were written into build/views_2_0, and their check passed in both modes::

    views-check: passed, func mode, 3 models of 469 pins timed in a top
    views-check: passed, shift mode, 3 models of 469 pins timed in a top

Releases 1.0 and 1.1
--------------------

The run then built the base flow and the ECO stage in the same build folder, as ``make final eco``
does, and compared their files with the sha256 of runs 20 and 23 (tests/cases/releases_1_x.sha256, since renamed tests/cases/releases.sha256)::

    compare_releases: base/6_final.def: equal (2ff9cd5164bdf47a)
    compare_releases: base/6_final.v: equal (7f2252c56531d29b)
    compare_releases: eco/6_final.def: equal (8034652f9117eb3a)
    compare_releases: eco/6_final.v: equal (521c1d3bf7cd25a1)
    compare_releases: eco/6_final.odb: equal (bbd684fc30c650be)
    compare_releases: PASS, 5 files equal to the releases as recorded

``make release-compare-rejects`` ran on the layouts of 1.0 and 1.1 outside the release run: with one
line added to a copy of the 1.1 netlist the comparison ended ``FAIL, 1 of 5 files missing or changed``.

What the run left out
---------------------

The release run does not repeat what was run on run 25, whose layout is the same: the views' arcs
against 1.1, the congestion map and the further DRC draws. The ``-rejects`` targets were not part of
it. No metal-only trial or frozen check was run on 2.0, no flat timing of the block inside the chip was
run, and no check reaches the SRAM beyond its typical-only views, so the SRAM timing and power stay
estimates.
