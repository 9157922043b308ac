Release 2.0.1: the hand-off package of release 2.0
==================================================

Release 2.0.1 is the layout of release 2.0, unchanged, with its whole hand-off package written,
checked and signed off in one release run. The views of the release run of 2.0 (run 26) carried no
hold margins, and their models read up to 7.9 ps more hold slack than the block at ``ahb_addr[3]``
(runs/views_2_0.rst). ``make views`` has since added a measured margin to each such check, but no
release run had written views that way. ``make release-2.0.1`` does, and compares every file that the
chip takes with a committed list of SHA-256 digests (tests/cases/handoff_2_0_1.txt).

The target, from a clean checkout with an empty build folder:

1. builds the compact layout of 2.0 and its picture, the power layout of 2.1, and the base layout and
   ECO of 1.0 and 1.1;
2. compares the DEF and netlist of all four, the database of 1.1 and the database of 2.0 with
   tests/cases/releases.sha256 (``make release-compare``);
3. runs the whole sign-off run of ``signoff/echo_canceller_compact.toml`` with ``--release``, and stops
   unless its verdict is ``PASS``;
4. runs the seven scripts of the project that the release run of 2.0 ran;
5. writes the views of both modes at SS, TT and FF into ``build/handoff_2_0_1`` with their hold
   margins, which ends with ``views-check``, then runs ``views-hold-check`` on them;
6. copies the spare table of 2.0 into the package, and writes the hand-off list (first run, with
   ``HANDOFF_WRITE=1``) or compares the package with it (every later run);
7. runs ``handoff-check-rejects``.

Make stops on the first step that fails.

Two release runs
----------------

* Run 29: ``make release-2.0.1 THREADS=8 RELEASE_CORES=14 HANDOFF_WRITE=1`` in a new clone of commit
  a0072c3 with no build folder, started at 00:02 UTC, passed in 2,011 s.
* Run 30: ``make release-2.0.1 THREADS=8 RELEASE_CORES=14`` in another new clone, of commit 91658de,
  with no build folder, started at 00:37 UTC, passed in 2,052 s.

Both ran on 2026-12-23 on this machine, with nothing else running beside them but the short views
sessions of 1.1, 2.1 and commit af5e50d described below. Run 29 wrote the list, which commit 91658de
adds and nothing else. Run 30 compared its package with that list. In run 29 the layouts took 9 minutes,
sign-off 16.5, the own scripts 3, and the views with their checks and the list 6.

Layouts
-------

Both runs compared ten files with tests/cases/releases.sha256, and both passed::

    compare_releases: base/6_final.def: equal (2ff9cd5164bdf47a)
    compare_releases: base/6_final.v: equal (7f2252c56531d29b)
    compare_releases: eco/6_final.def: equal (8034652f9117eb3a)
    compare_releases: eco/6_final.v: equal (521c1d3bf7cd25a1)
    compare_releases: eco/6_final.odb: equal (bbd684fc30c650be)
    compare_releases: compact/6_final.def: equal (583e61536053a266)
    compare_releases: compact/6_final.v: equal (984283a50586e350)
    compare_releases: compact/6_final.odb: equal (9f34d5852914a8e1)
    compare_releases: power/6_final.def: equal (2e25dba508184214)
    compare_releases: power/6_final.v: equal (a9a825a48d0e2393)
    compare_releases: PASS, 10 files equal to the releases as recorded

The DEF and netlist of 2.0 are those of run 26 byte for byte. Run 26 did not record the digest of its
database, so the list's digest of ``compact/6_final.odb`` is that of the rebuild of 2.0 from commit
11a0b8d, whose DEF and netlist equal run 26's. Runs 29 and 30 built the same database, but the
database of run 26 itself was never compared.

Sign-off
--------

The whole run with the release bars passed in run 29 and in run 30::

    SIGNOFF PASS echo_canceller_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff_release_2_0_1_excerpt.txt holds every verdict line of run 29, and the set of lines equals that
of run 26's excerpt apart from the seconds. timing_release_2_0_1_excerpt.txt holds the slack and clock
items of every mode and corner, and equals run 26's excerpt line for line. The figures, in ps unless
named, from ``report.json`` of each run:

