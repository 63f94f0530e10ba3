// Numerically controlled oscillator

module trig_nco (
  input  logic        clk,
  input  logic        reset,
  input  logic        loop_enable,
  input  logic        loop_hold,
  input  logic [31:0] nominal_frequency,
  input  logic [31:0] hold_phase,
  input  logic [33:0] proportional,
  input  logic [31:0] integral,
  input  logic [31:0] integral_upper,
  input  logic [31:0] integral_lower,
  input  logic [34:0] integral_above,
  input  logic [34:0] integral_below,
  output logic [39:0] phase,
  output logic [31:0] frequency
);

  // The phase is kept as a sum and a carry word, so that the loop has no carry chain
  logic [39:0] phase_sum;
  logic [39:0] phase_carry;
  logic [39:0] step;
  logic [39:0] correction;
  logic [39:0] partial_sum;
  logic [39:0] partial_carry;
  logic [39:0] next_sum;
  logic [39:0] next_carry;

  logic [31:0] integrator;
  logic [34:0] integrator_wide;
  logic [31:0] difference;
  logic        over;
  logic        under;
  logic [31:0] clamped;

  // Reduce three words to a sum and a carry word
  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c,
                                           input logic carry_in);
    return {a ^ b ^ c, (a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0]), carry_in};
  endfunction

  assign frequency = nominal_frequency + integrator;
  assign phase = phase_sum + phase_carry;

  // Add 16 F and subtract the proportional term
  // The inverted correction needs a one, which goes into the free bit 0 of the carry.
  assign step = {4'h0, frequency, 4'h0};
  assign correction = loop_enable ? ~{{6{proportional[33]}}, proportional} : '0;
  assign {partial_sum, partial_carry} = compress(phase_sum, phase_carry, step, loop_enable);
  assign {next_sum, next_carry} = compress(partial_sum, partial_carry, correction, 1'b0);

  // Subtract the integral term and clamp
  // I - integ > upper when I > integ + upper, and likewise for the lower bound. Within the
  // bounds the low 32 bits of the difference are exact.
  assign integrator_wide = {{3{integrator[31]}}, integrator};
  assign difference = integrator - integral;
  assign over = $signed(integrator_wide) > $signed(integral_above);
  assign under = $signed(integrator_wide) < $signed(integral_below);
  assign clamped = over ? integral_upper : under ? integral_lower : difference;

  // Advance the phase every cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_sum <= '0;
      phase_carry <= '0;
      integrator <= '0;
    end else if (loop_hold) begin
      phase_sum <= {8'h00, hold_phase};
      phase_carry <= '0;
      integrator <= '0;
    end else begin
      phase_sum <= next_sum;
      phase_carry <= next_carry;
      if (loop_enable)
        integrator <= clamped;
    end
  end

endmodule
