DRC over more of the die, run 19
================================

Sign-off runs the kit's DRC deck on a draw of the die's 308 windows, 62 in a run. The whole sign-off run on run 19 checked 62, so the deck was run again on the same layout, the one to be released, with six further draws (``signoff run signoff/echo_canceller.toml --only drc --seed N``, seeds 1 to 6, each with its own output folder and 4 cores). ``scripts/drc_windows.py`` reads each run's report and window layouts, identifies a window by the centre of its cut-layer shapes, and counts the windows that no earlier run had checked.

=================  =======  =========  ===================  =============
Run                Windows  New        Outside stock rules  Stock markers
=================  =======  =========  ===================  =============
whole run, run 19  62       62         0                    40,186
seed 1             62       40         0                    39,936
seed 2             62       32         0                    40,054
seed 3             62       13         0                    39,374
seed 4             62       10         0                    41,406
seed 5             62       13         0                    39,010
seed 6             62       3          0                    41,108
=================  =======  =========  ===================  =============

The seven runs checked 173 distinct windows of the 308. No run found a marker outside the rules that stock blocks break too, so nothing in the flow's scripts needed a fix and the whole run was not repeated for DRC. The stock markers lie in the same 13 rules in every run (seed 1 had none in LIG.LISD.S.7)::

    build/signoff/drc_seed4: drc pass, 62 windows (10 not checked before), 0 markers outside the stock classes, 41406 stock markers
        rules with markers: LIG.LISD.S.7 26, LIG.S.4-5 3150, M1.S.2 3263, M4.S.3 10, M4.S.4 6, M4.S.5 1297, M5.S.5 200, V0.S.1 29, V2.M3.AUX.2 3647, V4.M5.AUX.2 7445, V5.M6.AUX.2 9614, V6.M7.AUX.2 5376, V7.M8.AUX.2 7343
    distinct windows checked: 173 of 308

The new windows fell from 40 to 3 a draw, so the draws keep returning to the same part of the die. Which windows the command draws from was not looked into. The other 135 windows were not checked by any run, and the SRAMs are black boxes taken as their LEF pins in every run.
