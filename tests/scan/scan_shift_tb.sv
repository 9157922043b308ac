// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam real HCLK_OFFSET = 3.0;
  localparam int MAX_LENGTH = 4096;

  logic dsp_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire out_valid;
  wire [159:0] out_data;
  wire [31:0] ahb_rdata;
  wire ahb_readyout;
  wire ahb_resp;

  echo_canceller dut (
    .dsp_clk(dsp_clk),
    .dsp_rst_n(1'b1),
    .rx_valid(1'b0),
    .rx_data(160'd0),
    .tx_symbols(16'd0),
    .out_valid(out_valid),
    .out_data(out_data),
    .hclk(hclk),
    .hresetn(1'b1),
    .ahb_sel(1'b0),
    .ahb_addr(12'd0),
    .ahb_trans(2'b00),
    .ahb_write(1'b0),
    .ahb_size(3'b010),
    .ahb_burst(3'b000),
    .ahb_prot(4'b0000),
    .ahb_mastlock(1'b0),
    .ahb_ready(1'b1),
    .ahb_wdata(32'd0),
    .ahb_rdata(ahb_rdata),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chains as stitched: length and clock (0 dsp_clk, 1 hclk)
  int length[CHAINS];
  bit on_hclk[CHAINS];
  int cycles[CHAINS];

  // Bits shifted in and seen at the output, per chain and shift cycle
  bit sent[CHAINS][MAX_LENGTH * 4];
  logic seen[CHAINS][MAX_LENGTH * 4];
  bit [31:0] random_state;

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7];
  endfunction

  // Pattern of one chain: random, alternating, a walking one and a walking zero, a chain length each
  function automatic void make_pattern(int chain);
    int l = length[chain];
    random_state = 32'h2545_F491 ^ (32'(chain + 1) * 32'h9E37_79B9);
    for (int t = 0; t < l; t++) begin
      sent[chain][t] = random_bit();
      sent[chain][l + t] = 1'((t + chain) % 2);
      sent[chain][2 * l + t] = (t == 0);
      sent[chain][3 * l + t] = (t != 0);
    end
  endfunction

  always #(PERIOD / 2.0) dsp_clk = ~dsp_clk;

  initial begin
    #(HCLK_OFFSET);
    forever #(PERIOD / 2.0) hclk = ~hclk;
  end

  // Sample every chain of one clock, then drive its next input bit, at the falling edge
  // A bit driven at falling edge t is seen at scan_out at falling edge t + length.
  task automatic shift_domain(bit domain);
    int last = 0;
    string clock = domain ? "hclk" : "dsp_clk";
    for (int c = 0; c < CHAINS; c++)
      if (on_hclk[c] == domain && cycles[c] > last) last = cycles[c];
    for (int t = 0; t < last; t++) begin
      if (domain) @(negedge hclk);
      else @(negedge dsp_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (on_hclk[c] != domain || t >= cycles[c]) continue;
        seen[c][t] = scan_out[c];
        scan_in[c] = sent[c][t];
      end
      if (t > 0 && t % 500 == 0)
        $display("scan: %s chains shifted %0d of %0d cycles", clock, t, last);
    end
  endtask

  // Find a delay and polarity under which the output follows the input, for the report of a failed chain
  function automatic string behaviour(int chain);
    for (int d = 1; d < 2 * length[chain] + 8 && d < cycles[chain]; d++)
      for (int inverted = 0; inverted < 2; inverted++) begin
        int good = 0;
        int total = 0;
        for (int t = d; t < cycles[chain]; t++) begin
          total++;
          if (seen[chain][t] === (sent[chain][t - d] ^ 1'(inverted))) good++;
        end
        if (total >= 64 && good == total) begin
          string polarity = inverted ? ", inverted" : "";
          return $sformatf("it behaves as %0d flops%s", d, polarity);
        end
      end
    return "no delay and polarity reproduce its output";
  endfunction

  // Compare the output with the input delayed by the chain length, with one inversion per flop
  function automatic int check_chain(int chain);
    int l = length[chain];
    bit inverted = l % 2;
    int bad = 0;
    int first_bad = -1;
    string clock = on_hclk[chain] ? "hclk" : "dsp_clk";
    string polarity = inverted ? ", inverted" : "";
    for (int t = l; t < cycles[chain]; t++) begin
      logic expected = sent[chain][t - l] ^ inverted;
      if (seen[chain][t] !== expected) begin
        if (first_bad < 0) first_bad = t;
        bad++;
      end
    end
    if (bad == 0) begin
      $display("scan: chain %0d (%s, %0d flops): %0d bits arrived after %0d cycles%s, PASS", chain, clock, l,
               cycles[chain] - l, l, polarity);
    end else begin
      $display("scan: chain %0d (%s, %0d flops): %0d of %0d bits wrong, first in cycle %0d (got %b); %s, FAIL",
               chain, clock, l, bad, cycles[chain] - l, first_bad, seen[chain][first_bad], behaviour(chain));
    end
    return bad == 0;
  endfunction

  initial begin
    int passed = 0;
    int flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string name;
      name = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(name, length[c]) || length[c] < 1 || length[c] > MAX_LENGTH)
        $fatal(1, "SCAN FAIL: no usable length for chain %0d", c);
      name = $sformatf("hclk%0d=%%d", c);
      if (!$value$plusargs(name, on_hclk[c])) $fatal(1, "SCAN FAIL: no clock for chain %0d", c);
      cycles[c] = 4 * length[c];
      flops += length[c];
      make_pattern(c);
    end
    $display("scan: %0d chains, %0d flops, both clocks at %.1f ns, scan_en = 1", CHAINS, flops, PERIOD);

    // Run the clocks a few cycles before shifting, so every clock gate opens under scan_en
    repeat (4) @(negedge dsp_clk);

    fork
      shift_domain(0);
      shift_domain(1);
    join

    for (int c = 0; c < CHAINS; c++) passed += check_chain(c);
    if (passed == CHAINS) begin
      $display("SCAN PASS: %0d chains, %0d flops, every bit arrived with its chain's length and inversion", CHAINS,
               flops);
      $finish;
    end else begin
      $display("SCAN FAIL: %0d of %0d chains did not shift as stitched", CHAINS - passed, CHAINS);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
