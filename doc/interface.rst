Echo canceller interface
========================

This document gives what is seen at the block's ports and in its registers, fully enough to verify the block from. The function behind the ports (formats, replica, loops, timing to the cycle) is in the echo canceller specification.

Ports
-----

=================  ===  =====  =====  ========  ===============================================================
Port               Dir  Width  Edge   Clock     Description
=================  ===  =====  =====  ========  ===============================================================
``dsp_clk``        in   1      west             sample clock, 1.0 GHz, at the centre of the west edge
``dsp_rst_n``      in   1      west   dsp_clk   active-low reset of the dsp_clk domain, synchronous at the pin
``rx_valid``       in   1      west   dsp_clk   qualifies ``rx_data``
``rx_data``        in   160    west   dsp_clk   receive word: symbol k of polarization p at bits 20*(4p+k),
                                                I in the low 10 bits and Q in the high 10, two's complement
``tx_symbols``     in   16     west   dsp_clk   transmit symbols: symbol k of polarization p with its I sign at
                                                bit 2*(4p+k) and its Q sign at bit 2*(4p+k)+1, 1 means -1
``out_valid``      out  1      east   dsp_clk   ``rx_valid`` of the word leaving
``out_data``       out  160    east   dsp_clk   cancelled word, packed as ``rx_data``
``hclk``           in   1      south            register interface clock, 250 MHz
``hresetn``        in   1      south  hclk      active-low reset of the hclk domain, synchronous at the pin
``ahb_sel``        in   1      south  hclk      HSELx
``ahb_addr``       in   12     south  hclk      HADDR[11:0]
``ahb_trans``      in   2      south  hclk      HTRANS
``ahb_write``      in   1      south  hclk      HWRITE
``ahb_size``       in   3      south  hclk      HSIZE
``ahb_burst``      in   3      south  hclk      HBURST, not used
``ahb_prot``       in   4      south  hclk      HPROT, not used
``ahb_mastlock``   in   1      south  hclk      HMASTLOCK, not used
``ahb_ready``      in   1      south  hclk      HREADY
``ahb_wdata``      in   32     south  hclk      HWDATA
``ahb_rdata``      out  32     south  hclk      HRDATA
``ahb_readyout``   out  1      south  hclk      HREADYOUT
``ahb_resp``       out  1      south  hclk      HRESP
``scan_en``        in   1      south            scan enable, 0 in functional mode
``scan_in``        in   16     south            scan chain inputs
``scan_out``       out  16     south            scan chain outputs
=================  ===  =====  =====  ========  ===============================================================

Receive and transmit
--------------------

A receive word is taken in every cycle with ``dsp_rst_n`` high, and the word leaves four cycles later, whatever ``rx_valid`` holds. ``out_valid`` is ``rx_valid`` delayed by four cycles, and ``out_data`` is the cancelled word of the same cycle. Gaps in ``rx_valid`` do not stall the block: the transmit history and the replicas run on time, not on valid words, and only the adaptation skips invalid words. The bandwidth is one full subcarrier, four symbols per polarization in every cycle.

Transmit symbols are taken in every cycle with ``dsp_rst_n`` high. There is no transmit valid.

Register interface
------------------

