// Boracite-TRIG lane

module trig_lane #(parameter int EDGE_SLOTS = trig_pkg::EDGE_SLOTS) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] smp_data,
  input  logic         smp_valid,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  output logic         vio_valid,
  output logic [2:0]   vio_kind,
  output logic [11:0]  vio_pos,
  input  logic         frz_arm,
  input  logic         frz_freeze,
  input  logic         rdo_start,
  input  logic         rdo_mem,
  input  logic         rdo_pull,
  output logic         rdo_valid,
  output logic         rdo_last,
  output logic [127:0] rdo_data,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int CTRL = 0;
  localparam int LEVELS = 1;
  localparam int NCO_FREQ = 2;
  localparam int NCO_PHASE = 3;
  localparam int LOOP_GAIN = 4;
  localparam int FREQ_RANGE = 5;
  localparam int PHASE_LIMIT = 6;
  localparam int WIDTH_LIMIT = 7;
  localparam int DESKEW = 9;

  // Pin registers
  logic         rst_n_pin;
  logic [127:0] smp_data_pin;
  logic         smp_valid_pin;
  logic         cfg_valid_pin;
  logic         cfg_write_pin;
  logic [3:0]   cfg_addr_pin;
  logic [31:0]  cfg_wdata_pin;
  logic         frz_arm_pin;
  logic         frz_freeze_pin;
  logic         rdo_start_pin;
  logic         rdo_mem_pin;
  logic         rdo_pull_pin;

  logic         reset;
  logic [15:0][31:0] register;
  logic         read_valid;
  logic [31:0]  read_data;

  // NCO and its values carried beside each word
  logic [39:0]  nco_phase;
  logic [31:0]  nco_frequency;
  logic [39:0]  phase_stage [1:7];
  logic [31:0]  fraction_stage [8:11];
  logic [31:0]  frequency_stage [1:11];

  // Front end
  logic                        front_valid;
  logic                        front_overflow;
  logic [EDGE_SLOTS-1:0]       slot_valid;
  logic [EDGE_SLOTS-1:0]       slot_rising;
  logic [EDGE_SLOTS-1:0][10:0] slot_position;

  // Slots beside the phase detectors
  logic                        word_valid_stage [8:9];
  logic                        overflow_stage [8:9];
  logic [EDGE_SLOTS-1:0]       slot_valid_stage [8:9];
  logic [EDGE_SLOTS-1:0]       slot_rising_stage [8:9];
  logic [EDGE_SLOTS-1:0][10:0] slot_position_stage [8:9];
  logic [EDGE_SLOTS-1:0][15:0] edge_error;
  logic [EDGE_SLOTS-1:0][7:0]  edge_ui;

  logic [33:0]  proportional;
  logic [31:0]  integral;
  logic [31:0]  integral_upper;
  logic [31:0]  integral_lower;
  logic [34:0]  integral_above;
  logic [34:0]  integral_below;
  logic [127:0] history_word;
  logic         violation_valid;
  logic [2:0]   violation_kind;
  logic [11:0]  violation_position;
  logic         recorded_violation;
  logic [2:0]   recorded_kind;
  logic [11:0]  recorded_position;
  logic         unload_valid;
  logic         unload_last;
  logic [127:0] unload_data;
  logic         clk_unload;

  // Register the pins
  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
    smp_data_pin <= smp_data;
    smp_valid_pin <= smp_valid;
    cfg_valid_pin <= cfg_valid;
    cfg_write_pin <= cfg_write;
    cfg_addr_pin <= cfg_addr;
    cfg_wdata_pin <= cfg_wdata;
    frz_arm_pin <= frz_arm;
    frz_freeze_pin <= frz_freeze;
    rdo_start_pin <= rdo_start;
    rdo_mem_pin <= rdo_mem;
    rdo_pull_pin <= rdo_pull;
  end

  // Reset every register from the pin register, so that the outputs are idle two cycles after rst_n falls
  assign reset = ~rst_n_pin;

  trig_lane_regs regs (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .access    (cfg_valid_pin),
    .write     (cfg_write_pin),
    .address   (cfg_addr_pin),
    .write_data(cfg_wdata_pin),
    .value     (register),
    .read_valid(read_valid),
    .read_data (read_data)
  );

  // Carry the NCO values of each word from its pin cycle
  always_ff @(posedge clk) begin
    phase_stage[1] <= nco_phase;
    frequency_stage[1] <= nco_frequency;
    for (int k = 2; k <= 7; k++)
      phase_stage[k] <= phase_stage[k-1];
    fraction_stage[8] <= phase_stage[7][31:0];
    for (int k = 9; k <= 11; k++)
      fraction_stage[k] <= fraction_stage[k-1];
    for (int k = 2; k <= 11; k++)
      frequency_stage[k] <= frequency_stage[k-1];
  end

  // Stages 2 to 7
  trig_front #(.EDGE_SLOTS(EDGE_SLOTS)) front (
    .clk            (clk),
    .rst            (reset),
    .word_data      (smp_data_pin),
    .word_valid     (smp_valid_pin & register[CTRL][0]),
    .level_threshold(register[LEVELS][7:0]),
    .level_high     (register[LEVELS][15:8]),
    .level_low      (register[LEVELS][23:16]),
    .front_valid    (front_valid),
    .front_overflow (front_overflow),
    .slot_valid     (slot_valid),
    .slot_rising    (slot_rising),
    .slot_position  (slot_position)
  );

  // Stages 8 and 9
  always_ff @(posedge clk) begin
    word_valid_stage[8] <= front_valid;
    overflow_stage[8] <= front_overflow;
    slot_valid_stage[8] <= slot_valid;
    slot_rising_stage[8] <= slot_rising;
    slot_position_stage[8] <= slot_position;
    word_valid_stage[9] <= word_valid_stage[8];
    overflow_stage[9] <= overflow_stage[8];
    slot_valid_stage[9] <= slot_valid_stage[8];
    slot_rising_stage[9] <= slot_rising_stage[8];
    slot_position_stage[9] <= slot_position_stage[8];
  end

  for (genvar j = 0; j < EDGE_SLOTS; j++) begin : detector
    trig_phase_detector phase_detector (
      .clk       (clk),
      .edge_valid(slot_valid_stage[8][j]),
      .position  (slot_position[j]),
      .frequency (frequency_stage[7]),
      .phase     (phase_stage[7]),
      .error     (edge_error[j]),
      .ui_index  (edge_ui[j])
    );
  end

  // Stages 10 and 11
  trig_loop_filter #(.EDGE_SLOTS(EDGE_SLOTS)) loop_filter (
    .clk               (clk),
    .edge_error        (edge_error),
    .proportional_shift(register[LOOP_GAIN][4:0]),
    .integral_shift    (register[LOOP_GAIN][12:8]),
    .frequency_range   (register[FREQ_RANGE]),
    .proportional      (proportional),
    .integral          (integral),
    .integral_upper    (integral_upper),
    .integral_lower    (integral_lower),
    .integral_above    (integral_above),
    .integral_below    (integral_below)
  );

  trig_nco nco (
    .clk              (clk),
    .reset            (reset),
    .loop_enable      (register[CTRL][1]),
    .loop_hold        (register[CTRL][2]),
    .nominal_frequency(register[NCO_FREQ]),
    .hold_phase       (register[NCO_PHASE]),
    .proportional     (proportional),
    .integral         (integral),
    .integral_upper   (integral_upper),
    .integral_lower   (integral_lower),
    .integral_above   (integral_above),
    .integral_below   (integral_below),
    .phase            (nco_phase),
    .frequency        (nco_frequency)
  );

  trig_limit_tester #(.EDGE_SLOTS(EDGE_SLOTS)) limit_tester (
    .clk               (clk),
    .reset             (reset),
    .word_valid        (word_valid_stage[9]),
    .word_overflow     (overflow_stage[9]),
    .edge_valid        (slot_valid_stage[9]),
    .edge_rising       (slot_rising_stage[9]),
    .edge_position     (slot_position_stage[9]),
    .edge_error        (edge_error),
    .edge_ui           (edge_ui),
    .early_limit       (register[PHASE_LIMIT][15:0]),
    .late_limit        (register[PHASE_LIMIT][31:16]),
    .width_min         (register[WIDTH_LIMIT][15:0]),
    .width_max         (register[WIDTH_LIMIT][31:16]),
    .kind_enable       (register[CTRL][8:4]),
    .deskew            (register[DESKEW][10:0]),
    .history_word      (history_word),
    .violation_valid   (violation_valid),
    .violation_kind    (violation_kind),
    .violation_position(violation_position)
  );

  // Stage 12 and the memories
  trig_history history (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .arm               (frz_arm_pin),
    .freeze            (frz_freeze_pin),
    .history_word      (history_word),
    .log_word          ({frequency_stage[11], fraction_stage[11]}),
    .violation_valid   (violation_valid),
    .violation_kind    (violation_kind),
    .violation_position(violation_position),
    .unload_start      (rdo_start_pin),
    .unload_memory     (rdo_mem_pin),
    .unload_pull       (rdo_pull_pin),
    .recorded_violation(recorded_violation),
    .recorded_kind     (recorded_kind),
    .recorded_position (recorded_position),
    .read_valid        (unload_valid),
    .read_last         (unload_last),
    .read_data         (unload_data)
  );

  // Output registers
  always_ff @(posedge clk) begin
    cfg_rvalid <= ~reset & read_valid;
    cfg_rdata <= read_data;
    vio_valid <= ~reset & recorded_violation;
    vio_kind <= recorded_kind;
    vio_pos <= recorded_position;
    rdo_valid <= ~reset & unload_valid;
    rdo_last <= ~reset & unload_valid & unload_last;
  end

  // Hold the unload data while idle
  trig_clock_gate unload_gate (
    .clk        (clk),
    .enable     (unload_valid),
    .reset      (reset),
    .test_enable(scan_en),
    .clk_gated  (clk_unload)
  );

  always_ff @(posedge clk_unload)
    rdo_data <= unload_data;

  // The scan chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
