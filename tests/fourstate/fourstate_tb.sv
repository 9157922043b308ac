// Four-state reset testbench

`timescale 1ns/1ps

module fourstate_tb;

  import echo_canceller_pkg::*;

  localparam real DSP_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 4.0;

  logic dsp_clk = 1'b0;
  logic hclk = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic rx_valid = 1'b0;
  logic [159:0] rx_data = '0;
  logic [15:0] tx_symbols = '0;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [31:0] ahb_wdata = '0;
  logic out_valid;
  logic [159:0] out_data;
  logic [31:0] ahb_rdata;
  logic ahb_readyout;
  logic ahb_resp;
  logic [SCAN_CHAINS-1:0] scan_out;

  echo_canceller dut (
    .dsp_clk(dsp_clk),
    .dsp_rst_n(dsp_rst_n),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .tx_symbols(tx_symbols),
    .out_valid(out_valid),
    .out_data(out_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(3'b010),
    .ahb_burst(3'b000),
    .ahb_prot(4'b0011),
    .ahb_mastlock(1'b0),
    .ahb_ready(ahb_readyout),
    .ahb_wdata(ahb_wdata),
    .ahb_rdata(ahb_rdata),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  int errors = 0;
  longint dsp_cycle = 0;
  longint hclk_cycle = 0;
  longint dsp_known_from = -1;
  longint hclk_known_from = -1;
  bit groups_enabled = 0;
  bit dsp_reset_request = 1;
  bit start_unknown = 0;
  longint dsp_checked = 0;
  longint hclk_checked = 0;
  bit [31:0] random_state = 32'h1F2E_3D4C;

  logic [159:0] rx_sent[8];
  logic rx_valid_sent[8];
  bit reset_sent[8];

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("[%0t] FAIL: %s", $time, text);
  endfunction

  always #(DSP_PERIOD / 2.0) dsp_clk = ~dsp_clk;

  initial begin
    #0.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Check the dsp_clk outputs, then drive the next word, at the falling edge
  // A word driven at falling edge k leaves at falling edge k + 4.
  always @(negedge dsp_clk) begin
    longint source;
    int w;
    source = dsp_cycle - 4;
    w = int'(source % 8);
    if (dsp_cycle == 0) start_unknown = $isunknown(out_valid) && $isunknown(out_data);
    if (dsp_known_from >= 0 && dsp_cycle >= dsp_known_from) begin
      dsp_checked++;
      if ($isunknown(out_valid)) fail($sformatf("out_valid is %b in dsp cycle %0d", out_valid, dsp_cycle));
      if ($isunknown(out_data)) fail($sformatf("out_data has unknown bits in dsp cycle %0d", dsp_cycle));
      if (source < 0 || reset_sent[w]) begin
        if (out_valid !== 1'b0 || out_data !== '0)
          fail($sformatf("the word of a reset cycle leaves as valid=%b data=%h in dsp cycle %0d", out_valid,
                         out_data, dsp_cycle));
      end else if (!groups_enabled) begin
        if (out_valid !== rx_valid_sent[w] || out_data !== rx_sent[w])
          fail($sformatf("out_data is not rx_data four cycles earlier in dsp cycle %0d", dsp_cycle));
      end
    end
    w = int'(dsp_cycle % 8);
    dsp_rst_n = !dsp_reset_request;
    rx_valid = random32() % 4 != 0;
    rx_data = {random32(), random32(), random32(), random32(), random32()};
    tx_symbols = 16'(random32());
    rx_sent[w] = rx_data;
    rx_valid_sent[w] = rx_valid;
    reset_sent[w] = !dsp_rst_n;
    dsp_cycle++;
  end

  // Check the hclk outputs in every cycle
  always @(negedge hclk) begin
    if (hclk_known_from >= 0 && hclk_cycle >= hclk_known_from) begin
      hclk_checked++;
      if ($isunknown(ahb_readyout)) fail($sformatf("ahb_readyout is %b in hclk cycle %0d", ahb_readyout, hclk_cycle));
      if ($isunknown(ahb_resp)) fail($sformatf("ahb_resp is %b in hclk cycle %0d", ahb_resp, hclk_cycle));
    end
    hclk_cycle++;
  end

  // Single AHB-Lite transfers
  task automatic bus(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata, output bit error);
    @(negedge hclk);
    ahb_sel <= 1'b1;
    ahb_trans <= 2'b10;
    ahb_write <= write;
    ahb_addr <= address;
    @(negedge hclk);
    ahb_sel <= 1'b0;
    ahb_trans <= 2'b00;
    ahb_wdata <= write ? wdata : 32'(random32());
    #0.1;
    while (ahb_readyout !== 1'b1) @(negedge hclk);
    #0.1;
    error = ahb_resp;
    rdata = ahb_rdata;
    if (!write && !error && $isunknown(ahb_rdata))
      fail($sformatf("read of %h returns %h", address, ahb_rdata));
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] value);
    bit [31:0] rdata;
    bit error;
    bus(1, address, value, rdata, error);
    if (error) fail($sformatf("write of %h to %h got ERROR", value, address));
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] value);
    bit error;
    bus(0, address, 0, value, error);
    if (error) fail($sformatf("read of %h got ERROR", address));
  endtask

  // Read every register that does not depend on a snapshot, and STATUS until a bit has a value
  task automatic read_all(string what);
    bit [31:0] value;
    bit [11:0] addresses[$] = '{12'h000, 12'h004, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h200, 12'h204,
                                12'h210, 12'h218, 12'h280, 12'h300, 12'h400, 12'h404, 12'h480, 12'h500};
    foreach (addresses[i]) read_register(addresses[i], value);
    $display("[%0t] fourstate: %s, registers read", $time, what);
  endtask

  task automatic wait_status(int index, bit value, string what);
    bit [31:0] status;
    for (int i = 0; i < 100; i++) begin
      read_register(12'h004, status);
      if (status[index] === value) return;
    end
    fail($sformatf("%s: STATUS bit %0d never became %0d", what, index, value));
  endtask

  task automatic commit(string what);
    write_register(12'h008, 32'h1);
    wait_status(2, 0, what);
    $display("[%0t] fourstate: %s committed", $time, what);
  endtask

  initial begin
    bit [31:0] value;
    $display("fourstate: every register starts unknown, both resets from time 0");

    // Both resets from the unknown start
    // The word of the first reset cycle leaves four dsp_clk cycles later. hresetn acts at the first rising
    // edge of hclk, and the slave's outputs are checked from the cycle after it.
    dsp_known_from = 4;
    hclk_known_from = 1;
    repeat (6) @(negedge hclk);
    hresetn = 1'b1;
    dsp_reset_request = 0;
    @(negedge dsp_clk);
    $display("[%0t] fourstate: both resets released", $time);
    read_all("after both resets");
    wait_status(0, 0, "dsp reset released");

    // Groups on, so the replicas read the history written since the reset
    // Group 0 loads its taps and group 1 starts from the taps that the reset cleared.
    for (int i = 0; i < 16; i++) write_register(12'h280 + 12'(4 * i), 32'(random32() & 16'h3FFF));
    write_register(12'h200, 32'h0000_0020);
    write_register(12'h400, 32'h0001_0041);
    write_register(12'h00C, 32'h0000_0717);
    groups_enabled = 1;
    commit("group 0 with loaded taps, group 1 from zero taps");
    write_register(12'h00C, 32'h0000_0707);
    repeat (150) @(negedge hclk);
    read_all("with both groups adapting");
    write_register(12'h008, 32'h2);
    wait_status(7, 0, "snapshot");
    for (int i = 0; i < 16; i++) read_register(12'h300 + 12'(4 * i), value);
    for (int i = 0; i < 16; i++) read_register(12'h500 + 12'(4 * i), value);
    read_all("after a snapshot");

    // dsp reset alone in mid-traffic
    // Words taken before the reset leave with their replicas in its first four cycles
    dsp_reset_request = 1;
    repeat (6) @(negedge dsp_clk);
    groups_enabled = 0;
    repeat (6) @(negedge dsp_clk);
    dsp_reset_request = 0;
    $display("[%0t] fourstate: dsp reset of 12 cycles released", $time);
    wait_status(0, 0, "dsp reset alone");
    read_all("after the dsp reset");
    repeat (20) @(negedge hclk);

    // hclk reset alone while the groups run again
    groups_enabled = 1;
    commit("both groups again");
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    $display("[%0t] fourstate: hclk reset of 3 cycles released", $time);
    read_all("after the hclk reset");
    repeat (40) @(negedge hclk);

    $display("fourstate: %0d dsp_clk cycles and %0d hclk cycles checked", dsp_checked, hclk_checked);
    if (!start_unknown) fail("the outputs were known before any reset, so the start was not unknown");
    if (errors == 0 && dsp_checked > 1000 && hclk_checked > 300) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d errors", errors);
      $error("four-state check failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FOURSTATE FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
