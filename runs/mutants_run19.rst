Mutant check: the survivors of run 19 and two more draws
========================================================

The whole sign-off run on run 19 passed its mutant check with four survivors in the default draw: 28 of 30 mutants caught over all modules and 18 of 20 in control logic. The mutant check reads only the RTL and the testbench, so the draws below hold for the frozen RTL whatever the layout, and run 19 enters only through those four survivors. Each survivor of the default draw and of two further draws (seeds 1 and 2) was answered with a directed check in the testbench or shown equal in function, and all three draws were then run again with the final testbench.

You can repeat a draw with ``signoff run signoff/echo_canceller.toml --only mutants [--seed N] -j 4 --out build/signoff/mutants_NAME``, and the proofs with ``make mutant-proofs`` and ``make mutant-proofs-rejects``. The verification guide, section Mutants, gives the reasons and the checks in full.

Scores
------

"Before" is the testbench as it was for run 19, and "after" the testbench with the directed checks below. The default draw is the one of run 19's sign-off, and its figures did not change, because its four survivors are all equal in function.

=========  ============  ============  ================  ================  =====================
Draw       All, before   All, after    Control, before   Control, after    Still surviving
=========  ============  ============  ================  ================  =====================
default    28 of 30      28 of 30      18 of 20          18 of 20          9, 23, 93, 98
seed 1     26 of 30      28 of 30      17 of 20          18 of 20          3, 15, 97, 102
seed 2     29 of 30      30 of 30      20 of 20          20 of 20          none
=========  ============  ============  ================  ================  =====================

The bars are 26 of 30 and 14 of 20. Seed 1 stood exactly at the first bar before the directed checks.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - Draw, number
     - Change
     - Outcome
   * - default, 9
     - canceller: bit 7 of y + A stuck at 0 in the residual's low-saturation compare
     - equal in function, ``make mutant-proofs`` (``canceller_residual_low_bit7``)
   * - default, 23
     - commit transfer: the dsp side's coarse bound check of group 1 stuck at 1
     - equal in function under the register file's bound check, ``make mutant-proofs`` (``coarse_bound_group1``)
   * - default, 93
     - clock gate: enable of group 0's datapath gate stuck at 1
     - equal in function, by reasoning only
   * - default, 98
     - group activity: bit 5 of the restart counter's increment inverted
     - equal in function, ``make mutant-proofs`` (``restart_count_bit5``)
   * - seed 1, 0
     - phase loop: bit 2 of group 1's proportional term stuck at 0
     - caught by ``test=enable,seed=9`` after the check with proportional shifts of 14 and above
   * - seed 1, 3
     - history: reset force of group 0's read-word gate stuck at 0
     - equal in function, by reasoning only
   * - seed 1, 15
     - alignment: reset force of group 0's window gate stuck at 0
     - equal in function, by reasoning only
   * - seed 1, 21
     - commit transfer: the snapshot time-out counter starts from 16
     - caught by ``test=ahb_errors,seed=8`` after the check that no time-out shows 1,012 hclk cycles after the request
   * - seed 1, 95
     - commit transfer: COMMIT_FRAME loaded in every hclk cycle
     - caught by ``test=hclk_reset,seed=5`` after the check that COMMIT_FRAME reads 0 after an hclk reset
   * - seed 1, 97
     - commit transfer: bit 2 of the commit time-out counter inverted at its output
     - equal in function, ``make mutant-proofs`` (``commit_count_bit2``, with a lemma)
   * - seed 1, 102
     - clock gate: reset force of group 0's datapath gate inverted
     - equal in function, by reasoning only
   * - seed 2, 29
     - register file: BOUND_ERROR set by any transfer with write data bit 0
     - caught by ``test=delay_limits,seed=6`` after the check that a write with bit 0 set leaves BOUND_ERROR at 0

The lines of the final seed 1 and seed 2 draws for the caught survivors, and two of the default draw:

