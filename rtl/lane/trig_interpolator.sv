// Edge interpolation

module trig_interpolator #(
  parameter int EDGE_SLOTS = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        pack_valid,
  input  logic                        pack_overflow,
  input  logic [EDGE_SLOTS-1:0]       pack_slot_valid,
  input  logic [EDGE_SLOTS-1:0]       pack_slot_rising,
  input  logic [EDGE_SLOTS-1:0][4:0]  pack_slot_index,
  input  logic [EDGE_SLOTS-1:0][1:0]  pack_slot_quotient,
  input  logic [EDGE_SLOTS-1:0][7:0]  pack_slot_remainder,
  input  logic [EDGE_SLOTS-1:0][7:0]  pack_slot_span,
  input  logic [EDGE_SLOTS-1:0][9:0]  pack_slot_span_triple,
  output logic                        front_valid,
  output logic                        front_overflow,
  output logic [EDGE_SLOTS-1:0]       slot_valid,
  output logic [EDGE_SLOTS-1:0]       slot_rising,
  output logic [EDGE_SLOTS-1:0][10:0] slot_position
);

  // Compare four times the remainder with d, 2d and 3d
  // Two restoring steps resolve to the number of multiples passed, so both
  // steps of a stage are taken from one set of parallel comparisons.
  function automatic logic [2:0] passed_multiples(input logic [7:0] remainder, input logic [7:0] span, input logic [9:0] span_triple);
    logic [9:0] scaled;
    scaled = {remainder, 2'b00};
    return {scaled >= span_triple, scaled >= {1'b0, span, 1'b0}, scaled >= {2'b00, span}};
  endfunction

  // Take division steps 3 and 4
  // The new remainder is below d, so the low eight bits of 4r and of each
  // multiple are enough to form it.
  logic [EDGE_SLOTS-1:0][3:0] quotient_high;
  logic [EDGE_SLOTS-1:0][7:0] remainder_high;
  logic [EDGE_SLOTS-1:0][4:0] position_high;
  logic [EDGE_SLOTS-1:0]      clamp;

  for (genvar j = 0; j < EDGE_SLOTS; j++) begin : divide_high
    logic [2:0] passed;
    logic [7:0] scaled;

    assign passed = passed_multiples(pack_slot_remainder[j], pack_slot_span[j], pack_slot_span_triple[j]);
    assign scaled = {pack_slot_remainder[j][5:0], 2'b00};
    assign quotient_high[j] = {pack_slot_quotient[j], passed[1], passed[2] | (passed[0] & ~passed[1])};
    assign remainder_high[j] = passed[2] ? scaled - pack_slot_span_triple[j][7:0] :
                               passed[1] ? scaled - {pack_slot_span[j][6:0], 1'b0} :
                               passed[0] ? scaled - pack_slot_span[j] :
                               scaled;
    assign position_high[j] = pack_slot_index[j] - 5'd1;
    assign clamp[j] = pack_slot_index[j] == 5'b10000;
  end

  // Stage 6 registers
  logic                       valid_6;
  logic                       overflow_6;
  logic [EDGE_SLOTS-1:0]      slot_valid_6;
  logic [EDGE_SLOTS-1:0]      rising_6;
  logic [EDGE_SLOTS-1:0][3:0] quotient_6;
  logic [EDGE_SLOTS-1:0][7:0] remainder_6;
  logic [EDGE_SLOTS-1:0][7:0] span_6;
  logic [EDGE_SLOTS-1:0][9:0] span_triple_6;
  logic [EDGE_SLOTS-1:0][4:0] position_6;
  logic [EDGE_SLOTS-1:0]      clamp_6;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_6 <= 1'b0;
      overflow_6 <= 1'b0;
      slot_valid_6 <= '0;
    end else begin
      valid_6 <= pack_valid;
      overflow_6 <= pack_overflow;
      slot_valid_6 <= pack_slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    rising_6 <= pack_slot_rising;
    quotient_6 <= quotient_high;
    remainder_6 <= remainder_high;
    span_6 <= pack_slot_span;
    span_triple_6 <= pack_slot_span_triple;
    position_6 <= position_high;
    clamp_6 <= clamp;
  end

  // Take division steps 5 and 6 and form the position
  // Index -16 and below puts the edge at or before -1024, so it is clamped.
  logic [EDGE_SLOTS-1:0][10:0] position;

  for (genvar j = 0; j < EDGE_SLOTS; j++) begin : divide_low
    logic [2:0] passed;
    logic [1:0] quotient_low;

    assign passed = passed_multiples(remainder_6[j], span_6[j], span_triple_6[j]);
    assign quotient_low = {passed[1], passed[2] | (passed[0] & ~passed[1])};
    assign position[j] = clamp_6[j] ? 11'h400 : {position_6[j], quotient_6[j], quotient_low};
  end

  // Stage 7 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      front_valid <= 1'b0;
      front_overflow <= 1'b0;
      slot_valid <= '0;
    end else begin
      front_valid <= valid_6;
      front_overflow <= overflow_6;
      slot_valid <= slot_valid_6;
    end
  end

  always_ff @(posedge clk) begin
    slot_rising <= rising_6;
    slot_position <= position;
  end

endmodule
