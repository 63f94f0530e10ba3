// Loop filter

module trig_loop_filter #(parameter int EDGE_SLOTS = 4) (
  input  logic                        clk,
  input  logic [EDGE_SLOTS-1:0][15:0] edge_error,
  input  logic [4:0]                  proportional_shift,
  input  logic [4:0]                  integral_shift,
  input  logic [31:0]                 frequency_range,
  output logic [33:0]                 proportional,
  output logic [31:0]                 integral,
  output logic [31:0]                 integral_upper,
  output logic [31:0]                 integral_lower,
  output logic [34:0]                 integral_above,
  output logic [34:0]                 integral_below
);

  logic [EDGE_SLOTS-1:0][17:0] error_wide;
  logic [17:0] partial_sum;
  logic [17:0] partial_carry;
  logic [17:0] sum;
  logic [17:0] carry;
  logic [17:0] total;
  logic [17:0] error_sum;
  logic [33:0] integral_step;
  logic        wide_range;
  logic [31:0] range_limit;

  // Reduce three words to a sum and a carry word
  function automatic logic [35:0] compress(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    return {a ^ b ^ c, (a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]), 1'b0};
  endfunction

  // Widen the errors so that four of them add without wrap
  for (genvar slot = 0; slot < EDGE_SLOTS; slot++) begin : widen
    assign error_wide[slot] = {{2{edge_error[slot][15]}}, edge_error[slot]};
  end

  // Add the errors of the judged edges, which are zero in empty slots
  assign {partial_sum, partial_carry} = compress(error_wide[0], error_wide[1], error_wide[2]);

  if (EDGE_SLOTS > 3) begin : fourth
    assign {sum, carry} = compress(partial_sum, partial_carry, error_wide[EDGE_SLOTS-1]);
  end else begin : third
    assign {sum, carry} = {partial_sum, partial_carry};
  end

  assign total = sum + carry;

  // Take the range -R..R one stage ahead
  // R is limited to 2^31 - 1, so that both bounds fit the 32-bit integral.
  assign wide_range = frequency_range[31];

  // Scale the integral term one stage ahead too, so that the bounds can be moved in the next
  always_ff @(posedge clk) begin
    error_sum <= total;
    integral_step <= $signed({total, 16'h0000}) >>> integral_shift;
    range_limit <= wide_range ? 32'h7fff_ffff : frequency_range;
  end

  // Move the bounds by the integral term, so that the NCO compares with two operands
  always_ff @(posedge clk) begin
    proportional <= $signed({error_sum, 16'h0000}) >>> proportional_shift;
    integral <= integral_step[31:0];
    integral_upper <= range_limit;
    integral_lower <= -range_limit;
    integral_above <= {integral_step[33], integral_step} + {3'b000, range_limit};
    integral_below <= {integral_step[33], integral_step} - {3'b000, range_limit};
  end

endmodule