===============================  ==========  ==========  ==========
Figure                           Run 26      Run 29      Run 30
===============================  ==========  ==========  ==========
Setup, func, SS / TT / FF        +30.9 /     +30.9 /     +30.9 /
                                 +138.3 /    +138.3 /    +138.3 /
                                 +177.8      +177.8      +177.8
Setup, shift, SS / TT / FF (ns)  +3.66 /     +3.66 /     +3.66 /
                                 +3.74 /     +3.74 /     +3.74 /
                                 +3.78       +3.78       +3.78
Hold, func and shift, SS / TT    +40.2 /     +40.2 /     +40.2 /
/ FF                             +26.2 /     +26.2 /     +26.2 /
                                 +16.2       +16.2       +16.2
Output setup, func, SS           +63.7       +63.7       +63.7
Static drop, VDD / VSS           1.46% /     1.46% /     1.46% /
                                 1.07%       1.07%       1.07%
Die                              187.49 x    187.49 x    187.49 x
                                 118.80 um   118.80 um   118.80 um
Placed cells                     65,992      65,992      65,992
Power on the workload, TT        76.4 mW     76.45 mW    76.45 mW
===============================  ==========  ==========  ==========

Run 26's power is given to 0.1 mW in its record; runs 29 and 30 read ``power_mw`` 76.4467. Every
figure of ``report.json`` is the same in runs 29 and 30 but the time of the RTL simulation.

Own scripts
-----------

Run 29 and run 30 gave the same lines as run 26:

================================  ==========================================================================
Script                            Result
================================  ==========================================================================
Approved cells                    ``check_cells: PASS``, 125,160 instances
SLVT share                        ``PASS: SLVT on 11.1% of 65992 cells``
Scan shift                        ``SCAN PASS: 16 chains, 8389 flops``
Four-state                        ``FOURSTATE PASS``, 2,084 dsp_clk and 520 hclk cycles
Layer RC (compact table)          ``layer_rc check: PASS``
Stage guards (compact table)      ``stage_guards: PASS``
Spare table                       ``eco/spare_cells_compact.txt equals the table of the layout, 702 spares``
================================  ==========================================================================

Views and their hold margins
----------------------------

The views were written in sessions of one mode and one corner each, three at a time at 4 threads.
``views-check`` passed in both modes. The raw models, as the router writes them, were then timed
against the flat block at every port on min paths, and each hold check raised, and each early
clock-to-output arc lowered, by the amount that the model was looser, plus 0.2 ps. Worst optimism of
the models against the block, in ps, positive where the model is looser (views_hold_2_0_1.txt):

======  ======  =============================  =============================
Mode    Corner  Raw model: hold / early        Released model: hold / early
======  ======  =============================  =============================
func    SS      +7.9 (ahb_addr[3]) / +0.7      -0.2 (ahb_addr[0]) / -0.0
func    TT      +7.5 (ahb_addr[3]) / +0.5      -0.2 (ahb_addr[0]) / +0.0
func    FF      +7.0 (ahb_addr[3]) / +0.3      -0.2 (ahb_addr[0]) / +0.0
shift   SS      +7.9 (ahb_addr[3]) / +0.7      -0.2 (ahb_addr[0]) / -0.0
shift   TT      +7.5 (ahb_addr[3]) / +0.5      -0.2 (ahb_addr[0]) / +0.0
shift   FF      +7.0 (ahb_addr[3]) / +0.3      -0.2 (ahb_addr[0]) / +0.0
======  ======  =============================  =============================

``views-hold-check`` passed: no hold check or early clock-to-output arc is looser than the block by more
than 1 ps, at any of 235 (func) and 237 (shift) hold arcs and 211 early arcs.

The margins, as listed in the header of each model, by port group, in the functional models at SS and
FF. The shift models carry the same, and also 0.5 to 0.8 ps on ``scan_en``:

==============  =====  ===================  ========  =====================
Ports           Count  Raised by 1 ps or    Largest   Largest at FF
                       more at SS
