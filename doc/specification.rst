Echo canceller specification
============================

The echo canceller removes the reflection of the hub's own transmit signal from one 4 GBd DP-QPSK subcarrier. It keeps the last 8,192 cycles of transmit symbols in eight SRAMs, builds a replica of each of two reflections (groups 0 and 1) with a 2x2 complex filter, rotates each replica by its tracked laser-difference phase and subtracts both from the receive stream. A data-aided estimator adapts the taps by LMS and tracks each phase with a decision-directed loop. Software sets delays, step sizes and loop gains over a 32-bit AHB-Lite slave and reads back taps, phase, frequency and echo power. The chip places the block 16 times, once per subcarrier.

The cancellation principle is that of *Echo cancellation for full duplex coherent links*, section 2 (Reflection Scenarios and Operation Principles). That paper recovers the echo blindly, whereas this block knows the transmitted symbols and estimates the echo channel with them.

The ports and registers are given in the interface specification (doc/interface.rst). This document gives the function to the bit and to the cycle, so that the testbench's reference model can be compared with the RTL at every output in every cycle.

Sizes and names
---------------

=============================  ==========  =========================================================
Item                           Value       Notes
=============================  ==========  =========================================================
Taps per group, T              2           ``TAPS`` in the package; 2 to 4 allowed
Centre tap, c                  0           floor((T - 1) / 2)
Complex taps per group         8           4T: output polarization q, input polarization r, index k
Lanes                          16          group g, output polarization q, symbol position p
Transmit history               8,192       cycles, 2,048 words of 64 bits in eight 256x64 SRAMs
Coarse delay                   32..8,176   cycles (``COARSE_MIN``, ``COARSE_MAX``)
Fine delay                     0..3        symbols
Restart hold                   32          cycles (``REFILL_CYCLES``)
History margin                 8           cycles (``HISTORY_MARGIN``)
Scan chains                    16          ``scan_in[15:0]``, ``scan_out[15:0]``
=============================  ==========  =========================================================

Polarization X is 0 and Y is 1. Symbol position p (0 to 3) is the order within a cycle, 0 earliest.

Number formats
--------------

Every number is two's complement unless it is called unsigned. ``>>>`` is an arithmetic right shift, which rounds towards minus infinity. ``sat_N(v)`` clamps v to the range of an N-bit signed number. The QPSK symbol with I bit i and Q bit b stands for (a, b') with a = 1 - 2i and b' = 1 - 2b, so a stored 1 means -1.

=====================  ======  ==========================================================
Quantity               Width   Format
=====================  ======  ==========================================================
Receive sample         10      integer, one LSB per unit
Tap register           18      10 integer bits and 8 fraction bits
Filter tap value       10      tap register >>> 8
Tap product            11      sum or difference of two filter tap values
Filter output          11      integer, same unit as the receive sample
Phasor component       8       127 stands for 1.0
Rotated replica        11      integer, same unit as the receive sample
Residual               10      integer
Phase, frequency       32      unsigned phase, 2^32 per turn; frequency signed, per symbol
Echo power             26      unsigned sum of squares
=====================  ======  ==========================================================

Cycle numbering
---------------

All timing is given at the ports in dsp_clk cycles. The cycle in which a receive word is at ``rx_data`` gives the word its index. After ``dsp_rst_n`` is released, the first cycle in which the pin is high is cycle 0, and the counts below run from there:

* n is the cycle index, and also the index of the receive word and of the transmit symbols at the pins in that cycle.
* The symbol at position p of word n has symbol index 4n + p, on both the receive and the transmit side.
* The frame index is f = floor(n / 4) and the slot is n mod 4. The frame counter is 16 bits wide and wraps.

The echo of transmit symbol s arrives with receive symbol s + D, where D = 4 x coarse + fine.

Receive path
------------

Receive word n leaves at ``out_data`` in cycle n + 4 with ``out_valid`` equal to ``rx_valid`` of cycle n. The path has four register stages, and the canceller computes every word whether or not it is valid:

