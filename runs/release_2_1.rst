Release 2.1: the release run
============================

Release 2.1 is the power variant's layout that ``make release-2.1`` built from a clean clone of commit
c8b4aed, with an empty build folder, at 8 threads for the flow and 8 cores for sign-off
(``make release-2.1 THREADS=8 RELEASE_CORES=8``, with an empty HOME). The run started at 14:42 UTC on
2026-12-22 and ended in 32 minutes. The compact layout of 2.0 was built in another folder beside it at
8 threads for part of that time. It is layout run 28 in the runs table.

The layout has the DEF and netlist of the development build whose whole run wrote the release 2.1 rows
of runs/signoff.csv, byte for byte (sha256 2e25dba5... and a9a825a4...), so the figures of
runs/power_2_1.rst hold for the release.

Sign-off
--------

The whole run of ``signoff/echo_canceller_power.toml`` with ``--release`` did not pass. Every check
passed but the goals, where the power goal alone failed (signoff_release_2_1_excerpt.txt holds every
verdict line and note)::

    FAIL  goals        7 of 8 items passed, 0 s
            fail power_mw: 75.406 (at most 73.4) [open: ...]
    SIGNOFF FAIL echo_canceller_power (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The power goal is on signoff/pending, so without ``--release`` the same run gives SIGNOFF OPEN. Three
attempts missed 26.8 mW of standard-cell power (runs/power_2_1.rst): clock gating of the registers that
hold their value, the flow's threshold and size recovery on paths with slack, and other clock tree
buffers, with a trial of workload-priced placement. The best is the release layout, 28.75 mW.

================================  ===================  ==================  ==================
Figure                            Target               Release 2.0         Release 2.1
================================  ===================  ==================  ==================
Setup, functional, SS             at least +10 ps      +30.9 ps            +29.2 ps
Hold, SS, both modes              at least +12 ps      +40.2 ps            +38.0 ps
Hold, TT, both modes              at least +12 ps      +26.2 ps            +25.8 ps
Hold, FF, both modes              at least +12 ps      +16.2 ps            +15.1 ps
Scan shift setup at SS            met                  +3.66 ns            +3.66 ns
Static IR drop, VDD               at most 2% per rail  1.46%               1.46% (10.2 mV)
Power on the workload, TT         73.4 mW (goal)       76.4 mW             75.41 mW
SRAMs / standard cells            26.8 mW (cells)      46.65 / 29.79 mW    46.65 / 28.75 mW
SLVT share                        at most 28%          11.1%               10.5%
Placed cells                      reported             65,992              68,899
Die area                          at most 22,300 um2   22,274 um2          22,274 um2
Mutants, all and control          85% and 70%          28/30, 18/20        28/30, 19/20
Coverage, lines and branches      90%                  100%, 100%          100%, 100%
DRC outside the stock rules, LVS  clean                0, clean            0, clean
``dsp_clk`` port register skew    at most 50 ps        12.6 ps             29.9 ps
================================  ===================  ==================  ==================

timing_release_2_1_excerpt.txt holds the slack, clock and corner items of every mode and corner.

Own scripts and views
---------------------

================================  ==========================================================================
Script                            Result on the release layout
================================  ==========================================================================
Approved cells                    ``check_cells: PASS``, 128,232 instances
SLVT share                        ``PASS: SLVT on 10.5% of 68899 cells``
Scan shift                        ``SCAN PASS: 16 chains, 8389 flops``, with the new clock gates, 102 s
Four-state                        ``FOURSTATE PASS``, 2,084 dsp_clk and 520 hclk cycles
Layer RC (compact table)          ``layer_rc check: PASS``, capacitance -2.3 to +0.7% on M2 to M7, -1.3% at
                                  placement, resistance -4.8 to -1.1%
Stage guards (compact table)      ``stage_guards: PASS``, least margin 6.7 ps (3_place hold at FF)
Spare table                       ``eco/spare_cells_power.txt equals the table of the layout, 729 spares``
Power split                       standard cells 28.753 mW by sign-off and in the table
================================  ==========================================================================

The views were written into build/views_2_1, and their check passed in both modes (runs/views_2_1.rst,
with every port's arcs against the block).

Releases 1.0, 1.1 and 2.0
-------------------------

The run then rebuilt the compact layout of 2.0 and the layouts of 1.0 and 1.1 and compared them with
tests/cases/releases.sha256::

    compare_releases: PASS, 7 files equal to the releases as recorded

Continuous integration
----------------------

``bash .ci/run`` with an empty HOME on a clean clone of commit c8b4aed passed 9 of its 10 steps in 973 s.
The power variant's flow step failed in check-floorplan, which read the starting utilization from the
variant's own file, where the compact file that it includes sets it. The next commit reads it through
the include; check-floorplan and its rejects then passed on the release run's layout. The CI run of the
landed commit is the one that counts, and none was run on it here.
