// Lane registers

module trig_lane_regs (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              access,
  input  logic              write,
  input  logic [3:0]        address,
  input  logic [31:0]       write_data,
  output logic [15:0][31:0] value,
  output logic              read_valid,
  output logic [31:0]       read_data
);

  logic [31:0] next_value;
  logic [15:0] read_select;

  assign next_value = reset ? '0 : write_data;

  // Store each register behind its own clock gate
  for (genvar r = 0; r < 16; r++) begin : bank
    logic        clk_register;
    logic [31:0] stored;

    trig_clock_gate gate (
      .clk        (clk),
      .enable     (access & write & (address == 4'(r))),
      .reset      (reset),
      .test_enable(scan_en),
      .clk_gated  (clk_register)
    );

    always_ff @(posedge clk_register)
      stored <= next_value;

    assign value[r] = stored;
  end

  // Decode the read address, and select the value one cycle later
  always_ff @(posedge clk) begin
    read_valid <= ~reset & access & ~write;
    for (int r = 0; r < 16; r++)
      read_select[r] <= address == 4'(r);
  end

  always_comb begin
    read_data = '0;
    for (int r = 0; r < 16; r++)
      read_data = read_data | (read_select[r] ? value[r] : '0);
  end

endmodule
