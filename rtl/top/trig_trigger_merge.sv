// Trigger merge

module trig_trigger_merge (
  input  logic            clk,
  input  logic            reset,
  input  logic            reset_next,
  input  logic            lanes_ready,

  input  logic [7:0]      vio_valid,
  input  logic [8*3-1:0]  vio_kind,
  input  logic [8*12-1:0] vio_pos,
  input  logic [7:0]      lane_mask,

  input  logic            force_trigger,
  input  logic            arm,
  input  logic            arm_mark,

  output logic            trg_valid,
  output logic [7:0]      trg_lanes,
  output logic [2:0]      trg_kind,
  output logic [47:0]     trg_time,
  output logic            triggered,
  output logic            force_busy,
  output logic [47:0]     word_index
);

  // The lanes' violations for word m reach the decision stage in cycle m + 17
  localparam int DECISION_DEPTH = 17;
  // A FORCE leaves the decoder two cycles after its header
  localparam int FORCE_DELAY = DECISION_DEPTH - 2;

  typedef struct packed {
    logic        valid;
    logic [2:0]  kind;
    logic [11:0] position;
  } candidate_t;

  // Compare signed positions as offset binary
  function automatic candidate_t earliest(candidate_t first, candidate_t second);
    logic [11:0] first_offset;
    logic [11:0] second_offset;
    first_offset = {~first.position[11], first.position[10:0]};
    second_offset = {~second.position[11], second.position[10:0]};
    if (second.valid && (!first.valid || second_offset < first_offset))
      return second;
    return first;
  endfunction

  candidate_t [7:0] lane_candidate;
  candidate_t [3:0] pair_best;
  candidate_t [1:0] row_best;
  candidate_t       best;
  logic [7:0]       pair_lanes;
  logic [7:0]       row_lanes;
  logic [7:0]       best_lanes;

  logic                   running;
  logic [FORCE_DELAY-1:0] force_delay;
  logic                   capture_open;
  logic                   open_now;
  logic                   fire_lane;
  logic                   fire_force;
  logic [1:0]             word_step;

  // Mask the lanes
  for (genvar lane = 0; lane < 8; lane++) begin : mask
    assign lane_candidate[lane] = {vio_valid[lane] & lane_mask[lane], vio_kind[3*lane +: 3], vio_pos[12*lane +: 12]};
  end

  // Compare pairs, then rows, then the two rows; ties keep the lower lane
  for (genvar pair = 0; pair < 4; pair++) begin : pairs
    always_ff @(posedge clk) begin
      pair_best[pair] <= earliest(lane_candidate[2*pair], lane_candidate[2*pair + 1]);
      if (reset)
        pair_best[pair].valid <= 1'b0;
    end
  end

  for (genvar row = 0; row < 2; row++) begin : rows
    always_ff @(posedge clk) begin
      row_best[row] <= earliest(pair_best[2*row], pair_best[2*row + 1]);
      if (reset)
        row_best[row].valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    best <= earliest(row_best[0], row_best[1]);
    if (reset) begin
      best.valid <= 1'b0;
      pair_lanes <= 8'd0;
      row_lanes <= 8'd0;
      best_lanes <= 8'd0;
    end else begin
      pair_lanes <= vio_valid & lane_mask;
      row_lanes <= pair_lanes;
      best_lanes <= row_lanes;
    end
  end

  // Count the time base less the decision depth, which is the index of the word being decided
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      word_index <= -48'(DECISION_DEPTH);
    end else begin
      running <= lanes_ready;
      if (running)
        word_index <= word_index + 48'd1;
    end
  end

  // Delay a FORCE to the decision stage of its own word index
  always_ff @(posedge clk) begin
    if (reset)
      force_delay <= '0;
    else
      force_delay <= {force_delay[FORCE_DELAY-2:0], force_trigger};
  end

  assign force_busy = force_trigger | (|force_delay);

  // Decide one trigger per capture; the capture opens at its first recorded word and an ARM closes it.
  // A FORCE gives way to a lane violation of the same word.
  assign open_now = capture_open | arm_mark;
  assign fire_lane = open_now & ~arm & best.valid;
  assign fire_force = open_now & ~arm & ~best.valid & force_delay[FORCE_DELAY-1];
  // The position's bits 11:10, signed, are whole words from the decided word: -2 to +1
  assign word_step = fire_lane ? best.position[11:10] : 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_open <= 1'b0;
      triggered <= 1'b0;
      trg_valid <= 1'b0;
      trg_lanes <= 8'd0;
      trg_kind <= 3'd0;
      trg_time <= 48'd0;
    end else begin
      capture_open <= open_now & ~arm & ~fire_lane & ~fire_force;
      // Low from the first cycle of reset
      trg_valid <= (fire_lane | fire_force) & ~reset_next;
      if (arm)
        triggered <= 1'b0;
      else if (fire_lane || fire_force)
        triggered <= 1'b1;
      if (fire_lane || fire_force) begin
        trg_lanes <= fire_lane ? best_lanes : 8'd0;
        trg_kind <= fire_lane ? best.kind : 3'd0;
        trg_time <= {word_index[37:0] + {{36{word_step[1]}}, word_step}, fire_lane ? best.position[9:0] : 10'd0};
      end
    end
  end

endmodule
