First placement and the approved cell list
==========================================

The first placement of the full netlist (three taps per group, 77,234 cells) met timing at the slow corner with ideal clocks: dsp_clk WNS +18.2 ps and hclk +149.6 ps, with 79,462 instances at 53% utilization and SLVT on 16.3% of the instances. The worst paths ran from the alignment's symbol registers and from the tap products into the filters.

The placed design, however, held 16,534 cells of xp33 drive strength, which the approved cell list drops. The synthesized netlist held none. Counting the cells after each stage showed them first in the floorplan database:

::

  1_synth.odb          xp33 cells 0
  2_floorplan.odb      xp33 cells 25,462
  3_3_place_gp.odb     xp33 cells 16,775

The stock floorplan step repairs timing (``repair_timing -sequence unbuffer,sizeup,swap,vt_swap``) before any step has set the don't-use list, and its threshold swaps chose xp33 cells. Later steps set the list, so they added no more, but they kept those already placed.

The floorplan's first hook now sets the don't-use list, and the floorplan check fails on any xp33 cell. The check was seen to fail on the old placed database (``16534 cells have an xp33 drive strength``). The next run, on the two-tap netlist, placed no xp33 cell and met setup at +26.7 ps.
