// Restoring division step

module trig_divide_step (
  input  logic [8:0] dividend,
  input  logic [7:0] divisor,
  output logic       quotient,
  output logic [7:0] remainder
);

  // Subtract in eight bits only
  // The dividend is below twice the divisor, so a set bit 8 always gives a
  // quotient bit and the remainder always fits in eight bits.
  logic       borrow;
  logic [7:0] difference;

  assign {borrow, difference} = {1'b0, dividend[7:0]} - {1'b0, divisor};
  assign quotient = dividend[8] | ~borrow;
  assign remainder = quotient ? difference : dividend[7:0];

endmodule