==============  =====  ===================  ========  =====================
``ahb_addr``    12     7                    8.1 ps    7.2 ps
``rx_data``     160    74                   5.5 ps    4.9 ps
``dsp_rst_n``   1      1                    4.9 ps    4.3 ps
``rx_valid``    1      1                    4.8 ps    4.2 ps
``ahb_wdata``   21     9                    4.5 ps    4.0 ps
``ahb_write``   1      1                    3.9 ps    3.4 ps
``scan_in``     16     4                    2.2 ps    1.5 ps
``tx_symbols``  16     15                   1.9 ps    1.4 ps
``ahb_size``,   4      0                    0.9 ps    0.5 ps
``hresetn``
==============  =====  ===================  ========  =====================

In all, 232 hold checks were raised at SS (112 by 1 ps or more), 231 at TT and 232 at FF, and 191, 190
and 116 early clock-to-output arcs were lowered, by at most 0.9, 0.7 and 0.5 ps (``out_data``,
``scan_out``). Inputs that the table leaves out took no margin.

Only the models changed. To show it, ``make views`` of commit af5e50d, the commit of the release run of
2.0, was run on run 29's compact layout. Its six models equal run 29's raw models byte for byte, its
LEF, netlist and both SDC files equal run 29's package byte for byte, and its GDS and SPEF equal the
list by the methods below. The package of 2.0.1 therefore differs from the views that the release run
of 2.0 wrote in the margins of its six models (and their header) and in the spare table that it adds,
provided that the tools gave run 26 what they give today from the same inputs.

Hand-off files
--------------

The package holds the 15 files that the integration notes tell the chip to take for 2.0: the GDS, the
abstract LEF, the netlist, the SDC of each mode, the SPEF of each corner, the six Liberty models and
the table of spares (eco/spare_cells_compact.txt, copied as ``echo_canceller_spares.txt``).

Eleven files rebuild byte for byte. Two kinds, four files, hold the time at which they were written:

* The GDS: the stream from the flow's merge stamps its library and each of its 292 structures with the
  time of writing (the BGNLIB and BGNSTR records). It is compared with the twelve date words of each of
  those records set to zero, and every other byte counting (method ``gds-dates``). The GDS of the
  package is the one that sign-off read, unchanged.
* The three SPEF files: the extraction writes ``*DATE`` with the time into the header. They are
  compared without that one line (method ``spef-date``). ASAP7 has one set of extraction rules, so the
  three hold the same parasitics.

``scripts/handoff_list.py check`` applies the method that the list names for each file. Run 29 wrote
the list. Run 30, from another clone, compared its package with it::

    handoff_list: echo_canceller.gds: equal by gds-dates (a9e8129004ba756d)
    handoff_list: echo_canceller.lef: equal by bytes (a2c282e600553569)
    handoff_list: echo_canceller.v: equal by bytes (984283a50586e350)
    handoff_list: echo_canceller_func.sdc: equal by bytes (f61c68ddfb7133e5)
    handoff_list: echo_canceller_shift.sdc: equal by bytes (9251de90e29525d9)
    handoff_list: echo_canceller_ss.spef: equal by spef-date (0e5ff542b0cbc602)
    handoff_list: echo_canceller_tt.spef: equal by spef-date (0e5ff542b0cbc602)
    handoff_list: echo_canceller_ff.spef: equal by spef-date (0e5ff542b0cbc602)
    handoff_list: echo_canceller_func_ss.lib: equal by bytes (8faaf9b25801f2c7)
    handoff_list: echo_canceller_func_tt.lib: equal by bytes (13f8f26d6e3069a9)
    handoff_list: echo_canceller_func_ff.lib: equal by bytes (6932a12fcd16d3ee)
    handoff_list: echo_canceller_shift_ss.lib: equal by bytes (a1fe5f6678e1b731)
    handoff_list: echo_canceller_shift_tt.lib: equal by bytes (ed53ad55b7213443)
    handoff_list: echo_canceller_shift_ff.lib: equal by bytes (66a16c4c7ebb1436)
    handoff_list: echo_canceller_spares.txt: equal by bytes (8715ce1e9c0ed055)
    handoff_list: PASS, 15 files equal to tests/cases/handoff_2_0_1.txt (11 byte for byte, 1 by gds-dates, 3 by spef-date)

The GDS files of the two runs differ in 1,168 of their 91,176,366 bytes, all of them in the date words
of the BGNLIB and BGNSTR records, and the SPEF files of the two runs differ in the ``*DATE`` line alone
(``cmp`` and ``diff`` of the two packages). The GDS of each package is byte for byte the GDS that the
run's sign-off read.

