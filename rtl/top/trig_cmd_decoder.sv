// Command link decoder

module trig_cmd_decoder (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_next,
  input  logic        lanes_ready,

  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,

  output logic        req_valid,
  output logic        req_write,
  output logic [3:0]  req_target,
  output logic [3:0]  req_addr,
  output logic [31:0] req_wdata,

  output logic        unload_valid,
  output logic        unload_error,
  output logic [2:0]  unload_lane,
  output logic        unload_mem,

  output logic        arm,
  output logic        force_trigger,
  output logic [15:0] dropped,

  input  logic        armed,
  input  logic        unload_busy,
  input  logic        reads_busy,
  input  logic        credit,
  input  logic        drained,
  input  logic        force_busy
);

  localparam logic [2:0] OP_WRITE = 3'd0;
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_ARM = 3'd2;
  localparam logic [2:0] OP_FORCE = 3'd3;
  localparam logic [2:0] OP_UNLOAD = 3'd4;
  localparam logic [6:0] CHECK = 7'b1011010;
  localparam logic [3:0] TOP = 4'd15;

  typedef enum logic [2:0] {
    HEADER,
    PAYLOAD_LOW,
    PAYLOAD_HIGH,
    PENDING,
    HOLD
  } state_t;

  state_t      state;
  state_t      state_next;

  logic [31:0] word;
  logic        word_valid;
  logic        blocking_accept;

  logic        is_header;
  logic [2:0]  opcode;
  logic [3:0]  target;
  logic        target_ok;
  logic        header_ok;
  logic        payload_ok;
  logic        take_header;
  logic [1:0]  drop_count;
  logic        write_done;
  logic        issue;

  logic [2:0]  packet_op;
  logic [3:0]  packet_target;
  logic [3:0]  packet_addr;
  logic        packet_mem;
  logic [15:0] write_low;
  logic [1:0]  hold_count;

  logic [16:0] dropped_sum;

  // Drop cmd_ready for one cycle after a header that may wait, because the header is decoded a cycle later
  assign blocking_accept = cmd_valid & cmd_ready & cmd_data[31]
                         & cmd_data[30:28] != OP_WRITE & cmd_data[30:28] <= OP_UNLOAD;

  // Capture the link word
  always_ff @(posedge clk) begin
    word <= cmd_data;
    if (reset)
      word_valid <= 1'b0;
    else
      word_valid <= cmd_valid & cmd_ready;
  end

  // Check the header
  assign is_header = word[31];
  assign opcode = word[30:28];
  assign target = word[27:24];

  always_comb begin
    case (opcode)
      OP_WRITE:  target_ok = target <= 4'd8 || target == TOP;
      OP_READ:   target_ok = target <= 4'd7 || target == TOP;
      OP_UNLOAD: target_ok = target <= 4'd7;
      default:   target_ok = 1'b1;
    endcase
  end

  assign header_ok = is_header
                   & opcode <= OP_UNLOAD
                   & target_ok
                   & word[18:8] == 11'd0
                   & word[7:1] == CHECK
                   & ~^word;

  assign payload_ok = ~is_header & word[30:16] == 15'd0;

  // Frame packets and count dropped words
  always_comb begin
    state_next = state;
    take_header = 1'b0;
    drop_count = 2'd0;
    write_done = 1'b0;
    issue = 1'b0;
    case (state)
      HEADER: begin
        if (word_valid) begin
          take_header = header_ok;
          drop_count = {1'b0, ~header_ok};
        end
      end
      PAYLOAD_LOW, PAYLOAD_HIGH: begin
        if (word_valid) begin
          // A header cuts the packet, and the header is then decoded itself
          if (is_header) begin
            take_header = header_ok;
            drop_count = (state == PAYLOAD_LOW ? 2'd1 : 2'd2) + {1'b0, ~header_ok};
            state_next = HEADER;
          end else if (~payload_ok) begin
            drop_count = state == PAYLOAD_LOW ? 2'd2 : 2'd3;
            state_next = HEADER;
          end else if (state == PAYLOAD_LOW) begin
            state_next = PAYLOAD_HIGH;
          end else begin
            write_done = 1'b1;
            state_next = HEADER;
          end
        end
      end
      PENDING: begin
        case (packet_op)
          OP_READ:   issue = packet_target == TOP ? ~unload_busy & ~reads_busy & credit
                                                   : ~unload_busy & credit;
          OP_UNLOAD: issue = ~unload_busy & ~reads_busy & credit;
          OP_ARM:    issue = drained;
          default:   issue = drained & ~force_busy;
        endcase
        if (issue && packet_op == OP_ARM)
          state_next = HOLD;
        else if (issue)
          state_next = HEADER;
      end
      default: begin
        if (hold_count == 2'd0)
          state_next = HEADER;
      end
    endcase
    if (take_header && opcode == OP_WRITE)
      state_next = PAYLOAD_LOW;
    else if (take_header)
      state_next = PENDING;
  end

  always_ff @(posedge clk) begin
    if (reset)
      state <= HEADER;
    else
      state <= state_next;
  end

  // Low from the first cycle of reset, so that no word is taken by a decoder in reset
  always_ff @(posedge clk) begin
    if (reset || reset_next)
      cmd_ready <= 1'b0;
    else
      cmd_ready <= lanes_ready & ~blocking_accept
                 & state_next != PENDING & state_next != HOLD;
  end

  // Keep the packet fields
  always_ff @(posedge clk) begin
    if (take_header) begin
      packet_op <= opcode;
      packet_target <= target;
      packet_addr <= word[23:20];
      packet_mem <= word[19];
    end
    if (state == PAYLOAD_LOW)
      write_low <= word[15:0];
  end

  // Hold the link after an ARM until the lanes record, so that a FORCE behind it falls in the capture
  always_ff @(posedge clk) begin
    if (state == HOLD)
      hold_count <= hold_count - 2'd1;
    else
      hold_count <= 2'd2;
  end

  // Issue register accesses
  always_ff @(posedge clk) begin
    if (reset)
      req_valid <= 1'b0;
    else
      req_valid <= write_done | (issue & packet_op == OP_READ);
    req_write <= write_done;
    req_target <= packet_target;
    req_addr <= packet_addr;
    req_wdata <= {word[15:0], write_low};
  end

  // Issue unloads, ARM and FORCE
  always_ff @(posedge clk) begin
    if (reset) begin
      unload_valid <= 1'b0;
      arm <= 1'b0;
      force_trigger <= 1'b0;
    end else begin
      unload_valid <= issue & packet_op == OP_UNLOAD;
      arm <= issue & packet_op == OP_ARM;
      force_trigger <= take_header & opcode == OP_FORCE;
    end
    unload_error <= armed;
    unload_lane <= packet_target[2:0];
    unload_mem <= packet_mem;
  end

  // Count dropped words, saturating, and clear on a write to DROPPED
  assign dropped_sum = {1'b0, dropped} + {15'd0, drop_count};

  always_ff @(posedge clk) begin
    if (reset || (write_done && packet_target == TOP && packet_addr == 4'd4))
      dropped <= 16'd0;
    else if (dropped_sum[16])
      dropped <= 16'hFFFF;
    else
      dropped <= dropped_sum[15:0];
  end

endmodule
