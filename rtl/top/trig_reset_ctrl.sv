// Reset synchroniser and reset tree

module trig_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] lane_rst_n,
  output logic       reset,
  output logic       reset_next,
  output logic       lanes_ready
);

  logic       sync_rst_n;
  logic       centre_rst_n;
  logic [1:0] row_rst_n;
  logic       top_rst_n;

  // Synchronise the release
  trig_sync #(.WIDTH(1)) u_sync (
    .clk     (clk),
    .async_in(rst_n),
    .sync_out(sync_rst_n)
  );

  // Fan out as centre, row and lane, the top at the same depth
  always_ff @(posedge clk) begin
    centre_rst_n <= sync_rst_n;
    row_rst_n <= {2{centre_rst_n}};
    top_rst_n <= centre_rst_n;
    for (int lane = 0; lane < 8; lane++)
      lane_rst_n[lane] <= row_rst_n[lane / 4];
    reset <= ~top_rst_n;
  end

  // reset as it will be in the next cycle, so that the port valid and ready registers are low in the first cycle
  // of reset
  assign reset_next = ~top_rst_n;

  // Flag the lanes ready a cycle after release; the decoder adds one more for the lane's own reset stage
  always_ff @(posedge clk) begin
    if (reset)
      lanes_ready <= 1'b0;
    else
      lanes_ready <= 1'b1;
  end

endmodule
