// Commit time-out counter against its mutant

module commit_count_proof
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

  logic       counting;
  logic [9:0] count;
  logic [9:0] mutant_count;

  config_transfer_proof u_proof (.*);

  assign counting = u_proof.g_copy[0].g_design.u_transfer.commit_request
                  & !u_proof.g_copy[0].g_design.u_transfer.commit_expired;
  assign count = u_proof.g_copy[0].g_design.u_transfer.commit_count;
  assign mutant_count = u_proof.g_copy[1].g_mutant.u_transfer.commit_count;

  // Relate the two counters while they count
  // The mutant's register holds the count with bit 2 inverted on odd counts. This lemma is proved
  // together with the outputs; without it the induction would have to run through all 1,024 counts.
  always_comb begin
    assert (!counting || mutant_count == (count ^ {7'd0, count[0], 2'd0}));
  end

endmodule
