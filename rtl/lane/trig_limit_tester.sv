// Limit tester

module trig_limit_tester #(parameter int EDGE_SLOTS = 4) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        word_valid,
  input  logic                        word_overflow,
  input  logic [EDGE_SLOTS-1:0]       edge_valid,
  input  logic [EDGE_SLOTS-1:0]       edge_rising,
  input  logic [EDGE_SLOTS-1:0][10:0] edge_position,
  input  logic [EDGE_SLOTS-1:0][15:0] edge_error,
  input  logic [EDGE_SLOTS-1:0][7:0]  edge_ui,
  input  logic [15:0]                 early_limit,
  input  logic [15:0]                 late_limit,
  input  logic [15:0]                 width_min,
  input  logic [15:0]                 width_max,
  input  logic [4:0]                  kind_enable,
  input  logic [10:0]                 deskew,
  output logic [127:0]                history_word,
  output logic                        violation_valid,
  output logic [2:0]                  violation_kind,
  output logic [11:0]                 violation_position
);

  localparam logic [1:0] STATUS_EDGE = 2'd1;
  localparam logic [1:0] STATUS_LOST = 2'd2;
  localparam logic [1:0] STATUS_OVERFLOW = 2'd3;

  // Previous judged edge
  logic        previous_known;
  logic [10:0] previous_position;
  logic [7:0]  previous_ui;
  // The count stops at 127 words, well past the 66 words that saturate the width
  logic [6:0]  words_back;

  logic [EDGE_SLOTS-1:0][31:0] record;
  logic [EDGE_SLOTS-1:0][31:0] record_stage;
  logic                        overflow_stage;
  logic [10:0]                 last_position [EDGE_SLOTS];
  logic [7:0]                  last_ui [EDGE_SLOTS];
  logic [EDGE_SLOTS-1:0][2:0]  slot_kind;
  logic [2:0]                  pick_kind [EDGE_SLOTS+1];
  logic [10:0]                 pick_position [EDGE_SLOTS+1];
  logic                        found;

  // Judge every slot against the edge before it
  for (genvar j = 0; j < EDGE_SLOTS; j++) begin : slot
    logic               measured;
    logic               run_saturated;
    logic signed [18:0] distance;
    logic [15:0]        width;
    logic [7:0]         run;
    logic [4:0]         run_field;
    logic [15:0]        error;
    logic               early;
    logic               late;
    logic               short_pulse;
    logic               long_pulse;
    logic [3:0]         flags;

    if (j == 0) begin : first
      assign measured = previous_known;
      assign run_saturated = words_back >= 7'd63;
      assign distance = 19'($signed(edge_position[0])) - 19'($signed(previous_position))
                        + $signed({2'b00, words_back, 10'h000});
      assign run = edge_ui[0] - previous_ui;
    end else begin : later
      assign measured = 1'b1;
      assign run_saturated = 1'b0;
      assign distance = 19'($signed(edge_position[j])) - 19'($signed(edge_position[j-1]));
      assign run = edge_ui[j] - edge_ui[j-1];
    end

    assign width = distance < 0 ? '0 : distance > 19'sd65535 ? 16'hffff : distance[15:0];
    assign run_field = !measured ? '0 : (run_saturated || run > 8'd31) ? 5'd31 : run[4:0];
    assign error = edge_error[j];
    assign early = $signed({error[15], error}) < -$signed({1'b0, early_limit});
    assign late = $signed({error[15], error}) > $signed({1'b0, late_limit});
    assign short_pulse = measured & (width < width_min);
    assign long_pulse = measured & (width > width_max);

    assign record[j] = !word_valid ? {18'h00000, STATUS_LOST, 12'h000}
                       : !edge_valid[j] ? '0
                       : {run_field, ~measured, long_pulse, short_pulse, late, early, error[15:8],
                          word_overflow ? STATUS_OVERFLOW : STATUS_EDGE, edge_rising[j], edge_position[j]};

    // Find the lowest enabled kind of the recorded edge
    assign flags = record_stage[j][25:22] & kind_enable[3:0];
    assign slot_kind[j] = flags[0] ? 3'd1 : flags[1] ? 3'd2 : flags[2] ? 3'd3 : flags[3] ? 3'd4 : 3'd0;
  end

  // Find the last edge of the word
  assign last_position[0] = edge_position[0];
  assign last_ui[0] = edge_ui[0];

  for (genvar j = 1; j < EDGE_SLOTS; j++) begin : last_edge
    assign last_position[j] = edge_valid[j] ? edge_position[j] : last_position[j-1];
    assign last_ui[j] = edge_valid[j] ? edge_ui[j] : last_ui[j-1];
  end

  // Track the previous judged edge
  // Lost and overflow words leave the next edge unmeasured.
  always_ff @(posedge clk) begin
    if (reset || !word_valid || word_overflow) begin
      previous_known <= 1'b0;
    end else if (edge_valid[0]) begin
      previous_known <= 1'b1;
      previous_position <= last_position[EDGE_SLOTS-1];
      previous_ui <= last_ui[EDGE_SLOTS-1];
      words_back <= 7'd1;
    end else if (words_back != 7'h7f) begin
      words_back <= words_back + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    record_stage <= record;
    overflow_stage <= word_valid & word_overflow;
  end

  // Pick the first violating edge, or the overflow
  assign pick_kind[EDGE_SLOTS] = 3'd5;
  assign pick_position[EDGE_SLOTS] = 11'd1023;

  for (genvar j = EDGE_SLOTS - 1; j >= 0; j--) begin : pick
    assign pick_kind[j] = slot_kind[j] != 3'd0 ? slot_kind[j] : pick_kind[j+1];
    assign pick_position[j] = slot_kind[j] != 3'd0 ? record_stage[j][10:0] : pick_position[j+1];
  end

  assign found = slot_kind != '0;

  always_ff @(posedge clk) begin
    violation_valid <= found | (overflow_stage & kind_enable[4]);
    violation_kind <= pick_kind[0];
    // 12 bits signed: a position and a DESKEW of 11 bits each add up without wrapping
    violation_position <= {pick_position[0][10], pick_position[0]} + {deskew[10], deskew};
    history_word <= 128'(record_stage);
  end

endmodule