======  ==========================  ============================================
Stage   Register                    Holds, in cycle n + stage
======  ==========================  ============================================
1       receive port register       ``rx_data``, ``rx_valid`` of word n
2       transit register            word n at the entry of its lane row
3       residual register           cancelled sample y of word n
4       output port register        ``out_data``, ``out_valid`` of word n
======  ==========================  ============================================

The rotated replicas of word n stand in their registers in cycle n + 2, beside the transit register.

Canceller and decision
~~~~~~~~~~~~~~~~~~~~~~

For every polarization q and position p of word n, with x the received sample and r_g the rotated replica of group g for that lane (zero while group g is inactive for word n):

* y = sat_10(x - r_0 - r_1), for the real and imaginary parts alike. y is the output sample.
* The decision is d = (sign of y_re, sign of y_im), where a value of zero counts as positive.
* The residual is e = sat_10(y - A x d) for each part, where A is the decision amplitude (9 bits, unsigned). A is a single setting of the block, because it describes the far-end signal, so both groups share the residual.

Replica
-------

The replica of group g for lane (q, p) of word n is formed from the transmit symbols with indices

  s(r, k) = 4n + p - D_g - k + c,  for input polarization r in {X, Y} and tap index k = 0 .. T-1,

where D_g is the delay that applies to word n. Let h[q][r][k] be the complex tap register (re, im) and hv = h >>> 8 its filter value. The tap products are dm = hv_re - hv_im and dp = hv_re + hv_im (11 bits). For the symbol (a, b') at s(r, k), the term is

  re = a x (dm if a = b' else dp)
  im = b' x (dp if a = b' else dm)

and the filter output is f[q][p] = sat_11(sum of the 2T terms), for each part. The term is exactly the product of the tap value and the symbol, so no multiplier is needed.

The filter output of word n uses the tap registers as they stand after the LMS updates of words up to n - 10 and no later (see LMS update).

Rotation
--------

Each group has a phase P and a frequency F (see Phase loop). The angle of position p for word n is

  theta = (P_{n-11} + p x F_{n-11}) mod 2^32

and its lookup index is u = theta[31:23] (9 bits). The quarter-wave table holds

  Q[j] = round(127 x sin(pi x (2j + 1) / 512)),  j = 0 .. 127,

so Q[0] = 1 and Q[127] = 127. With quadrant v = u[8:7] and j = u[6:0], sin(u) is Q[j], Q[127 - j], -Q[j] and -Q[127 - j] for v = 0, 1, 2 and 3. The cosine is cos(u) = sin((u + 128) mod 512). The half-step offset makes the table symmetric, so no entry stands for exactly 0 or 90 degrees.

With (C, S) = (cos(u), sin(u)), the rotated replica is

  r_re = sat_11((f_re x C - f_im x S + 64) >>> 7)
  r_im = sat_11((f_re x S + f_im x C + 64) >>> 7)

The amplitude 127/128 of the phasor is absorbed by the taps.

Phase loop
----------

Each group tracks its laser-difference phase with a second-order decision-directed loop. The pipeline from the residual register to the rotated replica register takes 10 cycles, so a residual of word n first moves the rotation of word n + 11.

======  =====================================  ====================================
Stage   Step for word n                        Cycle in which it is computed
======  =====================================  ====================================
3       residual register (y)                  n + 3
4       decision and residual e                n + 4
5, 6    phase detector multiply                n + 5, n + 6
7       sum over eight lanes, pd_n             n + 7
8       loop filter, F_n and the proportional  n + 8
        term
9       phase accumulator P_n and the four     n + 9
        per-position angles
10      cosine and sine lookup                 n + 10
11, 12  rotation multiply (of word n + 11)     n + 11, n + 12
13      rotated replica register (of word      n + 13
        n + 11)
======  =====================================  ====================================

Each step is computed in the cycle given and registered at its end, so the residual register y of word n, loaded at the end of cycle n + 2, is read in cycle n + 3, and the rotated replica of word n + 11 stands in its register in cycle n + 13. Settings are read in the cycle of the step that uses them.

The phase detector uses the top 6 bits of each operand, e6 = e >>> 4 and r6 = r >>> 5, where e is the residual and r the group's rotated replica for the same lane and word:

  pd_n = sum over the eight lanes (q, p) of (e6_im x r6_re - e6_re x r6_im)

pd_n is 16 bits. It is forced to 0 unless the group is active for word n, ``rx_valid`` of word n is 1 and the group's loop enable is 1. The loop filter and accumulator are

  F_n = F_{n-1} + ((pd_n x 2^16) >>> ki)
  P_n = P_{n-1} + 4 x F_n + ((pd_n x 2^16) >>> kp)

in 32-bit arithmetic that wraps, with kp and ki the group's proportional and integral shifts. While the group is inactive for word n, P_n = F_n = 0, so the oscillator restarts from zero phase and frequency each time the group becomes active. The correction is the right one in sign, because a residual phase error delta leaves e close to j x delta x r, whose detector output is delta x abs(r)^2.

LMS update
----------

The taps are updated by LMS on one symbol position per cycle, taking both polarizations. For word n the position is p = n mod 4. If the group is active for word n, ``rx_valid`` of word n is 1 and the group's LMS enable is 1, then for each output polarization q:

1. Derotate the residual with the phasor (C, S) that rotated the group's replica of lane (q, p) of word n:

     ed_re = (e_re x C + e_im x S + 64) >>> 7
     ed_im = (e_im x C - e_re x S + 64) >>> 7

2. For each input polarization r and tap index k, take the symbol (a, b') at s(r, k) of word n and form the gradient, which is ed times the conjugate symbol:

     g_re = a x ed_re + b' x ed_im
     g_im = a x ed_im - b' x ed_re

3. Update the tap: h = sat_18(h + ((g x 2^8) >>> mu)) for each part, where mu is the group's step shift (0 to 15).

The update of word n is written into the tap registers at the end of cycle n + 7, and the replica of word m uses the updates of words up to m - 10. The residual, the phasor and the symbols of one update all belong to word n.

Echo power
----------

Each group sums the power of its rotated replica over windows of 1,024 words, taking one lane per word in rotation. Word n contributes the lane l = n mod 8 with q = floor(l / 4) and p = l mod 4:

  (r_re >>> 3)^2 + (r_im >>> 3)^2

where r is the rotated replica as subtracted, so zero while the group is inactive. Window k covers words 1024k to 1024k + 1023. The power register holds the sum of the last completed window and is 0 until the first window completes. The sum of window k is in the power register from cycle 1024k + 1027 on.

Transmit history
----------------

Every cycle out of reset, the transmit port register takes ``tx_symbols``. Four cycles make one 64-bit word: word w holds the symbols of cycles 4w to 4w + 3, with cycle 4w + j in bits 16j + 15 to 16j. Word w is stored in macro w mod 8 at address floor(w / 8) mod 256, so the history holds the last 2,048 words.

Each macro runs a four-cycle frame aligned to the frame index. Slot 0 writes the word packed in the previous frame, slot 1 reads for group 0, slot 2 reads for group 1 and slot 3 is idle. Only the addressed macro has its chip enable asserted in a slot, so at most one macro is active per cycle. A read never addresses the word that is being packed, because the coarse delay is at least 32.

After a dsp reset the history holds no valid word. A group is therefore held inactive until n >= coarse + 8 (see Group activity), so no SRAM content written before the reset reaches the outputs.

Group activity
--------------

A group is active for word n when all of these hold in cycle n:

* the group's enable, as applied, is 1,
* n >= n_restart + 32, where n_restart is the cycle of the group's last restart,
* n >= coarse + 8, with the coarse delay that applies in cycle n.

A restart of a group happens when a commit is applied (see Configuration) that changes the group's enable, coarse delay or fine delay, or that has the group's tap clear or tap load bit set. It also drops every word of that group that is still in the estimator pipeline: a word n < n_restart contributes no LMS update and no phase detector output if its update or its loop filter stage would fall in cycle n_restart or later.

While a group is inactive for word n, its rotated replica is masked to zero in the canceller, its phase detector output and LMS update for that word are zero, and its P and F are zero. Its taps keep their values unless the restart cleared or loaded them.

Configuration
-------------

Software writes the shadow registers and then sets COMMIT in the COMMAND register. The hclk side copies the shadow registers into the transfer register and raises a request, which crosses into the dsp_clk domain through a synchronizer. The dsp_clk side applies the transfer register at the next frame boundary: the new values are loaded at the clock edge that ends slot 3 of frame f - 1, so they are in effect from cycle n_a = 4f on, and f is recorded in the COMMIT_FRAME register. The dsp_clk side checks the coarse delay of each enabled group again before it applies anything, and refuses the whole commit if one lies outside 32 to 8,176. It then raises the acknowledge, and the four-phase handshake completes.

Each setting acts at the stage where it is used, from cycle n_a on:

========================  ================================  ==========================
Setting                   Stage                             First word affected
========================  ================================  ==========================
enable, coarse, fine      group activity (cycle n)          n_a
amplitude A               decision and residual (n + 4)     n_a - 4
LMS enable, step shift    LMS update (n + 7)                n_a - 7
loop enable, kp, ki       loop filter (n + 8)               n_a - 8
tap clear, tap load       tap registers                     taps in cycle n_a
========================  ================================  ==========================

A tap load sets each tap register to its 16-bit load value times 4, which gives 10 integer and 6 fraction bits. A tap clear sets the taps to zero and wins over a tap load. The words that use the loaded or cleared taps are inactive, because the same commit restarts the group.

Snapshot
--------

Software sets SNAPSHOT in the COMMAND register to read the dsp_clk state. The request crosses like a commit. At the next frame boundary, the clock edge that ends slot 3 of frame f - 1 copies into the hold register the values that stand in the last cycle of frame f - 1, cycle c = 4f - 1:

* the tap registers, which then hold the updates of words up to c - 8,
* P_{c-9} and F_{c-8},
* the power register,
* the frame index f, readable as SNAPSHOT_FRAME.

A commit applied at the same edge does not show in the snapshot. The hold register has no reset, so a dsp reset does not clear it.

Resets
------

Both resets are active low and synchronous to their own clocks at the pins.

dsp reset
~~~~~~~~~

``dsp_rst_n`` is registered at the port with the data beside it, and its pipelined distribution resets every register in step with the word or symbol that the register holds. A receive word or transmit symbol in a cycle with ``dsp_rst_n`` low is ignored. Receive words that were at the pins before ``dsp_rst_n`` fell leave normally, with their replicas. Output words of cycles in reset have ``out_valid`` = 0 and ``out_data`` = 0.

Let a be the first cycle with ``dsp_rst_n`` low. The applied settings return to their defaults (the reset values of the shadow registers) from cycle a + 2, because the pin is registered at the port. Each state register returns to its default at the stage of word a: the taps from cycle a + 8 (the LMS update stage), P and F from the loop stages of word a. An LMS update or loop step of a word taken before the reset, which falls in cycle a + 2 or later, therefore runs with the default settings, which disable it. No port shows it, because every state register is reset afterwards and no snapshot is taken before cycle 19.

The reset returns the dsp_clk domain to its defaults: both groups disabled, taps zero, P and F zero, the power register zero and the history empty. Until the next commit, ``out_data`` is therefore ``rx_data`` delayed by four cycles. The first receive word and transmit symbol taken after the reset are those of cycle 0, the first cycle with ``dsp_rst_n`` high at the pin.

The hclk side sees the reset through a synchronizer as DSP_RESET in the STATUS register, and refuses COMMIT and SNAPSHOT with an ERROR response while it is set. The CONFIGURED bit in STATUS is cleared by the reset and set when a commit is applied, so software can see that the configuration was lost even after a reset shorter than an hclk cycle.

After the reset, the dsp_clk side takes no commit or snapshot before the frame boundary that ends cycle 19, so a commit applied there records frame 5. By then the last reset stage has been released, so no reset can undo a tap load. An acknowledge that the reset cut short has by then either reached the hclk side or left its synchronizer, so the hclk side never takes a record or the hold register while the dsp_clk side writes it again. What the reset does to a commit or snapshot in flight is given in the interface specification, section Requests that meet.

hclk reset
~~~~~~~~~~

``hresetn`` drives the hclk domain's reset directly, so the slave accepts a transfer in the first cycle after the pin rises. The reset returns the register file and the hclk side of the handshakes to their defaults. The dsp_clk domain keeps its configuration and goes on cancelling. The transfer register has no reset and is not written by the reset, so a commit whose request has already reached the dsp_clk side is applied complete, with the values that software committed. A new commit is accepted only once the acknowledge of the previous one has fallen (see the interface specification, section Transfers).

Clocks and modes
----------------

========  =======  ============================================================
Clock     Period   Notes
========  =======  ============================================================
dsp_clk   1.0 ns   datapath, history, the dsp_clk side of the transfers
hclk      4.0 ns   AHB-Lite slave and register file, asynchronous to dsp_clk
========  =======  ============================================================

In the functional mode ``scan_en`` is 0. In the shift mode both clocks run at 10 ns and ``scan_en`` is free. Every flip-flop is a scan flip-flop on one of 16 chains, and no chain crosses between the clock domains. Clock gates hold each group's datapath while the group is disabled, the tap registers between updates and the register file between writes. Every clock gate of a register with a reset is forced on while its domain is in reset, and ``scan_en`` enables every clock gate in test. The gates of the transfer register and the snapshot hold register are not forced on, because those registers have no reset and must keep their contents through one. The power variant of release 2.1 adds gates under the same rules, described at the end of this specification.

Floorplan and size
------------------

The block is implemented flat. The first synthesis at T = 3 gave 75,839 cells, far above the plan's 50,000 placed instances, and T = 2 came nearest, so the block has two taps per group. Its netlist has 61,673 cells (8,389 flip-flops) as the flow's synthesis counts them, and 61,665 as the sign-off run on layout run 19 counts them. The routed block had 66,749 instances without fill in layout run 8 and 66,265 in layout run 19, so the planned size of about 50,000 placed instances is corrected to about 67,000. The ECO of release 1.1 (layout run 22) added 670 delay cells and 720 spare and tie cells, for 67,655 instances without fill. No function was cut to approach the plan. The record of the first synthesis in runs/ gives the cells of every unit.

The outline follows from the synthesized area at 52% starting utilization and a 1.6:1 aspect ratio:

=====================================  ==================  =============================================
Quantity                               Value               Derivation
=====================================  ==================  =============================================
Cell area at synthesis                 8,140 um2           flip-flops counted at their scan twin's area
SRAM area                              5,618 um2           8 x 16.72 um x 42.00 um
Core area for 52%                      26,457 um2          (8,140 + 5,618) / 0.52
Core                                   207.36 x 129.60 um  1.6:1, rounded up to whole sites and rows
Starting utilization                   51.2%               13,758 / 26,874
Die                                    211.68 x 133.92 um  2.16 um margin on every side
SRAM band                              174.06 x 42.00 um   4 pairs of 2 x 16.72 + 10.0 channel + 0.1 gap
Tapped rows at each band end           16.65 um            (207.36 - 174.06) / 2, at least 14 um
=====================================  ==================  =============================================

The eight SRAMs stand in the band along the north core edge as four facing pairs. The left macro of each pair is mirrored, so both pin edges face the 10 um channel between them, which carries routing only under a placement blockage. The SRAM address and data registers are placed in the full rows south of the band. Below the band, eight lane rows run from west to east in the order X0, Y0, X1, Y1, X2, Y2, X3, Y3 from north to south, and the ``rx_data`` and ``out_data`` bits of each lane stand at its row's height on the west and east edges. ``tx_symbols`` enters on the west edge next to the band, ``dsp_clk`` at the middle of the west edge, and the register interface, ``hclk``, ``hresetn`` and the scan ports on the south edge.

Release 2.0 is a compact derivative of the same netlist at 65% starting utilization, for a chip floorplan that needs the area of its 16 copies back. The same derivation gives:

=====================================  ==================  =============================================
Quantity                               Value               Derivation
=====================================  ==================  =============================================
Core area for 65%                      21,166 um2          (8,140 + 5,618) / 0.65
Core                                   183.17 x 114.48 um  1.6:1, height on the 2.16 um step
Starting utilization                   65.6%               13,758 / 20,969
Die                                    187.49 x 118.80 um  22,273.6 um2, 21% below release 1.x
Band ends                              4.6 and 4.4 um      (183.17 - 174.06) / 2, blocked
Rows south of the band                 183.17 x 71.4 um    all logic, spare cells included
=====================================  ==================  =============================================

The band, its channels, the lane rows and the pin edges and order are kept, and the pins are spread over the shorter edges. The band ends are too short for tapped rows, so they are blocked, and every cell stands in the rows south of the band. The M8 and M9 straps keep the pitch and the offsets from the die's origin, so nine of each rail fit on M9.

The power grid has M1 and M2 follow-pin rails, M5 and M6 straps at a 5.4 um pitch, M7 straps at 10.8 um, and M8 and M9 meshes of 1.6 um straps at a 21.6 um pitch, which carry the supply alone. The block's supply pins are the M9 straps. The M5 straps cross the SRAMs' M4 supply bars. Signals route on M2 to M7.

Targets
-------

=======================================  =======================  =====================================
Target                                   Value                    Measured by
=======================================  =======================  =====================================
Throughput                               4 symbols per            testbench workload run
                                         polarization per cycle
Receive to output latency                at most 5 cycles (4)     testbench, every run
Residual to rotated replica              at most 14 cycles (10)   testbench phase-loop run
Echo reduction after convergence         at least 20 dB with a    testbench convergence run
                                         laser difference of up
                                         to 15 MHz (3.75e-3
                                         turn per symbol)
SLVT share of instances                  at most 28%              project script on the routed block
Static IR drop                           at most 2% per rail      sign-off, 3 mW per SRAM
Layer RC table                           estimated net            ``make layer-rc-check`` on the
                                         capacitance within 5%    final run, at placement and on
                                         of OpenRCX on every      every routing layer at global
                                         routing layer            route
Stage guards                             each stage's slack at    ``make stage-guards`` on the final
                                         least its guard          run, at placement, clock tree and
                                                                  global route
=======================================  =======================  =====================================

The layer RC table (flow/layer_rc.tcl) gives the placement and global-route estimates their resistance and capacitance per um for each layer, fitted to OpenRCX extraction of a routed run; it takes the place of the kit's table in the technology set-up. The stage guard table (flow/stage_guards.txt) gives the least setup slack at SS and hold slack at SS and FF that placement, the clock tree and global routing must each show, set from the loss of slack between each stage and sign-off in earlier runs.

The echo reduction is the ratio of the echo power at the input to the power of the cancelled output minus the far-end signal, over 2,048 words after convergence. The operand widths above set it: the 8-bit phasor, the 10-bit tap values and the 11-bit replica leave a quantization floor near -40 dB of a full-scale echo, which leaves 20 dB of margin on the target.

RTL freeze
----------

The RTL is frozen at commit 29d2b98, whose files are those of the freeze in the project's earlier history (commit 3f05ed5 there, which this repository does not hold). A change to it from there on needs a reason from a report, a review or a failing test, and its commit names that reason. One change has been made since: the dsp_clk side takes no commit or snapshot before the boundary that ends cycle 19 after a dsp reset (section dsp reset). Releases 1.0 to 2.1 come from the RTL before that change, and release 2.2 from the RTL with it. At the frozen RTL, 52% starting utilization gives a core of 207.36 x 129.60 um (26,874 um2) and a die of 211.68 x 133.92 um (28,348 um2).

Release 2.1 clock gating
------------------------

The power variant of release 2.1 adds 8T + 24 clock gates (40 at T = 2) to registers that hold their value in most cycles. Its file list is design_power.json, which reads the changed modules from rtl/power/ in place of the frozen files of the same names. Every output has the same value in every cycle as in the frozen RTL, and the testbench runs unchanged on both.

Each new gate is an instance of the clock gate wrapper. Eight are fed by ``dsp_clk``. The other 4T + 8 in each group are fed by the group's datapath clock, which is itself gated, so their registers stand behind two gates in series. No gate of the frozen RTL is nested this way. Two kinds of enable are used. A register with its own load condition is clocked only when that condition holds. A register that was loaded at every edge of its clock is clocked only when its next value differs from the value it holds, so after every edge it holds the same value as in the frozen RTL, whatever it held before. The phasor hold is a shift register, and each of its stages has its own gate, which compares the stage with its input.

In the table, g is the group, q and r the output and input polarization, k the tap index, s the stage and j the cycle of the frame. Stage k of a group's reset is ``dsp_rst_n`` delayed by k cycles, as in the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 38 10 26 30 16

   * - Gate
     - Clock
     - Enable
     - Registers
     - Forced on in reset
   * - ``g_group[g].u_tap_products.g_polarization[q].g_input[r].g_tap[k].u_product_gate``
     - group g
     - next dm or dp of the tap differs from the held one
     - ``difference_held``, ``total_held`` (22 bits)
     - stage 8 of group g
   * - ``g_group[g].u_lms.g_phasor[s].u_stage_gate``
     - group g
     - input of stage s differs from the stage
     - ``stage_value`` (16 bits)
     - stage 7 of group g
   * - ``g_group[g].u_nco.u_first_gate``
     - group g
     - next angle of position 0 differs
     - ``first_upper`` (9 bits)
     - stage 9 of group g
   * - ``g_group[g].u_nco.u_offset_gate``
     - group g
     - a next angle or carry of positions 1 to 3 differs
     - ``offset_upper``, ``carry`` (33 bits)
     - stage 9 of group g
   * - ``g_group[g].u_nco.u_phasor_gate``
     - group g
     - a next cosine or sine differs
     - ``cosine``, ``sine`` (64 bits)
     - stage 9 of group g
   * - ``g_group[g].u_power.u_power_gate``
     - ``dsp_clk``
     - last cycle of a power window
     - ``power`` (26 bits)
     - power reset, stage 3
   * - ``u_history.g_packed[j].u_packed_gate``
     - ``dsp_clk``
     - slot j + 1
     - ``packed_word`` (16 bits)
     - no
   * - ``u_history.u_write_data_gate``
     - ``dsp_clk``
     - slot 0
     - ``write_data`` (64 bits)
     - no
   * - ``u_control.u_config_transfer.u_applied_gate``
     - ``dsp_clk``
     - ``dsp_apply``
     - ``configured``, ``applied_control``, ``applied_amplitude``, ``applied_delay``, ``applied_gains`` (74 bits)
     - registered ``dsp_rst_n``
   * - ``u_control.u_config_transfer.u_record_gate``
     - ``dsp_clk``
     - a commit is taken
     - ``commit_frame_record``, ``commit_refused_record`` (17 bits)
     - no

In reset, the gate of every register with a reset is forced on for as long as that register's own reset is asserted, so the register takes its reset value at the same edge as in the frozen RTL. The compared registers have no reset. Their gates are forced on in the reset stage of their module, given in the table, so in reset they are loaded at every edge of the group clock as in the frozen RTL. Note that for a reset of seven cycles or fewer the group clock may not run in those stages, and the registers then keep their values as in the frozen RTL. Outside reset the comparison loads any of them whose input differs from it. In four-state simulation a compared register can hold X for a few cycles after a short power-up reset, because its enable compares against an X, while the frozen register is already known. No output depends on it, and the four-state reset check passes on the variant. The gates of the history packing registers, of ``write_data`` and of the commit records are not forced on, because those registers have no reset in the frozen RTL either. The commit records must not change while an acknowledge is on its way to hclk.

In scan shift, ``scan_en`` drives the test enable of every new gate as it does for the others, so every flip-flop is clocked at each shift edge and the chains are unchanged.

At a configuration commit, the record gate opens in the last cycle of the frame in which the commit is taken, whether the commit is applied or refused. The applied gate opens in the same cycle only when the commit is applied (``dsp_apply``), so a refused commit leaves the applied configuration and CONFIGURED untouched, as before. The power gate opens once in every 1,024 cycles, at the edge that completes a window (cycle n with n mod 1,024 = 2), and stays open throughout the power reset.
