// Clock gate

module trig_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic clk_gated
);

  // Open the gate during reset, because the resets behind it are synchronous
  ICGx1_ASAP7_75t_R gate (
    .CLK (clk),
    .ENA (enable | reset),
    .SE  (test_enable),
    .GCLK(clk_gated)
  );

endmodule
