// Subcarrier echo canceller

module echo_canceller
  import echo_canceller_pkg::*;
(
  // Sample clock and reset
  input  logic         dsp_clk,
  input  logic         dsp_rst_n,

  // Receive words
  input  logic         rx_valid,
  input  logic [159:0] rx_data,

  // Transmit symbols
  input  logic [15:0]  tx_symbols,

  // Cancelled words
  output logic         out_valid,
  output logic [159:0] out_data,

  // Register interface
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [2:0]   ahb_burst,
  input  logic [3:0]   ahb_prot,
  input  logic         ahb_mastlock,
  input  logic         ahb_ready,
  input  logic [31:0]  ahb_wdata,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_readyout,
  output logic         ahb_resp,

  // Scan
  input  logic                   scan_en,
  // The chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Reset stages: stage k is the reset pin delayed by k cycles, stage 1 being
  // the port register
  localparam int RESET_STAGES = 9;

  // Top bits of the residual and the replica that the phase detector takes
  localparam int TOP_WIDTH = 6;

  // Port registers
  logic                                    rx_valid_port;
  logic [1:0][3:0][1:0][SAMPLE_WIDTH-1:0]  rx_data_port;
  logic [15:0]                             tx_port;
  logic                                    reset_port;

  // Reset distribution
  logic [RESET_STAGES-1:2]                 reset_chain;
  logic                                    receive_reset_2;
  logic                                    receive_reset_3;
  logic [1:0][RESET_STAGES:2]              group_reset;
  logic                                    power_reset;

  // Cycle counting
  logic [FRAME_WIDTH+1:0]                  cycle_count;
  logic [13:0]                             cycles_since_reset;
  logic [1:0]                              slot;
  logic [FRAME_WIDTH-1:0]                  frame_index;
  logic                                    frame_last;
  logic                                    transfer_ready;

  // Receive path
  logic [1:0][3:0][1:0][SAMPLE_WIDTH-1:0]  transit;
  logic                                    transit_valid;
  logic [1:0][3:0][1:0][SAMPLE_WIDTH-1:0]  cancelled;
  logic                                    cancelled_valid;
  logic [1:0][3:0][1:0][SAMPLE_WIDTH-1:0]  residual_next;
  logic [1:0][3:0][1:0][TOP_WIDTH-1:0]     residual;
  logic [1:0][1:0][SAMPLE_WIDTH-1:0]       lms_error;
  logic [1:0][3:0][1:0][SAMPLE_WIDTH-1:0]  out_word;

  // Configuration and state
  group_config_t [1:0]                     dsp_config;
  group_state_t [1:0]                      dsp_state;
  logic [8:0]                              dsp_amplitude;
  logic                                    dsp_apply;
  logic [1:0]                              dsp_restart;
  logic [1:0]                              dsp_tap_clear;
  logic [1:0]                              dsp_tap_load;
  logic [1:0][TAP_WORDS-1:0][TAP_LOAD_WIDTH-1:0] dsp_tap_value;

  // Groups
  logic [1:0][9:1]                         active;
  logic [1:0][8:2]                         estimate;
  logic [1:0]                              group_clk;
  logic [1:0][63:0]                        newest;
  logic [1:0][1:0][TAPS+2:0][1:0]          symbols;
  logic [1:0][TAP_WORDS-1:0][TAP_WIDTH-1:0] taps;
  logic [1:0][1:0][1:0][TAPS-1:0][FILTER_WIDTH-1:0] difference;
  logic [1:0][1:0][1:0][TAPS-1:0][FILTER_WIDTH-1:0] total;
  logic [1:0][1:0][3:0][1:0][FILTER_WIDTH-1:0] filter;
  logic [1:0][3:0][PHASOR_WIDTH-1:0]       cosine;
  logic [1:0][3:0][PHASOR_WIDTH-1:0]       sine;
  logic [1:0][1:0][3:0][1:0][REPLICA_WIDTH-1:0] replica;
  logic [1:0][PHASE_WIDTH-1:0]             frequency;
  logic [1:0][PHASE_WIDTH-1:0]             proportional;
  logic [1:0][PHASE_WIDTH-1:0]             frequency_next;
  logic [1:0][PHASE_WIDTH-1:0]             phase_next;
  logic [1:0][POWER_WIDTH-1:0]             power;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Register the ports
  always_ff @(posedge dsp_clk) begin
    rx_valid_port <= rx_valid;
    rx_data_port <= rx_data;
    tx_port <= tx_symbols;
    reset_port <= dsp_rst_n;
  end

  // Pipeline the reset
  // Each register is reset by the stage that matches the word it holds, so
  // the words taken before the reset pin fell leave normally. The chain feeds
  // one leaf register per unit and stage.
  always_ff @(posedge dsp_clk) begin
    reset_chain[2] <= reset_port;
    for (int k = 3; k < RESET_STAGES; k++) begin
      reset_chain[k] <= reset_chain[k-1];
    end
  end

  always_ff @(posedge dsp_clk) begin
    receive_reset_2 <= reset_port;
    receive_reset_3 <= reset_chain[2];
    power_reset <= reset_chain[2];
  end

  for (genvar g = 0; g < 2; g++) begin : g_group_reset
    always_ff @(posedge dsp_clk) begin
      group_reset[g][2] <= reset_port;
      for (int k = 3; k <= RESET_STAGES; k++) begin
        group_reset[g][k] <= reset_chain[k-1];
      end
    end
  end

  // Count cycles and frames
  // Cycle 0 is the first cycle with the pin high, and the registered reset is
  // still low in it. The counters are therefore loaded with 1, and read n in
  // cycle n from cycle 1 on.
  always_ff @(posedge dsp_clk) begin
    if (!reset_port) begin
      cycle_count <= (FRAME_WIDTH + 2)'(1);
    end else begin
      cycle_count <= cycle_count + (FRAME_WIDTH + 2)'(1);
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (!reset_port) begin
      cycles_since_reset <= 14'd1;
    end else if (cycles_since_reset != '1) begin
      cycles_since_reset <= cycles_since_reset + 14'd1;
    end
  end

  assign slot = cycle_count[1:0];
  assign frame_index = cycle_count[FRAME_WIDTH+1:2];
  assign frame_last = slot == 2'd3;

  // Hold transfers off after a dsp reset
  // No commit or snapshot is taken before cycle 16. By then every reset stage
  // has been released, and an acknowledge that the reset cut short has either
  // completed its handshake at hclk or left the synchronizer there, so the
  // hclk side can no longer take a record or the hold register from before
  // the reset while it is written again. The wait covers two hclk periods at
  // 250 MHz and the delays that the constraints allow between the clocks.
  assign transfer_ready = |cycles_since_reset[13:4];

  // Carry the receive word to its lane rows
  always_ff @(posedge dsp_clk) begin
    transit <= rx_data_port;
  end

  always_ff @(posedge dsp_clk) begin
    if (!reset_port) begin
      transit_valid <= 1'b0;
    end else begin
      transit_valid <= rx_valid_port;
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (!receive_reset_2) begin
      cancelled_valid <= 1'b0;
    end else begin
      cancelled_valid <= transit_valid;
    end
  end

  // Cancel and decide per lane
  for (genvar q = 0; q < 2; q++) begin : g_polarization
    for (genvar p = 0; p < 4; p++) begin : g_position
      canceller #(
        .TOP_WIDTH(TOP_WIDTH)
      ) u_canceller (
        .clk           (dsp_clk),
        .sample        (transit[q][p]),
        .replica_0     (replica[0][q][p]),
        .replica_1     (replica[1][q][p]),
        .active        ({active[1][2], active[0][2]}),
        .amplitude     (dsp_amplitude),
        .cancelled_held(out_word[q][p]),
        .cancelled     (cancelled[q][p]),
        .residual_next (residual_next[q][p]),
        .residual      (residual[q][p])
      );
    end
  end

  // Take the residual at each word's LMS position, p = n mod 4, for both groups
  always_ff @(posedge dsp_clk) begin
    for (int q = 0; q < 2; q++) begin
      lms_error[q] <= residual_next[q][slot];
    end
  end

  // Output port register
  // It also holds the sample that the cancellers slice in stage 4.
  always_ff @(posedge dsp_clk) begin
    if (!receive_reset_3) begin
      out_valid <= 1'b0;
      out_word <= '0;
    end else begin
      out_valid <= cancelled_valid;
      out_word <= cancelled;
    end
  end

  assign out_data = out_word;

  // Transmit history
  history_memory u_history (
    .clk               (dsp_clk),
    .rst_n             (reset_port),
    .scan_en           (scan_en),
    .slot              (slot),
    .frame             (frame_index[10:0]),
    .cycles_since_reset(cycles_since_reset),
    .tx_symbols        (tx_port),
    .enable            ({dsp_config[1].enable, dsp_config[0].enable}),
    .coarse            ({dsp_config[1].coarse, dsp_config[0].coarse}),
    .newest            (newest)
  );

  // Reflection groups
  for (genvar g = 0; g < 2; g++) begin : g_group

    group_activity u_activity (
      .clk               (dsp_clk),
      .stage_rst_n       ({group_reset[g][8:2], reset_port, reset_port}),
      .enable            (dsp_config[g].enable),
      .coarse            (dsp_config[g].coarse),
      .cycles_since_reset(cycles_since_reset),
      .restart           (dsp_restart[g]),
      .rx_valid          (rx_valid_port),
      .active            (active[g]),
      .estimate          (estimate[g])
    );

    // Gate the group's datapath while the group is disabled
    // The gate stays open while a word that was active is still in flight,
    // because its replica and phase are formed after the disabling commit.
    // It is forced on from the first to the last reset stage of the group, so
    // every register under it sees its own reset.
    clock_gate u_group_gate (
      .clk        (dsp_clk),
      .enable     (dsp_config[g].enable | (|active[g])),
      .test_enable(scan_en),
      .in_reset   (!(reset_port & group_reset[g][RESET_STAGES])),
      .gated_clk  (group_clk[g])
    );

    alignment #(
      .GROUP(g)
    ) u_alignment (
      .clk       (dsp_clk),
      .group_clk (group_clk[g]),
      .rst_n     (reset_port),
      .scan_en   (scan_en),
      .slot      (slot),
      .enable    (dsp_config[g].enable),
      .coarse_low(dsp_config[g].coarse[1:0]),
      .fine      (dsp_config[g].fine),
      .newest    (newest[g]),
      .symbols   (symbols[g])
    );

    lms_update u_lms (
      .clk         (dsp_clk),
      .group_clk   (group_clk[g]),
      .rst_n       (group_reset[g][7]),
      .scan_en     (scan_en),
      .slot        (slot),
      .error       (lms_error),
      .cosine      (cosine[g]),
      .sine        (sine[g]),
      .symbols     (symbols[g]),
      .update_valid(estimate[g][7]),
      .lms_enable  (dsp_config[g].lms_enable),
      .step_shift  (dsp_config[g].step_shift),
      .apply       (dsp_apply),
      .tap_clear   (dsp_tap_clear[g]),
      .tap_load    (dsp_tap_load[g]),
      .tap_value   (dsp_tap_value[g]),
      .taps        (taps[g])
    );

    tap_products u_tap_products (
      .clk       (group_clk[g]),
      .taps      (taps[g]),
      .difference(difference[g]),
      .total     (total[g])
    );

    for (genvar q = 0; q < 2; q++) begin : g_polarization
      for (genvar p = 0; p < 4; p++) begin : g_position
        replica_filter #(
          .POSITION(p)
        ) u_filter (
          .clk       (group_clk[g]),
          .difference(difference[g][q]),
          .total     (total[g][q]),
          .symbols   (symbols[g]),
          .filter    (filter[g][q][p])
        );

        rotator u_rotator (
          .clk    (group_clk[g]),
          .filter (filter[g][q][p]),
          .cosine (cosine[g][p]),
          .sine   (sine[g][p]),
          .replica(replica[g][q][p])
        );
      end
    end

    phase_loop #(
      .TOP_WIDTH(TOP_WIDTH)
    ) u_phase_loop (
      .clk           (group_clk[g]),
      .rst_n         (group_reset[g][8]),
      .residual      (residual),
      .replica       (replica[g]),
      .detector_valid(estimate[g][8]),
      .active        (active[g][8]),
      .loop_enable   (dsp_config[g].loop_enable),
      .kp_shift      (dsp_config[g].kp_shift),
      .ki_shift      (dsp_config[g].ki_shift),
      .frequency     (frequency[g]),
      .proportional  (proportional[g]),
      .frequency_next(frequency_next[g])
    );

    phase_nco u_nco (
      .clk         (group_clk[g]),
      .rst_n       (group_reset[g][9]),
      .active      (active[g][9]),
      .frequency   (frequency[g]),
      .proportional(proportional[g]),
      .phase_next  (phase_next[g]),
      .cosine      (cosine[g]),
      .sine        (sine[g])
    );

    echo_power u_power (
      .clk    (dsp_clk),
      .rst_n  (power_reset),
      .cycle  (cycle_count[9:0]),
      .replica(replica[g]),
      .active (active[g][2]),
      .power  (power[g])
    );

    // State for a snapshot: the taps of this cycle, P_{c-9} and F_{c-8} as
    // they are formed in this cycle, and the power register
    assign dsp_state[g].taps = taps[g];
    assign dsp_state[g].phase = phase_next[g];
    assign dsp_state[g].frequency = frequency_next[g];
    assign dsp_state[g].power = power[g];
  end

  // Register file and transfers
  control_registers u_control (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_mastlock (ahb_mastlock),
    .ahb_ready    (ahb_ready),
    .ahb_wdata    (ahb_wdata),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .scan_en      (scan_en),
    .dsp_clk      (dsp_clk),
    .dsp_reset_n  (reset_port),
    .transfer_ready(transfer_ready),
    .frame_last   (frame_last),
    .frame_index  (frame_index),
    .dsp_state    (dsp_state),
    .dsp_config   (dsp_config),
    .dsp_amplitude(dsp_amplitude),
    .dsp_apply    (dsp_apply),
    .dsp_restart  (dsp_restart),
    .dsp_tap_clear(dsp_tap_clear),
    .dsp_tap_load (dsp_tap_load),
    .dsp_tap_value(dsp_tap_value)
  );

endmodule
