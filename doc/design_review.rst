Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and who were given only the requirements and the plan. Each worked concrete cases through the plan (ordinary operation, limits and mode changes, and the budgets) and reported only faults that a case could show. A second review of the plan and the requirements added the cases S1 and S2. The table gives each failing case, its severity, what was changed, and the test or run that covers it. Where the covering test or run has not been made yet, the row says so.

The runs named below are those of the testbench (see the verification guide) and of the flow records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 6 36 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Registers behind a clock gate whose enable is low during reset (a disabled group, the taps, the register file) never see a reset edge, so a disabled group's stale replica would be subtracted after a dsp reset and shadow registers would keep old values after an hclk reset.
     - Every clock gate is forced on while its domain is in reset (``in_reset`` input of the clock gate wrapper).
     - Bench runs ``dsp_reset`` and ``hclk_reset``. Gate-level simulation from random starts in sign-off.
   * - R2
     - high
     - A group disabled in mid-stream keeps subtracting its last replica. A re-enabled group, or one whose delay changes, subtracts replicas built from words read under the old setting and adapts on them for several frames.
     - A disabled group's replica is masked in the canceller. A restart (enable, delay change, tap clear or load, dsp reset) holds the group inactive for 32 cycles and until the history holds the words that its delay needs, drops its words in flight, and restarts the oscillator from zero.
     - Bench runs ``enable`` and ``delay_limits``.
   * - R3
     - high
     - With ``hresetn`` through a synchronizer, the slave would stay in reset for two cycles after the pin rises and discard the first transfers while answering OKAY.
     - Both resets are synchronous at the pins. ``hresetn`` resets the hclk domain directly. ``dsp_rst_n`` is registered with the data and distributed by a pipelined tree, and the first accepted word, symbol and transfer are stated in the specification.
     - Bench runs ``hclk_reset`` (write and read in the first cycle after the reset) and ``dsp_reset`` (first accepted word and the one before).
   * - R4
     - high
     - An hclk reset while the dsp side captures a commit could hand it a torn delay below the minimum. A dsp reset during a snapshot could clear the copy before the hclk side reads it.
     - The commit copies the shadow registers into a reset-free transfer register that is not rewritten until the handshake ends. The dsp side checks the delay bounds again. The snapshot hold register has no reset.
     - Bench runs ``hclk_reset`` (reset at several cycles of a commit in flight) and ``snapshot``.
   * - R5
     - high
     - During a dsp reset a commit answered OKAY and snapshots returned stale values. With dsp_clk stopped, a commit was never acknowledged and the shadow registers stayed locked.
     - DSP_RESET is synchronized into STATUS, and COMMIT and SNAPSHOT get ERROR while it is set. A commit or snapshot that is not acknowledged within 1,024 hclk cycles times out and releases the shadow registers.
     - Bench runs ``dsp_reset`` and ``ahb_errors`` (commit with dsp_clk stopped).
   * - R6
     - high
     - A cell list derived from the stock flow's don't-use list, which bars scan flops and clock gates, leaves nothing to map the flops and gates to once the non-scan flops are dropped.
     - The approved cell list is derived from the kit's Liberty cells and drops only xp33 drive strengths and non-scan flops.
     - CI check of the generated cell list, seen to fail on a bad list in tests/cases/. The floorplan check also fails on any xp33 cell in the placed design (see runs/first_placement.rst).
   * - R7
     - high
     - With 12 x 9 rotators and 8-bit detector operands, no allowed tap count comes near 50,000 placed instances.
     - Rotator operands are 11 x 8 bits and detector operands 6 bits. The first synthesis at T = 3 decides T.
     - runs/ record of the first synthesis (first_synthesis.rst).
   * - R8
     - high
     - An 8 um channel between facing SRAMs leaves rows too short to hold a tap, and a tap-legal channel makes the band wider than the core.
     - Channels of about 10 um carry routing only, under a placement blockage. The SRAM registers sit in full tapped rows south of the band, and band ends are 14 um of tapped rows or blocked.
     - CI floorplan check (channel blockages, band ends, macro orientation) and the sign-off ``placement`` check of run 8, which passed the tap rule.
   * - R9
     - high
     - The chip's own grid drop to the block's M9 pins adds to the block's, so a block that meets 2% alone can miss it in the chip.
     - The limit stays the block's own drop at its pins. The M9 supply straps lie on a regular pitch, and the integration notes give the measured drop and the pitch.
     - Sign-off ``ir`` check of run 8 (1.28% on each rail) and the integration notes, section Power.
   * - R10
     - medium
     - With ``scan_en`` held by case analysis in both modes, either the chain links or the gated registers go untimed in the flow, and about 2,000 hold misses first appear at sign-off.
     - In the shift mode ``scan_en`` is free with the tester's budget, and the flow repairs with both modes loaded. The functional mode holds it at 0.
     - Shift-mode setup and hold slack in the whole sign-off run of run 8 (``slack`` passed in both modes at every corner).
   * - S1
     - high
     - After a commit times out and a new commit overwrites the transfer register, a dsp side that still holds the first request can sample a mix of the two delays and acknowledge it as the second commit.
     - After a time-out only the shadow registers are released. The request and the transfer register stay until the handshake has completed, COMMIT_BUSY stays set, and new commits get ERROR until then. A late acknowledge sets COMMIT_LATE.
     - Bench run ``ahb_errors`` (commit with dsp_clk stopped, then a second commit).
   * - S2
     - medium
     - A dsp reset shorter than an hclk cycle can be missed by the DSP_RESET synchronizer, and a longer one leaves no trace once it ends, so software cannot tell that the configuration was lost.
     - A CONFIGURED bit in the dsp_clk domain, cleared by the dsp reset and set when a commit is applied, is synchronized into STATUS.
     - Bench run ``dsp_reset`` (a two-cycle reset pulse).

