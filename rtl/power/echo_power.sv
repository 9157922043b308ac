// Echo power of one group

module echo_power
  import echo_canceller_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [9:0]                              cycle,
  input  logic [1:0][3:0][1:0][REPLICA_WIDTH-1:0] replica,
  input  logic                                    active,
  output logic [POWER_WIDTH-1:0]                  power
);

  localparam int TOP_WIDTH = REPLICA_WIDTH - 3;
  localparam int SQUARE_WIDTH = 2 * TOP_WIDTH - 1;

  // Word n is at the replica register in cycle n + 2 and is summed in cycle n + 3
  localparam logic [9:0] WINDOW_FIRST = 10'd3;
  localparam logic [9:0] WINDOW_LAST = 10'd2;

  logic [2:0]                   lane;
  logic [1:0][SQUARE_WIDTH-1:0] square_next;
  logic [1:0][SQUARE_WIDTH-1:0] square;
  logic [POWER_WIDTH-1:0]       sum;
  logic [POWER_WIDTH-1:0]       sum_next;
  logic                         power_clk;

  // Square the lane of this word, n mod 8
  assign lane = cycle[2:0] - 3'd2;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic signed [TOP_WIDTH-1:0] value;
      value = active ? replica[lane[2]][lane[1:0]][part][REPLICA_WIDTH-1 -: TOP_WIDTH] : '0;
      square_next[part] = SQUARE_WIDTH'(value * value);
    end
  end

  always_ff @(posedge clk) begin
    square <= square_next;
  end

  // Accumulate over the window
  assign sum_next = ((cycle == WINDOW_FIRST) ? '0 : sum) + POWER_WIDTH'(square[0]) + POWER_WIDTH'(square[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= sum_next;
    end
  end

  // Load the power register at the end of each window
  clock_gate u_power_gate (
    .clk        (clk),
    .enable     (cycle == WINDOW_LAST),
    .test_enable(scan_en),
    .in_reset   (!rst_n),
    .gated_clk  (power_clk)
  );

  always_ff @(posedge power_clk) begin
    if (!rst_n) begin
      power <= '0;
    end else begin
      power <= sum_next;
    end
  end

endmodule
