// Sample bus spine stage

module trig_sample_pipe (
  input  logic            clk,
  input  logic [8*128-1:0] port_data,
  input  logic [7:0]      port_valid,
  output logic [8*128-1:0] lane_data,
  output logic [7:0]      lane_valid
);

  // Words during reset are dropped by the lanes, so no reset here
  always_ff @(posedge clk) begin
    lane_data <= port_data;
    lane_valid <= port_valid;
  end

endmodule
