// Tap products of one group

module tap_products
  import echo_canceller_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              scan_en,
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

  // Clock each pair of products only when its filter values change
  // The registers have no reset. Their gates are forced on in the group's
  // stage 8 reset, one stage after the taps, so the products of the cleared
  // taps are loaded before the reset ends.
  for (genvar q = 0; q < 2; q++) begin : g_polarization
    for (genvar r = 0; r < 2; r++) begin : g_input
      for (genvar k = 0; k < TAPS; k++) begin : g_tap
        logic                    product_clk;
        logic [FILTER_WIDTH-1:0] difference_held;
        logic [FILTER_WIDTH-1:0] total_held;

        clock_gate u_product_gate (
          .clk        (clk),
          .enable     ({difference_next[q][r][k], total_next[q][r][k]} != {difference_held, total_held}),
          .test_enable(scan_en),
          .in_reset   (!rst_n),
          .gated_clk  (product_clk)
        );

        always_ff @(posedge product_clk) begin
          difference_held <= difference_next[q][r][k];
          total_held <= total_next[q][r][k];
        end

        assign difference[q][r][k] = difference_held;
        assign total[q][r][k] = total_held;
      end
    end
  end

endmodule
