// Configuration spine

module trig_cfg_fanout (
  input  logic           clk,
  input  logic           reset,

  input  logic           req_valid,
  input  logic           req_write,
  input  logic [3:0]     req_target,
  input  logic [3:0]     req_addr,
  input  logic [31:0]    req_wdata,

  output logic [7:0]     lane_cfg_valid,
  output logic [7:0]     lane_cfg_write,
  output logic [8*4-1:0] lane_cfg_addr,
  output logic [8*32-1:0] lane_cfg_wdata,
  input  logic [7:0]     lane_cfg_rvalid,
  input  logic [8*32-1:0] lane_cfg_rdata,

  output logic           read_valid,
  output logic [2:0]     read_lane,
  output logic [31:0]    read_data
);

  logic [1:0]       row_valid;
  logic [1:0]       row_every;
  logic [1:0][1:0]  row_lane;
  logic [1:0]       row_write;
  logic [1:0][3:0]  row_addr;
  logic [1:0][31:0] row_wdata;

  logic [1:0][1:0]  row_answer_lane;
  logic [1:0][31:0] row_answer_data;
  logic [1:0]       return_valid;
  logic [1:0][1:0]  return_lane;
  logic [1:0][31:0] return_data;

  // Send the access down to the rows
  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      if (reset)
        row_valid[row] <= 1'b0;
      else
        row_valid[row] <= req_valid & (req_target == 4'd8 || req_target[3:2] == 2'(row));
      row_every[row] <= req_target[3];
      row_lane[row] <= req_target[1:0];
      row_write[row] <= req_write;
      row_addr[row] <= req_addr;
      row_wdata[row] <= req_wdata;
    end
  end

  // Select the lanes
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (reset)
        lane_cfg_valid[lane] <= 1'b0;
      else
        lane_cfg_valid[lane] <= row_valid[lane / 4]
                              & (row_every[lane / 4] | row_lane[lane / 4] == 2'(lane % 4));
      lane_cfg_write[lane] <= row_write[lane / 4];
      lane_cfg_addr[4*lane +: 4] <= row_addr[lane / 4];
      lane_cfg_wdata[32*lane +: 32] <= row_wdata[lane / 4];
    end
  end

  // Gather read data in each row; only the addressed lane answers
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      row_answer_lane[row] = 2'd0;
      row_answer_data[row] = 32'd0;
      for (int k = 0; k < 4; k++) begin
        if (lane_cfg_rvalid[4*row + k]) begin
          row_answer_lane[row] = row_answer_lane[row] | 2'(k);
          row_answer_data[row] = row_answer_data[row] | lane_cfg_rdata[32*(4*row + k) +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      if (reset)
        return_valid[row] <= 1'b0;
      else
        return_valid[row] <= |lane_cfg_rvalid[4*row +: 4];
    end
    return_lane <= row_answer_lane;
    return_data <= row_answer_data;
  end

  // Merge the rows at the centre
  always_ff @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= |return_valid;
    read_lane <= {return_valid[1], return_lane[0] | return_lane[1]};
    read_data <= return_data[0] | return_data[1];
  end

endmodule
