DRC over more of the die, release 2.0
=====================================

Sign-off runs the kit's DRC deck on a draw of the die's windows. The compact die has 228 windows, and a
run checks 46 of them. Because the rows of release 2.0 are fuller than those of 1.x, the deck was run on
the release layout in the draw of the whole sign-off run and in three further draws
(``signoff run signoff/echo_canceller_compact.toml --only drc --seed N``, seeds 1 to 3, each with its
own output folder and 2 cores, on run 25, whose layout is byte for byte that of the release run).
``scripts/drc_windows.py`` reads each run's report and window layouts, identifies a window by the centre
of its cut-layer shapes, and counts the windows that no earlier run had checked. Its ``--list`` option
wrote runs/drc_windows_2_0.txt, which gives the centre of every window checked and the runs that
checked it.

=======================  =======  =========  ===================  =============
Run                      Windows  New        Outside stock rules  Stock markers
=======================  =======  =========  ===================  =============
whole run, release run   46       46         0                    34,364
seed 1                   46       30         0                    33,109
seed 2                   46       23         0                    32,815
seed 3                   46       14         0                    32,711
=======================  =======  =========  ===================  =============

The four runs checked 113 distinct windows of the 228, and the new windows fell from 30 to 14 a draw. No run found a marker outside the rules that
stock blocks break too, so nothing in the flow needed a fix. The stock markers lie in the same 13 rules
as on 1.x, and the whole run's draw also had 22 in GATE.S.1, a rule that the other draws did not
reach::

    build/drc_2_0/release_run: drc pass, 46 windows (46 not checked before), 0 markers outside the stock classes, 34364 stock markers
        rules with markers: GATE.S.1 22, LIG.LISD.S.7 112, LIG.S.4-5 2819, M1.S.2 2920, M4.S.3 25, M4.S.4 17, M4.S.5 1072, M5.S.5 162, V0.S.1 49, V2.M3.AUX.2 2950, V4.M5.AUX.2 6032, V5.M6.AUX.2 8303, V6.M7.AUX.2 4225, V7.M8.AUX.2 5656
    distinct windows checked: 113 of 228

The other 115 windows were not checked by any run. The SRAMs are black boxes taken as their LEF pins
in every run, and a window's centre is that of its cut-layer shapes, which can lie off the window's
own centre where the cuts do not fill it.
