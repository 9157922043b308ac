// Symbol alignment of one group

module alignment
  import echo_canceller_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                         clk,
  input  logic                         group_clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [1:0]                   slot,
  input  logic                         enable,
  input  logic [1:0]                   coarse_low,
  input  logic [1:0]                   fine,
  input  logic [63:0]                  newest,
  output logic [1:0][TAPS+2:0][1:0]    symbols
);

  // The window holds three history words. The newest is the read register in
  // the history memory, which takes a new word at the same edge that shifts
  // the two older ones here.
  localparam logic [1:0] LOAD_SLOT = 2'(GROUP + 2);
  localparam int WORD_SYMBOLS = 16;
  localparam int FIRST_SYMBOL = 9 - (TAPS - 1 - CENTRE_TAP);

  // The oldest word keeps only the symbols from FIRST_SYMBOL on, where the
  // smallest offset reads. The rows run on to the largest 5-bit offset, within
  // the newest word, although offsets above 27 never occur.
  localparam int LAST_SYMBOL = FIRST_SYMBOL + 31 + TAPS + 2;

  logic                                         window_clk;
  logic [63:0]                                  middle;
  logic [1:0][WORD_SYMBOLS-1:FIRST_SYMBOL][1:0] oldest;
  logic [1:0][LAST_SYMBOL:FIRST_SYMBOL][1:0]    row;
  logic [1:0]                                   position;
  logic [1:0]                                   phase;
  logic [2:0]                                   cycle_offset;
  logic [4:0]                                   offset;
  logic [1:0][TAPS+2:0][1:0]                    symbols_next;

  // Symbol z of a history word: cycle z / 4, position z mod 4
  function automatic logic [1:0] word_symbol(input logic [63:0] word, input int r, input int z);
    return word[16 * (z / 4) + 8 * r + 2 * (z % 4) +: 2];
  endfunction

  // Shift the window once per frame
  clock_gate u_window_gate (
    .clk        (clk),
    .enable     (enable && slot == LOAD_SLOT),
    .test_enable(scan_en),
    .in_reset   (!rst_n),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int z = FIRST_SYMBOL; z < WORD_SYMBOLS; z++) begin
        oldest[r][z] <= word_symbol(middle, r, z);
      end
    end
    middle <= newest;
  end

  // Sort the window into one row of symbols per polarization
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int z = FIRST_SYMBOL; z <= LAST_SYMBOL; z++) begin
        if (z < WORD_SYMBOLS) begin
          row[r][z] = oldest[r][z];
        end else if (z < 2 * WORD_SYMBOLS) begin
          row[r][z] = word_symbol(middle, r, z - WORD_SYMBOLS);
        end else begin
          row[r][z] = word_symbol(newest, r, z - 2 * WORD_SYMBOLS);
        end
      end
    end
  end

  // Find the first symbol that the four positions need
  // Within the window frame the wanted cycle moves on by one per cycle, and
  // the coarse delay sets where it starts. The fine delay steps back by symbols.
  // The symbols of word m stand in the register in cycle m - 1, where the
  // filters meet them with the tap products of the taps of cycle m - 2.
  assign position = slot - 2'(GROUP) + 2'd1;
  assign phase = coarse_low - 2'(GROUP) + 2'd1;
  assign cycle_offset = 3'(position) - 3'(phase) + 3'd3;
  assign offset = {cycle_offset, ~fine};

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < TAPS + 3; i++) begin
        symbols_next[r][i] = row[r][6'(FIRST_SYMBOL + i) + 6'(offset)];
      end
    end
  end

  always_ff @(posedge group_clk) begin
    symbols <= symbols_next;
  end

endmodule
