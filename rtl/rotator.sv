// Replica rotator of one lane

module rotator
  import echo_canceller_pkg::*;
(
  input  logic                          clk,
  input  logic [1:0][FILTER_WIDTH-1:0]  filter,
  input  logic [PHASOR_WIDTH-1:0]       cosine,
  input  logic [PHASOR_WIDTH-1:0]       sine,
  output logic [1:0][REPLICA_WIDTH-1:0] replica
);

  // The multiply is split over two cycles on the upper and lower nibble of
  // the phasor: x * C = 16 * x * C[7:4] (signed) + x * C[3:0] (unsigned).
  // The low four bits of the lower product fall below the rounding shift and
  // carry nothing into the bits above it, so they are not registered.
  localparam int PARTIAL_WIDTH = 16;
  localparam int LOWER_WIDTH = PARTIAL_WIDTH - 4;
  localparam int SUM_WIDTH = PARTIAL_WIDTH + 1;
  localparam int SHIFTED_WIDTH = SUM_WIDTH - 3;
  localparam int ROUNDING = 64;

  logic [1:0][PARTIAL_WIDTH-1:0] upper_next;
  logic [1:0][PARTIAL_WIDTH-1:0] lower_next;
  logic [1:0][PARTIAL_WIDTH-1:0] upper;
  logic [1:0][LOWER_WIDTH-1:0]   lower;
  logic [1:0][REPLICA_WIDTH-1:0] replica_next;

  function automatic logic [REPLICA_WIDTH-1:0] saturate(input logic signed [SHIFTED_WIDTH-1:0] value);
    logic signed [SHIFTED_WIDTH-1:0] high;
    logic signed [SHIFTED_WIDTH-1:0] low;
    high = SHIFTED_WIDTH'((1 << (REPLICA_WIDTH - 1)) - 1);
    low = -SHIFTED_WIDTH'(1 << (REPLICA_WIDTH - 1));
    if (value > high) begin
      return high[REPLICA_WIDTH-1:0];
    end else if (value < low) begin
      return low[REPLICA_WIDTH-1:0];
    end else begin
      return value[REPLICA_WIDTH-1:0];
    end
  endfunction

  // Form the nibble products, with the rounding constant in the lower one
  always_comb begin
    logic signed [PARTIAL_WIDTH-1:0] filter_re;
    logic signed [PARTIAL_WIDTH-1:0] filter_im;
    logic signed [PARTIAL_WIDTH-1:0] cosine_upper;
    logic signed [PARTIAL_WIDTH-1:0] sine_upper;
    logic signed [PARTIAL_WIDTH-1:0] cosine_lower;
    logic signed [PARTIAL_WIDTH-1:0] sine_lower;
    filter_re = PARTIAL_WIDTH'(signed'(filter[0]));
    filter_im = PARTIAL_WIDTH'(signed'(filter[1]));
    cosine_upper = PARTIAL_WIDTH'(signed'(cosine[7:4]));
    sine_upper = PARTIAL_WIDTH'(signed'(sine[7:4]));
    cosine_lower = PARTIAL_WIDTH'(cosine[3:0]);
    sine_lower = PARTIAL_WIDTH'(sine[3:0]);
    upper_next[0] = filter_re * cosine_upper - filter_im * sine_upper;
    lower_next[0] = filter_re * cosine_lower - filter_im * sine_lower + PARTIAL_WIDTH'(ROUNDING);
    upper_next[1] = filter_re * sine_upper + filter_im * cosine_upper;
    lower_next[1] = filter_re * sine_lower + filter_im * cosine_lower + PARTIAL_WIDTH'(ROUNDING);
  end

  always_ff @(posedge clk) begin
    upper <= upper_next;
    for (int part = 0; part < 2; part++) begin
      lower[part] <= lower_next[part][PARTIAL_WIDTH-1:4];
    end
  end

  // Combine, round and saturate
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic signed [SUM_WIDTH-1:0] total;
      total = SUM_WIDTH'(signed'(upper[part])) + SUM_WIDTH'(signed'(lower[part]));
      replica_next[part] = saturate(SHIFTED_WIDTH'(total >>> 3));
    end
  end

  always_ff @(posedge clk) begin
    replica <= replica_next;
  end

endmodule
