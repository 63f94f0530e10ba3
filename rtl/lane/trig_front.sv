// Lane front end

module trig_front #(
  parameter int EDGE_SLOTS = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [127:0]                word_data,
  input  logic                        word_valid,
  input  logic [7:0]                  level_threshold,
  input  logic [7:0]                  level_high,
  input  logic [7:0]                  level_low,
  output logic                        front_valid,
  output logic                        front_overflow,
  output logic [EDGE_SLOTS-1:0]       slot_valid,
  output logic [EDGE_SLOTS-1:0]       slot_rising,
  output logic [EDGE_SLOTS-1:0][10:0] slot_position
);

  // Levels, hysteresis and crossings, stages 2 and 3
  logic             threshold_valid;
  logic [15:0][7:0] threshold_gap;
  logic [15:0][7:0] threshold_span;
  logic [15:0]      threshold_event;
  logic [15:0]      threshold_state;
  logic [15:0][4:0] threshold_crossing;
  logic [3:0]       threshold_last_up;
  logic [3:0]       threshold_last_down;

  trig_threshold threshold (
    .clk                 (clk),
    .rst                 (rst),
    .word_data           (word_data),
    .word_valid          (word_valid),
    .level_threshold     (level_threshold),
    .level_high          (level_high),
    .level_low           (level_low),
    .threshold_valid     (threshold_valid),
    .threshold_gap       (threshold_gap),
    .threshold_span      (threshold_span),
    .threshold_event     (threshold_event),
    .threshold_state     (threshold_state),
    .threshold_crossing  (threshold_crossing),
    .threshold_last_up   (threshold_last_up),
    .threshold_last_down (threshold_last_down)
  );

  // Slots, carry and overflow, stages 4 and 5
  logic                       pack_valid;
  logic                       pack_overflow;
  logic [EDGE_SLOTS-1:0]      pack_slot_valid;
  logic [EDGE_SLOTS-1:0]      pack_slot_rising;
  logic [EDGE_SLOTS-1:0][4:0] pack_slot_index;
  logic [EDGE_SLOTS-1:0][1:0] pack_slot_quotient;
  logic [EDGE_SLOTS-1:0][7:0] pack_slot_remainder;
  logic [EDGE_SLOTS-1:0][7:0] pack_slot_span;
  logic [EDGE_SLOTS-1:0][9:0] pack_slot_span_triple;

  trig_slot_pack #(
    .EDGE_SLOTS (EDGE_SLOTS)
  ) slot_pack (
    .clk                   (clk),
    .rst                   (rst),
    .threshold_valid       (threshold_valid),
    .threshold_gap         (threshold_gap),
    .threshold_span        (threshold_span),
    .threshold_event       (threshold_event),
    .threshold_state       (threshold_state),
    .threshold_crossing    (threshold_crossing),
    .threshold_last_up     (threshold_last_up),
    .threshold_last_down   (threshold_last_down),
    .pack_valid            (pack_valid),
    .pack_overflow         (pack_overflow),
    .pack_slot_valid       (pack_slot_valid),
    .pack_slot_rising      (pack_slot_rising),
    .pack_slot_index       (pack_slot_index),
    .pack_slot_quotient    (pack_slot_quotient),
    .pack_slot_remainder   (pack_slot_remainder),
    .pack_slot_span        (pack_slot_span),
    .pack_slot_span_triple (pack_slot_span_triple)
  );

  // Interpolation, stages 6 and 7
  trig_interpolator #(
    .EDGE_SLOTS (EDGE_SLOTS)
  ) interpolator (
    .clk                   (clk),
    .rst                   (rst),
    .pack_valid            (pack_valid),
    .pack_overflow         (pack_overflow),
    .pack_slot_valid       (pack_slot_valid),
    .pack_slot_rising      (pack_slot_rising),
    .pack_slot_index       (pack_slot_index),
    .pack_slot_quotient    (pack_slot_quotient),
    .pack_slot_remainder   (pack_slot_remainder),
    .pack_slot_span        (pack_slot_span),
    .pack_slot_span_triple (pack_slot_span_triple),
    .front_valid           (front_valid),
    .front_overflow        (front_overflow),
    .slot_valid            (slot_valid),
    .slot_rising           (slot_rising),
    .slot_position         (slot_position)
  );

endmodule
