// Canceller and decision of one lane

module canceller
  import echo_canceller_pkg::*;
#(
  parameter int TOP_WIDTH = 6
) (
  input  logic                          clk,
  input  logic [1:0][SAMPLE_WIDTH-1:0]  sample,
  input  logic [1:0][REPLICA_WIDTH-1:0] replica_0,
  input  logic [1:0][REPLICA_WIDTH-1:0] replica_1,
  input  logic [1:0]                    active,
  input  logic [8:0]                    amplitude,
  input  logic [1:0][SAMPLE_WIDTH-1:0]  cancelled_held,
  output logic [1:0][SAMPLE_WIDTH-1:0]  cancelled,
  output logic [1:0][SAMPLE_WIDTH-1:0]  residual_next,
  output logic [1:0][TOP_WIDTH-1:0]     residual
);

  localparam int SUM_WIDTH = SAMPLE_WIDTH + 3;

  logic [1:0][SAMPLE_WIDTH-1:0] cancelled_next;

  function automatic logic [SAMPLE_WIDTH-1:0] saturate(input logic signed [SUM_WIDTH-1:0] value);
    logic signed [SUM_WIDTH-1:0] high;
    logic signed [SUM_WIDTH-1:0] low;
    high = SUM_WIDTH'((1 << (SAMPLE_WIDTH - 1)) - 1);
    low = -SUM_WIDTH'(1 << (SAMPLE_WIDTH - 1));
    if (value > high) begin
      return high[SAMPLE_WIDTH-1:0];
    end else if (value < low) begin
      return low[SAMPLE_WIDTH-1:0];
    end else begin
      return value[SAMPLE_WIDTH-1:0];
    end
  endfunction

  // Subtract the replicas of the active groups
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic signed [SUM_WIDTH-1:0] received;
      logic signed [SUM_WIDTH-1:0] echo_0;
      logic signed [SUM_WIDTH-1:0] echo_1;
      received = SUM_WIDTH'(signed'(sample[part]));
      echo_0 = active[0] ? SUM_WIDTH'(signed'(replica_0[part])) : '0;
      echo_1 = active[1] ? SUM_WIDTH'(signed'(replica_1[part])) : '0;
      cancelled_next[part] = saturate(received - echo_0 - echo_1);
    end
  end

  always_ff @(posedge clk) begin
    cancelled <= cancelled_next;
  end

  // Slice the sample held in the output port register and take the residual
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic signed [SUM_WIDTH-1:0] output_sample;
      logic signed [SUM_WIDTH-1:0] level;
      output_sample = SUM_WIDTH'(signed'(cancelled_held[part]));
      level = SUM_WIDTH'(amplitude);
      if (cancelled_held[part][SAMPLE_WIDTH-1]) begin
        residual_next[part] = saturate(output_sample + level);
      end else begin
        residual_next[part] = saturate(output_sample - level);
      end
    end
  end

  // Keep the top bits for the phase detector
  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      residual[part] <= residual_next[part][SAMPLE_WIDTH-1 -: TOP_WIDTH];
    end
  end

endmodule
