Layer RC table and stage guards on the compact outline
======================================================

The layer RC table (flow/layer_rc.tcl) and the stage guard table (flow/stage_guards.txt) were fitted on
runs 18 and 19 of the 1.x outline, so every 1.x run met them by construction. The compact outline of
release 2.0 was their first independent test. Both were run unchanged on run 24, the first compact
run, before anything in them changed. Only then were they refitted for the compact layout, into files
that releases 1.0 and 1.1 do not read.

Test with the tables of 1.x
---------------------------

Run 24 was built with flow/layer_rc.tcl and checked with ``make layer-rc-check`` and
``make stage-guards`` (runs/layer_rc_check_run24.txt and runs/stage_guards_run24.txt):

==========  =========  =====================  =======
Check       Stage      Worst figure           Verdict
==========  =========  =====================  =======
Layer RC    grt        M6 capacitance -3.1%   pass
Layer RC    placement  capacitance -7.5%      FAIL
Stage       all        least margin 2.6 ps    pass
guards                 (setup at placement)
==========  =========  =====================  =======

Every routing layer's capacitance lay within 3.1% of OpenRCX, as on run 20 (within 2.8%). The placement
estimate read 7.5% low, against 2.6% low on run 20. Resistance, reported and not judged, read 36 to 67%
low, as it did on 1.x.

The cause of the placement miss is the routes' detour. The table gives placement one value per um of
the placement estimate's length, fitted where the global routes ran 4.0% longer than that estimate.
In the compact rows they run 9.1% longer, while the extracted capacitance per um of global route is
the same on both outlines:

=======  =================  ===================  =========  ==============  ==================
Run      Placement length   Global-route length  Ratio      Extracted C     fF per um of route
=======  =================  ===================  =========  ==============  ==================
run20    352,598 um         366,670 um           1.040      54,629 fF       0.1490
run24    333,921 um         364,154 um           1.091      54,517 fF       0.1497
=======  =================  ===================  =========  ==============  ==================

The layer rows therefore hold on the new outline, and only the placement value depends on how full the
rows are.

Refit for the compact layout
----------------------------

flow/layer_rc_compact.tcl is written by ``make layer-rc-fit-compact``
(``scripts/layer_rc.py fit-resistance``) and read only by the compact layout:

* Capacitance of M1 to M7 and of the clock wire is that of flow/layer_rc.tcl (run 18).
* The placement wire's capacitance is fitted on runs 20 and 24 together, so that their summed placement
  estimate equals their summed extraction (0.15898 fF/um, was 0.15095). It rests partly on the
  derivative, so the derivative no longer tests it.
* Resistance of M2 to M7 is fitted on run 20 alone, against OpenRCX with the kit's via resistance on
  every cut layer, so that each layer's group of nets sums to its extraction. The vias take the kit's
  values unscaled. The old table scaled them by 0.116, since it was fitted on an extraction that gave the
  cut layers no resistance. Vias carry about half of a signal net's extracted resistance. On run 20 the
  global routes' vias at the kit's values came to 9,060 kohm, against 9,007 kohm from the routed DEF's
  vias, and the net-to-net error is least at a factor of 1.003.

=====  ==========  ==========  ==========  ==================  ==================
Layer  Kit         1.x table   Compact     1.x table on run    Compact table on
       (kohm/um)   (kohm/um)   (kohm/um)   20 (R error)        run 24, re-estimated
=====  ==========  ==========  ==========  ==================  ==================
M2     4.623e-2    1.899e-2    2.301e-2    -66.1%              -1.3%
M3     3.633e-2    2.532e-2    3.092e-2    -60.5%              -0.2%
M4     2.031e-2    1.719e-2    2.110e-2    -47.8%              -2.2%
M5     1.930e-2    2.152e-2    2.074e-2    -41.1%              -0.4%
M6     1.186e-2    1.391e-2    1.617e-2    -37.2%              -3.2%
M7     1.253e-2    1.967e-2    1.910e-2    -34.6%              -2.4%
=====  ==========  ==========  ==========  ==================  ==================

The check of the compact layout holds each routing layer's summed resistance to 10%
(``--resistance-tolerance 10``). Run 20 reads 0% by construction, so the tolerance comes from data the
fit did not see. Random halves of run 20's nets agree within 1.4%, regions of run 20's die within 5.5%
in most splits and 9.9% in the worst, and run 24 within 3.2%. On run 20's routed layout, resistance 20%
low moved the worst setup slack by 1.5 ps at SS, against 3.9 ps for capacitance 5% low, so 10% of
resistance weighs less in timing than the 5% allowed for capacitance. A 5% limit would lie inside the
spread between regions of one die. The check refuses the 1.x table on every layer, and
``make layer-rc-resistance-rejects`` sees it refuse the compact table with M4's resistance halved (M4
-16.7%). Without the option the check reads exactly as for 1.0 and 1.1.

Stage guards
------------

The guards passed on run 24. Run 25 then added setup repair on the built trees and on the global
routes, to a 20 ps margin. Its placement stage read +20.5 ps, below the 1.x guard of +26 ps, which
assumed that setup is repaired at placement alone. flow/stage_guards_compact.txt keeps every 1.x row
but that one. Its setup guard at placement bounds the miss that the later repair is given, as the hold
guards there do: the lower placement figure of runs 25t and 25 (+15.7 ps), which that repair took to
+28.9 and +30.8 ps, less 5 ps, rounded down to +10 ps. It rests on the derivative, which no longer tests
it.

Checks on run 25
----------------

=================  =======================================================  =======
Check              Result                                                   Verdict
=================  =======================================================  =======
Layer RC           capacitance within 4.0% on M2 to M7 (M6 -4.0%),          pass
                   placement -2.4%, resistance within 3.8% (M6 -3.8%)
Stage guards       least margin 9.0 ps (hold at FF, clock tree and          pass
                   global route), placement setup +20.5 against +10
=================  =======================================================  =======

M6's capacitance at -4.0% is the closest figure to its limit.
