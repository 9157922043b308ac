DRC over more of the die, release 2.1
=====================================

Sign-off runs the kit's DRC deck on a draw of 46 of the die's 228 windows. On the layout of release 2.1
the deck ran in the draw of the whole sign-off run that recorded runs/signoff.csv and in 21 further
draws (``signoff run signoff/echo_canceller_power.toml --only drc --seed N -j 2 --out
build/drc_2_1/seedN``, each with its own output folder). Seeds 1 and 2 ran on the development build of
commit 6ec95d2, and the others on the layout rebuilt from commit 11a0b8d. The DEF and netlist of both
equal those of the release run (runs/release_2_1.rst, ``make release-compare``).
``scripts/drc_windows.py`` counted the windows that no earlier run had checked, taking the earlier runs
from their listing with ``--previous``, and its ``--list`` option wrote runs/drc_windows_2_1.txt, the
centre of every window checked and the runs that checked it.

The seeds were chosen as for release 2.0 (runs/drc_windows_2_0.rst). Every seed from 5 to 160 was
started, its window list read and the run stopped before the deck ran, and the seeds whose lists held
unchecked windows were then run in full. A stopped run checks nothing and is not counted below.

====================  =======  ===  ===================  =============
Run                   Windows  New  Outside stock rules  Stock markers
====================  =======  ===  ===================  =============
whole run             46       46   0                    36,463
seed 1                46       32   0                    33,931
seed 2                46       22   0                    33,834
seed 3                46       15   0                    34,441
seed 4                46       4    0                    34,877
seed 12               46       14   0                    34,323
seed 17               46       8    0                    34,660
seed 19               46       3    0                    34,736
seed 22               46       7    0                    33,720
seed 23               46       2    0                    33,696
seed 25               46       3    0                    34,152
seed 35               46       1    0                    35,811
seed 40               46       1    0                    33,645
seed 46               46       1    0                    34,922
seed 50               46       3    0                    32,885
seed 51               46       1    0                    35,494
seed 70               46       2    0                    34,830
seed 75               46       2    0                    35,399
seed 93               46       1    0                    32,981
seed 94               46       2    0                    32,855
seed 96               46       1    0                    34,673
seed 142              46       2    0                    34,522
====================  =======  ===  ===================  =============

The 22 runs checked 173 distinct windows of the 228, every window that appeared in the lists of seeds 1
to 160 and of the whole run::

    build/drc_2_1/seed142: drc pass, 46 windows (2 not checked before), 0 markers outside the stock classes, 34522 stock markers
        rules with markers: LIG.LISD.S.7 116, LIG.S.4-5 2341, M1.S.2 2385, M4.S.3 19, M4.S.4 9, M4.S.5 1489, M5.S.5 304, V0.S.1 50, V2.M3.AUX.2 2764, V4.M5.AUX.2 5852, V5.M6.AUX.2 8906, V6.M7.AUX.2 4585, V7.M8.AUX.2 5702
    distinct windows checked: 173 of 228

No run found a marker outside the rules that stock blocks break too, so no layout change is needed. The
stock markers lie in the same 14 rules as on release 2.0.

The 55 windows left
-------------------

No list of the 161 draws held any of the other 55 windows. As on release 2.0, every window that a list
held has its cut shapes south of y 87 um, below the SRAM band, so the 55 are taken to lie over the band,
where the SRAMs are black boxes with no layout. Sign-off's DRC ran on 173 of the 228 windows, and no seed
up to 160 reaches the rest.

Tiles over the SRAM band
------------------------

Because no draw reaches the band, ``make drc-band DRC_BAND_RELEASE=2.1 THREADS=4`` ran the
flow's own KLayout deck for ASAP7 on the release GDS in 10 um tiles from y 70 um to the die's north
edge, 19 x 5 = 95 tiles (9 minutes). ``scripts/drc_band.py`` cuts each tile with 5 um of
halo, so that a rule near the tile's edge sees the shapes beyond, and counts only the markers whose
centre lies inside the tile. It fails on any marker in a rule outside the 14 that sign-off counts as
stock on these layouts, and on a tile whose deck did not run::

    drc_band: 19 x 5 tiles of 10.0 um from y 70.0 um to 118.8 um
    drc_band: rules with markers: GATE.S.1 187, M4.S.5 398, M5.S.5 186, V4.M5.AUX.2 7
    drc_band: PASS, 95 tiles, no marker outside the stock rules

The 76 tiles north of y 80 um held 38 markers, and the rest lay in the southern row, over the top
rows of standard cells. This is the project's own check and not sign-off's: the deck and the halo
are not those of sign-off's draws, which report far more stock markers (in LIG, M1 and the via rules)
for the same cells, and the SRAMs are black boxes here too. ``make drc-band-rejects
DRC_BAND_RELEASE=2.0`` planted an M3 wire 10 nm wide in the first tile, and the check reported it in
M3.W.1 and failed, as it must::

    drc_band: tile_0_0: 25 markers, 1 outside the stock rules {'M3.W.1': 1}, 1064 in the halo only
    drc-band-rejects: the planted M3 width fault was found, as it must be

Two earlier plants, a pair of M3 shapes 10 nm apart and a copy of a wire 10 nm beside it, drew no
marker from the deck, whose M3 spacing rules leave out shapes with both short and long edges. They
were replaced, and the check itself was not changed.
