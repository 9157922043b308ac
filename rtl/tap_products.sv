// Tap products of one group

module tap_products
  import echo_canceller_pkg::*;
(
  input  logic                                              clk,
  input  logic [TAP_WORDS-1:0][TAP_WIDTH-1:0]               taps,
  output logic [1:0][1:0][TAPS-1:0][FILTER_WIDTH-1:0]       difference,
  output logic [1:0][1:0][TAPS-1:0][FILTER_WIDTH-1:0]       total
);

  localparam int VALUE_WIDTH = TAP_WIDTH - TAP_FRACTION;

  logic [1:0][1:0][TAPS-1:0][FILTER_WIDTH-1:0] difference_next;
  logic [1:0][1:0][TAPS-1:0][FILTER_WIDTH-1:0] total_next;

  // Form hv_re - hv_im and hv_re + hv_im from the filter values
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < TAPS; k++) begin
          int word;
          logic signed [FILTER_WIDTH-1:0] value_re;
          logic signed [FILTER_WIDTH-1:0] value_im;
          word = 2 * ((2 * q + r) * TAPS + k);
          value_re = FILTER_WIDTH'(signed'(taps[word][TAP_WIDTH-1 -: VALUE_WIDTH]));
          value_im = FILTER_WIDTH'(signed'(taps[word + 1][TAP_WIDTH-1 -: VALUE_WIDTH]));
          difference_next[q][r][k] = value_re - value_im;
          total_next[q][r][k] = value_re + value_im;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    difference <= difference_next;
    total <= total_next;
  end

endmodule
