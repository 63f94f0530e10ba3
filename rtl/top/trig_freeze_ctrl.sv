// Arm and post-trigger freeze

module trig_freeze_ctrl (
  input  logic        clk,
  input  logic        reset,

  input  logic        arm,
  input  logic        trigger,
  input  logic [15:0] post_count,
  input  logic [47:0] word_index,

  output logic [7:0]  lane_frz_arm,
  output logic [7:0]  lane_frz_freeze,
  output logic        arm_mark,
  output logic        armed,
  output logic [47:0] freeze_stamp
);

  // The ARM reaches the lane pins 14 cycles after its pulse, late enough for a write just before it
  // to have settled before the first recorded word enters the lanes. That word reaches the merge's
  // decision stage 20 cycles after the pulse.
  localparam int ARM_CENTRE = 11;
  localparam int ARM_MARK = 19;
  // The freeze reaches the lane pins 9 cycles after the count expires, at n + POST_COUNT + 28.
  // Seven cycles after its centre register the merge's word index equals the newest recorded word.
  localparam int FREEZE_CENTRE = 6;
  localparam int FREEZE_STAMP = 13;

  logic [ARM_MARK:0]     arm_delay;
  logic [1:0]            row_arm;
  logic                  counting;
  logic [15:0]           remaining;
  logic                  expire;
  logic [FREEZE_STAMP:0] freeze_delay;
  logic [1:0]            row_freeze;

  // Delay the ARM; a newer ARM discards an older one still on its way
  always_ff @(posedge clk) begin
    if (reset)
      arm_delay <= '0;
    else if (arm)
      arm_delay <= {{ARM_MARK{1'b0}}, 1'b1};
    else
      arm_delay <= {arm_delay[ARM_MARK-1:0], 1'b0};
  end

  assign arm_mark = arm_delay[ARM_MARK];

  // Count the words after the trigger; an ARM cancels the count
  always_ff @(posedge clk) begin
    if (reset || arm) begin
      counting <= 1'b0;
    end else if (trigger) begin
      counting <= 1'b1;
    end else if (remaining == 16'd0) begin
      counting <= 1'b0;
    end
    if (trigger)
      remaining <= post_count;
    else
      remaining <= remaining - 16'd1;
  end

  assign expire = counting & remaining == 16'd0;

  always_ff @(posedge clk) begin
    if (reset || arm)
      freeze_delay <= '0;
    else
      freeze_delay <= {freeze_delay[FREEZE_STAMP-1:0], expire};
  end

  // Fan both out through row and lane registers
  always_ff @(posedge clk) begin
    if (reset) begin
      row_arm <= 2'b00;
      row_freeze <= 2'b00;
      lane_frz_arm <= 8'd0;
      lane_frz_freeze <= 8'd0;
    end else begin
      row_arm <= {2{arm_delay[ARM_CENTRE]}};
      row_freeze <= {2{freeze_delay[FREEZE_CENTRE]}};
      for (int lane = 0; lane < 8; lane++) begin
        lane_frz_arm[lane] <= row_arm[lane / 4];
        lane_frz_freeze[lane] <= row_freeze[lane / 4];
      end
    end
  end

  // Disarm once the lanes have stopped, and keep the index of the newest recorded word
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      freeze_stamp <= 48'd0;
    end else begin
      if (arm)
        armed <= 1'b1;
      else if (freeze_delay[FREEZE_STAMP])
        armed <= 1'b0;
      if (freeze_delay[FREEZE_STAMP])
        freeze_stamp <= word_index;
    end
  end

endmodule
