// AHB-Lite slave

module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // Bus
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  // HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_trans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  // Register access
  output logic        address_phase,
  output logic        access,
  output logic        access_write,
  output logic [11:2] access_address,
  input  logic        access_refused
);

  logic        data_phase;
  logic        data_write;
  logic [11:2] data_address;
  logic        format_error;
  logic        error_first;
  logic        error_second;

  // Take NONSEQ and SEQ transfers
  assign address_phase = ahb_sel & ahb_ready & ahb_trans[1];

  // Hold the address phase for the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_address <= '0;
      format_error <= 1'b0;
    end else begin
      data_phase <= address_phase;
      if (address_phase) begin
        data_write <= ahb_write;
        data_address <= ahb_addr[11:2];
        format_error <= ahb_size != 3'b010 || ahb_addr[1:0] != 2'b00;
      end
    end
  end

  // Present well-formed transfers to the register file
  assign access = hresetn & data_phase & !format_error;
  assign access_write = data_write;
  assign access_address = data_address;

  // Answer ERROR in two cycles
  assign error_first = hresetn & data_phase & (format_error | access_refused);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  // Keep the bus idle while hresetn is low, from its first cycle on
  assign ahb_readyout = !error_first;
  assign ahb_resp = error_first | (hresetn & error_second);

endmodule
