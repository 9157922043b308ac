// LMS tap update of one group

module lms_update
  import echo_canceller_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        group_clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic [1:0]                                  slot,
  input  logic [1:0][1:0][SAMPLE_WIDTH-1:0]           error,
  input  logic [3:0][PHASOR_WIDTH-1:0]                cosine,
  input  logic [3:0][PHASOR_WIDTH-1:0]                sine,
  input  logic [1:0][TAPS+2:0][1:0]                   symbols,
  input  logic                                        update_valid,
  input  logic                                        lms_enable,
  input  logic [3:0]                                  step_shift,
  input  logic                                        apply,
  input  logic                                        tap_clear,
  input  logic                                        tap_load,
  input  logic [TAP_WORDS-1:0][TAP_LOAD_WIDTH-1:0]    tap_value,
  output logic [TAP_WORDS-1:0][TAP_WIDTH-1:0]         taps
);

  // The symbols of word n are taken from the alignment in cycle n - 1 and held
  // until the update in cycle n + 7. Its phasor is taken in cycle n and held
  // until the derotation in cycle n + 5, where its residual arrives.
  localparam int SYMBOL_HOLD = 8;
  localparam int PHASOR_HOLD = 5;
  localparam int PARTIAL_WIDTH = 15;
  localparam int LOWER_WIDTH = PARTIAL_WIDTH - 4;
  localparam int GRADIENT_WIDTH = 12;
  localparam int STEP_WIDTH = GRADIENT_WIDTH + 8;
  localparam int SUM_WIDTH = TAP_WIDTH + 3;
  localparam int ROUNDING = 64;
  localparam int TOTAL_WIDTH = PARTIAL_WIDTH + 1;

  logic [SYMBOL_HOLD-1:0][1:0][TAPS-1:0][1:0]   symbol_hold;
  logic [1:0][TAPS-1:0][1:0]                    symbols_selected;
  logic [PHASOR_HOLD-1:0][1:0][PHASOR_WIDTH-1:0] phasor_hold;
  logic [1:0][PHASOR_WIDTH-1:0]                 phasor_selected;
  logic [1:0][1:0][PARTIAL_WIDTH-1:0]           upper_next;
  logic [1:0][1:0][PARTIAL_WIDTH-1:0]           lower_next;
  logic [1:0][1:0][PARTIAL_WIDTH-1:0]           upper;
  logic [1:0][1:0][LOWER_WIDTH-1:0]             lower;
  logic [1:0][3:0][GRADIENT_WIDTH-1:0]          gradient_next;
  logic [1:0][3:0][GRADIENT_WIDTH-1:0]          gradient;
  logic [1:0][3:0][STEP_WIDTH-1:0]              step;
  logic [TAP_WORDS-1:0][TAP_WIDTH-1:0]          taps_next;
  logic                                         tap_clk;
  logic [1:0]                                   position;
  logic [1:0]                                   phasor_position;

  function automatic logic [TAP_WIDTH-1:0] saturate(input logic signed [SUM_WIDTH-1:0] value);
    logic signed [SUM_WIDTH-1:0] high;
    logic signed [SUM_WIDTH-1:0] low;
    high = SUM_WIDTH'((1 << (TAP_WIDTH - 1)) - 1);
    low = -SUM_WIDTH'(1 << (TAP_WIDTH - 1));
    if (value > high) begin
      return high[TAP_WIDTH-1:0];
    end else if (value < low) begin
      return low[TAP_WIDTH-1:0];
    end else begin
      return value[TAP_WIDTH-1:0];
    end
  endfunction

  // Keep local copies of the word positions, one cycle ahead of the slot
  // The symbols that are taken in cycle k belong to a word with position
  // slot(k) + 1 = slot(k - 1) + 2, and the phasor to one with position
  // slot(k) = slot(k - 1) + 1.
  always_ff @(posedge clk) begin
    position <= slot + 2'd2;
    phasor_position <= slot + 2'd1;
  end

  // Take the symbols of the word's position, p = n mod 4, and hold them
  always_comb begin
    symbols_selected = '0;
    for (int p = 0; p < 4; p++) begin
      if (position == 2'(p)) begin
        for (int r = 0; r < 2; r++) begin
          for (int k = 0; k < TAPS; k++) begin
            symbols_selected[r][k] = symbols[r][p - k + TAPS - 1];
          end
        end
      end
    end
  end

  always_ff @(posedge group_clk) begin
    symbol_hold[0] <= symbols_selected;
    for (int s = 1; s < SYMBOL_HOLD; s++) begin
      symbol_hold[s] <= symbol_hold[s-1];
    end
  end

  // Take the phasor that rotated the word's replica, and hold it
  assign phasor_selected[0] = cosine[phasor_position];
  assign phasor_selected[1] = sine[phasor_position];

  // Shift each stage only when its input differs from it
  // The stages have no reset, and their gates are forced on in the group's
  // stage 7 reset.
  for (genvar s = 0; s < PHASOR_HOLD; s++) begin : g_phasor
    logic [1:0][PHASOR_WIDTH-1:0] stage_input;
    logic [1:0][PHASOR_WIDTH-1:0] stage_value;
    logic                         stage_clk;

    if (s == 0) begin : g_first
      assign stage_input = phasor_selected;
    end else begin : g_next
      assign stage_input = phasor_hold[s-1];
    end

    clock_gate u_stage_gate (
      .clk        (group_clk),
      .enable     (stage_input != stage_value),
      .test_enable(scan_en),
      .in_reset   (!rst_n),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_value <= stage_input;
    end

    assign phasor_hold[s] = stage_value;
  end

  // Derotate the residual, first on the nibbles of the phasor, with the
  // rounding constant in the lower one
  // The low four bits of the lower products fall below the rounding shift and
  // carry nothing into the bits above it, so they are not registered.
  always_comb begin
    logic signed [PARTIAL_WIDTH-1:0] cosine_upper;
    logic signed [PARTIAL_WIDTH-1:0] sine_upper;
    logic signed [PARTIAL_WIDTH-1:0] cosine_lower;
    logic signed [PARTIAL_WIDTH-1:0] sine_lower;
    cosine_upper = PARTIAL_WIDTH'(signed'(phasor_hold[PHASOR_HOLD-1][0][7:4]));
    sine_upper = PARTIAL_WIDTH'(signed'(phasor_hold[PHASOR_HOLD-1][1][7:4]));
    cosine_lower = PARTIAL_WIDTH'(phasor_hold[PHASOR_HOLD-1][0][3:0]);
    sine_lower = PARTIAL_WIDTH'(phasor_hold[PHASOR_HOLD-1][1][3:0]);
    for (int q = 0; q < 2; q++) begin
      logic signed [PARTIAL_WIDTH-1:0] error_re;
      logic signed [PARTIAL_WIDTH-1:0] error_im;
      error_re = PARTIAL_WIDTH'(signed'(error[q][0]));
      error_im = PARTIAL_WIDTH'(signed'(error[q][1]));
      upper_next[q][0] = error_re * cosine_upper + error_im * sine_upper;
      lower_next[q][0] = error_re * cosine_lower + error_im * sine_lower + PARTIAL_WIDTH'(ROUNDING);
      upper_next[q][1] = error_im * cosine_upper - error_re * sine_upper;
      lower_next[q][1] = error_im * cosine_lower - error_re * sine_lower + PARTIAL_WIDTH'(ROUNDING);
    end
  end

  always_ff @(posedge group_clk) begin
    upper <= upper_next;
    for (int q = 0; q < 2; q++) begin
      for (int part = 0; part < 2; part++) begin
        lower[q][part] <= lower_next[q][part][PARTIAL_WIDTH-1:4];
      end
    end
  end

  // Round the derotated residual and form the four gradient values
  // The gradient of a tap is one of +-(ed_re + ed_im) and +-(ed_re - ed_im),
  // negated here before the shift because the shift rounds down.
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      logic signed [TOTAL_WIDTH-1:0] total_re;
      logic signed [TOTAL_WIDTH-1:0] total_im;
      logic signed [GRADIENT_WIDTH-1:0] derotated_re;
      logic signed [GRADIENT_WIDTH-1:0] derotated_im;
      total_re = TOTAL_WIDTH'(signed'(upper[q][0])) + TOTAL_WIDTH'(signed'(lower[q][0]));
      total_im = TOTAL_WIDTH'(signed'(upper[q][1])) + TOTAL_WIDTH'(signed'(lower[q][1]));
      derotated_re = GRADIENT_WIDTH'(total_re >>> 3);
      derotated_im = GRADIENT_WIDTH'(total_im >>> 3);
      gradient_next[q][0] = derotated_re + derotated_im;
      gradient_next[q][1] = derotated_re - derotated_im;
      gradient_next[q][2] = -derotated_re - derotated_im;
      gradient_next[q][3] = derotated_im - derotated_re;
    end
  end

  always_ff @(posedge group_clk) begin
    gradient <= gradient_next;
  end

  // Scale by the step size
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int v = 0; v < 4; v++) begin
        logic signed [STEP_WIDTH-1:0] scaled;
        scaled = {gradient[q][v], 8'd0};
        step[q][v] = scaled >>> step_shift;
      end
    end
  end

  // Update every tap with the gradient that its symbol selects
  // The symbol bits (I, Q) = 00, 01, 10, 11 select s, d, -d, -s for the real
  // part and -d, s, -s, d for the imaginary part, with s = ed_re + ed_im and
  // d = ed_re - ed_im. The I bit is bit 0 of the symbol.
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < TAPS; k++) begin
          int word;
          logic [1:0] symbol;
          logic [STEP_WIDTH-1:0] step_re;
          logic [STEP_WIDTH-1:0] step_im;
          word = 2 * ((2 * q + r) * TAPS + k);
          symbol = symbol_hold[SYMBOL_HOLD-1][r][k];
          case (symbol)
            2'b00: begin
              step_re = step[q][0];
              step_im = step[q][3];
            end
            2'b10: begin
              step_re = step[q][1];
              step_im = step[q][0];
            end
            2'b01: begin
              step_re = step[q][3];
              step_im = step[q][2];
            end
            default: begin
              step_re = step[q][2];
              step_im = step[q][1];
            end
          endcase
          taps_next[word] = saturate(SUM_WIDTH'(signed'(taps[word])) + SUM_WIDTH'(signed'(step_re)));
          taps_next[word + 1] = saturate(SUM_WIDTH'(signed'(taps[word + 1])) + SUM_WIDTH'(signed'(step_im)));
        end
      end
    end
  end

  // Clock the taps only for an update, a clear or a load
  clock_gate u_tap_gate (
    .clk        (clk),
    .enable     ((update_valid & lms_enable) | (apply & (tap_clear | tap_load))),
    .test_enable(scan_en),
    .in_reset   (!rst_n),
    .gated_clk  (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (!rst_n) begin
      taps <= '0;
    end else if (apply && tap_clear) begin
      taps <= '0;
    end else if (apply && tap_load) begin
      for (int i = 0; i < TAP_WORDS; i++) begin
        taps[i] <= {tap_value[i], 2'b00};
      end
    end else begin
      taps <= taps_next;
    end
  end

endmodule
