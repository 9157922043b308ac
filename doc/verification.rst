Verification guide
==================

The echo canceller is verified by one self-checking testbench, ``echo_canceller_tb``, and a reference model, the package ``echo_canceller_model_pkg``. Both are written from the echo canceller specification and the interface specification, without reference to the RTL. The model is stepped once per dsp_clk cycle with the same pins as the block and gives ``out_valid`` and ``out_data`` for that cycle, so the testbench compares every bit of both outputs in every cycle, whether the word is valid or not. It also gives the state that a snapshot copies at every frame boundary, and the testbench compares each snapshot that it reads over the bus.

Two short simulations of the project's own cover what the testbench cannot: a scan shift through every chain of the routed netlist, and a four-state simulation of the RTL in which no output may be unknown after the resets.

Files
-----

==========================================  ==============================================================
File                                        Contents
==========================================  ==============================================================
``tb/echo_canceller_model_pkg.sv``          number formats, quarter-wave table, replica, rotation, LMS,
                                            phase loop, echo power, group activity, settings by stage
``tb/echo_canceller_tb.sv``                 clocks, stimulus, AHB-Lite master, model comparison, runs
``tb/fakeram_256x64.sv``                    SRAM model that overwrites on a write
``tests/scan/scan_shift_tb.sv``             scan shift testbench for the routed netlist
``tests/scan/run_scan.tcl``                 builds and runs the scan shift simulation
``tests/fourstate/fourstate_tb.sv``         four-state reset testbench for the RTL
``tests/fourstate/run_fourstate.tcl``       builds the file list and runs the four-state simulation
``tests/cases/swap_scan_links.tcl``         makes a netlist copy with two scan links swapped
``tests/cases/remove_tap_reset.tcl``        makes an RTL copy whose tap registers have no reset
==========================================  ==============================================================

Running the testbench
---------------------

