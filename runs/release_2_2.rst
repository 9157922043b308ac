Release 2.2: the compact layout of the mended RTL
=================================================

Release 2.2 is the compact flow of release 2.0 run on the RTL in which the dsp_clk side takes no commit
or snapshot before cycle 16 after a dsp reset. ``make release-2.2 THREADS=8 RELEASE_CORES=14
HANDOFF_WRITE=1`` built it from a clean clone of commit 545a122 with an empty build folder (run 33),
starting at 16:29 UTC on 2026-12-23, and passed in 1,495 s: under 3 minutes for synthesis and the
layout, and 22 for the whole sign-off run with the release bars, the own scripts, the proof of
equivalence, the views and the lists. Nothing else ran on the machine beside it.

Cause and mend
--------------

Two faults of the commit transfer across a short dsp reset were found in the frozen RTL and the power
variant by directed simulation:

* A commit still requested after a reset of 1 to 3 cycles was taken at the boundary that ends cycle 3,
  because ``commit_take`` waited only for the registered reset (stage 1). The tap registers are reset by
  stage 7, so the tail of their reset cleared the loaded taps at the edge that ends cycle 6, while
  STATUS read 0x002. About half of 60 such commits per seed lost their taps.
* The reset drops the acknowledge and the request synchronizer, so a request still raised was taken
  again after the reset and the record rewritten, while an acknowledge from before the reset could
  still be in the hclk synchronizer. The hclk side then loaded COMMIT_FRAME from the record as it was
  rewritten: a stale frame (167 to 173 where 1 was right, 8 of 41 cases per seed) and, in silicon, a
  possible mix of two frames. The snapshot hold register had the same race.

The top now gives ``config_transfer`` a ``transfer_ready`` flag, ``cycles_since_reset`` of at least 16,
and neither a commit nor a snapshot is taken before it (commit abc3ba3). The first take after a reset is
at the boundary that ends cycle 19 and records frame 5. By then the last reset stage (9) is released,
and an acknowledge that the reset cut short has either completed its handshake at hclk, so the request
is low and nothing is taken again, or left the hclk synchronizer, so the request is taken afresh. With
a 1-cycle reset the take comes 19 ns after the acknowledge fell, and the request must be settled at the
dsp_clk synchronizer's input 2 ns before that. An acknowledge caught just before it fell lowers the
request at most two hclk periods later, and with the constraint bounds of 4 ns into hclk and 1 ns back
the request is settled within 13 ns, so about 4 ns are left at 250 MHz.

The testbench's ``dsp_reset`` run gained two sweeps (33 tap loads across resets of 1 to 3 cycles, 35
commits with the LMS on across resets of 1 to 5 cycles). On the RTL before commit abc3ba3 the run
fails on both RTL versions (seed 4: ``BENCH FAIL: 190 errors``; 27 of 33 and 15 of 35 cases taken again,
each with wrong taps or a COMMIT_FRAME other than 5). On the mended RTL all twelve runs pass, and so do
seeds 1, 2, 3 and 13 of ``dsp_reset``:

==========  ===============================  ===============================
Seed        Tap loads: taken again / old      LMS on: taken again / old
            acknowledge (mended)              acknowledge (mended)
==========  ===============================  ===============================
4           10 / 23                           0 / 35
1           11 / 22                           0 / 35
2           15 / 18                           2 / 33
3           15 / 18                           0 / 35
13          11 / 22                           0 / 35
==========  ===============================  ===============================

Runs
----

======  ===================================================================================================
Run     What it was
======  ===================================================================================================
run31   ``make final picture VARIANT=compact THREADS=8`` on the development build with the mended RTL, 2 min
        26 s. The whole sign-off run on it failed only on ``exceptions``, because the comments of the
        constraints between the clocks were edited while it ran and the check read two versions of the
        file; ``--only exceptions`` alone then passed (3 of 3). Its DEF, netlist and database equal run
        33's byte for byte.
run32   The first ``make release-2.2`` (commit 5e5beba). Sign-off with the release bars passed (29 checks)
        and six own scripts passed; it stopped at ``compact-spares-check``, since the committed spare
        table was still that of release 2.0. Commit 545a122 writes the table of the new layout.
