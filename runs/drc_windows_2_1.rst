DRC over more of the die, release 2.1
=====================================

Sign-off runs the kit's DRC deck on a draw of 46 of the die's 228 windows. On the layout of release 2.1,
the deck ran in the draw of the whole sign-off run that recorded runs/signoff.csv and in two further
draws (``signoff run signoff/echo_canceller_power.toml --only drc --seed N``, seeds 1 and 2, each with
its own output folder and 2 cores). These ran on the development build of commit 6ec95d2, whose DEF
and netlist equal those of the release run (runs/release_2_1.rst). ``scripts/drc_windows.py`` counted
the windows that no earlier run had checked, and its ``--list`` option wrote runs/drc_windows_2_1.txt,
the centre of every window checked and the runs that checked it.

====================  =======  ===  ===================  =============
Run                   Windows  New  Outside stock rules  Stock markers
====================  =======  ===  ===================  =============
whole run             46       46   0                    36,463
seed 1                46       32   0                    33,931
seed 2                46       22   0                    33,834
====================  =======  ===  ===================  =============

The three runs checked 100 distinct windows of the 228. No run found a marker outside the rules that
stock blocks break too. The stock markers lie in the same 14 rules as on release 2.0::

    build/signoff/power_record: drc pass, 46 windows (46 not checked before), 0 markers outside the stock classes, 36463 stock markers
        rules with markers: GATE.S.1 33, LIG.LISD.S.7 136, LIG.S.4-5 2831, M1.S.2 2876, M4.S.3 11, M4.S.4 9, M4.S.5 1506, M5.S.5 378, V0.S.1 66, V2.M3.AUX.2 2992, V4.M5.AUX.2 6080, V5.M6.AUX.2 9622, V6.M7.AUX.2 4246, V7.M8.AUX.2 5677
    distinct windows checked: 100 of 228

The other 128 windows were not checked, and the SRAMs are black boxes taken as their LEF pins. The
release run's own draw is the draw of the whole run above, on the same layout.
