// History stage and memories

module trig_history (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         arm,
  input  logic         freeze,
  input  logic [127:0] history_word,
  input  logic [63:0]  log_word,
  input  logic         violation_valid,
  input  logic [2:0]   violation_kind,
  input  logic [11:0]  violation_position,
  input  logic         unload_start,
  input  logic         unload_memory,
  input  logic         unload_pull,
  output logic         recorded_violation,
  output logic [2:0]   recorded_kind,
  output logic [11:0]  recorded_position,
  output logic         read_valid,
  output logic         read_last,
  output logic [127:0] read_data
);

  logic         armed;
  logic         armed_next;
  logic [8:0]   write_index;
  logic         ring_full;
  logic         clk_stage;
  logic [127:0] stage_history;
  logic [63:0]  stage_log;
  logic         stage_violation;
  logic [2:0]   stage_kind;
  logic [11:0]  stage_position;

  logic [1:0]   read_ring;
  logic         read_log;
  logic [7:0]   read_address;
  logic         word_header;
  logic         word_memory;
  logic         word_bank;
  logic [9:0]   word_count;
  logic [127:0] ring_data [2];
  logic [63:0]  log_data;

  // Arm and freeze, arm first
  always_comb begin
    if (reset)
      armed_next = 1'b0;
    else if (arm)
      armed_next = 1'b1;
    else if (freeze)
      armed_next = 1'b0;
    else
      armed_next = armed;
  end

  // Count the recorded words
  always_ff @(posedge clk) begin
    armed <= armed_next;
    if (reset || arm) begin
      write_index <= '0;
      ring_full <= 1'b0;
    end else if (armed) begin
      write_index <= write_index + 9'd1;
      ring_full <= ring_full | (write_index == 9'h1ff);
    end
  end

  // Load the history stage only for words that will be recorded
  trig_clock_gate stage_gate (
    .clk        (clk),
    .enable     (armed_next),
    .reset      (reset),
    .test_enable(scan_en),
    .clk_gated  (clk_stage)
  );

  always_ff @(posedge clk_stage) begin
    stage_history <= history_word;
    stage_log <= log_word;
    stage_violation <= violation_valid;
    stage_kind <= violation_kind;
    stage_position <= violation_position;
  end

  assign recorded_violation = armed & stage_violation;
  assign recorded_kind = stage_kind;
  assign recorded_position = stage_position;

  // History ring, even entries in bank 0 and odd entries in bank 1
  for (genvar b = 0; b < 2; b++) begin : ring
    logic write;

    assign write = armed & (write_index[0] == 1'(b));

    trig_sram_256x128 sram (
      .clk       (clk),
      .select    (write | read_ring[b]),
      .write     (write),
      .address   (write ? write_index[8:1] : read_address),
      .write_data(stage_history),
      .read_data (ring_data[b])
    );
  end

  // NCO log
  trig_sram_256x64 log_sram (
    .clk       (clk),
    .select    (armed | read_log),
    .write     (armed),
    .address   (armed ? write_index[7:0] : read_address),
    .write_data(stage_log),
    .read_data (log_data)
  );

  trig_unload unload (
    .clk         (clk),
    .reset       (reset),
    .arm         (arm),
    .start       (unload_start),
    .memory      (unload_memory),
    .pull        (unload_pull),
    .write_index (write_index),
    .ring_full   (ring_full),
    .read_ring   (read_ring),
    .read_log    (read_log),
    .read_address(read_address),
    .word_valid  (read_valid),
    .word_last   (read_last),
    .word_header (word_header),
    .word_memory (word_memory),
    .word_bank   (word_bank),
    .word_count  (word_count)
  );

  // Select the unload word
  always_comb begin
    if (word_header)
      read_data = {115'h0, word_memory, 2'b00, word_count};
    else if (word_memory)
      read_data = {64'h0, log_data};
    else
      read_data = ring_data[word_bank];
  end

endmodule
