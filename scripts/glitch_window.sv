// Activity window dump

`timescale 1ns/1ps

module glitch_window;

  real from_ns = 3000.0;
  real until_ns = 5000.0;
  string file = "glitch.vcd";

  initial begin
    void'($value$plusargs("glitch_from_ns=%f", from_ns));
    void'($value$plusargs("glitch_until_ns=%f", until_ns));
    void'($value$plusargs("glitch_vcd=%s", file));
    $dumpfile(file);

    // Dump the ports alone over the whole test, for the power tool's own replay
    if ($test$plusargs("glitch_ports")) begin
      $dumpvars(0, echo_canceller_tb.dut.dsp_clk, echo_canceller_tb.dut.dsp_rst_n, echo_canceller_tb.dut.rx_valid,
                echo_canceller_tb.dut.rx_data, echo_canceller_tb.dut.tx_symbols, echo_canceller_tb.dut.out_valid,
                echo_canceller_tb.dut.out_data, echo_canceller_tb.dut.hclk, echo_canceller_tb.dut.hresetn,
                echo_canceller_tb.dut.ahb_sel, echo_canceller_tb.dut.ahb_addr, echo_canceller_tb.dut.ahb_trans,
                echo_canceller_tb.dut.ahb_write, echo_canceller_tb.dut.ahb_size, echo_canceller_tb.dut.ahb_burst,
                echo_canceller_tb.dut.ahb_prot, echo_canceller_tb.dut.ahb_mastlock, echo_canceller_tb.dut.ahb_ready,
                echo_canceller_tb.dut.ahb_wdata, echo_canceller_tb.dut.ahb_rdata, echo_canceller_tb.dut.ahb_readyout,
                echo_canceller_tb.dut.ahb_resp, echo_canceller_tb.dut.scan_en, echo_canceller_tb.dut.scan_in,
                echo_canceller_tb.dut.scan_out);
      $display("glitch_window: dumping the ports from 0 ns");
    end else begin
      // Dump every net of the flat netlist inside the window only
      $dumpvars(1, echo_canceller_tb.dut);
      $dumpoff;
      #(from_ns);
      $display("glitch_window: dumping from %0.1f ns", $realtime);
      $dumpon;
      #(until_ns - from_ns);
      $dumpoff;
      $display("glitch_window: dump closed at %0.1f ns", $realtime);
    end
  end

endmodule

bind echo_canceller_tb glitch_window glitch_window();