The reviewers also confirmed, and the specification now states, that the history delivers one word per group per frame at every coarse and fine delay, that the coarse delay needs a lower bound (32 cycles here) and an upper bound (8,176), that the receive latency of 4 and the phase loop of 10 cycles are inside their limits, that the tap product selection, the detector sign and the LMS gradient are correct, and that the estimator's operands must belong to the same receive word.

Release 2.1 clock gating
------------------------

The clock gating of release 2.1 was reviewed by a reviewer who had no part in it and who was given only the specification, the frozen and the changed modules, and their differences. It was a reading review, with nothing simulated. No case was found in which a register under a new gate loads another value than in the frozen RTL, in two states, as long as the enables meet timing. The reviewer worked through every enable against the frozen load condition, reset forcing and its stages, the first cycle after reset, disabled, restarting and re-enabled groups with taps loaded while the group clock is off, applied and refused commits around a dsp reset, snapshots, scan shift and enable glitches. The findings are listed below with the check that covers each. Those marked release run are covered by the whole sign-off run of release 2.1 (runs/release_2_1.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 6 36 30 24

   * - Id
     - Severity
     - Case
     - Action
     - Covered by
   * - F1
     - medium
     - A compared enable is the register's whole next-value path plus a comparator, and it must meet the gate's earlier setup. The worst is the NCO's first angle after the 32-bit phase sum. A missed enable keeps a stale angle or phasor for a cycle and corrupts ``out_data``.
     - None in the RTL. The flow and sign-off time every gate enable.
     - Gating setup of the ``slack`` check at every corner, release run.
   * - F2
     - low
     - The enable of ``u_applied_gate`` includes ``transfer_in_bounds``, which is formed from the hclk transfer register. The handshake keeps the transfer register still while it is read, as it did for the frozen load condition.
     - None. The transfer register stays a qualified crossing.
     - ``crossings`` check, release run. Bench runs ``hclk_reset``, ``delay_limits`` and ``ahb_errors``.
   * - F3
     - low
     - The group gates' registers now stand behind two gates in series, and the phasor hold stages sit on separate gated clocks, so skew between them can break hold from stage to stage.
     - The specification now says that these gates are nested.
     - Hold of the ``slack`` check at FF in both modes, release run.
   * - F4
     - low
     - After a power-up reset of 7 or 8 cycles, stage 4 (and 3) of the phasor hold loads one cycle after its forced window with an X enable in four-state simulation, while the frozen register is already known. No output is affected.
     - The specification no longer claims that no compared register is X after reset.
     - Four-state reset check on the variant (``make fourstate VARIANT=power``), which passed.
   * - F5
     - note
     - With a reset of seven cycles or fewer, the group clock need not run in stages 7 to 9, so the forcing of the compared gates has no effect. The frozen RTL behaves the same.
     - Specification corrected.
     - Bench run ``dsp_reset``.
   * - F6
     - low
     - At a large frequency offset the NCO angles and phasors change in every cycle, so the NCO and phasor hold gates stay open and their comparators add power.
     - None. The saving is measured on the specification's workload only.
     - Open. No power run was made with a large offset.
   * - F7
     - low
     - A stuck-at-1 fault on a compared enable only makes a register reload its own value, so scan capture cannot find it (about 360 compared bits per group).
     - None.
     - Open. No fault coverage was run for scan.
   * - F8
     - note
     - Registers split for the gates have new names (``difference_held``, ``total_held``, ``stage_value``, ``first_upper``, ``offset_upper``, ``packed_word``), and the old names are wires.
     - The constraints, scan scripts and sign-off configurations were searched for the old names and use none.
     - Scan shift check and the ``crossings`` check, release run.
   * - F9
     - note
     - The specification gave the gate count only for two taps, said "every cycle" for "every edge of its clock", left ``write_data`` out of the gates that are not forced on, left out that the power gate is forced on in its reset, and did not point from the rules of clocks and modes to the new gates.
     - Specification corrected.
     - This review.