.. code-block:: text

   0,all,caught,"test=enable,seed=9","rtl/phase_loop.sv:106: g_group[1].u_phase_loop.proportional[2] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 32)"
   21,all,caught,"test=ahb_errors,seed=8","rtl/config_transfer.sv:260: bit 4 of a constant inverted in 'snapshot_count <= '0;', ..."
   95,control,caught,"test=hclk_reset,seed=5","rtl/config_transfer.sv:190: 'commit_arrival && !commit_refused_record' stuck at 1 as the condition of 'commit_frame <= commit_frame_record;', ..."
   29,all,caught,"test=delay_limits,seed=6","rtl/control_registers.sv:222: u_control.command_write inverted in 'command_write & ahb_wdata[0]', in the logic of u_control.bound_error_event"
   23,all,survived,,rtl/config_transfer.sv:308: u_control.u_config_transfer.coarse_in_bounds[1] stuck at 1
   93,control,survived,,"rtl/clock_gate.sv:14: 'enable | in_reset' stuck at 1, in the logic of g_group[0].g_polarization[0].g_position[0].u_filter.clk"

Directed checks
---------------

Four checks were added to existing runs, and every earlier check was kept. With dsp_clk stopped, ``ahb_errors`` now reads STATUS 1,012 hclk cycles after the SNAPSHOT write and after the COMMIT write and requires no time-out yet. ``hclk_reset`` reads COMMIT_FRAME right after its first hclk reset and requires 0. ``enable`` commits gains alone three times, with proportional shifts of 14 and 15, 19 and 20, and 30 and 31, and takes a snapshot after each, whose PHASE the model compares. ``delay_limits`` writes AMPLITUDE with bit 0 set while an enabled group is out of bounds in the shadow registers, and requires BOUND_ERROR to stay 0 until the COMMIT. On the design, all twelve runs pass.

Before the final draws, a bench built from the seed 1 draw's mutants showed the first three checks failing on mutants 0, 21 and 95 (for example ``FAIL: hclk reset: COMMIT_FRAME before the next commit completes: read of 014 returns 000000b4``), and passing on mutant 97.

Proofs
------

``make mutant-proofs`` ended with ``PASS: 4 of 4 proved equal`` in 38 s. ``make mutant-proofs-rejects`` ran the same set-ups on four planted mutants, each caught by the testbench, and every proof answered that they differ. Without its assumption, the proof of mutant 23 finds the difference, so that mutant is equal in function only together with the register file's own bound check.

Bench run time
--------------

Walltime of each run as Verilator reports it in the sign-off bench check, which builds the testbench the same way both times. Before is the whole sign-off run on run 19, after is ``signoff run signoff/echo_canceller.toml --only bench -j 4`` with the directed checks. It passed 16 of 16 items with the same figures as before (latency 4 cycles, phase loop 10 cycles, 4 symbols per cycle, 28.8 dB, -0.16%).

==============  =======  =======
Run             Before   After
==============  =======  =======
workload        0.24 s   0.25 s
convergence 2   0.34 s   0.23 s
phase_loop      0.21 s   0.21 s
dsp_reset       0.22 s   0.21 s
hclk_reset      0.31 s   0.16 s
delay_limits    0.22 s   0.14 s
gaps 7          0.18 s   0.17 s
ahb_errors      0.14 s   0.10 s
enable          0.39 s   0.33 s
snapshot        2.76 s   1.93 s
convergence 11  0.26 s   0.27 s
gaps 12         0.18 s   0.11 s
Total           5.4 s    4.1 s
==============  =======  =======

The directed checks add about 2,200 dsp_clk cycles to the ``enable`` run (16,571 compared instead of 14,379) and almost none to the others, since the time-out checks run with dsp_clk stopped. The differences in walltime come mostly from the load of the machine, as the unchanged ``snapshot`` run shows. A build by hand with ``verilator --binary --timing`` on a busier machine took 7.1 s for all twelve runs. Every figure stays far below the sign-off's 40 s.

What was not run
----------------

No proof was attempted for the four clock-gate survivors (93, 3, 15 and 102), whose reasons are given in the verification guide. The whole sign-off run was not repeated with the new testbench, so the coverage and gate-level simulation checks have not yet seen the directed checks. The proofs use Yosys and ABC, because the project's equivalence checker could read neither the RTL's package nor Yosys's Verilog of the module, and it takes no input assumption. The two draws before the directed checks ran at 3 cores beside other work. The layout was not touched.
