// Readout output buffer

module trig_readout_fifo #(
  parameter int POINTER = 4,
  parameter int WIDTH = 135
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             write,
  input  logic [WIDTH-1:0] write_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int DEPTH = 1 << POINTER;

  localparam int CONTROL = 7;

  logic [POINTER:0]   write_pointer;
  logic [POINTER:0]   read_pointer;
  logic [DEPTH-1:0]   read_select;
  logic [DEPTH-1:0]   entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [WIDTH-1:0]   oldest;
  logic               stored;
  logic               load;
  logic               out_clk;

  // Store each entry behind its own clock gate; the entries have no reset, so the gates stay shut in reset
  for (genvar k = 0; k < DEPTH; k++) begin : store
    trig_clock_gate u_gate (
      .clk        (clk),
      .enable     (write && write_pointer[POINTER-1:0] == POINTER'(k)),
      .reset      (1'b0),
      .test_enable(scan_en),
      .clk_gated  (entry_clk[k])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[k])
      data <= write_data;

    assign entry[k] = data;
  end

  // Move the oldest entry to the output register
  assign stored = write_pointer != read_pointer;
  assign load = stored & (~out_valid | out_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_select <= DEPTH'(1);
      out_valid <= 1'b0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 1'b1;
      if (load)
        read_pointer <= read_pointer + 1'b1;
      if (load)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      if (load)
        out_valid <= 1'b1;
      else if (out_ready)
        out_valid <= 1'b0;
    end
  end

  // Select the oldest entry with a one-hot pointer
  // A binary pointer fanned out to 135 sixteen-way muxes was the top's worst path after placement.
  always_comb begin
    oldest = '0;
    for (int k = 0; k < DEPTH; k++)
      oldest = oldest | (entry[k] & {WIDTH{read_select[k]}});
  end

  // Open the output gate whenever an entry waits, and let load select below
  // rdo_ready comes from the port late in the cycle, so it must not reach the gate's enable.
  trig_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (stored),
    .reset      (reset),
    .test_enable(scan_en),
    .clk_gated  (out_clk)
  );

  // Clear the tag and last bits in reset, so they are never unknown
  always_ff @(posedge out_clk) begin
    if (reset)
      out_data[WIDTH-1 -: CONTROL] <= '0;
    else if (load)
      out_data[WIDTH-1 -: CONTROL] <= oldest[WIDTH-1 -: CONTROL];
  end

  always_ff @(posedge out_clk)
    if (load)
      out_data[WIDTH-CONTROL-1:0] <= oldest[WIDTH-CONTROL-1:0];

endmodule