run33   The release run above, which passed every step.
run34   ``make release-2.2 THREADS=8 RELEASE_CORES=14`` from a clean clone of commit e1b6f8f, started at
        17:12 UTC, passed in 1,418 s. It found the layout's three files equal to
        tests/cases/release_2_2.sha256 and the 15 files of its package equal to tests/cases/handoff_2_2.txt
        (11 byte for byte, the GDS without its dates, the SPEF files without their date line), and gave
        every sign-off figure of the table below unchanged.
======  ===================================================================================================

A start of run 32 in a clone outside the project's folder, where sign-off's lock check found no locked
files to compare and gave N/A, was stopped after the layout and is not counted.

Sign-off
--------

The whole run of ``signoff/echo_canceller_compact.toml`` with ``--release`` passed
(signoff_release_2_2_excerpt.txt holds every verdict line)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS echo_canceller_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the figures with the compact rows of runs/signoff.csv, which run 25 (release
2.0) wrote, and every one lay within its tolerance. They were not recorded again.

================================  ===================  ==================  ==================
Figure                            Target               Release 2.0         Release 2.2
================================  ===================  ==================  ==================
Setup, functional, SS / TT / FF   at least +10 ps      +30.9 / +138.3 /    +37.6 / +140.9 /
                                  at SS                +177.8 ps           +180.1 ps
Hold, both modes, SS / TT / FF    at least +12 ps      +40.2 / +26.2 /     +38.5 / +25.8 /
                                                       +16.2 ps            +14.4 ps
Setup at the outputs, SS          met                  +63.7 ps            +67.2 ps
Scan shift, output setup, SS      met                  +3.66 ns            +3.67 ns
Port registers from the mean      at most 50 ps        12.6 ps             19.7 ps
``dsp_clk`` arrival, SS
Static drop, VDD / VSS            at most 2%           1.46% / 1.07%       1.46% / 1.07%
Placed cells                                           65,992              66,173
Power on the workload, TT                              76.4 mW             75.9 mW
Mutants, all / control            26 of 30, 14 of 20   28 / 18             28 / 18
DRC                               no marker outside    clean               clean, 46 of 228
                                  the stock rules                          windows
================================  ===================  ==================  ==================

The worst hold path at FF runs from ``applied_gains[26]`` to the scan input of ``hold_state[445]``, a
scan link. The four mutant survivors are those of earlier runs: the dsp side's own refusal of a commit
(``coarse_in_bounds[1]`` stuck at 1), a canceller comparison bit, a clock gate's enable and a restart
counter bit. Sign-off's RTL note reads 1,790 of 25,962 compare points matched over random cycles, not
proved. The mended RTL adds no flip-flop: 8,389 registers, as before.

Own scripts and equivalence
---------------------------

==================================  ================================================================
Script                              Result
==================================  ================================================================
Approved cells                      ``check_cells: PASS``, 125,079 instances
SLVT share                          ``check_vt_share: PASS: SLVT on 8.8% of 66173 cells``
Scan shift                          ``SCAN PASS: 16 chains, 8389 flops``
Four-state                          ``FOURSTATE PASS``, 2,084 dsp_clk and 520 hclk cycles
Layer RC (compact table)            ``layer_rc check: PASS``, M2 to M7 within 2.8% (M6), placement
                                    -0.4% (layer_rc_check_2_2.txt)
Stage guards (compact table)        ``stage_guards: PASS``, least margin 9.0 ps, hold at FF after
                                    the clock tree and global route (stage_guards_2_2.txt)
Spare table                         702 spares in 78 clusters, equal to eco/spare_cells_compact.txt
Routed netlist against the RTL      equivalent (exit 0) after 22 s, digests equal to the list
Views                               ``views-check`` passed in both modes; ``views-hold-check``: no
                                    model looser than the block by more than 1.0 ps
                                    (views_hold_2_2.txt)
Hand-off list and its reject        list written, 15 files; the changed model and GDS refused, the
                                    GDS with other dates passed
==================================  ================================================================

Not run
-------

The other ``-rejects`` targets, the views' arc comparison with 2.0, DRC draws beyond sign-off's own
and the band DRC, metal-only trials, glitch power, flat timing of the block in the chip, any SRAM view
beyond the typical one, and the power variant's layout with the mended RTL.
