// Readout output buffer

module trig_readout_fifo #(
  parameter int POINTER = 4,
  parameter int WIDTH = 135
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_next,
  input  logic             scan_en,

  input  logic             write,
  input  logic [WIDTH-1:0] write_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int DEPTH = 1 << POINTER;

  localparam int CONTROL = 7;

  // Copies of the read select, each driving one slice of the word
  // One select fanned out to all 135 bits ran through three buffer levels and missed setup by 72.5 ps once routed.
  localparam int COPIES = 4;
  localparam int SLICE = (WIDTH + COPIES - 1) / COPIES;

  logic [POINTER:0]   write_pointer;
  logic [POINTER:0]   read_pointer;
  (* keep *) logic [COPIES-1:0][DEPTH-1:0] read_select;
  logic [DEPTH-1:0]   entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [WIDTH-1:0]   oldest;
  logic               stored;
  logic               load;
  logic               out_clk;
  logic               head_valid;
  logic               head_ready;
  logic [WIDTH-1:0]   head_data;
  logic               hold_valid;
  (* keep *) logic [COPIES-1:0] hold_select;
  logic [WIDTH-1:0]   hold_data;
  logic               hold_clk;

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

  // Move the oldest entry to the head register while the skid register is empty
  assign stored = write_pointer != read_pointer;
  assign head_ready = ~hold_valid;
  assign load = stored & (~head_valid | head_ready);

  // The valid state clears from the first cycle of reset, so that no word is taken from a readout path in reset
  always_ff @(posedge clk) begin
    if (reset || reset_next) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_select <= {COPIES{DEPTH'(1)}};
      head_valid <= 1'b0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 1'b1;
      if (load)
        read_pointer <= read_pointer + 1'b1;
      if (load)
        for (int c = 0; c < COPIES; c++)
          read_select[c] <= {read_select[c][DEPTH-2:0], read_select[c][DEPTH-1]};
      if (load)
        head_valid <= 1'b1;
      else if (head_ready)
        head_valid <= 1'b0;
    end
  end

  // Select the oldest entry with a one-hot pointer
  // A binary pointer fanned out to 135 sixteen-way muxes was the top's worst path after placement.
  always_comb begin
    oldest = '0;
    for (int b = 0; b < WIDTH; b++)
      for (int k = 0; k < DEPTH; k++)
        oldest[b] = oldest[b] | (entry[k][b] & read_select[b / SLICE][k]);
  end

  trig_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (load),
    .reset      (reset),
    .test_enable(scan_en),
    .clk_gated  (out_clk)
  );

  // Clear the tag and last bits in reset, so they are never unknown
  always_ff @(posedge out_clk) begin
    if (reset)
      head_data[WIDTH-1 -: CONTROL] <= '0;
    else
      head_data[WIDTH-1 -: CONTROL] <= oldest[WIDTH-1 -: CONTROL];
  end

  always_ff @(posedge out_clk)
    head_data[WIDTH-CONTROL-1:0] <= oldest[WIDTH-CONTROL-1:0];

  // Keep the head word in the skid register when the port doesn't take it
  // out_ready arrives late in the cycle, so it reaches only hold_valid; hold_data copies the head every cycle
  // in which the skid register is empty, and the head's own load waits on hold_valid alone.
  always_ff @(posedge clk) begin
    if (reset || reset_next)
      hold_valid <= 1'b0;
    else if (!hold_valid)
      hold_valid <= head_valid & ~out_ready;
    else if (out_ready)
      hold_valid <= 1'b0;
  end

  // Keep copies of hold_valid for the output select, one for each slice of the word
  // hold_valid alone drove the 135 output selects and missed setup at the readout pins by 2.4 ps once routed.
  // Each copy follows its own state, as hold_valid does, so that synthesis cannot merge the copies.
  always_ff @(posedge clk) begin
    if (reset || reset_next)
      hold_select <= '0;
    else
      for (int c = 0; c < COPIES; c++)
        if (!hold_select[c])
          hold_select[c] <= head_valid & ~out_ready;
        else if (out_ready)
          hold_select[c] <= 1'b0;
  end

  trig_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (head_valid & ~hold_valid),
    .reset      (reset),
    .test_enable(scan_en),
    .clk_gated  (hold_clk)
  );

  always_ff @(posedge hold_clk)
    hold_data <= head_data;

  assign out_valid = head_valid | hold_valid;
  always_comb
    for (int b = 0; b < WIDTH; b++)
      out_data[b] = hold_select[b / SLICE] ? hold_data[b] : head_data[b];

endmodule