``handoff-check-rejects`` ran in both release runs. It compares altered copies of the package with the
list. A copy whose fast functional model has the hold checks of ``rx_valid`` lowered by 1 ps was
refused by name, as was a copy whose GDS has one coordinate moved by one database unit. A copy whose
GDS differs only in its dates passed::

    handoff_list: echo_canceller_func_ff.lib: DIFFERS by bytes, 348c53852d5b097e against the listed 6932a12fcd16d3ee
    handoff-check-rejects: the changed echo_canceller_func_ff.lib was refused, as it must be
    handoff_list: echo_canceller.gds: DIFFERS by gds-dates, 6f5d6dc3bc805579 against the listed a9e8129004ba756d
    handoff-check-rejects: the changed echo_canceller.gds was refused, as it must be
    handoff_list: echo_canceller.gds: equal by gds-dates (a9e8129004ba756d)
    handoff-check-rejects: the GDS with other dates alone passed, as it must

Views of releases 1.1 and 2.1
-----------------------------

``make views`` was run on the layouts of 1.1 (the ECO layout) and 2.1 (the power layout) of the
development build, whose files equal tests/cases/releases.sha256, into build/views_1_1 and
build/views_2_1, and then ``make views-hold-check`` on each. The views targets and scripts that ran are
those of commits d009c59 to 91658de, which do not differ in them but for the folder guard below. Both passed. Worst optimism in ps, raw and
with the margins (views_hold_2_0_1.txt):

=======  ======  =====================================  =====================================
Release  Corner  Raw model, hold / early                Written by ``make views``, hold / early
=======  ======  =====================================  =====================================
1.1      SS      +14.2 (rx_data[58]) / +0.9             -0.2 (ahb_addr[0]) / -0.0
1.1      TT      +12.1 (rx_data[58]) / +0.7             -0.1 (ahb_addr[4]) / -0.1
1.1      FF      +9.8 (rx_data[124]) / +0.6             -0.2 (ahb_addr[0]) / -0.1
2.1      SS      +9.7 (rx_valid) / +1.0                 -0.2 (ahb_addr[0]) / +0.0
2.1      TT      +8.7 (rx_valid) / +0.7                 -0.2 (ahb_addr[0]) / -0.1
2.1      FF      +7.9 (rx_valid) / +0.5                 -0.2 (ahb_addr[0]) / -0.1
=======  ======  =====================================  =====================================

The functional and shift models gave the same figures at each corner. The raw models are what the
release runs of 1.1 and 2.1 shipped: the views script differs since then only in where it writes the
raw model, and the constraints are unchanged. The views of release 1.1's release run therefore read up
to 14.2 ps more hold slack than the block at the ``rx_data`` inputs, and carry no margin. No release of
1.x is cut. ``make views`` at this commit writes 1.1's views with the margins.

While these views were written, ``views-hold-check`` on build/views_1_1 without ``VIEWS_FROM`` would
have written the views of 1.0 into that folder, since ``VIEWS_FROM`` defaults to the base layout. The
development build's build/views_2_0 and build/views_2_1 had been overwritten that way, after their
records were written. A views folder now keeps the layout folder that it was first written from, and refuses
another. It refused that call::

    views: FAIL, build/views_1_1 holds the views of /work/main/build/flow/results/asap7/echo_canceller/eco, not of /work/main/build/flow/results/asap7/echo_canceller/base: name VIEWS_FROM, or another VIEWS_OUT

What the runs left out
----------------------

The release runs do not repeat the DRC draws beyond sign-off's own, the band DRC, the metal-only trials,
the views' arc comparison with 1.1, the glitch measurement and the congestion maps, which were run on the
same layout before (runs/drc_windows_2_0.rst, runs/metal_trial_2_0.rst, runs/views_2_0.rst,
runs/power_2_1.rst). The ``-rejects`` targets other than ``handoff-check-rejects`` were not part of
them. No flat timing of the block inside the chip was run. The hold margins were measured with the
constraints' ``BUFx2`` at each input and 4 fF on each output, and with one margin for rise and fall.
The SRAM has typical-only views, so its timing and power stay estimates.
