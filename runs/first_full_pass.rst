First full pass and the whole sign-off run
==========================================

Run 8 took the two-tap netlist (61,673 cells) through the clock trees, routing, fill and the GDS merge in 3.7 minutes on 8 threads. The flow's own final report, after extraction, gave:

::

  setup slow dsp_clk  WNS    17.2 ps  TNS        0.0 ps  failing endpoints 0
  setup slow hclk     WNS   103.3 ps  TNS        0.0 ps  failing endpoints 0
  hold  slow dsp_clk  WNS    25.2 ps  TNS        0.0 ps  failing endpoints 0
  hold  fast dsp_clk  WNS     7.2 ps  TNS        0.0 ps  failing endpoints 0
  design   66749 instances without fill, core 26874 um2, utilization 52.7 %

Global routing had no overflow and the router left no violation.

The whole sign-off run on run 8 (both modes, SS, TT and FF, 68 minutes) ended in SIGNOFF FAIL with 24 checks passed. Every timing, layout and deck check passed:

=============  ==============================================================
Check          Result
=============  ==============================================================
slack          36 of 36 items, setup +25.0 ps at SS, hold +0.05 ps at FF
electrical     13 of 13 items
clocks         16 of 16 items, skew 18 ps, insertion 196 ps at SS
sdc            21 of 21 items
routing        6 of 6 items, no router violation
drc, lvs       passed, no marker beyond a stock block's
ir             1.28% (9.0 mV) on each rail, limit 2%
power          76.4 mW on the workload
equiv, rtl     passed
bench          16 of 16 items, coverage 100% of lines and 99.7% of branches
=============  ==============================================================

The failures and their causes:

* structure: 20 unread inputs (``ahb_burst``, ``ahb_prot``, ``ahb_mastlock``, ``ahb_trans[0]``, ``ahb_wdata[31:21]``) that a register slave does not need. They are now listed with their reason.
* crossings: the five crossings between the clocks had no entry. They are now listed (two synchronizer groups, the reset status, and the configuration and records as qualified data). A run of structure and crossings alone on run 8 then passed both.
* mutants and gatesim: the snapshot run failed with ``wrap not seen on both sides``. The testbench was being extended at the same time with a frame-counter wrap check, and these two checks built the bench after the change while the bench check had built it before, so the failure belongs to an unfinished bench and not to the layout. It is open until the next whole run.
* record: runs/signoff.csv had no row yet.

The worst hold path at the fast corner ran from ``rx_data[1]`` into its port register with 0.1 ps to spare, because the clocks of the port registers at the die's edges arrive 13 to 20 ps after the mean that the port budgets count from. The flow now takes inputs 20 ps earlier for hold than sign-off does, from global routing on (runs 12 to 17).

Not checked in this run: the SLVT share (checked on the routed block of run 17 by the project's own script, 17.4%, limit 28%), the scan shift simulation, and the four-state simulation.