The slave is an AHB-Lite slave with 32-bit data and a 12-bit byte address. It takes a transfer when ``ahb_sel``, ``ahb_ready`` and ``ahb_trans[1]`` are 1 (NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait OKAY response. Bursts are taken as a sequence of single transfers.

An OKAY response has no wait state. An ERROR response takes two cycles, as AHB-Lite requires: ``ahb_readyout`` low with ``ahb_resp`` high, then both high. A transfer gets ERROR, and a write then changes nothing, when

* ``ahb_size`` is not 2 (32 bits), or the address is not a multiple of 4,
* the address is not in the register map,
* it writes a read-only register,
* it writes a shadow register while a commit accepted since the last ``hresetn`` is pending (COMMIT_BUSY = 1 and
  COMMIT_TIMEOUT = 0 for that commit),
* it reads a snapshot register while SNAPSHOT_BUSY = 1, or COMMIT_FRAME while COMMIT_BUSY = 1,
* it writes COMMAND with a request that is refused (see COMMAND).

Write data is taken in the data phase, and the register changes at the end of it. The ERROR conditions are judged in the data phase, so each transfer sees the effect of the one before it. A read that directly follows a write to the same register returns the new value.

Register map
------------

Addresses are byte offsets. Group g has its registers at G = 0x200 x (g + 1), so group 0 starts at 0x200 and group 1 at 0x400. Reset values are those after ``hresetn``.

=========  =================  ======  ===========  ================================================
Address    Name               Access  Reset        Fields
=========  =================  ======  ===========  ================================================
0x000      ID                 RO      0x4543_0102  [31:16] 0x4543, [15:8] version 1, [7:0] T
0x004      STATUS             RO      see below    status bits
0x008      COMMAND            WO      0            [0] COMMIT, [1] SNAPSHOT, [2] CLEAR; reads 0
0x00C      CONTROL            RW      0            per group g, bits 8g+0 ENABLE, 8g+1 LMS_ENABLE,
                                                   8g+2 LOOP_ENABLE, 8g+3 TAP_CLEAR, 8g+4 TAP_LOAD
0x010      AMPLITUDE          RW      0x80         [8:0] decision amplitude A
0x014      COMMIT_FRAME       RO      0            [15:0] frame index of the last applied commit
0x018      SNAPSHOT_FRAME     RO      0            [15:0] frame index of the snapshot
G+0x000    DELAY              RW      0x20         [12:0] COARSE, [17:16] FINE
G+0x004    GAINS              RW      0x0010_080C  [3:0] STEP_SHIFT, [12:8] KP_SHIFT, [20:16] KI_SHIFT
G+0x010    PHASE              RO      0            [31:0] P of the snapshot
G+0x014    FREQUENCY          RO      0            [31:0] F of the snapshot
G+0x018    POWER              RO      0            [25:0] echo power of the snapshot
G+0x080    TAP_LOAD[i]        RW      0            [15:0] load value of tap word i, i = 0 .. 8T-1
G+0x100    TAP[i]             RO      0            [17:0] tap word i of the snapshot, sign-extended
=========  =================  ======  ===========  ================================================

Bits outside the fields are ignored on write and read 0.

Tap word i = 2 x ((2q + r) x T + k) + c holds the real part (c = 0) or the imaginary part (c = 1) of the tap from input polarization r to output polarization q with index k. With T = 2, i runs from 0 to 15.

CONTROL, AMPLITUDE, DELAY, GAINS and TAP_LOAD are the shadow registers. Reading one returns the value written, not the value that the dsp_clk domain applies. The snapshot registers (PHASE, FREQUENCY, POWER, TAP, SNAPSHOT_FRAME) return 0 while SNAPSHOT_VALID is 0. COMMIT_FRAME returns 0 while CONFIGURED is 0, and from an hclk reset until the next commit completes.

STATUS
~~~~~~

=====  ==================  ======  =============================================================
Bit    Name                Reset   Meaning
=====  ==================  ======  =============================================================
0      DSP_RESET           \-      the dsp_clk domain is in reset (synchronized)
1      CONFIGURED          \-      a commit was applied since the last dsp reset (synchronized)
2      COMMIT_BUSY         0 (1)   a commit handshake is in progress
3      COMMIT_TIMEOUT      0       sticky: a commit was not acknowledged in 1,024 hclk cycles
4      COMMIT_LATE         0       sticky: a timed-out commit was acknowledged later
5      BOUND_ERROR         0       sticky: a commit was refused because a coarse delay was
                                   out of bounds
6      DSP_REFUSED         0       sticky: the dsp_clk side refused a commit
7      SNAPSHOT_BUSY       0 (1)   a snapshot handshake is in progress
8      SNAPSHOT_VALID      0       the snapshot registers hold a completed snapshot
9      SNAPSHOT_TIMEOUT    0       sticky: a snapshot was not acknowledged in 1,024 hclk cycles
=====  ==================  ======  =============================================================

DSP_RESET and CONFIGURED follow the dsp_clk domain within three hclk cycles, so their values after ``hresetn`` are those of that domain. COMMIT_BUSY and SNAPSHOT_BUSY read 1 after ``hresetn`` (the value in brackets) while the acknowledge of a handshake that was in flight has not yet fallen. Writing COMMAND with CLEAR set clears the sticky bits 3 to 6 and 9.

COMMAND
~~~~~~~

A write of COMMAND starts what its bits ask for. If any request in the write is refused, the write gets ERROR and none of its bits acts.

* COMMIT is refused while DSP_RESET is 1, while COMMIT_BUSY is 1, and when an enabled group (ENABLE set in CONTROL) has a COARSE outside 32 to 8,176. The last case also sets BOUND_ERROR.
* SNAPSHOT is refused while DSP_RESET is 1 and while SNAPSHOT_BUSY is 1.
* CLEAR is never refused.

Transfers
---------

A commit and a snapshot each have their own four-phase handshake, so both can be in flight at once. Each request crosses into the dsp_clk domain through a synchronizer, and each acknowledge crosses back through another.

Commit. The write of COMMIT copies the shadow registers into the transfer register, sets COMMIT_BUSY and raises the request. The dsp_clk side applies the transfer register at the next frame boundary, records the frame index in COMMIT_FRAME, sets CONFIGURED and raises the acknowledge. When the hclk side sees the acknowledge, it lowers the request, and COMMIT_BUSY clears once the acknowledge has fallen again. If the dsp_clk side refuses the commit, it applies nothing and DSP_REFUSED is set when the acknowledge arrives. While dsp_clk runs and ``dsp_rst_n`` stays high, a commit or snapshot completes, and its BUSY bit reads 0, within 10 hclk cycles of the write.

Commit time-out. COMMIT_TIMEOUT is set at the 1,024th hclk edge after the one that ends the COMMIT write, unless the synchronized acknowledge has arrived by then, and the shadow registers then accept writes again. The request and the transfer register are left as they are until the handshake has completed and the acknowledge has fallen, and COMMIT_BUSY stays 1 until then, so a new COMMIT is refused. A late acknowledge sets COMMIT_LATE. This keeps a commit that the dsp_clk side has already seen from being overwritten while it is being applied.

Snapshot. The write of SNAPSHOT clears SNAPSHOT_VALID, sets SNAPSHOT_BUSY and raises the request. The dsp_clk side copies its state into the hold register at the next frame boundary and raises the acknowledge. SNAPSHOT_VALID is set when the acknowledge arrives, and SNAPSHOT_BUSY clears when it has fallen. SNAPSHOT_TIMEOUT is set at the 1,024th hclk edge after the one that ends the SNAPSHOT write, unless the synchronized acknowledge has arrived by then. The request is then left as for a commit.

Requests that meet
------------------

==============================================  ====================================================================
Case                                            Outcome
==============================================  ====================================================================
Commit and snapshot in flight together          Both complete. If both take effect at the same frame boundary, the
                                                snapshot shows the state before the commit.
COMMIT and SNAPSHOT in one write                Both start, unless either is refused, in which case neither does.
Shadow register write while a commit is         ERROR, the register keeps its value. After a time-out the write is
pending                                         accepted.
COMMIT while a commit is busy                   ERROR, also after a time-out until the handshake completes.
SNAPSHOT while a snapshot is busy               ERROR.
Read of a snapshot register during a snapshot   ERROR.
Access in the first cycle after ``hresetn``     Accepted and answered normally.
rises
Access during ``hresetn`` low                   Not accepted. ``ahb_readyout`` is 1, ``ahb_resp`` and ``ahb_rdata``
                                                are 0.
COMMIT or SNAPSHOT while DSP_RESET is 1         ERROR.
``hresetn`` during a commit in flight           The hclk side returns to idle. If the request had reached the dsp_clk
                                                side, the complete committed configuration is applied. Its
                                                acknowledge sets no STATUS bit. The next COMMIT is accepted once the
                                                acknowledge has fallen.
``hresetn`` during a snapshot in flight         The hclk side returns to idle. Its acknowledge sets no STATUS bit,
                                                and SNAPSHOT_VALID stays 0.
``dsp_rst_n`` during a commit in flight         The dsp_clk side drops its acknowledge. If the hclk side has already
                                                received it, the commit completes, and CONFIGURED and COMMIT_FRAME
                                                read 0, because the reset cleared the settings. Otherwise the commit
                                                is applied after the reset if the request is still raised, or times
                                                out.
``dsp_rst_n`` during a snapshot                 A snapshot whose acknowledge the hclk side has already received
                                                completes, and its copy stays intact in the hold register. Otherwise
                                                it is taken after the reset, a copy made before the reset included,
                                                or times out.
SRAM slot and a delay change in one frame       The new delay applies from the first cycle of the frame after the
                                                boundary. Words of earlier cycles keep the old delay. The group is
                                                inactive for the next 32 cycles, so no word mixes the two.
Receive word in the first cycle after           Taken: it is word 0.
``dsp_rst_n`` rises
Receive word or transmit symbol while           Ignored.
``dsp_rst_n`` is low
==============================================  ====================================================================
