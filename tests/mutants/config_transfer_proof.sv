// Commit transfer against its mutant

module config_transfer_proof
  import echo_canceller_pkg::*;
(
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic [1:0][4:0]      shadow_control,
  input  logic [8:0]           shadow_amplitude,
  input  logic [1:0][14:0]     shadow_delay,
  input  logic [1:0][13:0]     shadow_gains,
  input  logic [1:0][TAP_WORDS-1:0][TAP_LOAD_WIDTH-1:0] shadow_tap_load,
  input  logic                 commit_start,
  input  logic                 snapshot_start,
  input  logic                 dsp_clk,
  input  logic                 dsp_reset_n,
  input  logic                 frame_last,
  input  logic [FRAME_WIDTH-1:0] frame_index,
  input  group_state_t [1:0]   dsp_state
);

  // Functional mode
  logic scan_en;
  assign scan_en = 1'b0;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                   dsp_in_reset;
    logic                   dsp_configured;
    logic                   commit_busy;
    logic                   commit_pending;
    logic                   commit_timeout_event;
    logic                   commit_late_event;
    logic                   commit_refused_event;
    logic [FRAME_WIDTH-1:0] commit_frame;
    logic                   snapshot_busy;
    logic                   snapshot_valid;
    logic                   snapshot_timeout_event;
    logic                   snapshot_stable;
    group_state_t [1:0]     snapshot_state;
    logic [FRAME_WIDTH-1:0] snapshot_frame;
    group_config_t [1:0]    dsp_config;
    logic [8:0]             dsp_amplitude;
    logic                   dsp_apply;
    logic [1:0]             dsp_restart;
    logic [1:0]             dsp_tap_clear;
    logic [1:0]             dsp_tap_load;
    logic [1:0][TAP_WORDS-1:0][TAP_LOAD_WIDTH-1:0] dsp_tap_value;

    if (copy == 0) begin : g_design
      config_transfer u_transfer (.*);
    end else begin : g_mutant
      config_transfer_mutant u_transfer (.*);
    end
  end

  always_comb begin
    // Take COMMIT only with every enabled group's coarse delay in bounds
    // The register file gives commit_start only when its own bound check on the same shadow values
    // passes, so this holds at the block's ports.
    for (int g = 0; g < 2; g++) begin
      if (commit_start && shadow_control[g][0]) begin
        assume (shadow_delay[g][12:0] >= 13'(COARSE_MIN) && shadow_delay[g][12:0] <= 13'(COARSE_MAX));
      end
    end

    // Compare every output
    assert ({g_copy[0].dsp_in_reset, g_copy[0].dsp_configured, g_copy[0].commit_busy, g_copy[0].commit_pending,
             g_copy[0].commit_timeout_event, g_copy[0].commit_late_event, g_copy[0].commit_refused_event,
             g_copy[0].commit_frame, g_copy[0].snapshot_busy, g_copy[0].snapshot_valid,
             g_copy[0].snapshot_timeout_event, g_copy[0].snapshot_stable, g_copy[0].snapshot_state,
             g_copy[0].snapshot_frame, g_copy[0].dsp_config, g_copy[0].dsp_amplitude, g_copy[0].dsp_apply,
             g_copy[0].dsp_restart, g_copy[0].dsp_tap_clear, g_copy[0].dsp_tap_load, g_copy[0].dsp_tap_value}
         == {g_copy[1].dsp_in_reset, g_copy[1].dsp_configured, g_copy[1].commit_busy, g_copy[1].commit_pending,
             g_copy[1].commit_timeout_event, g_copy[1].commit_late_event, g_copy[1].commit_refused_event,
             g_copy[1].commit_frame, g_copy[1].snapshot_busy, g_copy[1].snapshot_valid,
             g_copy[1].snapshot_timeout_event, g_copy[1].snapshot_stable, g_copy[1].snapshot_state,
             g_copy[1].snapshot_frame, g_copy[1].dsp_config, g_copy[1].dsp_amplitude, g_copy[1].dsp_apply,
             g_copy[1].dsp_restart, g_copy[1].dsp_tap_clear, g_copy[1].dsp_tap_load, g_copy[1].dsp_tap_value});
  end

endmodule
