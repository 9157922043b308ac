// Configuration and snapshot transfers

module config_transfer
  import echo_canceller_pkg::*;
(
  // hclk side
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 scan_en,
  input  logic [1:0][4:0]      shadow_control,   // {tap_load, tap_clear, loop, lms, enable}
  input  logic [8:0]           shadow_amplitude,
  input  logic [1:0][14:0]     shadow_delay,     // {fine, coarse}
  input  logic [1:0][13:0]     shadow_gains,     // {ki, kp, step}
  input  logic [1:0][TAP_WORDS-1:0][TAP_LOAD_WIDTH-1:0] shadow_tap_load,
  input  logic                 commit_start,
  input  logic                 snapshot_start,
  output logic                 dsp_in_reset,
  output logic                 dsp_configured,
  output logic                 commit_busy,
  output logic                 commit_pending,
  output logic                 commit_timeout_event,
  output logic                 commit_late_event,
  output logic                 commit_refused_event,
  output logic [FRAME_WIDTH-1:0] commit_frame,
  output logic                 snapshot_busy,
  output logic                 snapshot_valid,
  output logic                 snapshot_timeout_event,
  output logic                 snapshot_stable,
  output group_state_t [1:0]   snapshot_state,
  output logic [FRAME_WIDTH-1:0] snapshot_frame,

  // dsp_clk side
  input  logic                 dsp_clk,
  input  logic                 dsp_reset_n,
  input  logic                 transfer_ready,
  input  logic                 frame_last,
  input  logic [FRAME_WIDTH-1:0] frame_index,
  input  group_state_t [1:0]   dsp_state,
  output group_config_t [1:0]  dsp_config,
  output logic [8:0]           dsp_amplitude,
  output logic                 dsp_apply,
  output logic [1:0]           dsp_restart,
  output logic [1:0]           dsp_tap_clear,
  output logic [1:0]           dsp_tap_load,
  output logic [1:0][TAP_WORDS-1:0][TAP_LOAD_WIDTH-1:0] dsp_tap_value
);

  localparam logic [9:0] TIMEOUT_LAST = 10'(TRANSFER_TIMEOUT - 1);

  // Transfer register
  logic                  transfer_clk;
  logic [1:0][4:0]       transfer_control;
  logic [8:0]            transfer_amplitude;
  logic [1:0][14:0]      transfer_delay;
  logic [1:0][13:0]      transfer_gains;
  logic [1:0][TAP_WORDS-1:0][TAP_LOAD_WIDTH-1:0] transfer_tap_load;

  // Commit handshake, hclk side
  logic                  commit_request;
  logic                  commit_held;
  logic                  commit_armed;
  logic                  commit_expired;
  logic [9:0]            commit_count;
  logic                  commit_acknowledge_sync;
  logic                  commit_arrival;
  logic                  commit_expiry;

  // Commit handshake, dsp_clk side
  logic                  commit_request_sync;
  logic                  commit_acknowledge;
  logic                  commit_take;
  logic [1:0]            coarse_in_bounds;
  logic                  transfer_in_bounds;
  logic                  commit_refused_record;
  logic [FRAME_WIDTH-1:0] commit_frame_record;
  logic                  configured;
  logic                  dsp_reset_n_sync;

  // Applied configuration
  logic [1:0][2:0]       applied_control;
  logic [8:0]            applied_amplitude;
  logic [1:0][14:0]      applied_delay;
  logic [1:0][13:0]      applied_gains;

  // Snapshot handshake, hclk side
  logic                  snapshot_request;
  logic                  snapshot_held;
  logic                  snapshot_held_next;
  logic                  snapshot_armed;
  logic                  snapshot_valid_next;
  logic                  snapshot_expired;
  logic [9:0]            snapshot_count;
  logic                  snapshot_acknowledge_sync;
  logic                  snapshot_arrival;
  logic                  snapshot_expiry;

  // Snapshot handshake, dsp_clk side
  logic                  snapshot_request_sync;
  logic                  snapshot_acknowledge;
  logic                  snapshot_take;
  logic                  hold_clk;
  group_state_t [1:0]    hold_state;
  logic [FRAME_WIDTH-1:0] hold_frame;

  // hclk side

  // Load the transfer register on an accepted COMMIT
  // The gate is not forced on in reset, because the transfer register must
  // survive an hclk reset with the values that were committed.
  clock_gate u_transfer_gate (
    .clk        (hclk),
    .enable     (commit_start),
    .test_enable(scan_en),
    .in_reset   (1'b0),
    .gated_clk  (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_control <= shadow_control;
    transfer_amplitude <= shadow_amplitude;
    transfer_delay <= shadow_delay;
    transfer_gains <= shadow_gains;
    transfer_tap_load <= shadow_tap_load;
  end

  // Bring the commit acknowledge to hclk
  // The acknowledge synchronizers have no reset, so that after an hclk reset
  // they still show a handshake that the dsp_clk side has not finished.
  synchronizer u_commit_acknowledge_sync (
    .clk     (hclk),
    .rst_n   (1'b1),
    .data_in (commit_acknowledge),
    .data_out(commit_acknowledge_sync)
  );

  // Count an acknowledge only after the synchronizer has shown it low during
  // this request. A request cut by an hclk reset can still be acknowledged a
  // few dsp_clk cycles later, and that acknowledge must not complete the next
  // request.
  assign commit_arrival = commit_request & commit_armed & commit_acknowledge_sync;
  assign commit_expiry = commit_request & !commit_arrival & !commit_expired & commit_count == TIMEOUT_LAST;

  // Run the commit request, busy flag and time-out
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      commit_request <= 1'b0;
      commit_held <= 1'b0;
      commit_armed <= 1'b0;
      commit_expired <= 1'b0;
      commit_count <= '0;
    end else begin
      if (commit_start) begin
        commit_request <= 1'b1;
      end else if (commit_arrival) begin
        commit_request <= 1'b0;
      end

      if (commit_start) begin
        commit_armed <= 1'b0;
      end else if (!commit_acknowledge_sync) begin
        commit_armed <= 1'b1;
      end

      if (commit_start) begin
        commit_held <= 1'b1;
      end else if (!commit_request && !commit_acknowledge_sync) begin
        commit_held <= 1'b0;
      end

      if (commit_start) begin
        commit_expired <= 1'b0;
      end else if (commit_expiry) begin
        commit_expired <= 1'b1;
      end

      if (commit_start) begin
        commit_count <= '0;
      end else if (commit_request && !commit_expired) begin
        commit_count <= commit_count + 10'd1;
      end
    end
  end

  // Record the frame of an applied commit
  // The record is qualified data: it is written on the dsp_clk side at the
  // edge that raises the acknowledge and is held until the next commit.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      commit_frame <= '0;
    end else if (commit_arrival && !commit_refused_record) begin
      commit_frame <= commit_frame_record;
    end
  end

  assign commit_busy = commit_held | commit_acknowledge_sync;
  assign commit_pending = commit_held & !commit_expired;
  assign commit_timeout_event = commit_expiry;
  assign commit_late_event = commit_arrival & commit_expired;
  assign commit_refused_event = commit_arrival & commit_refused_record;

  // Bring the snapshot acknowledge to hclk
  synchronizer u_snapshot_acknowledge_sync (
    .clk     (hclk),
    .rst_n   (1'b1),
    .data_in (snapshot_acknowledge),
    .data_out(snapshot_acknowledge_sync)
  );

  assign snapshot_arrival = snapshot_request & snapshot_armed & snapshot_acknowledge_sync;
  assign snapshot_expiry = snapshot_request & !snapshot_arrival & !snapshot_expired & snapshot_count == TIMEOUT_LAST;

  // Work out the snapshot state of the next cycle
  always_comb begin
    snapshot_held_next = snapshot_held;
    if (snapshot_start) begin
      snapshot_held_next = 1'b1;
    end else if (!snapshot_request && !snapshot_acknowledge_sync) begin
      snapshot_held_next = 1'b0;
    end

    snapshot_valid_next = snapshot_valid;
    if (snapshot_start) begin
      snapshot_valid_next = 1'b0;
    end else if (snapshot_arrival) begin
      snapshot_valid_next = 1'b1;
    end
  end

  // Run the snapshot request, busy and valid flags and time-out
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_request <= 1'b0;
      snapshot_held <= 1'b0;
      snapshot_armed <= 1'b0;
      snapshot_valid <= 1'b0;
      snapshot_expired <= 1'b0;
      snapshot_count <= '0;
    end else begin
      if (snapshot_start) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_arrival) begin
        snapshot_request <= 1'b0;
      end

      if (snapshot_start) begin
        snapshot_armed <= 1'b0;
      end else if (!snapshot_acknowledge_sync) begin
        snapshot_armed <= 1'b1;
      end

      snapshot_held <= snapshot_held_next;
      snapshot_valid <= snapshot_valid_next;

      if (snapshot_start) begin
        snapshot_expired <= 1'b0;
      end else if (snapshot_expiry) begin
        snapshot_expired <= 1'b1;
      end

      if (snapshot_start) begin
        snapshot_count <= '0;
      end else if (snapshot_request && !snapshot_expired) begin
        snapshot_count <= snapshot_count + 10'd1;
      end
    end
  end

  assign snapshot_busy = snapshot_held | snapshot_acknowledge_sync;
  assign snapshot_timeout_event = snapshot_expiry;

  // Qualify reads of the hold register for the next cycle
  // The hold register is written only between a request and its
  // acknowledge, so it is stable while a completed snapshot is not busy.
  assign snapshot_stable = snapshot_valid_next & !snapshot_held_next & !snapshot_acknowledge_sync;
  assign snapshot_state = hold_state;
  assign snapshot_frame = hold_frame;

  // Bring the dsp_clk status to hclk
  // These follow the dsp_clk domain through an hclk reset, so they have none.
  synchronizer u_dsp_reset_sync (
    .clk     (hclk),
    .rst_n   (1'b1),
    .data_in (dsp_reset_n),
    .data_out(dsp_reset_n_sync)
  );

  synchronizer u_configured_sync (
    .clk     (hclk),
    .rst_n   (1'b1),
    .data_in (configured),
    .data_out(dsp_configured)
  );

  assign dsp_in_reset = !dsp_reset_n_sync;

  // dsp_clk side

  // Bring the commit request to dsp_clk
  synchronizer u_commit_request_sync (
    .clk     (dsp_clk),
    .rst_n   (dsp_reset_n),
    .data_in (commit_request),
    .data_out(commit_request_sync)
  );

  // Check the coarse delays again before anything is applied
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      coarse_in_bounds[g] = transfer_delay[g][12:0] >= 13'(COARSE_MIN) && transfer_delay[g][12:0] <= 13'(COARSE_MAX);
    end
  end

  assign transfer_in_bounds = (coarse_in_bounds[0] | !transfer_control[0][0]) & (coarse_in_bounds[1] | !transfer_control[1][0]);

  // Take a commit in the last cycle of a frame
  assign commit_take = dsp_reset_n & transfer_ready & frame_last & commit_request_sync & !commit_acknowledge;
  assign dsp_apply = commit_take & transfer_in_bounds;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_reset_n) begin
      commit_acknowledge <= 1'b0;
    end else if (commit_take) begin
      commit_acknowledge <= 1'b1;
    end else if (!commit_request_sync) begin
      commit_acknowledge <= 1'b0;
    end
  end

  // Record the outcome for the hclk side
  // The record has no reset, so that a dsp reset cannot change it while the
  // acknowledge is still on its way to hclk.
  always_ff @(posedge dsp_clk) begin
    if (commit_take) begin
      commit_refused_record <= !transfer_in_bounds;
      commit_frame_record <= frame_index + 16'd1;
    end
  end

  // Apply the transfer register at the frame boundary
  always_ff @(posedge dsp_clk) begin
    if (!dsp_reset_n) begin
      configured <= 1'b0;
      applied_control <= '0;
      applied_amplitude <= 9'd128;
      applied_delay <= {2{2'd0, 13'd32}};
      applied_gains <= {2{5'd16, 5'd8, 4'd12}};
    end else if (dsp_apply) begin
      configured <= 1'b1;
      applied_amplitude <= transfer_amplitude;
      applied_delay <= transfer_delay;
      applied_gains <= transfer_gains;
      for (int g = 0; g < 2; g++) begin
        applied_control[g] <= transfer_control[g][2:0];
      end
    end
  end

  // Drive the applied configuration
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      dsp_config[g] = '0;
      dsp_config[g].enable = applied_control[g][0];
      dsp_config[g].lms_enable = applied_control[g][1];
      dsp_config[g].loop_enable = applied_control[g][2];
      dsp_config[g].coarse = applied_delay[g][12:0];
      dsp_config[g].fine = applied_delay[g][14:13];
      dsp_config[g].step_shift = applied_gains[g][3:0];
      dsp_config[g].kp_shift = applied_gains[g][8:4];
      dsp_config[g].ki_shift = applied_gains[g][13:9];
      dsp_config[g].amplitude = applied_amplitude;
    end
  end

  assign dsp_amplitude = applied_amplitude;

  // Flag the groups that restart, clear or load their taps
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      dsp_tap_clear[g] = dsp_apply & transfer_control[g][3];
      dsp_tap_load[g] = dsp_apply & transfer_control[g][4];
      dsp_restart[g] = dsp_apply & (transfer_control[g][0] != applied_control[g][0] || transfer_delay[g] != applied_delay[g] || transfer_control[g][3] || transfer_control[g][4]);
    end
  end

  assign dsp_tap_value = transfer_tap_load;

  // Bring the snapshot request to dsp_clk
  synchronizer u_snapshot_request_sync (
    .clk     (dsp_clk),
    .rst_n   (dsp_reset_n),
    .data_in (snapshot_request),
    .data_out(snapshot_request_sync)
  );

  assign snapshot_take = dsp_reset_n & transfer_ready & frame_last & snapshot_request_sync & !snapshot_acknowledge;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_reset_n) begin
      snapshot_acknowledge <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_acknowledge <= 1'b1;
    end else if (!snapshot_request_sync) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

  // Copy the state into the hold register
  // Like the transfer register, the hold register keeps its contents through
  // a reset, so its gate is not forced on in reset.
  clock_gate u_hold_gate (
    .clk        (dsp_clk),
    .enable     (snapshot_take),
    .test_enable(scan_en),
    .in_reset   (1'b0),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_state <= dsp_state;
    hold_frame <= frame_index + 16'd1;
  end

endmodule
