// Register trace of the workload

module register_trace;

  string file_name;

  // Dump the design under the testbench
  initial begin
    if (!$value$plusargs("trace=%s", file_name)) begin
      file_name = "register_trace.vcd";
    end
    $dumpfile(file_name);
    $dumpvars(0, echo_canceller_tb.dut);
  end

endmodule

bind echo_canceller register_trace u_register_trace ();
