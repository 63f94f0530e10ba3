// Threshold and hysteresis

module trig_threshold (
  input  logic             clk,
  input  logic             rst,
  input  logic [127:0]     word_data,
  input  logic             word_valid,
  input  logic [7:0]       level_threshold,
  input  logic [7:0]       level_high,
  input  logic [7:0]       level_low,
  output logic             threshold_valid,
  output logic [15:0][7:0] threshold_gap,
  output logic [15:0][7:0] threshold_span,
  output logic [15:0]      threshold_event,
  output logic [15:0]      threshold_state,
  output logic [15:0][4:0] threshold_crossing,
  output logic [3:0]       threshold_last_up,
  output logic [3:0]       threshold_last_down
);

  // Find, for every sample, the last flagged sample at or before it
  function automatic logic [79:0] last_flagged(input logic [15:0] flag);
    logic [15:0]      found;
    logic [15:0][3:0] index;
    found = flag;
    for (int i = 0; i < 16; i++) begin
      index[i] = 4'(i);
    end
    for (int step = 0; step < 4; step++) begin
      for (int i = 15; i >= 0; i--) begin
        if (i >= (1 << step) && !found[i]) begin
          found[i] = found[i - (1 << step)];
          index[i] = index[i - (1 << step)];
        end
      end
    end
    return {found, index};
  endfunction

  // Carry set and clear decisions forward over the given scan steps, set first
  // The scan is split over two stages to keep the hysteresis loop short.
  function automatic logic [31:0] scan_decisions(input logic [15:0] decided, input logic [15:0] level, input int first, input int last);
    logic [15:0] scan_decided;
    logic [15:0] scan_level;
    scan_decided = decided;
    scan_level = level;
    for (int step = first; step <= last; step++) begin
      for (int i = 15; i >= 0; i--) begin
        if (i >= (1 << step) && !scan_decided[i]) begin
          scan_decided[i] = scan_decided[i - (1 << step)];
          scan_level[i] = scan_level[i - (1 << step)];
        end
      end
    end
    return {scan_decided, scan_level};
  endfunction

  // Compare samples with the levels
  logic [15:0] above;
  logic [15:0] set;
  logic [15:0] clear;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      above[i] = word_data[8*i +: 8] >= level_threshold;
      set[i] = word_data[8*i +: 8] >= level_high;
      clear[i] = word_data[8*i +: 8] <= level_low;
    end
  end

  // Detect crossings
  // Sample 0 is compared with the last sample of the word one stage ahead,
  // which has no crossing to offer when that word was lost or reset.
  logic        valid_2;
  logic        last_above_2;
  logic [15:0] above_previous;
  logic [15:0] up;
  logic [15:0] down;

  assign above_previous = {above[14:0], last_above_2};
  assign up = above & ~above_previous & {15'h7fff, valid_2};
  assign down = ~above & above_previous & {15'h7fff, valid_2};

  // Scan the decisions within groups of four samples
  logic [15:0] group_decided;
  logic [15:0] group_level;

  assign {group_decided, group_level} = scan_decisions(set | clear, set, 0, 1);

  // Stage 2 registers
  logic [127:0] data_2;
  logic [15:0]  up_2;
  logic [15:0]  down_2;
  logic [15:0]  group_decided_2;
  logic [15:0]  group_level_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_2 <= word_data;
    last_above_2 <= above[15];
    up_2 <= up;
    down_2 <= down;
    group_decided_2 <= group_decided;
    group_level_2 <= group_level;
  end

  // Finish the scan of the decisions across the groups
  logic [15:0] decided;
  logic [15:0] decided_level;

  assign {decided, decided_level} = scan_decisions(group_decided_2, group_level_2, 2, 3);

  // Pick the last crossing of each direction at or before every sample
  // Crossings of the word one stage ahead are coded 16 + index, so index 0
  // of that word and an absent crossing both give -16, the clamped index.
  logic [15:0]      up_found;
  logic [15:0][3:0] up_index;
  logic [15:0]      down_found;
  logic [15:0][3:0] down_index;
  logic [15:0][4:0] up_crossing;
  logic [15:0][4:0] down_crossing;

  assign {up_found, up_index} = last_flagged(up_2);
  assign {down_found, down_index} = last_flagged(down_2);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      up_crossing[i] = up_found[i] ? {1'b0, up_index[i]} : {1'b1, threshold_last_up};
      down_crossing[i] = down_found[i] ? {1'b0, down_index[i]} : {1'b1, threshold_last_down};
    end
  end

  // Resolve the hysteresis state of every sample for either carried state
  logic [15:0]      level_from_low;
  logic [15:0]      level_from_high;
  logic [15:0]      change_from_low;
  logic [15:0]      change_from_high;
  logic [15:0][4:0] crossing_from_low;
  logic [15:0][4:0] crossing_from_high;

  assign level_from_low = decided & decided_level;
  assign level_from_high = ~decided | decided_level;
  assign change_from_low = level_from_low ^ {level_from_low[14:0], 1'b0};
  assign change_from_high = level_from_high ^ {level_from_high[14:0], 1'b1};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      crossing_from_low[i] = level_from_low[i] ? up_crossing[i] : down_crossing[i];
      crossing_from_high[i] = level_from_high[i] ? up_crossing[i] : down_crossing[i];
    end
  end

  // Measure every sample pair against T - 1/2
  // For a crossing at the sample, the gap is (m - 1) / 2 and the span is d.
  // Sample 0 pairs with the last sample of the word one stage ahead.
  logic [7:0]       last_sample_3;
  logic [16:0][7:0] window;
  logic [15:0][7:0] gap;
  logic [15:0][7:0] span;

  assign window = {data_2, last_sample_3};

  for (genvar i = 0; i < 16; i++) begin : measure
    assign gap[i] = up_2[i] ? level_threshold + ~window[i] : window[i] - level_threshold;
    assign span[i] = up_2[i] ? window[i+1] - window[i] : window[i] - window[i+1];
  end

  // Select by the carried state
  logic             state;
  logic [15:0]      level;
  logic [15:0]      change;
  logic [15:0][4:0] crossing;

  assign level = state ? level_from_high : level_from_low;
  assign change = state ? change_from_high : change_from_low;
  assign crossing = state ? crossing_from_high : crossing_from_low;

  // Stage 3 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      threshold_valid <= 1'b0;
      state <= 1'b0;
      threshold_last_up <= '0;
      threshold_last_down <= '0;
    end else begin
      threshold_valid <= valid_2;
      if (valid_2) begin
        state <= level[15];
      end
      threshold_last_up <= (valid_2 && up_found[15]) ? up_index[15] : 4'd0;
      threshold_last_down <= (valid_2 && down_found[15]) ? down_index[15] : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    last_sample_3 <= data_2[127:120];
    threshold_gap <= gap;
    threshold_span <= span;
    threshold_event <= change;
    threshold_state <= level;
    threshold_crossing <= crossing;
  end

endmodule
