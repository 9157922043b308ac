// Phase accumulator and phasor lookup of one group

module phase_nco
  import echo_canceller_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                active,
  input  logic [PHASE_WIDTH-1:0]              frequency,
  input  logic [PHASE_WIDTH-1:0]              proportional,
  output logic [PHASE_WIDTH-1:0]              phase_next,
  output logic [3:0][PHASOR_WIDTH-1:0]        cosine,
  output logic [3:0][PHASOR_WIDTH-1:0]        sine
);

  // Angles are split above bit 23, the lowest bit of the lookup index
  localparam int LOW_WIDTH = PHASE_WIDTH - 9;

  logic [PHASE_WIDTH-1:0]  phase;
  logic [3:0][8:0]         upper_next;
  logic [3:1][1:0]         carry_next;
  logic [3:0][8:0]         upper;
  logic [8:0]              first_upper;
  logic [3:1][8:0]         offset_upper;
  logic [3:1][1:0]         carry;
  logic [3:0][8:0]         index;
  logic [3:0][PHASOR_WIDTH-1:0] cosine_next;
  logic [3:0][PHASOR_WIDTH-1:0] sine_next;
  logic                    first_clk;
  logic                    offset_clk;
  logic                    phasor_clk;

  // Quarter wave, round(127 sin(pi (2j + 1) / 512))
  function automatic logic [6:0] quarter_wave(input logic [6:0] j);
    logic [6:0] value;
    case (j)
      7'd0: value = 7'd1;
      7'd1: value = 7'd2;
      7'd2: value = 7'd4;
      7'd3: value = 7'd5;
      7'd4: value = 7'd7;
      7'd5: value = 7'd9;
      7'd6: value = 7'd10;
      7'd7: value = 7'd12;
      7'd8: value = 7'd13;
      7'd9: value = 7'd15;
      7'd10: value = 7'd16;
      7'd11: value = 7'd18;
      7'd12: value = 7'd19;
      7'd13: value = 7'd21;
      7'd14: value = 7'd22;
      7'd15: value = 7'd24;
      7'd16: value = 7'd26;
      7'd17: value = 7'd27;
      7'd18: value = 7'd29;
      7'd19: value = 7'd30;
      7'd20: value = 7'd32;
      7'd21: value = 7'd33;
      7'd22: value = 7'd35;
      7'd23: value = 7'd36;
      7'd24: value = 7'd38;
      7'd25: value = 7'd39;
      7'd26: value = 7'd41;
      7'd27: value = 7'd42;
      7'd28: value = 7'd44;
      7'd29: value = 7'd45;
      7'd30: value = 7'd46;
      7'd31: value = 7'd48;
      7'd32: value = 7'd49;
      7'd33: value = 7'd51;
      7'd34: value = 7'd52;
      7'd35: value = 7'd54;
      7'd36: value = 7'd55;
      7'd37: value = 7'd56;
      7'd38: value = 7'd58;
      7'd39: value = 7'd59;
      7'd40: value = 7'd61;
      7'd41: value = 7'd62;
      7'd42: value = 7'd63;
      7'd43: value = 7'd65;
      7'd44: value = 7'd66;
      7'd45: value = 7'd67;
      7'd46: value = 7'd69;
      7'd47: value = 7'd70;
      7'd48: value = 7'd71;
      7'd49: value = 7'd72;
      7'd50: value = 7'd74;
      7'd51: value = 7'd75;
      7'd52: value = 7'd76;
      7'd53: value = 7'd78;
      7'd54: value = 7'd79;
      7'd55: value = 7'd80;
      7'd56: value = 7'd81;
      7'd57: value = 7'd82;
      7'd58: value = 7'd84;
      7'd59: value = 7'd85;
      7'd60: value = 7'd86;
      7'd61: value = 7'd87;
      7'd62: value = 7'd88;
      7'd63: value = 7'd89;
      7'd64: value = 7'd90;
      7'd65: value = 7'd91;
      7'd66: value = 7'd93;
      7'd67: value = 7'd94;
      7'd68: value = 7'd95;
      7'd69: value = 7'd96;
      7'd70: value = 7'd97;
      7'd71: value = 7'd98;
      7'd72: value = 7'd99;
      7'd73: value = 7'd100;
      7'd74: value = 7'd101;
      7'd75: value = 7'd102;
      7'd76: value = 7'd102;
      7'd77: value = 7'd103;
      7'd78: value = 7'd104;
      7'd79: value = 7'd105;
      7'd80: value = 7'd106;
      7'd81: value = 7'd107;
      7'd82: value = 7'd108;
      7'd83: value = 7'd109;
      7'd84: value = 7'd109;
      7'd85: value = 7'd110;
      7'd86: value = 7'd111;
      7'd87: value = 7'd112;
      7'd88: value = 7'd112;
      7'd89: value = 7'd113;
      7'd90: value = 7'd114;
      7'd91: value = 7'd114;
      7'd92: value = 7'd115;
      7'd93: value = 7'd116;
      7'd94: value = 7'd116;
      7'd95: value = 7'd117;
      7'd96: value = 7'd118;
      7'd97: value = 7'd118;
      7'd98: value = 7'd119;
      7'd99: value = 7'd119;
      7'd100: value = 7'd120;
      7'd101: value = 7'd120;
      7'd102: value = 7'd121;
      7'd103: value = 7'd121;
      7'd104: value = 7'd122;
      7'd105: value = 7'd122;
      7'd106: value = 7'd123;
      7'd107: value = 7'd123;
      7'd108: value = 7'd123;
      7'd109: value = 7'd124;
      7'd110: value = 7'd124;
      7'd111: value = 7'd124;
      7'd112: value = 7'd125;
      7'd113: value = 7'd125;
      7'd114: value = 7'd125;
      7'd115: value = 7'd126;
      7'd116: value = 7'd126;
      7'd117: value = 7'd126;
      7'd118: value = 7'd126;
      7'd119: value = 7'd126;
      7'd120: value = 7'd126;
      7'd121: value = 7'd127;
      7'd122: value = 7'd127;
      7'd123: value = 7'd127;
      7'd124: value = 7'd127;
      7'd125: value = 7'd127;
      7'd126: value = 7'd127;
      7'd127: value = 7'd127;
    endcase
    return value;
  endfunction

  // Advance the phase and form the four position angles
  // Position p needs P + p F, taken as P_prev + prop + (4 + p) F. The angles
  // of positions 1 to 3 are added in two parts: the upper nine bits without
  // the carry from below, and the carry out of the lower 23 bits, which the
  // lookup adds in the next cycle.
  always_comb begin
    logic [PHASE_WIDTH-1:0] times_4;
    logic [PHASE_WIDTH-1:0] times_8;
    logic [PHASE_WIDTH-1:0] times_2;
    logic [PHASE_WIDTH-1:0] inverted;
    // Only the carries out of the low sums are used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LOW_WIDTH+1:0]   low_1;
    logic [LOW_WIDTH+1:0]   low_2;
    logic [LOW_WIDTH+1:0]   low_3;
    /* verilator lint_on UNUSEDSIGNAL */
    times_2 = frequency << 1;
    times_4 = frequency << 2;
    times_8 = frequency << 3;
    inverted = ~frequency;
    phase_next = active ? phase + proportional + times_4 : '0;
    low_1 = (LOW_WIDTH + 2)'(phase[LOW_WIDTH-1:0]) + (LOW_WIDTH + 2)'(proportional[LOW_WIDTH-1:0])
          + (LOW_WIDTH + 2)'(times_4[LOW_WIDTH-1:0]) + (LOW_WIDTH + 2)'(frequency[LOW_WIDTH-1:0]);
    low_2 = (LOW_WIDTH + 2)'(phase[LOW_WIDTH-1:0]) + (LOW_WIDTH + 2)'(proportional[LOW_WIDTH-1:0])
          + (LOW_WIDTH + 2)'(times_4[LOW_WIDTH-1:0]) + (LOW_WIDTH + 2)'(times_2[LOW_WIDTH-1:0]);
    low_3 = (LOW_WIDTH + 2)'(phase[LOW_WIDTH-1:0]) + (LOW_WIDTH + 2)'(proportional[LOW_WIDTH-1:0])
          + (LOW_WIDTH + 2)'(times_8[LOW_WIDTH-1:0]) + (LOW_WIDTH + 2)'(inverted[LOW_WIDTH-1:0])
          + (LOW_WIDTH + 2)'(1);
    upper_next[0] = phase_next[PHASE_WIDTH-1:LOW_WIDTH];
    upper_next[1] = phase[PHASE_WIDTH-1:LOW_WIDTH] + proportional[PHASE_WIDTH-1:LOW_WIDTH]
                  + times_4[PHASE_WIDTH-1:LOW_WIDTH] + frequency[PHASE_WIDTH-1:LOW_WIDTH];
    upper_next[2] = phase[PHASE_WIDTH-1:LOW_WIDTH] + proportional[PHASE_WIDTH-1:LOW_WIDTH]
                  + times_4[PHASE_WIDTH-1:LOW_WIDTH] + times_2[PHASE_WIDTH-1:LOW_WIDTH];
    upper_next[3] = phase[PHASE_WIDTH-1:LOW_WIDTH] + proportional[PHASE_WIDTH-1:LOW_WIDTH]
                  + times_8[PHASE_WIDTH-1:LOW_WIDTH] + inverted[PHASE_WIDTH-1:LOW_WIDTH];
    carry_next[1] = low_1[LOW_WIDTH+1:LOW_WIDTH];
    carry_next[2] = low_2[LOW_WIDTH+1:LOW_WIDTH];
    carry_next[3] = low_3[LOW_WIDTH+1:LOW_WIDTH];
    if (!active) begin
      for (int p = 1; p < 4; p++) begin
        upper_next[p] = '0;
        carry_next[p] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  // Clock the angle registers only when they change
  // Position 0 has its own gate because its angle moves far less often than
  // the split angles of positions 1 to 3. These registers have no reset, and
  // their gates are forced on in the group's stage 9 reset.
  clock_gate u_first_gate (
    .clk        (clk),
    .enable     (upper_next[0] != first_upper),
    .test_enable(scan_en),
    .in_reset   (!rst_n),
    .gated_clk  (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_upper <= upper_next[0];
  end

  clock_gate u_offset_gate (
    .clk        (clk),
    .enable     ({upper_next[3:1], carry_next} != {offset_upper, carry}),
    .test_enable(scan_en),
    .in_reset   (!rst_n),
    .gated_clk  (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset_upper <= upper_next[3:1];
    carry <= carry_next;
  end

  assign upper = {offset_upper, first_upper};

  // Complete the lookup index
  always_comb begin
    index[0] = upper[0];
    for (int p = 1; p < 4; p++) begin
      index[p] = upper[p] + 9'(carry[p]);
    end
  end

  // Look up cosine and sine
  // sin(u) takes Q[j] or Q[127 - j] by u[7] and the sign from u[8];
  // cos(u) = sin(u + 128) swaps the two entries.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [6:0] entry;
      logic [6:0] mirror;
      logic [6:0] sine_magnitude;
      logic [6:0] cosine_magnitude;
      logic       sine_negative;
      logic       cosine_negative;
      entry = quarter_wave(index[p][6:0]);
      mirror = quarter_wave(~index[p][6:0]);
      sine_magnitude = index[p][7] ? mirror : entry;
      cosine_magnitude = index[p][7] ? entry : mirror;
      sine_negative = index[p][8];
      cosine_negative = index[p][8] ^ index[p][7];
      sine_next[p] = sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
      cosine_next[p] = cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
    end
  end

  // Clock the phasors only when one of them changes
  clock_gate u_phasor_gate (
    .clk        (clk),
    .enable     ({cosine_next, sine_next} != {cosine, sine}),
    .test_enable(scan_en),
    .in_reset   (!rst_n),
    .gated_clk  (phasor_clk)
  );

  always_ff @(posedge phasor_clk) begin
    cosine <= cosine_next;
    sine <= sine_next;
  end

endmodule
