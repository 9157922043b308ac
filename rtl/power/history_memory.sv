// Transmit history

module history_memory
  import echo_canceller_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [1:0]                   slot,
  input  logic [10:0]                  frame,
  input  logic [13:0]                  cycles_since_reset,
  input  logic [15:0]                  tx_symbols,
  input  logic [1:0]                   enable,
  input  logic [1:0][12:0]             coarse,
  output logic [1:0][63:0]             newest
);

  localparam int MACROS = 8;
  localparam int WORD_INDEX_WIDTH = 11;

  // The first word after a reset is complete in the write data register
  // from cycle 5 and is written in cycle 8.
  localparam logic [13:0] FIRST_WRITE = 14'd7;

  logic [2:0][15:0]                    packed_cycles;
  logic [63:0]                         write_data;
  logic                                write_data_clk;
  logic [WORD_INDEX_WIDTH-1:0]         word;
  logic                                access;
  logic                                write;
  logic [MACROS-1:0]                   chip_enable;
  logic                                write_enable;
  logic [7:0]                          address;
  logic [MACROS-1:0]                   read_select;
  logic [MACROS-1:0][63:0]             read_data;
  logic [63:0]                         selected;
  logic [1:0][WORD_INDEX_WIDTH-1:0]    lag;

  // Pack four cycles of symbols into one word
  // These registers have no reset, so their gates are not forced on in reset
  for (genvar j = 0; j < 3; j++) begin : g_packed
    logic        packed_clk;
    logic [15:0] packed_word;

    clock_gate u_packed_gate (
      .clk        (clk),
      .enable     (slot == 2'(j + 1)),
      .test_enable(scan_en),
      .in_reset   (1'b0),
      .gated_clk  (packed_clk)
    );

    always_ff @(posedge packed_clk) begin
      packed_word <= tx_symbols;
    end

    assign packed_cycles[j] = packed_word;
  end

  clock_gate u_write_data_gate (
    .clk        (clk),
    .enable     (slot == 2'd0),
    .test_enable(scan_en),
    .in_reset   (1'b0),
    .gated_clk  (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= {tx_symbols, packed_cycles[2], packed_cycles[1], packed_cycles[0]};
  end

  // Choose the access of the next cycle
  // Slot 0 writes the word packed in the previous frame, slot 1 reads for
  // group 0 and slot 2 for group 1. Group g reads word F + 2 - floor((coarse - g + 1) / 4)
  // in frame F, the newest word of the window that its alignment uses in the next frame.
  // At the largest coarse delay this is word F - 2042, and the macros still
  // hold every word from F - 2049 on.
  for (genvar g = 0; g < 2; g++) begin : g_lag
    assign lag[g] = WORD_INDEX_WIDTH'((coarse[g] + 13'(1 - g)) >> 2) - WORD_INDEX_WIDTH'(2);
  end

  always_comb begin
    word = '0;
    access = 1'b0;
    write = 1'b0;
    case (slot)
      2'd3: begin
        word = frame - WORD_INDEX_WIDTH'(1);
        access = cycles_since_reset >= FIRST_WRITE;
        write = 1'b1;
      end
      2'd0: begin
        word = frame - lag[0];
        access = enable[0];
      end
      2'd1: begin
        word = frame - lag[1];
        access = enable[1];
      end
      default: begin
        access = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable <= '0;
      write_enable <= 1'b0;
    end else begin
      for (int i = 0; i < MACROS; i++) begin
        chip_enable[i] <= access && word[2:0] == 3'(i);
      end
      write_enable <= write;
    end
  end

  always_ff @(posedge clk) begin
    address <= word[WORD_INDEX_WIDTH-1:3];
  end

  // Macros
  for (genvar i = 0; i < MACROS; i++) begin : g_macro
    history_ram u_ram (
      .clk         (clk),
      .chip_enable (chip_enable[i]),
      .write_enable(write_enable),
      .address     (address),
      .write_data  (write_data),
      .read_data   (read_data[i])
    );
  end

  // Select the macro read in the previous cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
    end else begin
      read_select <= chip_enable & ~{MACROS{write_enable}};
    end
  end

  always_comb begin
    selected = '0;
    for (int i = 0; i < MACROS; i++) begin
      selected = selected | (read_data[i] & {64{read_select[i]}});
    end
  end

  // Register the read word for its group
  for (genvar g = 0; g < 2; g++) begin : g_newest
    logic        newest_clk;
    logic [63:0] newest_word;

    clock_gate u_newest_gate (
      .clk        (clk),
      .enable     (enable[g] && slot == 2'(g + 2)),
      .test_enable(scan_en),
      .in_reset   (!rst_n),
      .gated_clk  (newest_clk)
    );

    always_ff @(posedge newest_clk) begin
      newest_word <= selected;
    end

    assign newest[g] = newest_word;
  end

endmodule
