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
