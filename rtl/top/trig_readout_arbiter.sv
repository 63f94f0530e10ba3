// Readout arbiter

module trig_readout_arbiter (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_next,
  input  logic             scan_en,

  input  logic             req_valid,
  input  logic             req_write,
  input  logic [3:0]       req_target,
  input  logic [31:0]      top_read_data,
  input  logic             unload_valid,
  input  logic             unload_error,
  input  logic [2:0]       unload_lane,
  input  logic             unload_mem,

  input  logic             read_valid,
  input  logic [2:0]       read_lane,
  input  logic [31:0]      read_data,
  input  logic [47:0]      freeze_stamp,

  output logic [7:0]       lane_rdo_start,
  output logic [7:0]       lane_rdo_mem,
  output logic [7:0]       lane_rdo_pull,
  input  logic [7:0]       lane_rdo_valid,
  input  logic [7:0]       lane_rdo_last,
  input  logic [8*128-1:0] lane_rdo_data,

  output logic             rdo_valid,
  output logic             rdo_last,
  output logic [5:0]       rdo_tag,
  output logic [127:0]     rdo_data,
  input  logic             rdo_ready,

  output logic             unload_busy,
  output logic             reads_busy,
  output logic             credit,
  output logic             drained
);

  // Buffer entries plus the output register
  localparam int CAPACITY = 17;
  // Pull decision to its word at the centre return register
  localparam int ROUND_TRIP = 10;

  localparam logic [1:0] TAG_REGISTER = 2'd0;
  localparam logic [1:0] TAG_HEADER = 2'd1;
  localparam logic [1:0] TAG_ENTRY = 2'd2;
  localparam logic [1:0] TAG_ERROR = 2'd3;

  logic                  lane_read;
  logic                  top_read;
  logic                  error_word;
  logic                  start;

  logic                  unload_active;
  logic [2:0]            lane;
  logic                  memory;
  logic                  header_due;
  logic                  last_seen;
  logic                  pull;
  logic                  start_centre;
  logic [ROUND_TRIP-1:0] pull_slots;
  logic [1:0]            row_start;
  logic [1:0]            row_pull;
  logic [1:0]            row_mem;
  logic [1:0][1:0]       row_lane;

  logic [1:0]            row_answer_last;
  logic [1:0][127:0]     row_answer_data;
  logic [1:0]            return_valid;
  logic [1:0]            return_last;
  logic [1:0][127:0]     return_data;
  logic                  word_valid;
  logic                  word_last;
  logic [127:0]          word_data;
  logic [127:0]          header_data;

  logic [4:0]            reserved;
  logic [4:0]            reserved_kept;
  logic [4:0]            reserved_popped;
  logic [2:0]            reads_in_flight;
  logic                  pop;
  logic                  empty_return;

  logic                  write;
  logic [127:0]          write_data;
  logic                  write_last;
  logic [5:0]            write_tag;

  // Classify the requests
  assign lane_read = req_valid & ~req_write & req_target != 4'd15;
  assign top_read = req_valid & ~req_write & req_target == 4'd15;
  assign error_word = unload_valid & unload_error;
  assign start = unload_valid & ~unload_error;

  // Track the unload
  always_ff @(posedge clk) begin
    if (reset) begin
      unload_active <= 1'b0;
      header_due <= 1'b0;
      last_seen <= 1'b0;
    end else if (start) begin
      unload_active <= 1'b1;
      header_due <= 1'b1;
      last_seen <= 1'b0;
    end else begin
      if (last_seen && pull_slots == '0)
        unload_active <= 1'b0;
      if (word_valid) begin
        header_due <= 1'b0;
        last_seen <= last_seen | word_last;
      end
    end
    if (start) begin
      lane <= unload_lane;
      memory <= unload_mem;
    end
  end

  // Pull one word per cycle while the buffer has room; pulls past the last word return nothing
  assign pull = unload_active & ~last_seen & reserved < 5'(CAPACITY);

  always_ff @(posedge clk) begin
    if (reset) begin
      start_centre <= 1'b0;
      pull_slots <= '0;
    end else begin
      start_centre <= start;
      pull_slots <= {pull_slots[ROUND_TRIP-2:0], pull};
    end
  end

  // Send start and pull down through row and lane registers
  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      if (reset) begin
        row_start[row] <= 1'b0;
        row_pull[row] <= 1'b0;
      end else begin
        row_start[row] <= start_centre & lane[2] == 1'(row);
        row_pull[row] <= pull_slots[0] & lane[2] == 1'(row);
      end
      row_mem[row] <= memory;
      row_lane[row] <= lane[1:0];
    end
    for (int k = 0; k < 8; k++) begin
      if (reset) begin
        lane_rdo_start[k] <= 1'b0;
        lane_rdo_pull[k] <= 1'b0;
      end else begin
        lane_rdo_start[k] <= row_start[k / 4] & row_lane[k / 4] == 2'(k % 4);
        lane_rdo_pull[k] <= row_pull[k / 4] & row_lane[k / 4] == 2'(k % 4);
      end
      lane_rdo_mem[k] <= row_mem[k / 4];
    end
  end

  // Gather unload words in each row; only the unloading lane answers
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      row_answer_last[row] = 1'b0;
      row_answer_data[row] = 128'd0;
      for (int k = 0; k < 4; k++) begin
        if (lane_rdo_valid[4*row + k]) begin
          row_answer_last[row] = row_answer_last[row] | lane_rdo_last[4*row + k];
          row_answer_data[row] = row_answer_data[row] | lane_rdo_data[128*(4*row + k) +: 128];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      if (reset)
        return_valid[row] <= 1'b0;
      else
        return_valid[row] <= |lane_rdo_valid[4*row +: 4];
    end
    return_last <= row_answer_last;
    return_data <= row_answer_data;
    if (reset)
      word_valid <= 1'b0;
    else
      word_valid <= |return_valid;
    word_last <= |return_last;
    word_data <= return_data[0] | return_data[1];
  end

  // Format the reply word
  assign header_data = {freeze_stamp, 61'd0, lane, 3'd0, word_data[12], 2'd0, word_data[9:0]};

  always_comb begin
    write = 1'b1;
    write_last = 1'b1;
    write_data = 128'd0;
    write_tag = {TAG_ERROR, 1'b0, unload_lane};
    if (word_valid) begin
      write_last = word_last;
      if (header_due) begin
        write_data = header_data;
        write_tag = {TAG_HEADER, 1'b0, lane};
      end else begin
        write_data = word_data;
        write_tag = {TAG_ENTRY, 1'b0, lane};
      end
    end else if (read_valid) begin
      write_data = {96'd0, read_data};
      write_tag = {TAG_REGISTER, 1'b0, read_lane};
    end else if (top_read) begin
      write_data = {96'd0, top_read_data};
      write_tag = {TAG_REGISTER, 1'b1, 3'd0};
    end else begin
      write = error_word;
    end
  end

  trig_readout_fifo #(.POINTER(4), .WIDTH(135)) u_fifo (
    .clk       (clk),
    .reset     (reset),
    .reset_next(reset_next),
    .scan_en   (scan_en),
    .write     (write),
    .write_data({write_tag, write_last, write_data}),
    .out_valid (rdo_valid),
    .out_data  ({rdo_tag, rdo_last, rdo_data}),
    .out_ready (rdo_ready)
  );

  // Count the buffer space that is taken or promised; rdo_ready arrives late, so it only selects
  assign pop = rdo_valid & rdo_ready;
  assign empty_return = pull_slots[ROUND_TRIP-1] & ~word_valid;
  assign reserved_kept = reserved + {4'd0, pull | lane_read | top_read | error_word} - {4'd0, empty_return};
  assign reserved_popped = reserved_kept - 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 5'd0;
      reads_in_flight <= 3'd0;
    end else begin
      reserved <= pop ? reserved_popped : reserved_kept;
      reads_in_flight <= reads_in_flight + {2'd0, lane_read} - {2'd0, read_valid};
    end
  end

  assign unload_busy = unload_active;
  assign reads_busy = reads_in_flight != 3'd0;
  assign credit = reserved < 5'(CAPACITY);
  assign drained = reserved == 5'd0 & ~unload_active;

endmodule
