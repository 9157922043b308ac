DRC over more of the die, release 2.0
=====================================

Sign-off runs the kit's DRC deck on a draw of the die's windows. The compact die has 228 windows, and a
run checks 46 of them. On the layout of release 2.0 the deck ran in the draw of the whole sign-off run
of the release run and in 17 further draws (``signoff run signoff/echo_canceller_compact.toml --only drc
--seed N -j 2 --out build/drc_2_0/seedN``, each with its own output folder). Seeds 1 to 3 ran on run 25,
and the others on the layout rebuilt from commit 11a0b8d, whose DEF and netlist equal those of the
release run (``make release-compare``). ``scripts/drc_windows.py`` reads each run's report and window
layouts, identifies a window by the centre of its cut-layer shapes, and counts the windows that no
earlier run had checked. With ``--previous`` it takes the listing of the earlier runs, whose folders are
gone, and its ``--list`` option wrote runs/drc_windows_2_0.txt, which gives the centre of every window
checked and the runs that checked it.

Choosing the seeds
------------------

A draw writes its window layouts about a minute after it starts, long before the deck has run on them.
Because the first further draws added only 6 to 10 windows each, every seed from 6 to 160 was started,
its window list read (``scripts/drc_windows.py --new-in``) and the run stopped before the deck ran. A
seed was then run in full where its list held windows that no run had checked, the seed with most such
windows first. A stopped run checks nothing and is not counted below.

=======================  =======  =========  ===================  =============
Run                      Windows  New        Outside stock rules  Stock markers
=======================  =======  =========  ===================  =============
whole run, release run   46       46         0                    34,364
seed 1                   46       30         0                    33,109
seed 2                   46       23         0                    32,815
seed 3                   46       14         0                    32,711
seed 4                   46       6          0                    32,946
seed 5                   46       10         0                    32,508
seed 13                  46       7          0                    32,386
seed 20                  46       6          0                    33,043
seed 21                  46       9          0                    32,598
seed 22                  46       6          0                    32,960
seed 32                  46       1          0                    32,758
seed 46                  46       1          0                    33,152
seed 48                  46       3          0                    32,227
seed 51                  46       2          0                    33,544
seed 88                  46       1          0                    32,767
seed 94                  46       3          0                    31,001
seed 96                  46       1          0                    32,490
seed 159                 46       2          0                    32,936
=======================  =======  =========  ===================  =============

The 18 runs checked 171 distinct windows of the 228, every window that appeared in the lists of seeds 1
to 160 and of the whole run::

    build/drc_2_0/seed159: drc pass, 46 windows (2 not checked before), 0 markers outside the stock classes, 32936 stock markers
        rules with markers: LIG.LISD.S.7 164, LIG.S.4-5 2540, M1.S.2 2622, M4.S.3 22, M4.S.4 12, M4.S.5 1077, M5.S.5 168, V0.S.1 56, V2.M3.AUX.2 2818, V4.M5.AUX.2 5843, V5.M6.AUX.2 7844, V6.M7.AUX.2 4126, V7.M8.AUX.2 5644
    distinct windows checked: 171 of 228

No run found a marker outside the rules that stock blocks break too, so no layout change is needed. The
stock markers lie in the same 14 rules as before (GATE.S.1 in 8 of the runs).

The 57 windows left
-------------------

No list of the 161 draws held any of the other 57 windows, so no further seed can be expected to reach
them. Every window that any list held has its cut shapes south of y 88 um, while the standard-cell rows
end at y 73.7 um and the SRAM band fills the die north of them. The 57 windows are therefore taken to lie
over the SRAM band, where the SRAMs are black boxes with no layout, although the draw's rule was not
read. Sign-off's DRC ran on 171 of the 228 windows, and no seed up to 160 reaches the rest.

Tiles over the SRAM band
------------------------

Because no draw reaches the band, ``make drc-band DRC_BAND_RELEASE=2.0 THREADS=6`` ran the
flow's own KLayout deck for ASAP7 on the release GDS in 10 um tiles from y 70 um to the die's north
edge, 19 x 5 = 95 tiles (6 minutes). ``scripts/drc_band.py`` cuts each tile with 5 um of
halo, so that a rule near the tile's edge sees the shapes beyond, and counts only the markers whose
centre lies inside the tile. It fails on any marker in a rule outside the 14 that sign-off counts as
stock on these layouts, and on a tile whose deck did not run::

    drc_band: 19 x 5 tiles of 10.0 um from y 70.0 um to 118.8 um
    drc_band: rules with markers: GATE.S.1 44, M4.S.3 2, M4.S.4 2, M4.S.5 366, M5.S.5 108, V4.M5.AUX.2 7
    drc_band: PASS, 95 tiles, no marker outside the stock rules

The 76 tiles north of y 80 um held 32 markers, and the rest lay in the southern row, over the top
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
