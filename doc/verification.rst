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

The run list holds the ten runs below and two more seeds of the convergence and gaps runs. All twelve runs together cover about 394,000 dsp_clk cycles, 270,000 of them in the snapshot run, and take about 9 s in Verilator.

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
     - A dsp reset of 240 cycles in mid-traffic with both groups enabled. During it: ID is read, COMMIT and SNAPSHOT get ERROR, a shadow register is written and read, and the snapshot registers keep their values. After it: DSP_RESET and CONFIGURED are 0, COMMIT_FRAME reads 0, outputs are ``rx_data`` delayed, and the words of cycle 0 and the cycle before are checked by the model. Groups enabled again start from zero taps. A reset with both groups disabled, a two-cycle reset after a completed commit, a snapshot taken a few cycles after a reset of three cycles (settings back to their defaults from the second cycle of the reset, taps, P and F at their own stages), and a commit whose write meets the reset at the pin, which must be applied after the reset. Finally, two resets of 20 cycles, each followed at once by a commit that loads and enables group 0: at coarse 150 the first unmasked word must be exactly n = 158 (the history guard decides), at coarse 32 exactly n_a + 32 (the restart hold decides), and every word before it must leave unchanged.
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

The sign-off mutant check draws one-bit changes of the RTL and runs every bench entry on each. The survivors of its first run were answered with the directed checks above where a test at the ports can reach them. In the run after those checks, 28 of the 30 mutants drawn over all modules and 18 of the 20 drawn in control logic were caught. The table gives each survivor of the first run, with the reason where no test at the ports can tell it from the design.

==============================================  ============================================================
Change                                          Outcome
==============================================  ============================================================
echo power: bit 23 of the power register        Caught by the ``snapshot`` run, whose full-scale windows
stuck at 0                                      reach 2^23 and above.
canceller: bit 7 of y + A stuck at 0 in the     No input reaches it. For y < 0 the residual is y + A, which
residual's low-saturation compare               lies between -512 and 510 because A is at most 511. Every
                                                sum below -384 has bit 7 clear, so clearing the bit never
                                                takes a sum below -512. The residual reaches exactly its
                                                bounds in the ``enable`` run but can never pass them.
group activity: bit 5 of the restart            No input reaches it. The counter starts from 0 at every
counter's increment inverted                    restart and stops at 32. The changed counter visits 33, 2,
                                                35, 4 and so on up to 63 and then 32, so it also ends the
                                                hold after exactly 32 cycles. The ``enable`` and
                                                ``dsp_reset`` runs check that hold at the ports.
commit transfer: the dsp side's coarse bound    No port stimulus reaches it. The transfer register is
check of group 1 stuck at "in bounds"           written only by an accepted COMMIT, and the hclk side
                                                refuses every COMMIT that has an enabled group out of
                                                bounds, so the dsp side never sees an out-of-bounds delay
                                                of an enabled group. DSP_REFUSED cannot be set either.
clock gate: enable or reset of a group's        Power only. While the group is inactive, its replica is
datapath gate stuck at 1                        masked in the canceller, the echo power and the phase
                                                detector, and its phase and frequency are forced to zero.
                                                Every register under the gate is either masked that way or
                                                reloaded during the 32-cycle restart hold, so a clock that
                                                never stops changes no output.
==============================================  ============================================================

Scan shift simulation
---------------------

The scan shift simulation runs the routed netlist in Verilator with the kit's cell models. The kit gives models for the regular threshold cells only, so the script writes copies for the low and super-low threshold cells into its output folder. With ``scan_en`` at 1 and both clocks at 10 ns, as in the shift mode, every chain is shifted for four times its length: a random pattern, alternating bits, a walking one and a walking zero, each one chain length long, with a different random pattern on each chain. Each bit must arrive at its own ``scan_out`` exactly one chain length later, inverted once per flop, because ASAP7's scan flop has only the QN output. The chain lengths and clocks are taken from the flow's scan chain report. The script also checks that the netlist has no flip-flop or latch other than a scan flop and that the chains hold every scan flop.

Run it from the project root after the layout flow:

.. code-block:: sh

   tclsh tests/scan/run_scan.tcl [NETLIST [CHAIN_REPORT [OUTPUT_FOLDER]]]

The defaults are the flow's final netlist, its scan chain report and ``build/scan``. The script prints its progress and ends with ``SCAN PASS`` and exit code 0, or with ``SCAN FAIL`` and exit code 1. For a chain that does not shift as stitched, it reports the first wrong bit and the length and polarity that would explain the output, if any.

To see the check fail, make a netlist copy in which the last flops of chains 2 and 3 take each other's scan input, and run the script on it:

.. code-block:: sh

   tclsh tests/cases/swap_scan_links.tcl NETLIST CHAIN_REPORT build/scan_damaged/6_final.v
   tclsh tests/scan/run_scan.tcl build/scan_damaged/6_final.v CHAIN_REPORT build/scan_damaged

Results on the routed netlist of the current flow (8,389 scan flops, no other flip-flop or latch):

====================================  =======  ======  ============  ==========
Chains                                Clock    Length  Bits checked  Output
====================================  =======  ======  ============  ==========
0, 3, 6, 9                            dsp_clk  546     1,638 each    as shifted
1, 2, 4, 5, 7, 8, 10, 11, 12          dsp_clk  547     1,641 each    inverted
13, 14                                hclk     427     1,281 each    inverted
15                                    hclk     428     1,284         as shifted
====================================  =======  ======  ============  ==========

Every chain passed. The run took about 3.5 minutes, almost all of it in building the netlist. The netlist copy with swapped links failed on chains 2 and 3 alone, where no length and polarity reproduce the output, and the script ended with ``SCAN FAIL`` and exit code 1.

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
========================  ==========================================  ==============================================

The layer RC check leaves out clock nets (reported, not judged), nets with no estimated wire, and resistance (reported, not judged). Its planted fault estimates from the saved guides rather than in the flow, which reads about 2% lower on every layer than the flow's own estimate; the M4 fault is far outside that.

What the testbench does not check
---------------------------------

The scan chains are held off in the testbench, and ``scan_out`` is not checked there. The scan shift simulation covers the chains on the routed netlist, but only their shifting, not the capture of functional values. The dsp side's own refusal of a commit (DSP_REFUSED) cannot be provoked at the ports (see Mutants). Only one snapshot close to a short dsp reset is read (cycle 3 after a reset of three cycles), so the reset stage of each state register is checked through that one case and through the outputs. The frame counter wraps once, in one seed of the snapshot run. A slave that ignores ``ahb_ready`` is caught only by the directed transfers of the ``ahb_errors`` run: in the gaps runs its early takes are OKAY transfers whose effect is overwritten when the transfer is taken again.
