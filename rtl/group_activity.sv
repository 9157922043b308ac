// Group activity and restart

module group_activity
  import echo_canceller_pkg::*;
(
  input  logic        clk,
  input  logic [9:1]  stage_rst_n,
  input  logic        enable,
  input  logic [12:0] coarse,
  input  logic [13:0] cycles_since_reset,
  input  logic        restart,
  input  logic        rx_valid,
  output logic [9:1]  active,
  output logic [8:2]  estimate
);

  logic [5:0]  restart_count;
  logic        refilled;
  logic [13:0] history_needed;
  logic        history_filled;
  logic        active_now;
  logic        estimate_first;

  // Count the cycles since the last restart, up to the refill time
  always_ff @(posedge clk) begin
    if (!stage_rst_n[1]) begin
      restart_count <= '0;
    end else if (restart) begin
      restart_count <= '0;
    end else if (!refilled) begin
      restart_count <= restart_count + 6'd1;
    end
  end

  assign refilled = restart_count == 6'(REFILL_CYCLES);

  // Check that the history holds the words this delay reaches back to
  assign history_needed = 14'(coarse) + 14'(HISTORY_MARGIN);
  assign history_filled = cycles_since_reset >= history_needed;

  assign active_now = enable & refilled & history_filled;

  // Carry the activity of each word along with it
  // Stage 1 is cleared by the registered reset pin, so the first word after
  // a reset is inactive even when the reset lasted a single cycle.
  always_ff @(posedge clk) begin
    if (!stage_rst_n[1]) begin
      active[1] <= 1'b0;
    end else begin
      active[1] <= active_now;
    end
  end

  for (genvar s = 2; s <= 9; s++) begin : g_active
    always_ff @(posedge clk) begin
      if (!stage_rst_n[s]) begin
        active[s] <= 1'b0;
      end else begin
        active[s] <= active[s-1];
      end
    end
  end

  // Carry the estimator qualifier, and drop the words in flight at a restart
  always_ff @(posedge clk) begin
    if (!stage_rst_n[1]) begin
      estimate_first <= 1'b0;
    end else if (restart) begin
      estimate_first <= 1'b0;
    end else begin
      estimate_first <= active_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!stage_rst_n[2]) begin
      estimate[2] <= 1'b0;
    end else if (restart) begin
      estimate[2] <= 1'b0;
    end else begin
      estimate[2] <= estimate_first & rx_valid;
    end
  end

  for (genvar s = 3; s <= 8; s++) begin : g_estimate
    always_ff @(posedge clk) begin
      if (!stage_rst_n[s]) begin
        estimate[s] <= 1'b0;
      end else if (restart) begin
        estimate[s] <= 1'b0;
      end else begin
        estimate[s] <= estimate[s-1];
      end
    end
  end

endmodule
