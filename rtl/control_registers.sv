// Register file

module control_registers
  import echo_canceller_pkg::*;
(
  // hclk domain
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  // An AHB-Lite slave without protection or locking has no use for these
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_burst,
  input  logic [3:0]   ahb_prot,
  input  logic         ahb_mastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_ready,
  // No register holds bits 31 to 21 of a write
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  ahb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  ahb_rdata,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  input  logic         scan_en,

  // dsp_clk domain
  input  logic         dsp_clk,
  input  logic         dsp_reset_n,
  input  logic         transfer_ready,
  input  logic         frame_last,
  input  logic [15:0]  frame_index,
  input  group_state_t [1:0] dsp_state,
  output group_config_t [1:0] dsp_config,
  output logic [8:0]   dsp_amplitude,
  output logic         dsp_apply,
  output logic [1:0]   dsp_restart,
  output logic [1:0]   dsp_tap_clear,
  output logic [1:0]   dsp_tap_load,
  output logic [1:0][TAP_WORDS-1:0][TAP_LOAD_WIDTH-1:0] dsp_tap_value
);

  // Register map, word offsets within a page
  localparam logic [6:0] ID_WORD = 7'h00;
  localparam logic [6:0] STATUS_WORD = 7'h01;
  localparam logic [6:0] COMMAND_WORD = 7'h02;
  localparam logic [6:0] CONTROL_WORD = 7'h03;
  localparam logic [6:0] AMPLITUDE_WORD = 7'h04;
  localparam logic [6:0] COMMIT_FRAME_WORD = 7'h05;
  localparam logic [6:0] SNAPSHOT_FRAME_WORD = 7'h06;
  localparam logic [6:0] DELAY_WORD = 7'h00;
  localparam logic [6:0] GAINS_WORD = 7'h01;
  localparam logic [6:0] PHASE_WORD = 7'h04;
  localparam logic [6:0] FREQUENCY_WORD = 7'h05;
  localparam logic [6:0] POWER_WORD = 7'h06;
  localparam int TAP_LOAD_WORD = 32;
  localparam int TAP_WORD = 64;

  localparam logic [31:0] ID_VALUE = {16'h4543, 8'd1, 8'(TAPS)};

  // Bus side
  logic        address_phase;
  logic        access;
  logic        access_write;
  logic [11:2] access_address;
  logic        access_refused;
  logic        in_reset;

  // Data phase decode
  logic [2:0]  page;
  logic [6:0]  word;
  logic        global_page;
  logic        group_page;
  logic        group;
  logic        hit_id;
  logic        hit_status;
  logic        hit_command;
  logic        hit_control;
  logic        hit_amplitude;
  logic        hit_commit_frame;
  logic        hit_snapshot_frame;
  logic        hit_delay;
  logic        hit_gains;
  logic        hit_phase;
  logic        hit_frequency;
  logic        hit_power;
  logic [TAP_WORDS-1:0] hit_tap_load;
  logic [TAP_WORDS-1:0] hit_tap;
  logic        hit_snapshot;
  logic        hit_shadow;
  logic        hit_read_only;
  logic        mapped;

  // Writes
  logic        shadow_write;
  logic        control_write;
  logic        amplitude_write;
  logic [1:0]  delay_write;
  logic [1:0]  gains_write;
  logic [1:0][TAP_WORDS-1:0] tap_load_write;

  // Commands
  logic        command_write;
  logic        commit_refused;
  logic        snapshot_refused;
  logic        command_refused;
  logic        commit_start;
  logic        snapshot_start;
  logic        status_clear;
  logic        bound_error_event;
  logic [1:0]  coarse_out_of_bounds;

  // Shadow registers
  logic             control_clk;
  logic             amplitude_clk;
  logic [1:0][4:0]  control_value;
  logic [8:0]       amplitude_value;
  logic [1:0][14:0] delay_value;
  logic [1:0][13:0] gains_value;
  logic [1:0][TAP_WORDS-1:0][TAP_LOAD_WIDTH-1:0] tap_load_value;

  // Status
  logic        dsp_in_reset;
  logic        dsp_configured;
  logic        commit_busy;
  logic        commit_pending;
  logic        commit_timeout_event;
  logic        commit_late_event;
  logic        commit_refused_event;
  logic [FRAME_WIDTH-1:0] commit_frame;
  logic        snapshot_busy;
  logic        snapshot_valid;
  logic        snapshot_timeout_event;
  logic        commit_timeout;
  logic        commit_late;
  logic        bound_error;
  logic        dsp_refused;
  logic        snapshot_timeout;
  logic [31:0] status;

  // Snapshot read-out
  logic        snapshot_stable;
  group_state_t [1:0] snapshot_state;
  logic [FRAME_WIDTH-1:0] snapshot_frame;
  logic [2:0]  next_page;
  logic [6:0]  next_word;
  logic        next_group;
  logic        next_snapshot_hit;
  logic [31:0] next_snapshot_data;
  logic [31:0] snapshot_read;
  logic [31:0] read_data;

  assign in_reset = !hresetn;

  // Bus slave
  ahb_slave u_ahb_slave (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_sel          (ahb_sel),
    .ahb_addr         (ahb_addr),
    .ahb_trans        (ahb_trans),
    .ahb_write        (ahb_write),
    .ahb_size         (ahb_size),
    .ahb_ready        (ahb_ready),
    .ahb_readyout     (ahb_readyout),
    .ahb_resp         (ahb_resp),
    .address_phase    (address_phase),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_refused   (access_refused)
  );

  // Decode the data phase address
  assign page = access_address[11:9];
  assign word = access_address[8:2];
  assign global_page = page == 3'd0;
  assign group_page = page == 3'd1 || page == 3'd2;
  assign group = page[1];

  assign hit_id = global_page && word == ID_WORD;
  assign hit_status = global_page && word == STATUS_WORD;
  assign hit_command = global_page && word == COMMAND_WORD;
  assign hit_control = global_page && word == CONTROL_WORD;
  assign hit_amplitude = global_page && word == AMPLITUDE_WORD;
  assign hit_commit_frame = global_page && word == COMMIT_FRAME_WORD;
  assign hit_snapshot_frame = global_page && word == SNAPSHOT_FRAME_WORD;
  assign hit_delay = group_page && word == DELAY_WORD;
  assign hit_gains = group_page && word == GAINS_WORD;
  assign hit_phase = group_page && word == PHASE_WORD;
  assign hit_frequency = group_page && word == FREQUENCY_WORD;
  assign hit_power = group_page && word == POWER_WORD;

  always_comb begin
    for (int i = 0; i < TAP_WORDS; i++) begin
      hit_tap_load[i] = group_page && word == 7'(TAP_LOAD_WORD + i);
      hit_tap[i] = group_page && word == 7'(TAP_WORD + i);
    end
  end

  assign hit_snapshot = hit_snapshot_frame | hit_phase | hit_frequency | hit_power | (|hit_tap);
  assign hit_shadow = hit_control | hit_amplitude | hit_delay | hit_gains | (|hit_tap_load);
  assign hit_read_only = hit_id | hit_status | hit_commit_frame | hit_snapshot;
  assign mapped = hit_read_only | hit_shadow | hit_command;

  // Check the COMMAND requests
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      coarse_out_of_bounds[g] = control_value[g][0] && (delay_value[g][12:0] < 13'(COARSE_MIN) || delay_value[g][12:0] > 13'(COARSE_MAX));
    end
  end

  assign command_write = access & access_write & hit_command;
  assign commit_refused = dsp_in_reset | commit_busy | (|coarse_out_of_bounds);
  assign snapshot_refused = dsp_in_reset | snapshot_busy;
  assign command_refused = (ahb_wdata[0] & commit_refused) | (ahb_wdata[1] & snapshot_refused);
  assign commit_start = command_write & ahb_wdata[0] & !command_refused;
  assign snapshot_start = command_write & ahb_wdata[1] & !command_refused;
  assign status_clear = command_write & ahb_wdata[2] & !command_refused;
  assign bound_error_event = command_write & ahb_wdata[0] & (|coarse_out_of_bounds);

  // Refuse the access with an ERROR response
  always_comb begin
    access_refused = 1'b0;
    if (access) begin
      if (!mapped) begin
        access_refused = 1'b1;
      end else if (access_write) begin
        access_refused = hit_read_only | (hit_shadow & commit_pending) | (hit_command & command_refused);
      end else begin
        access_refused = (hit_snapshot & snapshot_busy) | (hit_commit_frame & commit_busy);
      end
    end
  end

  // Write the shadow registers
  assign shadow_write = access & access_write & !commit_pending;
  assign control_write = shadow_write & hit_control;
  assign amplitude_write = shadow_write & hit_amplitude;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      delay_write[g] = shadow_write & hit_delay & (group == g[0]);
      gains_write[g] = shadow_write & hit_gains & (group == g[0]);
      for (int i = 0; i < TAP_WORDS; i++) begin
        tap_load_write[g][i] = shadow_write & hit_tap_load[i] & (group == g[0]);
      end
    end
  end

  // Clock each shadow register only when it is written
  clock_gate u_control_gate (
    .clk        (hclk),
    .enable     (control_write),
    .test_enable(scan_en),
    .in_reset   (in_reset),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!hresetn) begin
      control_value <= '0;
    end else begin
      control_value <= {ahb_wdata[12:8], ahb_wdata[4:0]};
    end
  end

  clock_gate u_amplitude_gate (
    .clk        (hclk),
    .enable     (amplitude_write),
    .test_enable(scan_en),
    .in_reset   (in_reset),
    .gated_clk  (amplitude_clk)
  );

  always_ff @(posedge amplitude_clk) begin
    if (!hresetn) begin
      amplitude_value <= 9'h080;
    end else begin
      amplitude_value <= ahb_wdata[8:0];
    end
  end

  for (genvar g = 0; g < 2; g++) begin : gen_group
    logic        delay_clk;
    logic        gains_clk;
    logic [14:0] delay;
    logic [13:0] gains;

    clock_gate u_delay_gate (
      .clk        (hclk),
      .enable     (delay_write[g]),
      .test_enable(scan_en),
      .in_reset   (in_reset),
      .gated_clk  (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      if (!hresetn) begin
        delay <= {2'd0, 13'd32};
      end else begin
        delay <= {ahb_wdata[17:16], ahb_wdata[12:0]};
      end
    end

    clock_gate u_gains_gate (
      .clk        (hclk),
      .enable     (gains_write[g]),
      .test_enable(scan_en),
      .in_reset   (in_reset),
      .gated_clk  (gains_clk)
    );

    always_ff @(posedge gains_clk) begin
      if (!hresetn) begin
        gains <= {5'd16, 5'd8, 4'd12};
      end else begin
        gains <= {ahb_wdata[20:16], ahb_wdata[12:8], ahb_wdata[3:0]};
      end
    end

    assign delay_value[g] = delay;
    assign gains_value[g] = gains;

    for (genvar i = 0; i < TAP_WORDS; i++) begin : gen_tap_load
      logic                      tap_load_clk;
      logic [TAP_LOAD_WIDTH-1:0] tap_load;

      clock_gate u_tap_load_gate (
        .clk        (hclk),
        .enable     (tap_load_write[g][i]),
        .test_enable(scan_en),
        .in_reset   (in_reset),
        .gated_clk  (tap_load_clk)
      );

      always_ff @(posedge tap_load_clk) begin
        if (!hresetn) begin
          tap_load <= '0;
        end else begin
          tap_load <= ahb_wdata[TAP_LOAD_WIDTH-1:0];
        end
      end

      assign tap_load_value[g][i] = tap_load;
    end
  end

  // Transfers to and from the dsp_clk domain
  config_transfer u_config_transfer (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .scan_en               (scan_en),
    .shadow_control        (control_value),
    .shadow_amplitude      (amplitude_value),
    .shadow_delay          (delay_value),
    .shadow_gains          (gains_value),
    .shadow_tap_load       (tap_load_value),
    .commit_start          (commit_start),
    .snapshot_start        (snapshot_start),
    .dsp_in_reset          (dsp_in_reset),
    .dsp_configured        (dsp_configured),
    .commit_busy           (commit_busy),
    .commit_pending        (commit_pending),
    .commit_timeout_event  (commit_timeout_event),
    .commit_late_event     (commit_late_event),
    .commit_refused_event  (commit_refused_event),
    .commit_frame          (commit_frame),
    .snapshot_busy         (snapshot_busy),
    .snapshot_valid        (snapshot_valid),
    .snapshot_timeout_event(snapshot_timeout_event),
    .snapshot_stable       (snapshot_stable),
    .snapshot_state        (snapshot_state),
    .snapshot_frame        (snapshot_frame),
    .dsp_clk               (dsp_clk),
    .dsp_reset_n           (dsp_reset_n),
    .transfer_ready        (transfer_ready),
    .frame_last            (frame_last),
    .frame_index           (frame_index),
    .dsp_state             (dsp_state),
    .dsp_config            (dsp_config),
    .dsp_amplitude         (dsp_amplitude),
    .dsp_apply             (dsp_apply),
    .dsp_restart           (dsp_restart),
    .dsp_tap_clear         (dsp_tap_clear),
    .dsp_tap_load          (dsp_tap_load),
    .dsp_tap_value         (dsp_tap_value)
  );

  // Keep the sticky status bits until CLEAR
  // An event in the same cycle as CLEAR wins, so that it is not lost.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      commit_timeout <= 1'b0;
      commit_late <= 1'b0;
      bound_error <= 1'b0;
      dsp_refused <= 1'b0;
      snapshot_timeout <= 1'b0;
    end else begin
      commit_timeout <= commit_timeout_event | (commit_timeout & !status_clear);
      commit_late <= commit_late_event | (commit_late & !status_clear);
      bound_error <= bound_error_event | (bound_error & !status_clear);
      dsp_refused <= commit_refused_event | (dsp_refused & !status_clear);
      snapshot_timeout <= snapshot_timeout_event | (snapshot_timeout & !status_clear);
    end
  end

  assign status = {22'd0, snapshot_timeout, snapshot_valid, snapshot_busy, dsp_refused, bound_error, commit_late, commit_timeout, commit_busy, dsp_configured, dsp_in_reset};

  // Select the snapshot word in the address phase
  assign next_page = ahb_addr[11:9];
  assign next_word = ahb_addr[8:2];
  assign next_group = next_page[1];

  always_comb begin
    next_snapshot_hit = 1'b0;
    next_snapshot_data = '0;
    if (next_page == 3'd0 && next_word == SNAPSHOT_FRAME_WORD) begin
      next_snapshot_hit = 1'b1;
      next_snapshot_data = {16'd0, snapshot_frame};
    end
    if (next_page == 3'd1 || next_page == 3'd2) begin
      if (next_word == PHASE_WORD) begin
        next_snapshot_hit = 1'b1;
        next_snapshot_data = snapshot_state[next_group].phase;
      end
      if (next_word == FREQUENCY_WORD) begin
        next_snapshot_hit = 1'b1;
        next_snapshot_data = snapshot_state[next_group].frequency;
      end
      if (next_word == POWER_WORD) begin
        next_snapshot_hit = 1'b1;
        next_snapshot_data = {6'd0, snapshot_state[next_group].power};
      end
      for (int i = 0; i < TAP_WORDS; i++) begin
        if (next_word == 7'(TAP_WORD + i)) begin
          next_snapshot_hit = 1'b1;
          next_snapshot_data = {{(32 - TAP_WIDTH){snapshot_state[next_group].taps[i][TAP_WIDTH-1]}}, snapshot_state[next_group].taps[i]};
        end
      end
    end
  end

  // Capture the hold register only while the snapshot handshake keeps it stable
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_read <= '0;
    end else if (address_phase && !ahb_write && next_snapshot_hit) begin
      snapshot_read <= snapshot_stable ? next_snapshot_data : '0;
    end
  end

  // Read multiplexer
  always_comb begin
    read_data = '0;
    read_data = read_data | ({32{hit_id}} & ID_VALUE);
    read_data = read_data | ({32{hit_status}} & status);
    read_data = read_data | ({32{hit_control}} & {19'd0, control_value[1], 3'd0, control_value[0]});
    read_data = read_data | ({32{hit_amplitude}} & {23'd0, amplitude_value});
    read_data = read_data | ({32{hit_commit_frame && dsp_configured}} & {16'd0, commit_frame});
    read_data = read_data | ({32{hit_delay}} & {14'd0, delay_value[group][14:13], 3'd0, delay_value[group][12:0]});
    read_data = read_data | ({32{hit_gains}} & {11'd0, gains_value[group][13:9], 3'd0, gains_value[group][8:4], 4'd0, gains_value[group][3:0]});
    for (int i = 0; i < TAP_WORDS; i++) begin
      read_data = read_data | ({32{hit_tap_load[i]}} & {16'd0, tap_load_value[group][i]});
    end
    read_data = read_data | ({32{hit_snapshot}} & snapshot_read);
  end

  assign ahb_rdata = (access && !access_write) ? read_data : '0;

endmodule
