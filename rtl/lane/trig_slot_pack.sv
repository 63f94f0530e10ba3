// Edge slots, carry and overflow

module trig_slot_pack #(
  parameter int EDGE_SLOTS = 4
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            threshold_valid,
  input  logic [15:0][7:0]                threshold_gap,
  input  logic [15:0][7:0]                threshold_span,
  input  logic [15:0]                     threshold_event,
  input  logic [15:0]                     threshold_state,
  input  logic [15:0][4:0]                threshold_crossing,
  input  logic [3:0]                      threshold_last_up,
  input  logic [3:0]                      threshold_last_down,
  output logic                            pack_valid,
  output logic                            pack_overflow,
  output logic [EDGE_SLOTS-1:0]           pack_slot_valid,
  output logic [EDGE_SLOTS-1:0]           pack_slot_rising,
  output logic [EDGE_SLOTS-1:0][4:0]      pack_slot_index,
  output logic [EDGE_SLOTS-1:0][1:0]      pack_slot_quotient,
  output logic [EDGE_SLOTS-1:0][7:0]      pack_slot_remainder,
  output logic [EDGE_SLOTS-1:0][7:0]      pack_slot_span,
  output logic [EDGE_SLOTS-1:0][9:0]      pack_slot_span_triple
);

  // Event counts are thermometer codes, bit n set for n + 1 or more events
  localparam int COUNT_WIDTH = EDGE_SLOTS + 2;

  typedef logic [COUNT_WIDTH-1:0] count_t;

  // Add two saturating event counts
  function automatic count_t add_counts(input count_t older, input count_t newer);
    count_t sum;
    for (int n = 0; n < COUNT_WIDTH; n++) begin
      sum[n] = older[n] | newer[n];
      for (int j = 0; j < n; j++) begin
        sum[n] = sum[n] | (older[j] & newer[n-1-j]);
      end
    end
    return sum;
  endfunction

  // Count events up to every sample
  count_t [15:0] count;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      count[i] = count_t'(threshold_event[i]);
    end
    for (int step = 0; step < 4; step++) begin
      for (int i = 15; i >= 0; i--) begin
        if (i >= (1 << step)) begin
          count[i] = add_counts(count[i - (1 << step)], count[i]);
        end
      end
    end
  end

  // Select the first events of the word and its last event
  logic [EDGE_SLOTS-1:0]      event_rising;
  logic [EDGE_SLOTS-1:0][4:0] event_index;
  logic                       surplus_rising;
  logic [4:0]                 surplus_index;

  always_comb begin
    logic                 later;
    logic                 pick;
    logic [COUNT_WIDTH:0] earlier;
    logic [4:0]           index;
    event_rising = '0;
    event_index = '0;
    for (int n = 0; n < EDGE_SLOTS; n++) begin
      index = '0;
      for (int i = 0; i < 16; i++) begin
        earlier = i == 0 ? (COUNT_WIDTH+1)'(1) : {count[i-1], 1'b1};
        pick = threshold_event[i] & earlier[n] & ~earlier[n+1];
        event_rising[n] = event_rising[n] | (pick & threshold_state[i]);
        index = index | ({5{pick}} & threshold_crossing[i]);
      end
      event_index[n] = index;
    end

    later = 1'b0;
    surplus_rising = 1'b0;
    surplus_index = '0;
    for (int i = 15; i >= 0; i--) begin
      pick = threshold_event[i] & ~later;
      later = later | threshold_event[i];
      surplus_rising = surplus_rising | (pick & threshold_state[i]);
      surplus_index = surplus_index | ({5{pick}} & threshold_crossing[i]);
    end
  end

  // Split a sample index into a one-hot group of four and a one-hot member
  function automatic logic [7:0] predecode(input logic [3:0] index);
    return {4'd1 << index[3:2], 4'd1 << index[1:0]};
  endfunction

  // Fill the slots behind a carried edge
  // Each slot also gets a predecoded select of the measure it will use, which
  // keeps the select fanout low in the next stage.
  logic                        carry;
  logic                        carry_rising;
  logic [4:0]                  carry_index;
  count_t                      total;
  logic [EDGE_SLOTS-1:0]       slot_valid;
  logic [EDGE_SLOTS-1:0]       slot_rising;
  logic [EDGE_SLOTS-1:0][4:0]  slot_index;
  logic [EDGE_SLOTS-1:0][7:0]  slot_select;
  logic [EDGE_SLOTS-1:0]       slot_previous_up;
  logic [EDGE_SLOTS-1:0]       slot_previous_down;

  assign total = count[15];

  for (genvar j = 0; j < EDGE_SLOTS; j++) begin : fill
    logic       carried;
    logic       rising;
    logic [4:0] index;

    if (j == 0) begin : first
      assign slot_valid[j] = threshold_valid & (carry | total[0]);
      assign rising = carry ? carry_rising : event_rising[0];
      assign index = carry ? carry_index : event_index[0];
    end else begin : later
      assign slot_valid[j] = threshold_valid & (carry ? total[j-1] : total[j]);
      assign rising = carry ? event_rising[j-1] : event_rising[j];
      assign index = carry ? event_index[j-1] : event_index[j];
    end

    assign carried = j == 0 && carry;
    assign slot_rising[j] = rising;
    assign slot_index[j] = index;
    assign slot_select[j] = (index[4] || carried) ? 8'd0 : predecode(index[3:0]);
    assign slot_previous_up[j] = index[4] & ~carried & rising;
    assign slot_previous_down[j] = index[4] & ~carried & ~rising;
  end

  // Decide the carry and the overflow
  logic carry_next;
  logic overflow;

  assign carry_next = carry ? total[EDGE_SLOTS-1] & ~total[EDGE_SLOTS] : total[EDGE_SLOTS] & ~total[EDGE_SLOTS+1];
  assign overflow = carry ? total[EDGE_SLOTS] : total[EDGE_SLOTS+1];

  // Take the first division step at every sample
  // Each measure holds the first quotient bit, its remainder and the span d.
  logic [15:0][16:0] measure;

  for (genvar i = 0; i < 16; i++) begin : sample
    logic       quotient;
    logic [7:0] remainder;

    trig_divide_step first_step (
      .dividend  ({threshold_gap[i], 1'b1}),
      .divisor   (threshold_span[i]),
      .quotient  (quotient),
      .remainder (remainder)
    );

    assign measure[i] = {quotient, remainder, threshold_span[i]};
  end

  // Stage 4 registers
  logic                       valid_4;
  logic                       overflow_4;
  logic [EDGE_SLOTS-1:0]      slot_valid_4;
  logic [EDGE_SLOTS-1:0]      slot_rising_4;
  logic [EDGE_SLOTS-1:0][4:0] slot_index_4;
  logic [EDGE_SLOTS-1:0][7:0] slot_select_4;
  logic [EDGE_SLOTS-1:0]      slot_previous_up_4;
  logic [EDGE_SLOTS-1:0]      slot_previous_down_4;
  logic                       slot_carried_4;
  logic [15:0][16:0]          measure_4;
  logic [7:0]                 last_up_select_4;
  logic [7:0]                 last_down_select_4;
  logic [7:0]                 surplus_select_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_4 <= 1'b0;
      overflow_4 <= 1'b0;
      slot_valid_4 <= '0;
      carry <= 1'b0;
    end else begin
      valid_4 <= threshold_valid;
      overflow_4 <= threshold_valid & overflow;
      slot_valid_4 <= slot_valid;
      carry <= threshold_valid & carry_next;
    end
  end

  // A carried edge whose crossing is at sample 0 or in an earlier word
  // lands at -16 or below, which clamps, so it is coded as -16.
  always_ff @(posedge clk) begin
    carry_rising <= surplus_rising;
    carry_index <= {1'b1, surplus_index[4] ? 4'd0 : surplus_index[3:0]};
    slot_rising_4 <= slot_rising;
    slot_index_4 <= slot_index;
    slot_select_4 <= slot_select;
    slot_previous_up_4 <= slot_previous_up;
    slot_previous_down_4 <= slot_previous_down;
    slot_carried_4 <= carry;
    measure_4 <= measure;
    last_up_select_4 <= predecode(threshold_last_up);
    last_down_select_4 <= predecode(threshold_last_down);
    surplus_select_4 <= predecode(surplus_index[3:0]);
  end

  // Pick a measure by a predecoded select
  function automatic logic [16:0] pick_measure(input logic [7:0] select, input logic [15:0][16:0] measures);
    logic [16:0] picked;
    logic [16:0] member_picked;
    picked = '0;
    for (int group = 0; group < 4; group++) begin
      member_picked = '0;
      for (int member = 0; member < 4; member++) begin
        member_picked = member_picked | ({17{select[member]}} & measures[4*group + member]);
      end
      picked = picked | ({17{select[4 + group]}} & member_picked);
    end
    return picked;
  endfunction

  // Fetch each slot's measure, take the second division step and form 3d
  // Slots that refer to the word ahead take the measures kept from it.
  logic [16:0]                previous_up_measure;
  logic [16:0]                previous_down_measure;
  logic [16:0]                carry_measure;
  logic [EDGE_SLOTS-1:0][1:0] slot_quotient;
  logic [EDGE_SLOTS-1:0][7:0] slot_remainder;
  logic [EDGE_SLOTS-1:0][7:0] slot_span;
  logic [EDGE_SLOTS-1:0][9:0] slot_span_triple;

  for (genvar j = 0; j < EDGE_SLOTS; j++) begin : slot
    logic [16:0] chosen;

    assign chosen = pick_measure(slot_select_4[j], measure_4) |
                    ({17{slot_previous_up_4[j]}} & previous_up_measure) |
                    ({17{slot_previous_down_4[j]}} & previous_down_measure) |
                    ({17{j == 0 && slot_carried_4}} & carry_measure);
    assign slot_quotient[j][1] = chosen[16];
    assign slot_span[j] = chosen[7:0];
    assign slot_span_triple[j] = {2'b00, chosen[7:0]} + {1'b0, chosen[7:0], 1'b0};

    trig_divide_step second_step (
      .dividend  ({chosen[15:8], 1'b0}),
      .divisor   (chosen[7:0]),
      .quotient  (slot_quotient[j][0]),
      .remainder (slot_remainder[j])
    );
  end

  // Keep the measures the next word can refer to
  always_ff @(posedge clk) begin
    previous_up_measure <= pick_measure(last_up_select_4, measure_4);
    previous_down_measure <= pick_measure(last_down_select_4, measure_4);
    carry_measure <= pick_measure(surplus_select_4, measure_4);
  end

  // Stage 5 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      pack_valid <= 1'b0;
      pack_overflow <= 1'b0;
      pack_slot_valid <= '0;
    end else begin
      pack_valid <= valid_4;
      pack_overflow <= overflow_4;
      pack_slot_valid <= slot_valid_4;
    end
  end

  always_ff @(posedge clk) begin
    pack_slot_rising <= slot_rising_4;
    pack_slot_index <= slot_index_4;
    pack_slot_quotient <= slot_quotient;
    pack_slot_remainder <= slot_remainder;
    pack_slot_span <= slot_span;
    pack_slot_span_triple <= slot_span_triple;
  end

endmodule