The sign-off bench check builds the testbench in Verilator with ``--binary --timing`` and runs it once for each entry of its run list. You can do the same by hand from the project root, with the RTL file list followed by the three files above and the kit's cell model for the clock gate (``ICGx2_ASAP7_75t_R``, from the ASAP7 sequential cells of the installed flow):

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module echo_canceller_tb --timescale 1ns/1ps \
     -v asap7sc7p5t_SEQ_RVT_TT_220101.v rtl/*.sv tb/fakeram_256x64.sv \
     tb/echo_canceller_model_pkg.sv tb/echo_canceller_tb.sv
   obj_dir/Vecho_canceller_tb +test=workload +seed=1 +period_ns=1.0

Put the RTL files in the order of the project's file list, package first. The build takes about four minutes, most of it in the C++ compiler. The same files run in the four-state simulator, whose command line is kept with the other tool notes in the tools folder. A run prints a line for each phase, one ``FIGURE`` line for each figure, and ends with ``BENCH PASS`` only when nothing in the run failed. Any mismatch with the model, bus protocol error, wrong register value, missing figure, missed stimulus target or expired watchdog prints ``FAIL`` lines, ends the run with ``BENCH FAIL`` and raises ``$error``.

==================  =========================================================================
Plusarg             Meaning
==================  =========================================================================
``+test=NAME``      the run, one of the names in the table of runs
``+seed=N``         seed of the stimulus and of the hclk phase (default 1)
``+period_ns=P``    dsp_clk period in ns (default 1.0); the sign-off check appends it
==================  =========================================================================

How the testbench works
-----------------------

dsp_clk has the period given by ``+period_ns``. hclk runs at 4.0 ns with a phase offset of 0.137 ns plus a quarter of a nanosecond times the seed modulo 4, so at the default dsp_clk period the two clocks never have edges together, and different seeds meet the synchronizers at different phases. Inputs are driven and outputs are sampled on the falling edge of their clock. ``scan_en`` and ``scan_in`` are held at 0.

Each dsp_clk cycle carries random QPSK transmit symbols and a receive word made of a far-end QPSK signal of amplitude 160, the echo of each enabled echo group, and Gaussian noise of 2 units per part, rounded and saturated to 10 bits. An echo group is a 2x2 complex channel with one tap per filter tap of the block (a main coupling of about 55 units, cross-polarization couplings of 30% and neighbouring taps of 12%), delayed by 4 x coarse + fine symbols and rotated by a start phase plus a constant frequency offset of 2e-5 to 5e-5 turns per symbol. The decision amplitude is set to the far-end amplitude, so a cancelled output minus the far-end signal is the residual echo plus noise. For the checks at the ends of the number ranges, the testbench can replace each receive sample with -512, 511, -511, 510, 0, -1 or a uniform value, each with a probability of one in eight.

The AHB-Lite master runs single transfers, pipelined. ``ahb_ready`` is the block's own ``ahb_readyout``, except where a transfer is set to follow a transfer to another slave on the same bus. That slave then holds ``ahb_ready`` low for 0 to 4 wait states while the block's transfer waits in its address phase. During the wait, the address phase either holds the transfer or starts as IDLE with a random address and changes to the transfer in the last wait state, as AHB-Lite allows, and the write data bus carries the other slave's data with the COMMIT, SNAPSHOT and CLEAR bits set. The block must keep ``ahb_readyout`` high and ``ahb_resp`` low in the other slave's data phase and take its own transfer exactly once, when ``ahb_ready`` is high.

The model runs behind the block. Every cycle is recorded with its pins and outputs, and the model steps through the records up to a horizon. While a commit is in flight, the horizon is the cycle in which the COMMIT write began, because the cycle from which the commit applies cannot be known before the bus reports it. Once the commit has completed, the testbench reads COMMIT_FRAME, gives the model the settings of the commit together with the cycle n_a = 4 x COMMIT_FRAME (counted from the last release of ``dsp_rst_n``, with the 16-bit frame unwrapped), and lifts the horizon. The model then applies each setting at the stage that the specification gives for it, so its comparison stays exact across every commit. A snapshot is checked the same way: the testbench reads SNAPSHOT_FRAME, PHASE, FREQUENCY, POWER and every TAP, and the model compares them with its state in cycle 4 x SNAPSHOT_FRAME - 1.

Where a commit cannot report its frame, because an hclk reset cut its handshake, the testbench finds the frame at the ports instead. Both groups are inactive before such a commit, so ``out_data`` equals ``rx_data`` delayed by four cycles until the committed group becomes active 32 cycles after n_a. The first word that differs gives n_a, which must fall on a frame boundary, and the model then checks every later output with the complete committed settings.

Group masking is also checked directly at the ports. With one group inactive and the other loaded with taps on the direct couplings only, every replica is non-zero, so a word leaves unchanged exactly when its replica is masked. The testbench records for every word whether ``out_data`` equals ``rx_data`` four cycles earlier and compares that with the words that the specification masks: n_a to n_a + 31 after a restart, none after a commit that does not restart, every word after a disable, and every word below coarse + 8 after a dsp reset.

At time 0 every run compares the model's arithmetic with a set of hand-computed cases: table entries, phasors at 0, 90 and 180 degrees, three rotations (one saturating), three tap terms, a derotation, the saturation of an LMS step and the loop filter shifts.

Common start of every run
-------------------------

Every run starts with both resets, reads ID and STATUS, and measures two figures at the ports.

The latency is measured with both groups inactive after the reset. One receive word is replaced by a marked pattern, and the figure is the number of cycles until that pattern leaves at ``out_data``.

The phase loop delay is measured with group 0 enabled, its taps loaded, the LMS off and the loop on with both shifts at 0. The testbench drives each receive sample as the block's own zero-phase replica of that lane plus A x d, so the residual is exactly zero and the phase stays at zero, and it checks that every active word leaves as A x d. It then adds 300 units to the imaginary part of one sample of word n0, on a lane whose replica is at least 160 units, and finds the first later word m whose output is no longer A x d. The figure is m - n0 - 1, which counts from the residual register of word n0 (cycle n0 + 3) to the rotated replica register of word m (cycle m + 2).

Runs
----

The run list holds the ten runs below and two more seeds of the convergence and gaps runs. In the release run's sign-off (run 20) the twelve runs compared 396,376 dsp_clk cycles with the model, 269,751 of them in the snapshot run, and took 5.6 s in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it checks
     - Review findings
   * - ``workload``
     - Sustained traffic with ``rx_valid`` always 1, echoes on both groups, both groups loaded near the channel and both loops and the LMS adapting, over 6,000 cycles. Measures the throughput and gives the switching activity for power.
     -
   * - ``convergence``
     - Both groups start from cleared taps with the LMS and both loops on. The echo reduction is measured four times during convergence and then over 2,048 words, and the run fails below 20 dB. Snapshots during convergence.
     -
   * - ``phase_loop``
     - Four more phase loop measurements, then group 0 loaded with the channel taps, the LMS off, tracking a frequency offset of 5e-5 turns per symbol. Fails if the snapshot's FREQUENCY is more than 10% off the offset or the echo reduction is below 20 dB.
     -
   * - ``dsp_reset``
     - A dsp reset of 240 cycles in mid-traffic with both groups enabled. During it: ID is read, COMMIT and SNAPSHOT get ERROR, a shadow register is written and read, and the snapshot registers keep their values. After it: DSP_RESET and CONFIGURED are 0, COMMIT_FRAME reads 0, outputs are ``rx_data`` delayed, and the words of cycle 0 and the cycle before are checked by the model. Groups enabled again start from zero taps. A reset with both groups disabled, a two-cycle reset after a completed commit, a snapshot requested as a reset of three cycles begins, which must be taken after the reset, and a commit whose write meets the reset at the pin, which must be applied after the reset. Finally, two resets of 20 cycles, each followed at once by a commit that loads and enables group 0: at coarse 150 the first unmasked word must be exactly n = 158 (the history guard decides), at coarse 32 exactly n_a + 32 (the restart hold decides), and every word before it must leave unchanged. Then two sweeps of commits in flight across short resets, in an order drawn from the seed so that the request falls in every slot of a frame: 33 commits that load the taps of both groups with the LMS and loop off, across resets of 1 to 3 cycles that start 0 to 10 cycles after the request rises, and 35 commits with the LMS and loop on, across resets of 1 to 5 cycles that start 6 to 12 cycles after it. Each must end with COMMIT_FRAME 5 and CONFIGURED 1 (taken again from the boundary that ends cycle 19), or with both 0 (completed on the acknowledge from before the reset). In the first sweep every TAP word of a snapshot must then equal its TAP_LOAD times 4. The frame of a take before the reset, which no register shows, is found by replaying the model against the outputs for each boundary in question.
     - R1 (reset of gated registers), R3 (reset at the pins), R5 (dsp reset status), R2 (history guard), S2
   * - ``hclk_reset``
     - An hclk reset in mid-traffic while the dsp side goes on cancelling bit for bit. A write and a read in the first cycle after ``hresetn`` rises. Every shadow register reads its reset value afterwards, although each was written before. Then an hclk reset at each of ten cycles (0 to 9) of a commit in flight: the dsp side must apply either nothing or the complete commit, from a frame boundary.
     - R1 (reset of gated registers), R3 (reset at the pins), R4 (reset-free transfer register)
   * - ``delay_limits``
     - COMMIT with an enabled group at coarse 31, 8,177, 0 and 8,191 gets ERROR and sets BOUND_ERROR, and a disabled group may hold any coarse delay. Coarse 32 and 8,176 are accepted and cancel. Delay steps across history word boundaries on a live group (35/3, 36/0, 39/2). Group 1 at 8,176 and group 0 raised to 7,000 before the history holds the words stay inactive until n >= coarse + 8.
     - R2 (group masking and refill), R4 (bound check)
   * - ``gaps``
     - Random gaps in ``rx_valid`` (bursts of 1 to 40 words, gaps of 0 to 12) and one gap of 300 cycles while both groups adapt. ``out_valid`` follows, and the adaptation skips invalid words exactly as the model does. About 30% of the bus transfers follow another slave's transfer with random wait states, and the run fails if fewer than 20 transfers and 20 wait states were seen.
     -
   * - ``ahb_errors``
     - ERROR for HSIZE other than 2, unaligned and unmapped addresses, writes of every kind of read-only register, a shadow write and a COMMIT_FRAME read during a pending commit, snapshot registers read during SNAPSHOT_BUSY, and refused COMMAND writes with several bits (none of the bits acts). IDLE, BUSY and unselected transfers change nothing, SEQ transfers are taken, and reads directly after writes return the new value. Commit A with dsp_clk stopped: COMMIT_TIMEOUT after 1,024 hclk cycles, shadow writes accepted again, commit B refused, and A applied with its own values and COMMIT_LATE set once dsp_clk runs. A snapshot with dsp_clk stopped times out and completes late. Eight transfers behind another slave's wait states: a write and read of AMPLITUDE and of a TAP_LOAD register, an unmapped read and an ID write that each get one ERROR, and a SNAPSHOT write that must get OKAY, because a second take would be refused. No sticky bit may be set afterwards.
     - R5 (commit time-out), S1
   * - ``enable``
     - A group disabled and enabled again mid-stream (masked replica, 32-cycle refill, oscillator restart, taps kept), a tap clear on a live group, a clear and load in one commit (the clear wins), a tap load, a commit of gains and amplitude alone (no restart), COMMIT and SNAPSHOT in one write and in back-to-back writes. Then, for each group alone, the masking at the ports for six commits: enable with a tap load, fine delay change, coarse delay change, tap load alone (each masks exactly n_a to n_a + 31), gains, loop enable and amplitude alone (masks nothing) and disable (masks every word). Last, both groups adapt on receive samples at the ends of their range while the decision amplitude steps through 0, 511, 1, 256, 510 and 255, with a snapshot after each step. The run fails unless every step saturates the cancelled sample at both -512 and 511, and unless amplitude 0 drives the residual to both -512 and 511.
     - R2 (group masking and refill)
   * - ``snapshot``
     - Five snapshots during adaptation from zero taps. A completed snapshot stays readable and SNAPSHOT_VALID stays 1 through a dsp reset, and SNAPSHOT gets ERROR during it. A snapshot whose write meets a dsp reset at the pin is taken after the reset. Echo power near full scale: both groups loaded with taps of 511 units, with the loops and the LMS off, in two patterns whose window sums lie near 9.5 million and 24 million. The run fails unless the compared POWER values include one at or above 2^23 with bit 23 set and one without it. Then both groups are disabled and the run goes on to the wrap of the 16-bit frame counter at n = 262,144: with both groups cancelling again, snapshots on both sides of the wrap and a commit applied after it are compared, and the run fails unless both sides were seen.
     - R4 (snapshot hold register), R5 (dsp reset status)

Figures
-------

=================================  ===========  ==========================================================
Figure                             Run          Measured as
=================================  ===========  ==========================================================
``latency_cycles``                 every run    cycles from a marked word at ``rx_data`` to the same word
                                                at ``out_data``, both groups inactive
``phase_loop_cycles``              every run    m - n0 - 1, as above; ``phase_loop`` prints the largest
                                                of five
``symbols_per_cycle``              workload     4 x valid output words / cycles over 6,000 cycles, per
                                                polarization
``echo_reduction_db``              convergence  10 log10 of the echo power at the input over the power of
                                                ``out_data`` minus the far-end signal, over 2,048 valid
                                                words
``tracked_frequency_error_pct``    phase_loop   FREQUENCY of the snapshot against the offset, in percent
=================================  ===========  ==========================================================

The echo power at the input is taken from the channel before rounding and noise, so noise and rounding count against the reduction.

Mutants
-------

The sign-off mutant check draws one-bit changes of the RTL, 30 over all modules and 20 in control logic, and runs every bench entry on each. A mutant is caught when a run fails. The bars are 26 of 30 and 14 of 20. The draw depends only on the RTL text, so a change to the testbench leaves it as it is, and ``--seed`` gives another draw. Run each draw into its own folder from the project root, for example:

.. code-block:: sh

   signoff run signoff/echo_canceller.toml --only mutants -j 4 --out build/signoff/mutants_default
   signoff run signoff/echo_canceller.toml --only mutants --seed 1 -j 4 --out build/signoff/mutants_seed1

``mutants/mutants.csv`` in the output folder gives each mutant's change, verdict and the run that caught it. A survivor is answered with a directed check in the run whose subject it is. Where no sequence at the ports can tell it from the design, its reason is given below, with a proof that it is equal in function to the RTL where one could be made. Three draws were answered this way:

=========  ============  ============  ================  ================
Draw       All, before   All, after    Control, before   Control, after
=========  ============  ============  ================  ================
default    28 of 30      28 of 30      18 of 20          18 of 20
seed 1     26 of 30      28 of 30      17 of 20          18 of 20
seed 2     29 of 30      30 of 30      20 of 20          20 of 20
=========  ============  ============  ================  ================

"Before" is the testbench without the directed checks of the seed 1 and seed 2 survivors. Every mutant that still survives is one of those listed as equal in function.

Directed checks
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Mutant (draw)
     - Check
     - Run
   * - echo power: bit 23 of the power register stuck at 0 (first run of the check)
     - Full-scale windows reach 2^23 and above, and the run fails unless snapshots with and without bit 23 set are compared.
     - ``snapshot``
   * - phase loop: bit 2 of group 1's proportional term stuck at 0 (seed 1)
     - Three commits of gains alone set the proportional shifts to 14 and 15, 19 and 20, and 30 and 31, each followed by a snapshot. The term (pd x 2^16) >>> kp has non-zero low bits only for shifts of 14 and above, and P accumulates it, so a single wrong bit changes the snapshot's PHASE.
     - ``enable``
   * - commit transfer: the snapshot time-out counter starts from 16 (seed 1)
     - With dsp_clk stopped, SNAPSHOT_TIMEOUT must still be 0 when STATUS is read 1,012 hclk cycles after the SNAPSHOT write, and set after 1,040. The same check is made for COMMIT_TIMEOUT. The read at 1,012 leaves about ten cycles of margin to the time-out of 1,024 hclk cycles.
     - ``ahb_errors``
   * - commit transfer: COMMIT_FRAME loaded in every hclk cycle (seed 1)
     - After an hclk reset, with CONFIGURED at 1 from an earlier commit, COMMIT_FRAME must read 0 until the next commit completes.
     - ``hclk_reset``
   * - register file: BOUND_ERROR set by any transfer with write data bit 0 (seed 2)
     - With an enabled group out of bounds in the shadow registers, a write of AMPLITUDE with bit 0 set must leave BOUND_ERROR at 0. Only the COMMIT that follows sets it.
     - ``delay_limits``

Mutants equal in function
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Mutant (draw)
     - Reason
     - Proof
   * - canceller: bit 7 of y + A stuck at 0 in the residual's low-saturation compare (default)
     - For y < 0 the sum y + A lies between -512 and 510, because A is at most 511. Every sum below -384 has bit 7 clear, so clearing the bit never takes a sum below -512. The residual reaches its bounds in the ``enable`` run but can never pass them.
     - ``canceller_residual_low_bit7``
   * - group activity: bit 5 of the restart counter's increment inverted (default)
     - The counter starts from 0 at every restart and reset and stops at 32. The mutant visits 33, 2, 35, 4 and so on up to 63 and then 32, so it also ends the hold after exactly 32 cycles.
     - ``restart_count_bit5``
   * - commit transfer: the dsp side's coarse bound check of group 1 stuck at "in bounds" (default)
     - The transfer register is written only by an accepted COMMIT, and the hclk side accepts COMMIT only when every enabled group's coarse delay in the same shadow registers lies in bounds. The dsp side never sees an out-of-bounds delay of an enabled group, so DSP_REFUSED cannot be set either.
     - ``coarse_bound_group1``, with that assumption
   * - commit transfer: bit 2 of the commit time-out counter inverted at its output (seed 1)
     - While the commit counts, the register holds the count with bit 2 inverted on odd counts, so the counter shows the true count on every odd count. The time-out compares with 1,023, which is odd, and fires in the same cycle. While the counter stands still its bit 2 toggles, but COMMIT clears it before it counts again.
     - ``commit_count_bit2``, with a lemma
   * - clock gate: enable of group 0's datapath gate held on (default)
     - Power only. The gate closes only while the group is disabled and no active word is in flight. The group's replica is then masked in the canceller, the echo power and the phase detector, its LMS update is off and P and F are forced to zero for every inactive word. The gate opens again with the commit that enables the group, and every register under it is reloaded well within the 32-cycle restart hold, so a clock that never stops changes no output.
     - none
   * - clock gate: reset force of group 0's datapath gate inverted (seed 1)
     - Outside a dsp reset the gate is always on, as above. In a reset it follows the enable and the words in flight, so when the group was idle, P, F and the proportional term keep their values instead of being reset. Each of them is forced to zero for an inactive word, and the group stays inactive after the reset until 32 cycles after the commit that enables it, with the gate open from that commit on.
     - none
   * - history: reset force of group 0's read-word gate stuck off (seed 1)
     - The read word register has no reset. With the force it takes the zero read data of the reset, without it it keeps the word read before the reset. The reset disables the group, and the register is reloaded in every frame from the commit that enables it, so neither value reaches a word that is not masked.
     - none
   * - alignment: reset force of group 0's window gate stuck off (seed 1)
     - The reason is that of the read word above. The three-word window has no reset and is refilled within three frames of the commit that enables the group, long before the 32-cycle hold ends.
     - none

No proof was made for the four clock gates. Their registers are data that the whole group datapath masks or reloads, so a miter would need two copies of the group's datapath with its multipliers, and the registers under the gate agree again only some cycles after it reopens. ``make survivor-equivalence`` runs the equivalence checker on each of them against the frozen RTL in the whole block, with free registers from an 8-cycle reset and clock gates taken as enables. It gave no answer within 900 s for any of the four, and the read-word and window gates came out not equal in their own modules, as the reasons above expect (runs/equivalence_2_1.rst). The reasons therefore remain arguments.

Proofs
~~~~~~

``make mutant-proofs`` proves every mutant listed in ``tests/mutants/proofs.txt`` and passes only when each one is decided as equal. For each mutant, the script applies its patch to a copy of the RTL module and renames the copy. Yosys then builds a miter of the module and its mutant that compares every output in every cycle, or reads a wrapper from ``tests/mutants`` where the proof needs an input assumption or a lemma. Both copies start with every register at zero, as in the sign-off's own mutant proof, and every input stays free, the resets included. A module with two clocks has its flip-flops rewritten to sample both clocks as inputs (``clk2fflogic``), so every order of hclk and dsp_clk edges is covered. ABC's sequential equivalence proof (``dprove``: signal correspondence by induction, interpolation and property-directed reachability) must then answer that no output can differ. An undecided proof, a time-out or a crash fails the target.

.. list-table::
   :header-rows: 1
   :widths: 28 16 40 8 8

   * - Proof
     - Module
     - Assumption or lemma
     - Result
     - Time
   * - ``canceller_residual_low_bit7``
     - canceller
     - none
     - equal
     - 0.4 s
   * - ``restart_count_bit5``
     - group_activity
     - none
     - equal
     - 0.2 s
   * - ``coarse_bound_group1``
     - config_transfer
     - COMMIT only with each enabled group's coarse delay in 32 to 8,176, and scan_en at 0
     - equal
     - 30 s
   * - ``commit_count_bit2``
     - config_transfer
     - scan_en at 0, and a lemma on the two counters that is proved with the outputs
     - equal
     - 1.7 s

The assumption of ``coarse_bound_group1`` is what the register file guarantees: it raises commit_start only when its own bound check on the same shadow registers passes, as the interface specification requires in section COMMAND. Without the assumption the proof finds the difference, so the mutant is equal in function only together with that check. The lemma of ``commit_count_bit2`` states that while the commit counts, the mutant's counter equals the design's count with bit 2 inverted on odd counts. It is proved together with the outputs, not assumed, and a wrong lemma is refused. Without it ABC gave no answer within its limits, because the proof then has to step through all 1,024 counts. The planted mutant of that set-up keeps the counter change, so that the lemma holds and the outputs themselves must differ.

``make mutant-proofs-rejects`` runs the same set-ups on planted mutants from ``tests/cases``, each a mutant that the testbench catches, and passes only when every proof answers that they differ. A cycle is one clock cycle of the single-clock set-ups, and a step one change of the clock inputs in the two-clock set-ups.

.. list-table::
   :header-rows: 1
   :widths: 36 24 22 18

   * - Planted mutant
     - Set-up
     - Caught by the testbench
     - Proof's answer
   * - ``mutant_canceller_residual_high``: residual 511 for every negative imaginary sample
     - ``canceller_residual_low_bit7``
     - seed 1 draw, mutant 10
     - different in cycle 0
   * - ``mutant_activity_stage4_reset``: stage 4 of the activity held in reset
     - ``restart_count_bit5``
     - default draw, mutant 11
     - different in cycle 36
   * - ``mutant_transfer_control_kept``: applied enable, LMS and loop bits never updated
     - ``coarse_bound_group1``
     - default draw, mutant 91
     - different in step 9
   * - ``mutant_count_bit2_control_kept``: the same, together with the counter change of ``commit_count_bit2``
     - ``commit_count_bit2``
     - mutant 91 with the counter change added, caught by ``gaps``, ``dsp_reset`` and ``enable`` in a bench built from it
     - different in step 7

==========================================  ==============================================================
File                                        Contents
==========================================  ==============================================================
``tests/mutants/run_proofs.py``             applies each patch, builds the miter and runs the proof
``tests/mutants/proofs.txt``                the proofs: patch, miter or wrapper, and clocks
``tests/mutants/*.patch``                   the mutants as changes to the RTL
``tests/mutants/config_transfer_proof.sv``  wrapper with the COMMIT bound assumption
``tests/mutants/commit_count_proof.sv``     wrapper with the counter lemma
``tests/mutants/clock_gate_cell.sv``        clock gate cell model: a latch and an AND gate
``tests/cases/mutant_*.patch``              planted mutants for ``make mutant-proofs-rejects``
==========================================  ==============================================================

Equivalence checks
------------------

The equivalence checker runs in four targets. Three have a reject that plants a fault the checker must
find unequal. An undecided proof fails each target, and the two netlist checks also fail on a missing
database, a crash of the checker or a time-out. The first two compare a netlist of the layout flow with
its RTL. The last two compare the power variant's RTL, and four mutants of the frozen RTL, with the
frozen RTL.

========================  ==================================================  ================================
Make target               What it compares                                    Where it runs, reject
========================  ==================================================  ================================
``ci-equivalence``        the netlist after global placement and scan         in CI, for the 1.x flow and for
                          stitching against its RTL (``VARIANT=power``: the   ``VARIANT=power``;
                          power variant's files)                              ``ci-equivalence-rejects``
                                                                              inverts ``out_valid``
``final-equivalence``     the routed netlist of a layout's final database     outside CI, since CI builds no
                          against its RTL; ``VARIANT`` names the layout       routed layout; at the end of
                          folder: ``compact`` (2.2), or at commit 863877b     ``make signoff`` and
                          ``base`` (1.0), ``eco`` (1.1), ``compact`` (2.0     ``make release-2.2``, for the
                          and 2.0.1) and ``power`` (2.1)                      compact layout; its reject
                                                                              inverts ``out_valid`` on the
                                                                              compact routed netlist
``variant-equivalence``   the power variant's changed units, then the whole   outside CI;
                          block, against the frozen RTL, in                   ``variant-equivalence-rejects``
                          build/equivalence_variant                           drops one load of a variant
                                                                              unit
``survivor-equivalence``  the four clock-gate survivors of the mutant check   outside CI; no reject
                          against the frozen RTL, in the whole block
========================  ==================================================  ================================

The two netlist checks share one set-up. The netlist is written from the database with the 16
``scan_out`` ports taken off (their nets stay as wires) and the cells without signal pins dropped, and
the reference is written from the RTL without ``scan_out`` either. ``scan_en`` is held at 0. The reason
is that the layout flow stitches the scan chains by location after synthesis, so the RTL holds no chain
order that ``scan_out`` could be compared with, and with ``scan_en`` at 0 every scan flop takes its
functional input. The chains are checked by the scan shift simulation below. The checker runs in mode
replace with free registers: every power-up state of the netlist must act as some power-up state of the
RTL at every output in every cycle. Both clocks are listed with the control rule off, so glitches on
clocks and resets and the crossings are not checked there. The SRAMs are compared at their pins, and
the spare cells stay in the netlist. ``final-equivalence`` prints the digest of the layout's database,
netlist and DEF against tests/cases/releases.sha256, and does not compare file dates, since a released
database is older than any new checkout. It proved the routed netlists of 1.0, 1.1, 2.0 and 2.1 equal
to their RTL in 44 to 46 s each, and its reject was found unequal (runs/final_equivalence.rst).

The two variant checks compare from the end of an 8-cycle reset, with free registers and clock gates
taken as enables, and ``scan_en`` at 0. ``variant-equivalence`` and ``survivor-equivalence`` fail as
things stand: the LMS update, the whole block and the four survivors got no answer (release history,
section Open items; runs/equivalence_2_1.rst).

Scan shift simulation
---------------------

The scan shift simulation runs the routed netlist in Verilator with the kit's cell models. The kit gives models for the regular threshold cells only, so the script writes copies for the low and super-low threshold cells into its output folder. With ``scan_en`` at 1 and both clocks at 10 ns, as in the shift mode, every chain is shifted for four times its length: a random pattern, alternating bits, a walking one and a walking zero, each one chain length long, with a different random pattern on each chain. Each bit must arrive at its own ``scan_out`` exactly one chain length later, inverted once per flop, because ASAP7's scan flop has only the QN output. The chain lengths and clocks are taken from the flow's scan chain report. The script also checks that the netlist has no flip-flop or latch other than a scan flop and that the chains hold every scan flop but the spares. The spare flops of release 1.1 (instances ``spare_*``) have their clock and inputs tied low and stand on no chain, so the script counts them apart and leaves them out.

Run it from the project root after the layout flow:

.. code-block:: sh

   tclsh tests/scan/run_scan.tcl [NETLIST [CHAIN_REPORT [OUTPUT_FOLDER]]]

The defaults are the flow's final netlist, its scan chain report and ``build/scan``. The script prints its progress and ends with ``SCAN PASS`` and exit code 0, or with ``SCAN FAIL`` and exit code 1. For a chain that does not shift as stitched, it reports the first wrong bit and the length and polarity that would explain the output, if any.

To see the check fail, make a netlist copy in which the last flops of chains 2 and 3 take each other's scan input, and run the script on it:

.. code-block:: sh

   tclsh tests/cases/swap_scan_links.tcl NETLIST CHAIN_REPORT build/scan_damaged/6_final.v
   tclsh tests/scan/run_scan.tcl build/scan_damaged/6_final.v CHAIN_REPORT build/scan_damaged

Results on the routed netlist of the release run, run 20, which is that of run 19 (8,389 scan flops, no other flip-flop or latch):

====================================  =======  ======  ============  ==========
Chains                                Clock    Length  Bits checked  Output
====================================  =======  ======  ============  ==========
0, 3, 6, 9                            dsp_clk  546     1,638 each    as shifted
1, 2, 4, 5, 7, 8, 10, 11, 12          dsp_clk  547     1,641 each    inverted
13, 14                                hclk     427     1,281 each    inverted
15                                    hclk     428     1,284         as shifted
====================================  =======  ======  ============  ==========

Every chain passed. The run took 166 s, almost all of it in building the netlist. On the routed netlist of release 1.1 (run 22), whose links hold 670 delay cells and which has 80 spare flops off the chains, every chain passed in the same way, in 195 s. On that netlist the copy with swapped links failed in the same way, and a copy in which one spare flop was renamed so that it no longer reads as a spare failed at the count (``SCAN FAIL: the netlist has 8390 scan flops but the chains hold 8389``). On the routed netlist of release 2.0 (run 26), whose chains were stitched again on the compact placement with the same lengths and whose 78 spare flops stand off the chains, every chain passed in 220 s. The netlist copy with swapped links (``make scan-shift-rejects`` on run 19's netlist) failed on chains 2 and 3 alone, where no length and polarity reproduce the output, and the script ended with ``SCAN FAIL`` and exit code 1.

The kit's scan flop model races in this simulation. The clock tree has no delay, so a flop whose clock leaf is evaluated later in the same time step takes the new value of the flop before it, and a chain then behaves as about half its length. The script therefore replaces the four scan flop models with ones that update by nonblocking assignment, as the flow's own flop models for Verilator do. The ICG cells and all combinational cells keep the kit's models.

Four-state reset simulation
---------------------------

The four-state simulation runs the RTL in the simulator from a start in which every register is unknown. Both resets are applied from time 0, ``hresetn`` for six hclk cycles and ``dsp_rst_n`` for about 24 dsp_clk cycles, and the run goes on through a commit that enables both groups (group 0 with loaded taps, group 1 from the taps that the reset cleared), a snapshot, a dsp reset alone of 12 cycles in mid-traffic and an hclk reset alone of three cycles. The testbench checks, in every cycle after the resets have acted:

=====================================  ===========================================================
Output                                 Rule
=====================================  ===========================================================
``out_valid``, ``out_data``            known from the dsp_clk cycle in which the word of the first
                                       reset cycle leaves (four cycles after it), 0 for every word
                                       of a reset cycle, and ``rx_data`` delayed by four cycles
                                       while both groups are disabled
``ahb_readyout``, ``ahb_resp``         known from the first hclk cycle after ``hresetn`` has acted
``ahb_rdata``                          known in the data phase of every read that gets OKAY
=====================================  ===========================================================

The run also fails if the outputs were already known before any reset, because the start would then not have been unknown. Run it from the project root:

.. code-block:: sh

   tclsh tests/fourstate/run_fourstate.tcl [RTL_FOLDER [OUTPUT_FOLDER]]

The defaults are ``rtl`` and ``build/fourstate``. It ends with ``FOURSTATE PASS`` and exit code 0, or with ``FOURSTATE FAIL`` and exit code 1. To see it fail, make an RTL copy whose tap registers have no reset and run it on that copy. Group 1 is then enabled with unknown taps, and ``out_data`` becomes unknown as soon as the group is active:

.. code-block:: sh

   tclsh tests/cases/remove_tap_reset.tcl build/fourstate_damaged/rtl
   tclsh tests/fourstate/run_fourstate.tcl build/fourstate_damaged/rtl build/fourstate_damaged

On the current RTL the run checks about 2,100 dsp_clk cycles and 520 hclk cycles in about 1 s, and passes. On the copy without the tap reset, ``out_data`` becomes unknown as soon as group 1 is active (about 1,500 failed checks), and the run ends with ``FOURSTATE FAIL`` and exit code 1.

Flow checks
-----------

Short scripts of the project's own hold the layout flow's results where sign-off does not measure them. Each was run once on a planted fault and refused it.

========================  ==========================================  ==============================================
Make target               What it holds                               Planted fault (make target ``...-rejects``)
========================  ==========================================  ==============================================
``check-cell-list``       the approved cell list: every SDFH and ICG  ``tests/cases/bad_cell_list.txt``
                          present, no non-scan flop or xp33 cell
``check-floorplan``       utilization, keep-outs, pin sides, macro    ``tests/cases/bad_floorplan.tcl``
                          orientation, chains and routing layers
``check-cells``           every cell of the layout on the list        the list without ``SDFHx1_ASAP7_75t_R``
``check-vt-share``        SLVT on at most 28% of the cells            ``tests/cases/bad_vt_share.tcl`` (all SLVT)
``layer-rc-check``        placement and global-route estimates of     ``tests/cases/bad_layer_rc.tcl`` (M4
                          signal-net capacitance within 5% of         capacitance 20% low): refused on run 19 with
                          OpenRCX on every routing layer              M4 at -14.4% and M6 at -6.5%
``stage-guards``          each stage's setup and hold slack at or     ``tests/cases/lower_cts_setup.py`` (clock tree
                          above flow/stage_guards.txt                 setup 1 ps below its guard): refused
``views-hold-check``      no hold check or early clock-to-output      the hold checks of ``rx_valid`` lowered by 6 ps
                          arc of a model looser than the flat block   in the fast functional model: refused
                          by more than 1 ps, at every port
``handoff-check``         every hand-off file of release 2.0.1        a model's hold checks lowered by 1 ps and a
                          equal to tests/cases/handoff_2_0_1.txt      GDS coordinate moved: refused; a GDS with
                          (GDS without dates, SPEF without            other dates alone: passed (runs 29 and 30)
                          ``*DATE``)
``handoff-selftest``      the list's script on a small package of     a copy of the script that ignores the SPEF's
                          its own, in CI                              nets: refused
``release-compare``       the layouts of 1.0, 1.1, 2.0 and 2.1 in     a line added to a copy of the 1.1 netlist:
                          build against the SHA-256 of their release  refused
                          runs (tests/cases/releases.sha256;
                          ``RELEASE_LAYOUTS`` limits it to some)
``drc-band``              the flow's DRC deck on 10 um tiles over     an M3 wire 10 nm wide in the first tile:
                          the SRAM band of 2.0 or 2.1                 reported outside the stock rules
                          (``DRC_BAND_RELEASE``), where sign-off's
                          draws do not reach
========================  ==========================================  ==============================================

The layer RC check leaves out clock nets (reported, not judged), nets with no estimated wire, and resistance (reported, not judged). Its planted fault estimates from the saved guides rather than in the flow, which reads about 2% lower on every layer than the flow's own estimate; the M4 fault is far outside that.

What the testbench does not check
---------------------------------

The scan chains are held off in the testbench, and ``scan_out`` is not checked there. The scan shift simulation covers the chains on the routed netlist, but only their shifting, not the capture of functional values. The dsp side's own refusal of a commit (DSP_REFUSED) cannot be provoked at the ports (see Mutants). No snapshot can be taken before cycle 19 after a dsp reset, so the reset stage of each state register is checked through the outputs alone. In the sweep of commits with the LMS on, the reset nearly always comes after the hclk side has caught the acknowledge, so few or none of its 35 commits per seed are taken again after the reset (0 in seed 4), and the sweep of tap loads covers that path (10 of 33). A take in the last cycle or two before the reset, or while the groups are inactive, changes no output, so its frame is not confirmed (1 to 5 commits per seed). The hclk phase against dsp_clk is fixed within a seed, and sign-off runs seed 4 alone. The frame counter wraps once, in one seed of the snapshot run. A slave that ignores ``ahb_ready`` is caught only by the directed transfers of the ``ahb_errors`` run: in the gaps runs its early takes are OKAY transfers whose effect is overwritten when the transfer is taken again.
