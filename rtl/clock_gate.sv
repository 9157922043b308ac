// Clock gate with test enable

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic in_reset,
  output logic gated_clk
);

  // Force the clock on during reset so that gated registers take their reset values
  ICGx2_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable | in_reset),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
