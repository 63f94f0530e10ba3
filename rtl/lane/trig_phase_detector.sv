// Phase detector

module trig_phase_detector (
  input  logic        clk,
  input  logic        edge_valid,
  input  logic [10:0] position,
  input  logic [31:0] frequency,
  input  logic [39:0] phase,
  output logic [15:0] error,
  output logic [7:0]  ui_index
);

  // Products are formed modulo 2^46, six fraction bits below the phase
  localparam int WIDTH = 46;

  // Half a UI, so that the UI index rounds to the nearest UI
  localparam logic [WIDTH-1:0] HALF_UI = WIDTH'(1) << 37;

  logic [WIDTH-1:0] row [13];
  logic [WIDTH-1:0] level1 [9];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];
  logic [WIDTH-1:0] edge_sum;
  logic [WIDTH-1:0] edge_carry;
  logic [WIDTH-1:0] offset_phase;

  // Reduce three words to a sum and a carry word
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    return {a ^ b ^ c, (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                       | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
  endfunction

  // Form the partial products of the signed position and the unsigned frequency, and the phase
  // The sign bit weighs -1024, so its row is inverted and completed by a one in the last row.
  for (genvar i = 0; i < 10; i++) begin : product_row
    assign row[i] = position[i] ? WIDTH'(frequency) << i : '0;
  end
  assign row[10] = position[10] ? ~WIDTH'(frequency) << 10 : '0;
  assign row[11] = {phase, 6'h00};
  assign row[12] = HALF_UI | (WIDTH'(position[10]) << 10);

  // Reduce the thirteen rows to two
  for (genvar k = 0; k < 4; k++) begin : first_level
    assign {level1[2*k], level1[2*k+1]} = compress(row[3*k], row[3*k+1], row[3*k+2]);
  end
  assign level1[8] = row[12];

  for (genvar k = 0; k < 3; k++) begin : second_level
    assign {level2[2*k], level2[2*k+1]} = compress(level1[3*k], level1[3*k+1], level1[3*k+2]);
  end

  for (genvar k = 0; k < 2; k++) begin : third_level
    assign {level3[2*k], level3[2*k+1]} = compress(level2[3*k], level2[3*k+1], level2[3*k+2]);
  end

  assign {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  always_ff @(posedge clk)
    {edge_sum, edge_carry} <= compress(level4[0], level4[1], level4[2]);

  // Resolve the edge phase
  // The half UI has flipped bit 31 of the phase error, so that bit is inverted back.
  assign offset_phase = edge_sum + edge_carry;

  // Clear the error of an empty slot, so that the loop filter can add all slots
  always_ff @(posedge clk) begin
    error <= edge_valid ? {~offset_phase[37], offset_phase[36:22]} : '0;
    ui_index <= offset_phase[45:38];
  end

endmodule
