// Top registers

module trig_top_regs (
  input  logic        clk,
  input  logic        reset,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [3:0]  req_target,
  input  logic [3:0]  req_addr,
  input  logic [15:0] req_wdata,

  input  logic        armed,
  input  logic        triggered,
  input  logic [15:0] dropped,
  input  logic [47:0] trig_time,
  input  logic [2:0]  trig_kind,
  input  logic [7:0]  trig_lanes,

  output logic [7:0]  lane_mask,
  output logic [15:0] post_count,
  output logic [31:0] read_data
);

  localparam logic [3:0] EDGE_SLOTS = 4'(trig_pkg::EDGE_SLOTS);

  logic [31:0] trig_low;
  logic [31:0] trig_high;

  // Write LANE_MASK and POST_COUNT
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_mask <= 8'hFF;
      post_count <= 16'd0;
    end else if (req_valid && req_write && req_target == 4'd15) begin
      if (req_addr == 4'd1)
        lane_mask <= req_wdata[7:0];
      if (req_addr == 4'd2)
        post_count <= req_wdata[15:0];
    end
  end

  // Read any top register
  assign trig_low = trig_time[31:0];
  assign trig_high = {trig_lanes, 5'd0, trig_kind, trig_time[47:32]};

  always_comb begin
    case (req_addr)
      4'd0:    read_data = {24'hB07A1C, 4'd0, EDGE_SLOTS};
      4'd1:    read_data = {24'd0, lane_mask};
      4'd2:    read_data = {16'd0, post_count};
      4'd3:    read_data = {30'd0, triggered, armed};
      4'd4:    read_data = {16'd0, dropped};
      4'd5:    read_data = trig_low;
      4'd6:    read_data = trig_high;
      default: read_data = 32'd0;
    endcase
  end

endmodule
