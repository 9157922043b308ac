Run 21: run 19 routed again with another router seed
=====================================================

The stage guards were set from the losses of runs 18 and 19, so those runs meet them by construction. A rebuild at another thread count is no test, because the flow gave run 19's databases byte for byte at 4 threads as at 8. Run 21 therefore took run 19's global routes from a clean checkout of commit d7318e8 and ran detailed routing and the final step again with the router's seed set (``OR_SEED=3 make route final THREADS=8 FROM=5_2_route``). The detailed routes differ from run 19's, and nothing before them does.

=====================  ========  ==========  ===========  ===========
Figure                 Guard     Run 19      Run 21       Run 21 loss
=====================  ========  ==========  ===========  ===========
Global route, setup    +9.0      +14.9       +14.9
Global route, hold FF  +9.0      +10.0       +10.0
Final report, setup              +11.0       +11.3
Final report, hold FF            +6.9        +6.9
Sign-off, setup SS               +11.1       +11.4        3.5
Sign-off, hold SS                +21.6       +21.6
Sign-off, hold FF                +6.9        +6.9         3.1
=====================  ========  ==========  ===========  ===========

The sign-off figures come from ``signoff run signoff/echo_canceller.toml --only slack`` on run 21 (36 of 36 items passed), and ``make stage-guards`` passed. The loss from global route to sign-off stayed at 3.5 ps of setup and 3.1 ps of fast-corner hold, well inside the guards' 9 ps, and the flow's final report on OpenRCX again agreed with sign-off within 0.1 ps. The test covers detailed routing alone. Placement, the clock tree and global routing were not perturbed, so the guards of those stages are still untested by an independent run. Run 21 was not signed off as a whole and is not released.
