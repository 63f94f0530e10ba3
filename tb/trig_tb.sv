// Boracite-TRIG top-level testbench

`timescale 1ns/1ps

module trig_tb;

  localparam int LANES = 8;
  localparam int MAX_CYCLES = 2048;
  localparam int RING_DEPTH = 512;
  localparam int LOG_DEPTH = 256;
  localparam int CYCLE_LIMIT = 12000;
  localparam int REPLY_TIMEOUT = 3000;
  localparam int ARM_LEAD = 24;
  localparam logic [6:0] CHECK_PATTERN = 7'b1011010;
  localparam logic [23:0] ID_CODE = 24'hB07A1C;

  // Opcodes and targets
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_ARM = 2;
  localparam int OP_FORCE = 3;
  localparam int OP_UNLOAD = 4;
  localparam int TARGET_ALL = 8;
  localparam int TARGET_TOP = 15;

  // Lane registers
  localparam int CTRL = 0;
  localparam int LEVELS = 1;
  localparam int NCO_FREQ = 2;
  localparam int NCO_PHASE = 3;
  localparam int LOOP_GAIN = 4;
  localparam int FREQ_RANGE = 5;
  localparam int PHASE_LIMIT = 6;
  localparam int WIDTH_LIMIT = 7;
  localparam int DESKEW = 9;
  localparam int SCRATCH0 = 10;

  // Top registers
  localparam int ID = 0;
  localparam int LANE_MASK = 1;
  localparam int POST_COUNT = 2;
  localparam int STATUS = 3;
  localparam int DROPPED = 4;
  localparam int TRIG_LOW = 5;
  localparam int TRIG_HIGH = 6;

  // Readout tags
  localparam logic [1:0] TAG_REGISTER = 2'd0;
  localparam logic [1:0] TAG_HEADER = 2'd1;
  localparam logic [1:0] TAG_ENTRY = 2'd2;
  localparam logic [1:0] TAG_ERROR = 2'd3;

  // rdo_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTY = 3;

  typedef struct packed {
    logic [63:0]  t;
    logic [5:0]   tag;
    logic         last;
    logic [127:0] data;
  } rdo_word_t;

  typedef struct packed {
    logic [2:0]  op;
    logic [3:0]  target;
    logic [3:0]  addr;
    logic        mem;
    logic        known;
    logic [31:0] value;
    logic [63:0] t;
  } reply_t;

  typedef struct packed {
    logic [63:0] t;
    logic [7:0]  lanes;
    logic [2:0]  kind;
    logic [47:0] stamp;
  } trigger_t;

  typedef struct packed {
    logic [63:0] t;
    logic [31:0] word;
  } accepted_t;

  // pos is 12 bits signed: p + DESKEW, each 11 bits signed, added without wrapping
  typedef struct packed {
    logic        valid;
    logic [2:0]  kind;
    logic [11:0] pos;
  } violation_t;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] smp_data [LANES];
  logic [LANES-1:0] smp_valid = '0;
  logic [31:0]  cmd_data = '0;
  logic         cmd_valid = 1'b0;
  wire          cmd_ready;
  wire  [127:0] rdo_data;
  wire          rdo_valid;
  wire          rdo_last;
  wire  [5:0]   rdo_tag;
  logic         rdo_ready = 1'b0;
  wire          trg_valid;
  wire  [7:0]   trg_lanes;
  wire  [2:0]   trg_kind;
  wire  [47:0]  trg_time;
  logic         scan_en = 1'b0;
  logic [17:0]  scan_in = '0;
  wire  [17:0]  scan_out;

  trig_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp0_data  (smp_data[0]),
    .smp0_valid (smp_valid[0]),
    .smp1_data  (smp_data[1]),
    .smp1_valid (smp_valid[1]),
    .smp2_data  (smp_data[2]),
    .smp2_valid (smp_valid[2]),
    .smp3_data  (smp_data[3]),
    .smp3_valid (smp_valid[3]),
    .smp4_data  (smp_data[4]),
    .smp4_valid (smp_valid[4]),
    .smp5_data  (smp_data[5]),
    .smp5_valid (smp_valid[5]),
    .smp6_data  (smp_data[6]),
    .smp6_valid (smp_valid[6]),
    .smp7_data  (smp_data[7]),
    .smp7_valid (smp_valid[7]),
    .cmd_data   (cmd_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .rdo_data   (rdo_data),
    .rdo_valid  (rdo_valid),
    .rdo_last   (rdo_last),
    .rdo_tag    (rdo_tag),
    .rdo_ready  (rdo_ready),
    .trg_valid  (trg_valid),
    .trg_lanes  (trg_lanes),
    .trg_kind   (trg_kind),
    .trg_time   (trg_time),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clock from +period_ns
  real period_ns = 0.941;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("note: no +period_ns given, clock runs at %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Pin values for the next cycle. Only module-level code writes the DUT inputs, because the
  // simulator misses combinational updates for signals written inside class methods.
  logic next_rst_n = 1'b0;
  logic [127:0] next_smp_data [LANES];
  logic [LANES-1:0] next_smp_valid = '0;
  logic [31:0] next_cmd_data = '0;
  logic next_cmd_valid = 1'b0;
  logic next_rdo_ready = 1'b0;

  // Run state
  string test_name = "";
  int errors = 0;
  bit finished = 1'b0;
  longint cycle = 0;
  event cycle_done;

  // Time base
  bit in_reset = 1'b1;
  int reset_age = 0;
  logic rst_level = 1'b0;
  bit early_fall = 1'b0;

  // No port may take a transfer while the logic behind it is in reset. That logic, the top's, is in
  // reset from the sixth cycle in which rst_n is low, and until the release has passed the same
  // stages: two synchroniser flip-flops, the reset tree's centre and top stages and the top's reset
  // register, five rising edges in all, so a transfer in the first five cycles of rst_n low still
  // completes at the port. The bench may not reach inside the design, so it keeps rst_n as the last
  // rising edges sampled it; before the first reset nothing is known, which counts as out of reset.
  localparam int RESET_DEPTH = 5;
  logic [RESET_DEPTH:0] rst_history = '1;
  bit top_reset = 1'b0;
  int fall_cmd_taken = 0;
  int fall_cmd_last_age = -1;
  int fall_rdo_taken = 0;
  int fall_rdo_last_age = -1;
  int fall_trg_age = -1;
  bit hold_cmd_in_reset = 1'b0;
  bit origin_set = 1'b0;
  longint origin_cycle = 0;

  // Command link
  logic [31:0] cmd_q [$];
  accepted_t accepted [$];
  bit cmd_gaps = 1'b0;

  // Readout
  int ready_mode = READY_HIGH;
  int ready_hold = 0;
  rdo_word_t rdo_q [$];
  reply_t replies [$];
  int pending_replies = 0;
  int wait_replies = 0;
  bit reply_open = 1'b0;

  // Trigger
  trigger_t trg_q [$];
  bit model_armed = 1'b0;
  bit model_triggered = 1'b0;

  // Link decoder and register model
  int dec_left = 0;
  int dec_taken = 0;
  logic [31:0] dec_header = '0;
  logic [15:0] dec_low = '0;
  int dropped_model = 0;
  logic [31:0] lane_reg [LANES][16];
  logic [7:0] mask_reg = 8'hFF;
  logic [15:0] post_reg = '0;
  longint last_arm_t = 0;
  longint arm_release_t = 0;
  bit arm_waiting = 1'b0;
  longint last_force_t = 0;
  int arm_count = 0;
  int force_count = 0;
  int slots = 4;
  bit slots_known = 1'b0;

  // Stimulus: one line per lane per cycle, and the expected history without NCO fields
  logic [131:0] smp_mem [MAX_CYCLES * LANES];
  logic [127:0] front_mem [MAX_CYCLES * LANES];
  logic [31:0] case_cfg [128];
  logic [31:0] info [128];
  bit stim_on = 1'b0;
  longint stim_start = 0;
  int stim_len = 0;
  bit noise_in_reset = 1'b0;

  // Pattern state per lane
  logic [7:0] pattern_level [LANES];
  bit pattern_live [LANES];
  logic [31:0] prng = 32'h1D872B41;

  // Unloaded captures
  logic [127:0] ring_data [LANES][RING_DEPTH];
  logic [63:0] log_data [LANES][LOG_DEPTH];
  int ring_count [LANES];
  int log_count [LANES];
  longint ring_stamp [LANES];
  longint log_stamp [LANES];
  bit ring_loaded [LANES];
  bit log_loaded [LANES];

  // Unload reply
  logic [127:0] reply_words [$];
  longint reply_stamp = 0;
  int reply_count = 0;

  // Capture summary
  int words_checked = 0;
  int nco_words_checked = 0;
  int edges_checked = 0;
  int latency_hits = 0;
  int log_steps_checked = 0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      smp_data[l] = '0;
      next_smp_data[l] = '0;
      pattern_level[l] = 8'h00;
      pattern_live[l] = 1'b0;
      ring_count[l] = 0;
      log_count[l] = 0;
      ring_stamp[l] = 0;
      log_stamp[l] = 0;
      ring_loaded[l] = 1'b0;
      log_loaded[l] = 1'b0;
      for (int a = 0; a < 16; a++) lane_reg[l][a] = '0;
    end
  end

  // Bench procedures. They are static class methods because a module's tasks are inlined at
  // every call site, which makes one huge coroutine, while class methods compile once.
  class Bench;

    // Reporting

    static function automatic void check_fail(string message);
      errors++;
      if (errors <= 60)
        $display("ERROR [%s] cycle %0d time base %0d: %s", test_name, cycle, now(), message);
      else if (errors == 61)
        $display("ERROR [%s] further errors not printed", test_name);
    endfunction

    static function automatic longint now();
      return origin_set ? cycle - origin_cycle : -1;
    endfunction

    static task automatic finish_run();
      if (finished) return;
      finished = 1'b1;
      if (cmd_q.size() != 0) check_fail($sformatf("%0d command words never accepted", cmd_q.size()));
      if (rdo_q.size() != 0) check_fail($sformatf("%0d readout words nobody asked for", rdo_q.size()));
      if (replies.size() != 0) check_fail($sformatf("%0d replies never arrived", replies.size()));
      if (trg_q.size() != 0) check_fail($sformatf("%0d triggers nobody expected", trg_q.size()));
      $display("run %s: %0d cycles, %0d errors", test_name, cycle, errors);
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    endtask

    static task automatic fatal(string message);
      check_fail(message);
      $display("[%s] stopping: %s", test_name, message);
      finish_run();
      forever @(cycle_done);
    endtask

    // Packet encoding

    static function automatic logic [31:0] header(int op, int target, int addr = 0, bit mem = 1'b0);
      logic [31:0] word;
      word = {1'b1, 3'(op), 4'(target), 4'(addr), mem, 11'b0, CHECK_PATTERN, 1'b0};
      word[0] = ^word[31:1];
      return word;
    endfunction

    static function automatic bit header_valid(logic [31:0] word);
      int op;
      int target;
      op = int'(word[30:28]);
      target = int'(word[27:24]);
      if (!word[31] || word[7:1] != CHECK_PATTERN || ^word || word[18:8] != '0 || op > OP_UNLOAD)
        return 1'b0;
      case (op)
        OP_WRITE: return target <= TARGET_ALL || target == TARGET_TOP;
        OP_READ: return target < LANES || target == TARGET_TOP;
        OP_UNLOAD: return target < LANES;
        default: return 1'b1;
      endcase
    endfunction

    static function automatic logic [31:0] id_value();
      return {ID_CODE, 4'h0, 4'(slots)};
    endfunction

    // Link decoder model, one call per accepted word

    static function automatic void drop_words(int count);
      dropped_model = (dropped_model + count > 65535) ? 65535 : dropped_model + count;
    endfunction

    static function automatic void apply_write(logic [31:0] hdr, logic [31:0] value);
      int target;
      int addr;
      target = int'(hdr[27:24]);
      addr = int'(hdr[23:20]);
      if (target == TARGET_TOP) begin
        case (addr)
          LANE_MASK: mask_reg = value[7:0];
          POST_COUNT: post_reg = value[15:0];
          DROPPED: dropped_model = 0;
          default: ;
        endcase
      end else begin
        for (int l = 0; l < LANES; l++)
          if (target == TARGET_ALL || target == l) lane_reg[l][addr] = value;
      end
    endfunction

    static function automatic void expect_reply(logic [31:0] word, longint t);
      reply_t r;
      int target;
      int addr;
      target = int'(word[27:24]);
      addr = int'(word[23:20]);
      r.op = word[30:28];
      r.target = word[27:24];
      r.addr = word[23:20];
      r.mem = word[19];
      r.t = t;
      r.known = 1'b1;
      r.value = '0;
      if (r.op == 3'(OP_READ)) begin
        if (target != TARGET_TOP) r.value = lane_reg[target][addr];
        else begin
          case (addr)
            ID: begin r.value = id_value(); r.known = slots_known; end
            LANE_MASK: r.value = {24'b0, mask_reg};
            POST_COUNT: r.value = {16'b0, post_reg};
            STATUS, TRIG_LOW, TRIG_HIGH: r.known = 1'b0;
            DROPPED: r.value = dropped_model;
            default: r.value = '0;
          endcase
        end
      end
      replies.push_back(r);
      pending_replies++;
    endfunction

    static function automatic void decode_header(logic [31:0] word, longint t);
      if (!header_valid(word)) begin
        drop_words(1);
        return;
      end
      case (int'(word[30:28]))
        OP_WRITE: begin
          dec_left = 2;
          dec_taken = 1;
          dec_header = word;
        end
        OP_READ, OP_UNLOAD: expect_reply(word, t);
        OP_ARM: begin
          wait_replies = pending_replies;
          arm_waiting = pending_replies > 0;
          arm_release_t = t;
          model_armed = 1'b1;
          model_triggered = 1'b0;
          last_arm_t = t;
          arm_count++;
        end
        OP_FORCE: begin
          wait_replies = pending_replies;
          last_force_t = t;
          force_count++;
        end
        default: ;
      endcase
    endfunction

    static function automatic void link_accept(logic [31:0] word, longint t);
      accepted_t a;
      a.t = t;
      a.word = word;
      accepted.push_back(a);
      if (dec_left > 0 && !word[31]) begin
        dec_taken++;
        if (dec_left == 2) dec_low = word[15:0];
        else apply_write(dec_header, {word[15:0], dec_low});
        dec_left--;
        return;
      end
      if (dec_left > 0) begin
        drop_words(dec_taken);
        dec_left = 0;
      end
      decode_header(word, t);
    endfunction

    static function automatic void reset_models();
      dec_left = 0;
      dec_taken = 0;
      dropped_model = 0;
      mask_reg = 8'hFF;
      post_reg = '0;
      for (int l = 0; l < LANES; l++) begin
        for (int a = 0; a < 16; a++) lane_reg[l][a] = '0;
        pattern_level[l] = 8'h00;
        pattern_live[l] = 1'b0;
      end
      replies.delete();
      rdo_q.delete();
      trg_q.delete();
      pending_replies = 0;
      wait_replies = 0;
      reply_open = 1'b0;
      model_armed = 1'b0;
      model_triggered = 1'b0;
      stim_on = 1'b0;
    endfunction

    static function automatic logic [31:0] next_random();
      prng ^= prng << 13;
      prng ^= prng >> 17;
      prng ^= prng << 5;
      return prng;
    endfunction


    static task automatic drive_inputs();
      longint t;
      longint i;
      logic [131:0] line;

      // next_rst_n still holds the last value driven: rst_n itself may have fallen after an edge
      if (next_rst_n && !rst_level) begin
        reset_models();
        in_reset = 1'b1;
        reset_age = 0;
        origin_set = 1'b0;
        fall_cmd_taken = 0;
        fall_cmd_last_age = -1;
        fall_rdo_taken = 0;
        fall_rdo_last_age = -1;
        fall_trg_age = -1;
        if (!hold_cmd_in_reset) cmd_q.delete();
      end
      next_rst_n = rst_level;
      t = now();

      for (int l = 0; l < LANES; l++) begin
        next_smp_valid[l] = 1'b0;
        next_smp_data[l] = {$urandom, $urandom, $urandom, $urandom};
        if (!next_rst_n && noise_in_reset) next_smp_valid[l] = 1'b1;
        if (stim_on && origin_set) begin
          i = t - stim_start;
          if (i >= 0 && i < stim_len) begin
            line = smp_mem[i * LANES + l];
            next_smp_valid[l] = line[128];
            if (line[128]) next_smp_data[l] = line[127:0];
          end
        end
      end

      if (cmd_q.size() > 0 && (cmd_valid || !cmd_gaps || $urandom_range(3) != 0)) begin
        next_cmd_valid = 1'b1;
        next_cmd_data = cmd_q[0];
      end else begin
        next_cmd_valid = 1'b0;
        next_cmd_data = $urandom;
      end

      case (ready_mode)
        READY_HIGH: next_rdo_ready = 1'b1;
        READY_LOW: next_rdo_ready = 1'b0;
        READY_RANDOM: next_rdo_ready = $urandom_range(1) == 1;
        default: begin
          if (ready_hold == 0) begin
            next_rdo_ready = !next_rdo_ready;
            ready_hold = next_rdo_ready ? $urandom_range(12, 1) : $urandom_range(30, 1);
          end
          ready_hold--;
        end
      endcase
    endtask

    static task automatic sample_outputs();
      rdo_word_t w;
      trigger_t tr;

      // In every test: no transfer at cmd_* or rdo_*, no trg_valid, and neither ready nor valid
      // high, in a cycle in which the logic behind the port is in reset
      rst_history = {rst_history[RESET_DEPTH-1:0], rst_n};
      top_reset = !rst_history[RESET_DEPTH];
      if (top_reset) begin
        if (cmd_valid && cmd_ready)
          check_fail($sformatf("command word %h taken at an edge at which the top is in reset (rst_n low in %0d cycles)",
                               cmd_data, reset_age + 1));
        else if (cmd_ready) check_fail("cmd_ready high while the top is in reset");
        if (rdo_valid && rdo_ready)
          check_fail($sformatf("readout word taken (tag %h, rdo_last %0d) at an edge at which the top is in reset (rst_n low in %0d cycles)",
                               rdo_tag, rdo_last, reset_age + 1));
        else if (rdo_valid) check_fail("rdo_valid high while the top is in reset");
        if (trg_valid) check_fail("trg_valid high while the top is in reset");
      end

      if (in_reset) begin
        // What still completes at the ports after rst_n falls, for the reset test's report
        if (!rst_n) begin
          if (cmd_valid && cmd_ready) begin
            fall_cmd_taken++;
            fall_cmd_last_age = reset_age;
          end
          if (rdo_valid && rdo_ready) begin
            fall_rdo_taken++;
            fall_rdo_last_age = reset_age;
          end
          if (trg_valid) fall_trg_age = reset_age;
        end
        if (rst_n && cmd_ready) begin
          in_reset = 1'b0;
          origin_set = 1'b1;
          origin_cycle = cycle;
        end
        reset_age++;
      end
      if (in_reset) return;

      if (wait_replies > 0 && cmd_ready)
        check_fail("cmd_ready high while ARM or FORCE waits for earlier replies");

      if (rdo_valid && pending_replies == 0)
        check_fail($sformatf("rdo_valid with no reply outstanding (tag %h)", rdo_tag));
      if (reply_open && rdo_ready && !rdo_valid)
        check_fail("gap inside a reply while rdo_ready is high");
      if (rdo_valid && rdo_ready) begin
        w.t = now();
        w.tag = rdo_tag;
        w.last = rdo_last;
        w.data = rdo_data;
        rdo_q.push_back(w);
        reply_open = !rdo_last;
        if (rdo_last && pending_replies > 0) begin
          pending_replies--;
          if (wait_replies > 0) wait_replies--;
          if (wait_replies == 0 && arm_waiting) begin
            arm_waiting = 1'b0;
            arm_release_t = now();
          end
        end
      end

      if (trg_valid) begin
        if (!model_armed || model_triggered)
          check_fail($sformatf("trg_valid while not armed or already triggered (kind %0d time %0d)",
                               trg_kind, trg_time));
        model_triggered = 1'b1;
        tr.t = now();
        tr.lanes = trg_lanes;
        tr.kind = trg_kind;
        tr.stamp = trg_time;
        trg_q.push_back(tr);
      end

      if (cmd_valid && cmd_ready) begin
        link_accept(cmd_data, now());
        void'(cmd_q.pop_front());
      end
    endtask

    // Basic steps

    static task automatic step(int count = 1);
      repeat (count) @(cycle_done);
    endtask

    static task automatic wait_until(longint t);
      while (!origin_set || cycle - origin_cycle < t) step(1);
    endtask

    static task automatic wait_link_idle(int limit = 2000);
      int waited;
      waited = 0;
      while (cmd_q.size() > 0) begin
        step(1);
        waited++;
        if (waited > limit) fatal("command link stalled: cmd_ready stays low");
      end
    endtask

    // Wait for cmd_ready after a release of rst_n
    static task automatic wait_ready_after_reset();
      int waited;
      waited = 0;
      while (!origin_set) begin
        step(1);
        waited++;
        if (waited > 200) fatal("cmd_ready never rises after reset");
      end
    endtask

    static task automatic reset_dut(int low_cycles);
      $display("[%s] reset: rst_n low for %0d cycles", test_name, low_cycles);
      rst_level = 1'b0;
      step(low_cycles);
      rst_level = 1'b1;
      wait_ready_after_reset();
    endtask

    static task automatic send(logic [31:0] word);
      cmd_q.push_back(word);
    endtask

    static task automatic write_reg(int target, int addr, logic [31:0] value);
      send(header(OP_WRITE, target, addr));
      send({16'b0, value[15:0]});
      send({16'b0, value[31:16]});
    endtask

    static task automatic next_rdo(output rdo_word_t w);
      int waited;
      waited = 0;
      while (rdo_q.size() == 0) begin
        step(1);
        waited++;
        if (waited > REPLY_TIMEOUT) fatal("readout reply timed out");
      end
      w = rdo_q.pop_front();
    endtask

    // Collect the oldest outstanding reply. READ values go to value, unloads to reply_words.
    static task automatic get_reply(output logic [31:0] value, output bit error_word);
      reply_t r;
      rdo_word_t w;
      logic [5:0] tag;
      int waited;
      int lane;
      string what;

      waited = 0;
      while (replies.size() == 0) begin
        step(1);
        waited++;
        if (waited > REPLY_TIMEOUT) fatal("reply expected but the command was never accepted");
      end
      r = replies.pop_front();
      next_rdo(w);
      value = '0;
      error_word = 1'b0;
      lane = int'(r.target[2:0]);

      if (r.op == 3'(OP_READ)) begin
        what = $sformatf("READ target %0d address %0d", r.target, r.addr);
        tag = (r.target == 4'(TARGET_TOP)) ? {TAG_REGISTER, 1'b1, 3'd0} : {TAG_REGISTER, 1'b0, r.target[2:0]};
        if (w.tag != tag) check_fail($sformatf("%s: tag %h, expected %h", what, w.tag, tag));
        if (!w.last) check_fail($sformatf("%s: rdo_last low on a register reply", what));
        if (w.data[127:32] != '0) check_fail($sformatf("%s: bits 127:32 not zero (%h)", what, w.data));
        value = w.data[31:0];
        if (r.target == 4'(TARGET_TOP) && r.addr == 4'(ID) && !slots_known) begin
          if (value[31:8] != ID_CODE || value[7:4] != 4'h0 || !(value[3:0] inside {4'd3, 4'd4}))
            check_fail($sformatf("ID reads %h", value));
          else begin
            slots = int'(value[3:0]);
            slots_known = 1'b1;
          end
        end else if (r.known && value != r.value)
          check_fail($sformatf("%s reads %h, expected %h", what, value, r.value));
        return;
      end

      what = $sformatf("UNLOAD lane %0d memory %0d", lane, r.mem);
      reply_words.delete();
      reply_count = 0;
      reply_stamp = 0;
      if (w.tag[5:4] == TAG_ERROR) begin
        error_word = 1'b1;
        if (w.tag != {TAG_ERROR, 1'b0, 3'(lane)}) check_fail($sformatf("%s: error word tag %h", what, w.tag));
        if (w.data != '0) check_fail($sformatf("%s: error word data %h", what, w.data));
        if (!w.last) check_fail($sformatf("%s: error word without rdo_last", what));
        return;
      end
      if (w.tag != {TAG_HEADER, 1'b0, 3'(lane)})
        check_fail($sformatf("%s: header tag %h", what, w.tag));
      if (w.data[79:19] != '0 || w.data[15:13] != '0 || w.data[11:10] != '0)
        check_fail($sformatf("%s: header has stray bits: %h", what, w.data));
      if (w.data[18:16] != 3'(lane)) check_fail($sformatf("%s: header lane %0d", what, w.data[18:16]));
      if (w.data[12] != r.mem) check_fail($sformatf("%s: header memory bit %0d", what, w.data[12]));
      reply_count = int'(w.data[9:0]);
      reply_stamp = longint'(w.data[127:80]);
      if (reply_count > (r.mem ? LOG_DEPTH : RING_DEPTH))
        check_fail($sformatf("%s: header count %0d over the depth", what, reply_count));
      if (w.last != (reply_count == 0))
        check_fail($sformatf("%s: rdo_last %0d on a header with %0d entries", what, w.last, reply_count));
      for (int j = 0; j < reply_count && !w.last; j++) begin
        next_rdo(w);
        if (w.tag != {TAG_ENTRY, 1'b0, 3'(lane)})
          check_fail($sformatf("%s: entry %0d tag %h", what, j, w.tag));
        if (w.last != (j == reply_count - 1))
          check_fail($sformatf("%s: rdo_last %0d on entry %0d of %0d", what, w.last, j, reply_count));
        if (r.mem && w.data[127:64] != '0)
          check_fail($sformatf("%s: NCO log entry %0d has bits 127:64 set", what, j));
        reply_words.push_back(w.data);
      end
      if (reply_words.size() != reply_count)
        check_fail($sformatf("%s: %0d entries for a header count of %0d", what, reply_words.size(), reply_count));
    endtask

    static task automatic read_reg(int target, int addr, output logic [31:0] value);
      bit error_word;
      send(header(OP_READ, target, addr));
      get_reply(value, error_word);
    endtask

    static task automatic read_id();
      logic [31:0] value;
      slots_known = 1'b0;
      read_reg(TARGET_TOP, ID, value);
      if (!slots_known) fatal("ID register unusable, edge slots unknown");
    endtask

    static task automatic expect_status(logic [1:0] expected, string when);
      logic [31:0] value;
      read_reg(TARGET_TOP, STATUS, value);
      if (value != {30'b0, expected})
        check_fail($sformatf("STATUS %s reads %h, expected %h", when, value, expected));
    endtask

    static task automatic arm(output longint t);
      int arms_seen;
      arms_seen = arm_count;
      send(header(OP_ARM, 0));
      while (arm_count == arms_seen) step(1);
      t = last_arm_t;
    endtask

    static task automatic force_trigger(output longint t);
      int forces_seen;
      int waited;
      forces_seen = force_count;
      send(header(OP_FORCE, 0));
      waited = 0;
      while (force_count == forces_seen) begin
        step(1);
        waited++;
        if (waited > 2000) fatal("FORCE never accepted");
      end
      t = last_force_t;
    endtask

    // Poll STATUS until the top is no longer armed
    static task automatic wait_frozen();
      logic [31:0] value;
      int polls;
      polls = 0;
      do begin
        read_reg(TARGET_TOP, STATUS, value);
        if (value[31:2] != '0) check_fail($sformatf("STATUS reads %h", value));
        polls++;
        if (polls > 400) fatal("lanes never freeze after the trigger");
        if (value[0]) step(4);
      end while (value[0]);
      if (!value[1]) check_fail("STATUS.triggered clear after the freeze");
    endtask

    static task automatic unload(int lane, bit mem, output bit error_word);
      logic [31:0] value;
      send(header(OP_UNLOAD, lane, 0, mem));
      get_reply(value, error_word);
    endtask

    // Unload one memory of a frozen lane into the capture arrays
    static task automatic unload_capture(int lane, bit mem);
      bit error_word;
      unload(lane, mem, error_word);
      if (error_word) begin
        check_fail($sformatf("UNLOAD lane %0d gives an error word after the freeze", lane));
        return;
      end
      if (mem) begin
        log_count[lane] = reply_words.size();
        log_stamp[lane] = reply_stamp;
        log_loaded[lane] = 1'b1;
        for (int j = 0; j < reply_words.size(); j++) log_data[lane][j] = reply_words[j][63:0];
      end else begin
        ring_count[lane] = reply_words.size();
        ring_stamp[lane] = reply_stamp;
        ring_loaded[lane] = 1'b1;
        for (int j = 0; j < reply_words.size(); j++) ring_data[lane][j] = reply_words[j];
      end
    endtask

    // Unload a memory a second time and compare it with the first unload
    static task automatic recheck_memory(int lane, bit mem);
      bit error_word;
      int count;
      longint stamp;
      int shown;
      count = mem ? log_count[lane] : ring_count[lane];
      stamp = mem ? log_stamp[lane] : ring_stamp[lane];
      unload(lane, mem, error_word);
      if (error_word) begin
        check_fail($sformatf("second UNLOAD of lane %0d memory %0d gives an error word", lane, mem));
        return;
      end
      if (reply_words.size() != count || reply_stamp != stamp) begin
        check_fail($sformatf("second UNLOAD of lane %0d memory %0d: %0d entries up to %0d, first gave %0d up to %0d",
                             lane, mem, reply_words.size(), reply_stamp, count, stamp));
        return;
      end
      shown = 0;
      for (int j = 0; j < count; j++)
        if (mem ? reply_words[j][63:0] != log_data[lane][j] : reply_words[j] != ring_data[lane][j]) begin
          shown++;
          if (shown <= 4)
            check_fail($sformatf("second UNLOAD of lane %0d memory %0d: entry %0d reads %h, first gave %h",
                                 lane, mem, j, reply_words[j],
                                 mem ? {64'b0, log_data[lane][j]} : ring_data[lane][j]));
        end
      if (shown > 4) check_fail($sformatf("second UNLOAD of lane %0d memory %0d: %0d entries changed", lane, mem, shown));
    endtask

    static function automatic void clear_captures();
      for (int l = 0; l < LANES; l++) begin
        ring_loaded[l] = 1'b0;
        log_loaded[l] = 1'b0;
      end
    endfunction

    // History words

    static function automatic logic [127:0] lost_word();
      logic [127:0] w;
      w = '0;
      for (int j = 0; j < slots; j++) w[32 * j +: 32] = 32'h0000_2000;
      return w;
    endfunction

    static function automatic bit is_edge(logic [31:0] rec);
      return rec[13:12] == 2'd1 || rec[13:12] == 2'd3;
    endfunction

    static function automatic logic [127:0] front_at(int lane, longint index);
      longint i;
      i = index - stim_start;
      if (i >= 0 && i < stim_len) return front_mem[i * LANES + lane];
      return lost_word();
    endfunction

    static function automatic bit has_edges(logic [127:0] w);
      for (int j = 0; j < slots; j++) if (is_edge(w[32 * j +: 32])) return 1'b1;
      return 1'b0;
    endfunction

    static function automatic bit lane_has_edges(int lane);
      for (int i = 0; i < stim_len; i++) if (has_edges(front_mem[i * LANES + lane])) return 1'b1;
      return 1'b0;
    endfunction

    static function automatic logic [127:0] ring_at(int lane, longint index, output bit found);
      longint j;
      found = 1'b0;
      if (!ring_loaded[lane]) return '0;
      j = index - (ring_stamp[lane] - ring_count[lane] + 1);
      if (j < 0 || j >= ring_count[lane]) return '0;
      found = 1'b1;
      return ring_data[lane][j];
    endfunction

    // A word's violation: the first violating edge in slot order, at position p + DESKEW, else an
    // enabled overflow at 1023 + DESKEW, both 12 bits signed, without wrapping
    static function automatic violation_t word_violation(logic [127:0] w, logic [31:0] ctrl, logic [31:0] deskew);
      violation_t v;
      logic [31:0] rec;
      logic [3:0] flags;
      v = '0;
      for (int j = 0; j < slots; j++) begin
        rec = w[32 * j +: 32];
        if (!is_edge(rec)) continue;
        flags = {rec[25], rec[24], rec[23], rec[22]} & ctrl[7:4];
        if (flags != '0) begin
          v.valid = 1'b1;
          v.kind = flags[0] ? 3'd1 : flags[1] ? 3'd2 : flags[2] ? 3'd3 : 3'd4;
          v.pos = {rec[10], rec[10:0]} + {deskew[10], deskew[10:0]};
          return v;
        end
      end
      if (ctrl[8])
        for (int j = 0; j < slots; j++)
          if (w[32 * j + 12 +: 2] == 2'd3) begin
            v.valid = 1'b1;
            v.kind = 3'd5;
            v.pos = 12'd1023 + {deskew[10], deskew[10:0]};
            return v;
          end
      return v;
    endfunction

    // Check one lane's capture: the history against the stimulus, with the NCO-dependent
    // fields recomputed from the lane's own NCO log, and the log against the loop equations.
    static task automatic check_lane(int lane, bit latency_report);
      logic [31:0] ctrl;
      logic [31:0] f0;
      longint range;
      int kp;
      int ki;
      int early_limit;
      int late_limit;
      bit loop_on;
      longint first_log;
      longint pacc [LOG_DEPTH];
      logic [31:0] frac [LOG_DEPTH];
      logic [31:0] freq [LOG_DEPTH];
      int e16_of [LOG_DEPTH][4];
      int ui_of [LOG_DEPTH][4];
      int esum_of [LOG_DEPTH];
      logic [127:0] expected;
      logic [127:0] care;
      logic [127:0] actual;
      logic [127:0] fw;
      logic [31:0] rec;
      logic [31:0] dev;
      logic [31:0] want;
      longint index;
      longint k;
      longint back;
      longint prev_word;
      int prev_slot;
      int shown;
      int sum;
      int run;
      bit known;
      bit found;
      longint d;
      longint e_full;
      logic [31:0] e;
      int src_esum;
      bit src_known;
      longint i_prev;
      longint i_next;
      int lag_esum [2];
      logic [31:0] lag_want [2];
      int freq_late;

      ctrl = lane_reg[lane][CTRL];
      f0 = lane_reg[lane][NCO_FREQ];
      range = longint'({32'b0, lane_reg[lane][FREQ_RANGE]});
      if (range > 64'h7FFF_FFFF) range = 64'h7FFF_FFFF;
      kp = int'(lane_reg[lane][LOOP_GAIN][4:0]);
      ki = int'(lane_reg[lane][LOOP_GAIN][12:8]);
      early_limit = int'(lane_reg[lane][PHASE_LIMIT][15:0]);
      late_limit = int'(lane_reg[lane][PHASE_LIMIT][31:16]);
      loop_on = ctrl[1];
      shown = 0;
      freq_late = 0;
      lag_esum[0] = 0;
      lag_esum[1] = 0;

      // Rebuild the phase from the log
      first_log = log_loaded[lane] ? log_stamp[lane] - log_count[lane] + 1 : 0;
      for (int j = 0; log_loaded[lane] && j < log_count[lane]; j++) begin
        frac[j] = log_data[lane][j][31:0];
        freq[j] = log_data[lane][j][63:32];
        if (j == 0) pacc[j] = longint'({32'b0, frac[j]});
        else begin
          dev = frac[j] - frac[j - 1] - (freq[j - 1] << 4);
          pacc[j] = pacc[j - 1] + (longint'({32'b0, freq[j - 1]}) << 4) + longint'($signed(dev));
        end
      end

      // Edge phases of every logged word
      for (int j = 0; log_loaded[lane] && j < log_count[lane]; j++) begin
        fw = front_at(lane, first_log + j);
        sum = 0;
        for (int s = 0; s < slots; s++) begin
          rec = fw[32 * s +: 32];
          e16_of[j][s] = 0;
          ui_of[j][s] = 0;
          if (!is_edge(rec)) continue;
          d = (longint'($signed(rec[10:0])) * longint'({32'b0, freq[j]})) >>> 6;
          e_full = pacc[j] + d;
          e = e_full[31:0];
          e16_of[j][s] = int'($signed(e[31:16]));
          ui_of[j][s] = int'(((e_full + 64'sh8000_0000) >>> 32) & 255);
          sum += e16_of[j][s];
        end
        esum_of[j] = int'($signed(18'(sum)));
      end

      // History ring against the expected words
      for (int j = 0; ring_loaded[lane] && j < ring_count[lane]; j++) begin
        index = ring_stamp[lane] - (ring_count[lane] - 1 - j);
        expected = front_at(lane, index);
        care = '1;
        actual = ring_data[lane][j];
        k = index - first_log;
        known = log_loaded[lane] && k >= 0 && k < log_count[lane];
        for (int s = 0; s < slots; s++) begin
          rec = expected[32 * s +: 32];
          if (!is_edge(rec)) continue;
          edges_checked++;
          if (known) begin
            e = 32'(e16_of[k][s]) << 16;
            rec[21:14] = e[31:24];
            rec[22] = e16_of[k][s] < -early_limit;
            rec[23] = e16_of[k][s] > late_limit;
          end else begin
            care[32 * s + 14 +: 10] = '0;
          end

          // Run length from the previous judged edge
          if (rec[26]) run = 0;
          else begin
            prev_word = index;
            prev_slot = s - 1;
            found = 1'b0;
            while (!found && index - prev_word < 64) begin
              if (prev_slot < 0) begin
                prev_word--;
                prev_slot = slots - 1;
                continue;
              end
              if (is_edge(front_at(lane, prev_word) >> (32 * prev_slot))) found = 1'b1;
              else prev_slot--;
            end
            back = prev_word - first_log;
            if (!found || index - prev_word >= 63) run = 31;
            else if (log_loaded[lane] && back >= 0 && back < log_count[lane] && known) begin
              run = (ui_of[k][s] - ui_of[back][prev_slot]) & 255;
              if (run > 31) run = 31;
            end else run = -1;
          end
          if (run >= 0) rec[31:27] = 5'(run);
          else care[32 * s + 27 +: 5] = '0;
          expected[32 * s +: 32] = rec;
        end
        words_checked++;
        if (known) nco_words_checked++;
        if (((actual ^ expected) & care) != '0) begin
          shown++;
          if (shown <= 6)
            check_fail($sformatf("lane %0d history entry %0d (cycle index %0d, stimulus %0d):\n    got      %h\n    expected %h\n    compared %h",
                                 lane, j, index, index - stim_start, actual, expected, care));
        end
      end
      if (shown > 6) check_fail($sformatf("lane %0d: %0d history entries differ in all", lane, shown));

      // NCO log against the loop equations
      shown = 0;
      for (int j = 0; log_loaded[lane] && j < log_count[lane]; j++) begin
        index = first_log + j;
        i_prev = longint'($signed(freq[j] - f0));
        if (i_prev > range || i_prev < -range) begin
          shown++;
          if (shown <= 6) check_fail($sformatf("lane %0d log %0d: frequency %h outside F0 +- R", lane, j, freq[j]));
        end
        if (j == 0) continue;

        // phase: correction of the word twelve cycles back
        k = index - 12 - first_log;
        src_known = 1'b1;
        src_esum = 0;
        if (k >= 0) src_esum = esum_of[k];
        else if (has_edges(front_at(lane, index - 12))) src_known = 1'b0;
        if (src_known) begin
          log_steps_checked++;
          dev = frac[j] - frac[j - 1] - (freq[j - 1] << 4);
          want = loop_on ? -32'((longint'(src_esum) <<< 16) >>> kp) : 32'd0;
          if (dev != want) begin
            shown++;
            if (shown <= 6)
              check_fail($sformatf("lane %0d log %0d (cycle index %0d): phase step off by %0d, expected correction %0d from cycle index %0d",
                                   lane, j, index, $signed(dev), $signed(want), index - 12));
          end else if (latency_report && want != 0) latency_hits++;
        end

        // frequency: F = F0 + I in every cycle, so F takes the integral of the same word as P
        src_known = 1'b1;
        for (int lag = 12; lag <= 13; lag++) begin
          k = index - lag - first_log;
          if (k >= 0) lag_esum[lag - 12] = esum_of[k];
          else if (has_edges(front_at(lane, index - lag))) src_known = 1'b0;
          else lag_esum[lag - 12] = 0;
        end
        if (src_known) begin
          for (int lag = 0; lag < 2; lag++) begin
            i_prev = longint'($signed(freq[j - 1] - f0));
            i_next = loop_on ? i_prev - ((longint'(lag_esum[lag]) <<< 16) >>> ki) : i_prev;
            if (i_next > range) i_next = range;
            if (i_next < -range) i_next = -range;
            lag_want[lag] = f0 + 32'(i_next);
          end
          if (freq[j] == lag_want[1] && lag_want[0] != lag_want[1]) freq_late++;
          if (freq[j] != lag_want[0]) begin
            shown++;
            if (shown <= 6)
              check_fail($sformatf("lane %0d log %0d (cycle index %0d): frequency %h, expected %h",
                                   lane, j, index, freq[j], lag_want[0]));
          end
        end
      end
      if (freq_late > 0)
        $display("[%s] lane %0d: %0d frequency steps follow the integral one cycle late, as if F(c+1) = F0 + I(c)",
                 test_name, lane, freq_late);
    endtask

    // Capture window and freeze stamp of every unloaded lane
    // arm_t is the ARM's acceptance, release the cycle from which it no longer waits for replies
    static task automatic check_window(longint arm_t, longint release_t, longint stamp);
      longint first;
      longint latest;
      longint earliest;
      // A word reaches the history stage 12 or more cycles after the ports, so an ARM taking
      // effect within 32 cycles records every word from release + 20. The 40-cycle trigger
      // latency bounds that delay, so no word before arm_t - 40 can be recorded.
      latest = release_t + 20;
      earliest = arm_t - 40;
      for (int l = 0; l < LANES; l++) begin
        if (ring_loaded[l]) begin
          if (ring_stamp[l] != stamp)
            check_fail($sformatf("lane %0d history freeze stamp %0d, expected %0d", l, ring_stamp[l], stamp));
          first = ring_stamp[l] - ring_count[l] + 1;
          if (ring_count[l] < RING_DEPTH && (first > latest || first < earliest))
            check_fail($sformatf("lane %0d history starts at cycle index %0d, ARM accepted at %0d, free at %0d",
                                 l, first, arm_t, release_t));
          if (ring_count[l] == RING_DEPTH && stamp - earliest + 1 < RING_DEPTH)
            check_fail($sformatf("lane %0d history holds 512 entries, more than since the ARM at %0d", l, arm_t));
          if (stamp - latest + 1 >= RING_DEPTH && ring_count[l] != RING_DEPTH)
            check_fail($sformatf("lane %0d history holds %0d entries, not saturated at 512", l, ring_count[l]));
        end
        if (log_loaded[l]) begin
          if (log_stamp[l] != stamp)
            check_fail($sformatf("lane %0d NCO log freeze stamp %0d, expected %0d", l, log_stamp[l], stamp));
          first = log_stamp[l] - log_count[l] + 1;
          if (log_count[l] < LOG_DEPTH && (first > latest || first < earliest))
            check_fail($sformatf("lane %0d NCO log starts at cycle index %0d, ARM accepted at %0d, free at %0d",
                                 l, first, arm_t, release_t));
          if (ring_loaded[l] && log_count[l] != (ring_count[l] < LOG_DEPTH ? ring_count[l] : LOG_DEPTH))
            check_fail($sformatf("lane %0d NCO log count %0d does not match history count %0d", l, log_count[l], ring_count[l]));
          if (stamp - latest + 1 >= LOG_DEPTH && log_count[l] != LOG_DEPTH)
            check_fail($sformatf("lane %0d NCO log holds %0d entries, not saturated at 256", l, log_count[l]));
        end
      end
    endtask

    // The first violation in the recorded window, merged over the masked lanes: kind and time from
    // the smallest position (p + DESKEW, signed, not wrapped), then the lowest lane, and the time
    // 1024 * index + position modulo 2^48
    static task automatic expected_trigger(logic [7:0] mask, longint first, longint last,
                                    output bit hit, output longint index, output logic [7:0] lanes,
                                    output logic [2:0] kind, output logic [47:0] stamp);
      logic [127:0] w;
      violation_t v;
      bit found;
      bit best;
      logic [11:0] best_pos;
      hit = 1'b0;
      index = 0;
      lanes = '0;
      kind = '0;
      stamp = '0;
      for (longint i = first; i <= last && !hit; i++) begin
        best = 1'b0;
        best_pos = '0;
        for (int l = 0; l < LANES; l++) begin
          if (!mask[l]) continue;
          w = ring_at(l, i, found);
          if (!found) w = front_at(l, i);
          v = word_violation(w, lane_reg[l][CTRL], lane_reg[l][DESKEW]);
          if (!v.valid) continue;
          hit = 1'b1;
          index = i;
          lanes[l] = 1'b1;
          if (!best || $signed(v.pos) < $signed(best_pos)) begin
            best = 1'b1;
            best_pos = v.pos;
            kind = v.kind;
          end
        end
        if (hit) stamp = 48'(1024 * i + longint'($signed(best_pos)));
      end
    endtask

    // Compare the observed trigger with the expected one, then the freeze stamp and registers
    static task automatic check_trigger(logic [7:0] mask, bit forced, longint force_t, longint first,
                                 longint last, output longint trigger_index, output logic [7:0] trigger_lanes);
      bit hit;
      longint index;
      logic [7:0] lanes;
      logic [2:0] kind;
      logic [47:0] stamp;
      trigger_t tr;
      logic [31:0] value;

      // After a FORCE, only words judged well before it must have triggered
      if (forced && last > force_t - 41) last = force_t - 41;
      expected_trigger(mask, first, last, hit, index, lanes, kind, stamp);
      trigger_index = 0;
      trigger_lanes = '0;
      if (!hit && !forced) begin
        check_fail("no violation and no FORCE, nothing to check");
        return;
      end
      if (hit && forced) begin
        check_fail($sformatf("violation at cycle index %0d (lanes %h kind %0d) gave no trigger before the FORCE",
                             index, lanes, kind));
      end
      if (!hit || forced) begin
        index = force_t;
        lanes = '0;
        kind = '0;
        stamp = 48'(1024 * force_t);
      end
      trigger_index = index;
      trigger_lanes = lanes;
      $display("[%s] trigger expected: cycle index %0d, lanes %h, kind %0d, time %0d",
               test_name, index, lanes, kind, stamp);

      if (trg_q.size() == 0) begin
        check_fail("no trigger seen");
        return;
      end
      tr = trg_q.pop_front();
      if (tr.lanes != lanes || tr.kind != kind || tr.stamp != stamp)
        check_fail($sformatf("trigger lanes %h kind %0d time %0d, expected lanes %h kind %0d time %0d",
                             tr.lanes, tr.kind, tr.stamp, lanes, kind, stamp));
      if (longint'(tr.t) <= index || longint'(tr.t) > index + 40)
        check_fail($sformatf("trg_valid at cycle index %0d for the word of cycle index %0d", tr.t, index));
      while (trg_q.size() > 0) begin
        tr = trg_q.pop_front();
        check_fail($sformatf("second trigger at cycle index %0d", tr.t));
      end

      read_reg(TARGET_TOP, TRIG_LOW, value);
      if (value != stamp[31:0]) check_fail($sformatf("TRIG_LOW reads %h, expected %h", value, stamp[31:0]));
      read_reg(TARGET_TOP, TRIG_HIGH, value);
      if (value != {lanes, 5'b0, kind, stamp[47:32]})
        check_fail($sformatf("TRIG_HIGH reads %h, expected %h", value, {lanes, 5'b0, kind, stamp[47:32]}));
    endtask

    // Test cases from tests/cases/

    static task automatic require_file(string path);
      int fd;
      fd = $fopen(path, "r");
      if (fd == 0) fatal($sformatf("missing test input %s", path));
      $fclose(fd);
    endtask

    static task automatic load_case(string name);
      string base;
      int cycles;
      base = {"tests/cases/", name};
      require_file({base, ".info.hex"});
      require_file({base, ".samples.hex"});
      require_file({base, ".front.hex"});
      require_file({base, ".config.hex"});
      for (int i = 0; i < 128; i++) begin
        info[i] = '1;
        case_cfg[i] = '1;
      end
      $readmemh({base, ".info.hex"}, info);
      cycles = int'(info[0]);
      if (cycles <= 0 || cycles > MAX_CYCLES) fatal($sformatf("case %s: %0d stimulus cycles", name, cycles));
      for (int i = 0; i < cycles * LANES; i++) smp_mem[i] = '1;
      $readmemh({base, ".samples.hex"}, smp_mem);
      $readmemh({base, ".front.hex"}, front_mem);
      $readmemh({base, ".config.hex"}, case_cfg);
      for (int i = 0; i < cycles * LANES; i++)
        if (smp_mem[i][131:129] != '0) fatal($sformatf("case %s: samples file ends before line %0d", name, i));
      if (info[40] == '1) fatal($sformatf("case %s: info file too short", name));
      stim_len = cycles;
      $display("[%s] case %s: %0d cycles", test_name, name, cycles);
    endtask

    // Count what the model's files say about one lane
    static task automatic check_case_files(int lane, output int edges, output int overflows, output int lost);
      logic [127:0] w;
      edges = 0;
      overflows = 0;
      lost = 0;
      for (int i = 0; i < stim_len; i++) begin
        w = front_mem[i * LANES + lane];
        for (int s = 0; s < slots; s++) if (is_edge(w[32 * s +: 32])) edges++;
        if (w[13:12] == 2'd3) overflows++;
        if (w[13:12] == 2'd2) lost++;
      end
      if (edges != int'(info[9 + lane]))
        check_fail($sformatf("case files disagree: lane %0d front holds %0d edges, info says %0d", lane, edges, info[9 + lane]));
      if (overflows != int'(info[17 + lane]))
        check_fail($sformatf("case files disagree: lane %0d front holds %0d overflow words, info says %0d", lane, overflows, info[17 + lane]));
      if (lost != int'(info[33 + lane]))
        check_fail($sformatf("case files disagree: lane %0d front holds %0d lost words, info says %0d", lane, lost, info[33 + lane]));
    endtask

    // Write every lane register of the case, with CTRL.loop_hold set until the last write
    static task automatic write_case_config();
      bit same;
      logic [31:0] value;
      for (int pass = 0; pass < 2; pass++) begin
        for (int a = 0; a < 16; a++) begin
          if (pass == 1 && a != CTRL) continue;
          same = 1'b1;
          for (int l = 1; l < LANES; l++) if (case_cfg[l * 16 + a] != case_cfg[a]) same = 1'b0;
          for (int l = 0; l < LANES; l++) begin
            value = case_cfg[l * 16 + a];
            if (a == CTRL && pass == 0) value[2] = 1'b1;
            if (same) begin
              write_reg(TARGET_ALL, a, value);
              break;
            end
            write_reg(l, a, value);
          end
        end
      end
    endtask

    static task automatic start_stimulus(longint start);
      stim_start = start;
      stim_on = 1'b1;
    endtask

    // Capture a case: ARM, stimulus, trigger or FORCE, freeze, unload and check.
    // full_lanes are unloaded with their NCO log, and reread_lanes once more after the checks.
    static task automatic run_case(string name, logic [7:0] mask, int post, logic [7:0] full_lanes,
                            logic [7:0] reread_lanes, int force_cycle, output logic [7:0] lanes_seen);
      longint arm_t;
      longint force_t;
      longint trigger_index;
      longint stop;
      bit forced;
      int edges;
      int overflows;
      int lost;
      int total_edges;
      int recorded_edges;
      int total_overflows;
      int total_dropped;
      int generated;
      logic [127:0] w;
      bit found;

      load_case(name);
      clear_captures();
      words_checked = 0;
      nco_words_checked = 0;
      edges_checked = 0;
      latency_hits = 0;
      log_steps_checked = 0;

      $display("[%s] writing the configuration of case %s", test_name, name);
      write_case_config();
      write_reg(TARGET_TOP, LANE_MASK, {24'b0, mask});
      write_reg(TARGET_TOP, POST_COUNT, post);
      wait_link_idle();
      for (int l = 0; l < LANES; l++)
        if (!full_lanes[l] && mask[l] && lane_reg[l][CTRL][8:4] != '0 && lane_has_edges(l))
          fatal($sformatf("lane %0d may trigger but is not unloaded", l));

      arm(arm_t);
      start_stimulus(arm_t + ARM_LEAD);
      $display("[%s] ARM at cycle index %0d, stimulus from %0d", test_name, arm_t, stim_start);
      forced = 1'b0;
      force_t = 0;
      if (force_cycle >= 0) begin
        wait_until(stim_start + force_cycle);
        force_trigger(force_t);
        forced = 1'b1;
      end else begin
        stop = stim_start + stim_len + 45;
        while (now() < stop && trg_q.size() == 0) step(1);
        if (trg_q.size() == 0) begin
          force_trigger(force_t);
          forced = 1'b1;
        end
      end
      wait_frozen();

      $display("[%s] unloading lanes %h with their NCO logs", test_name, full_lanes);
      for (int l = 0; l < LANES; l++) begin
        if (!full_lanes[l]) continue;
        unload_capture(l, 1'b0);
        unload_capture(l, 1'b1);
      end
      lanes_seen = '0;
      for (int l = 0; l < LANES; l++)
        if (ring_loaded[l]) begin
          check_trigger(mask, forced, force_t, ring_stamp[l] - ring_count[l] + 1, ring_stamp[l],
                        trigger_index, lanes_seen);
          check_window(arm_t, arm_t, trigger_index + post + 16);
          break;
        end
      for (int l = 0; l < LANES; l++) if (ring_loaded[l]) check_lane(l, name == "latency");
      expect_status(2'b10, "after the freeze");

      // Read both memories again, which must not have changed since the first unload
      if (reread_lanes != '0)
        $display("[%s] unloading lanes %h again, %0d cycles after the freeze", test_name, reread_lanes,
                 now() - (trigger_index + post + 16));
      for (int l = 0; l < LANES; l++) begin
        if (!reread_lanes[l] || !ring_loaded[l] || !log_loaded[l]) continue;
        recheck_memory(l, 1'b0);
        recheck_memory(l, 1'b1);
      end

      total_edges = 0;
      recorded_edges = 0;
      total_overflows = 0;
      total_dropped = 0;
      generated = 0;
      for (int l = 0; l < LANES; l++) begin
        check_case_files(l, edges, overflows, lost);
        total_edges += edges;
        total_overflows += overflows;
        total_dropped += int'(info[25 + l]);
        generated += int'(info[1 + l]);
        for (int i = 0; i < stim_len && ring_loaded[l]; i++) begin
          w = ring_at(l, stim_start + i, found);
          for (int s = 0; s < slots && found; s++) if (is_edge(w[32 * s +: 32])) recorded_edges++;
        end
      end
      $display("[%s] case %s: crossings generated %0d, edges judged %0d (model), edges recorded %0d (unloaded lanes), overflow words %0d, dropped edges %0d",
               test_name, name, generated, total_edges, recorded_edges, total_overflows, total_dropped);
      $display("[%s] checked %0d history words (%0d with NCO fields), %0d edges, %0d NCO steps",
               test_name, words_checked, nco_words_checked, edges_checked, log_steps_checked);
      stim_on = 1'b0;
    endtask

    // Bench-made stimulus: one edge a word between levels 0 and 255, so the expected
    // history follows from the sample data (T 128: the edge sits half a sample early).

    static task automatic make_pattern(int len, logic [7:0] lanes, int lost_period, bit edge_at_start);
      logic [127:0] data;
      logic [31:0] rec;
      logic [7:0] old_level;
      int k;
      int p;
      int line;
      if (len > MAX_CYCLES) fatal("pattern too long");
      for (int l = 0; l < LANES; l++) pattern_live[l] = 1'b0;
      for (int i = 0; i < len; i++) begin
        for (int l = 0; l < LANES; l++) begin
          line = i * LANES + l;
          if (!lanes[l] || (lost_period > 0 && i % lost_period == lost_period - 1)) begin
            smp_mem[line] = {4'b0, next_random(), next_random(), next_random(), next_random()};
            front_mem[line] = lost_word();
            pattern_live[l] = 1'b0;
            continue;
          end
          k = (edge_at_start && i == 0) ? 0 : 1 + int'(next_random() % 15);
          old_level = pattern_level[l];
          for (int s = 0; s < 16; s++) data[8 * s +: 8] = (s < k) ? old_level : ~old_level;
          if (k > 0) p = 64 * k - 32;
          else p = pattern_live[l] ? -32 : -1024;
          rec = '0;
          rec[10:0] = 11'(p);
          rec[11] = old_level == 8'h00;
          rec[13:12] = 2'd1;
          rec[26] = !pattern_live[l];
          smp_mem[line] = {4'b0001, data};
          front_mem[line] = {96'b0, rec};
          pattern_level[l] = ~old_level;
          pattern_live[l] = 1'b1;
        end
      end
      stim_len = len;
    endtask

    // Pattern lanes: loop closed, limits that flag early and late edges, no kind enabled
    static task automatic write_pattern_config();
      write_reg(TARGET_ALL, CTRL, 32'h0000_0007);
      write_reg(TARGET_ALL, LEVELS, 32'h0040_C080);
      write_reg(TARGET_ALL, NCO_FREQ, 32'h4000_0000);
      write_reg(TARGET_ALL, NCO_PHASE, 32'h1234_5678);
      write_reg(TARGET_ALL, LOOP_GAIN, 32'h0000_0C05);
      write_reg(TARGET_ALL, FREQ_RANGE, 32'h0004_0000);
      write_reg(TARGET_ALL, PHASE_LIMIT, 32'h1800_2000);
      write_reg(TARGET_ALL, WIDTH_LIMIT, 32'hFFFF_0000);
      write_reg(TARGET_ALL, DESKEW, 32'h0000_0000);
      write_reg(TARGET_ALL, CTRL, 32'h0000_0003);
    endtask

    // Full check of a pattern capture, FORCE-triggered
    static task automatic check_pattern_capture(longint arm_t, longint release_t, longint force_t, int post);
      longint trigger_index;
      logic [7:0] trigger_lanes;
      words_checked = 0;
      nco_words_checked = 0;
      edges_checked = 0;
      log_steps_checked = 0;
      for (int l = 0; l < LANES; l++)
        if (ring_loaded[l]) begin
          check_trigger(mask_reg, 1'b1, force_t, ring_stamp[l] - ring_count[l] + 1, ring_stamp[l],
                        trigger_index, trigger_lanes);
          break;
        end
      check_window(arm_t, release_t, force_t + post + 16);
      for (int l = 0; l < LANES; l++) if (ring_loaded[l]) check_lane(l, 1'b0);
      $display("[%s] checked %0d history words (%0d with NCO fields), %0d edges, %0d NCO steps",
               test_name, words_checked, nco_words_checked, edges_checked, log_steps_checked);
    endtask

    // Register checks

    static task automatic read_all_registers();
      logic [31:0] value;
      bit error_word;
      for (int l = 0; l < LANES; l++)
        for (int a = 0; a < 16; a++) send(header(OP_READ, l, a));
      for (int a = 0; a < 16; a++) send(header(OP_READ, TARGET_TOP, a));
      for (int i = 0; i < LANES * 16 + 16; i++) get_reply(value, error_word);
    endtask

    static task automatic check_reset_state();
      logic [31:0] value;
      bit error_word;
      $display("[%s] checking reset values of every register and entry count", test_name);
      read_id();
      for (int a = 0; a < 16; a++) begin
        read_reg(TARGET_TOP, a, value);
        if (a == STATUS || a == TRIG_LOW || a == TRIG_HIGH)
          if (value != '0) check_fail($sformatf("top register %0d reads %h after reset", a, value));
      end
      read_all_registers();
      for (int l = 0; l < LANES; l++)
        for (int m = 0; m < 2; m++) begin
          unload(l, m[0], error_word);
          if (error_word) check_fail($sformatf("UNLOAD lane %0d after reset gives an error word", l));
          else if (reply_count != 0)
            check_fail($sformatf("UNLOAD lane %0d memory %0d after reset: %0d entries", l, m, reply_count));
        end
    endtask

    // Runs

    static task automatic test_workload();
      logic [7:0] seen;
      logic [127:0] w;
      bit found;
      longint valid_words;
      longint lost_words;
      longint verified;

      read_id();
      run_case("workload", 8'hFF, 0, 8'hFF, 8'h00, stim_len_of("workload") - 17, seen);

      // Every valid word is taken: the sample ports have no ready. A valid word that the
      // history shows as lost was not taken and does not count.
      valid_words = 0;
      lost_words = 0;
      verified = 0;
      for (int i = 0; i < stim_len; i++)
        for (int l = 0; l < LANES; l++) begin
          if (!smp_mem[i * LANES + l][128]) continue;
          valid_words++;
          w = ring_at(l, stim_start + i, found);
          if (!found) continue;
          verified++;
          if (w[13:12] == 2'd2) lost_words++;
        end
      $display("[%s] %0d words driven valid over %0d cycles, %0d of them found in the history, %0d recorded as lost",
               test_name, valid_words, stim_len, verified, lost_words);
      $display("FIGURE samples_per_cycle %0d", ((valid_words - lost_words) * 16) / stim_len);
    endtask

    static function automatic int stim_len_of(string name);
      int fd;
      int cycles;
      string line;
      fd = $fopen({"tests/cases/", name, ".info.hex"}, "r");
      if (fd == 0) return 0;
      cycles = 0;
      while ($fgets(line, fd) != 0)
        if (line.len() > 1 && line.substr(0, 1) != "//") begin
          void'($sscanf(line, "%h", cycles));
          break;
        end
      $fclose(fd);
      return cycles;
    endfunction

    static task automatic test_overflow();
      logic [7:0] seen;
      read_id();
      run_case("overflow", 8'hFB, 200, 8'hFF, 8'h00, -1, seen);
    endtask

    // Bench-made words of flat levels and single steps, from cycle index 'from' to the end of the
    // stimulus. The expected history keeps position, polarity, status and the late flag.

    static function automatic int step_position(int k, int from_level, int to_level, int threshold);
      int m;
      int d;
      m = to_level > from_level ? 2 * (threshold - from_level) - 1 : 2 * (from_level - threshold) + 1;
      d = to_level > from_level ? to_level - from_level : from_level - to_level;
      return 64 * (k - 1) + (32 * m) / d;
    endfunction

    static function automatic void level_words(int lane, longint from, logic [7:0] level);
      for (longint i = from - stim_start; i < stim_len; i++) begin
        smp_mem[i * LANES + lane] = {4'b0001, {16{level}}};
        front_mem[i * LANES + lane] = '0;
      end
    endfunction

    static function automatic void step_words(int lane, longint index, int k, logic [7:0] from_level, logic [7:0] to_level,
                                              int threshold, bit unmeasured);
      logic [127:0] data;
      logic [31:0] rec;
      level_words(lane, index + 1, to_level);
      for (int s = 0; s < 16; s++) data[8 * s +: 8] = s < k ? from_level : to_level;
      rec = '0;
      rec[10:0] = 11'(step_position(k, int'(from_level), int'(to_level), threshold));
      rec[11] = to_level > from_level;
      rec[13:12] = 2'd1;
      rec[23] = 1'b1;
      rec[26] = unmeasured;
      smp_mem[(index - stim_start) * LANES + lane] = {4'b0001, data};
      front_mem[(index - stim_start) * LANES + lane] = {96'b0, rec};
    endfunction

    // Slot 0 of a lane's recorded word: a rising, late edge at the given position
    static function automatic void expect_late_edge(int lane, longint index, int pos, string what);
      logic [127:0] w;
      logic [31:0] rec;
      bit found;
      w = ring_at(lane, index, found);
      rec = w[31:0];
      if (!found) check_fail($sformatf("%s: word %0d is not in lane %0d's history", what, index, lane));
      else if (rec[10:0] != 11'(pos) || !rec[11] || rec[13:12] != 2'd1 || !rec[23] || w[63:32] != '0)
        check_fail($sformatf("%s: lane %0d word %0d records %h, expected one rising late edge at %0d",
                             what, lane, index, w, pos));
    endfunction

    // Wait for the trigger of a capture and check kind, time and lanes at the port
    static task automatic expect_port_trigger(longint index, logic [7:0] lanes, logic [2:0] kind, longint position,
                                              string what);
      logic [47:0] stamp;
      stamp = 48'(1024 * index + position);
      while (trg_q.size() == 0 && now() <= index + 45) step(1);
      if (trg_q.size() == 0) begin
        check_fail($sformatf("%s: no trigger for the word of cycle index %0d", what, index));
        return;
      end
      $display("[%s] %s: trigger lanes %h kind %0d time %0d at cycle index %0d; expected lanes %h kind %0d time %0d (1024 * %0d %s %0d)",
               test_name, what, trg_q[0].lanes, trg_q[0].kind, trg_q[0].stamp, trg_q[0].t, lanes, kind, stamp,
               index, position < 0 ? "-" : "+", position < 0 ? -position : position);
      if (trg_q[0].kind != kind) check_fail($sformatf("%s: trg_kind %0d, expected %0d", what, trg_q[0].kind, kind));
      if (trg_q[0].stamp != stamp) check_fail($sformatf("%s: trg_time %0d, expected %0d", what, trg_q[0].stamp, stamp));
      if (trg_q[0].lanes != lanes) check_fail($sformatf("%s: trg_lanes %h, expected %h", what, trg_q[0].lanes, lanes));
    endtask

    // DESKEW carries a violation position past the word without wrapping it. Lanes 0 and 1 see
    // a late edge in one word, lane 0 at p = 863 with DESKEW +200 (position 1063), lane 1 at p = 95:
    // lane 1's is the smaller position, so the trigger takes its kind and time. Then lane 0's
    // overflow word, at 1023 + DESKEW = 1024 with DESKEW +1, loses to lane 1's late edge at 95.
    // The NCO is held at phase 1/8 UI with frequency 0, so every edge is 1/8 UI late, above a
    // LATE_LIMIT of 0.
    static task automatic deskew_positions();
      localparam int POST = 8;
      localparam longint WORD_N = 140;
      localparam logic [7:0] LOW = 8'd30;
      localparam logic [7:0] HIGH = 8'd200;
      localparam int T = 115;
      longint arm_t;
      longint n;
      longint m;
      longint trigger_index;
      logic [7:0] trigger_lanes;
      logic [127:0] data;
      logic [127:0] w;
      bit found;

      $display("[%s] DESKEW +200: a late edge at 863 + 200 against one at 95, and an overflow at 1023 + 1", test_name);
      read_id();
      clear_captures();
      stim_len = MAX_CYCLES;
      start_stimulus(now() + 1);
      for (int l = 0; l < LANES; l++) level_words(l, stim_start, LOW);
      write_reg(TARGET_ALL, LEVELS, {8'd0, 8'd114, 8'd115, 8'(T)});
      write_reg(TARGET_ALL, PHASE_LIMIT, 32'h0000_0000);
      write_reg(TARGET_ALL, NCO_FREQ, 32'h0000_0000);
      write_reg(TARGET_ALL, NCO_PHASE, 32'h2000_0000);
      write_reg(0, DESKEW, 32'd200);
      write_reg(1, DESKEW, 32'd0);
      write_reg(0, CTRL, 32'h0000_0035);
      write_reg(1, CTRL, 32'h0000_0035);
      write_reg(0, CTRL, 32'h0000_0031);
      write_reg(1, CTRL, 32'h0000_0031);
      write_reg(TARGET_TOP, LANE_MASK, 32'h0000_0003);
      write_reg(TARGET_TOP, POST_COUNT, POST);
      wait_link_idle();
      arm(arm_t);

      // The word of cycle index 140, or later where the ARM came too late to record it
      n = WORD_N;
      if (n < arm_t + ARM_LEAD) begin
        n = arm_t + ARM_LEAD;
        $display("[%s] note: ARM accepted at cycle index %0d, the edges move to cycle index %0d", test_name, arm_t, n);
      end
      step_words(0, n, 14, LOW, HIGH, T, 1'b1);
      step_words(1, n, 2, LOW, HIGH, T, 1'b1);
      expect_port_trigger(n, 8'h03, 3'd2, 95, "lane 1's late edge at 95 before lane 0's at 863 + 200");
      wait_frozen();
      unload_capture(0, 1'b0);
      unload_capture(1, 1'b0);
      expect_late_edge(0, n, 863, "DESKEW +200");
      expect_late_edge(1, n, 95, "DESKEW +200");
      check_trigger(8'h03, 1'b0, 0, ring_stamp[1] - ring_count[1] + 1, ring_stamp[1], trigger_index, trigger_lanes);
      check_window(arm_t, arm_t, trigger_index + POST + 16);

      // Both lanes back to 30 while frozen, then lane 0 reports overflow words alone with DESKEW +1
      level_words(0, now() + 3, LOW);
      level_words(1, now() + 3, LOW);
      step(6);
      write_reg(0, CTRL, 32'h0000_0101);
      write_reg(0, DESKEW, 32'd1);
      wait_link_idle();
      clear_captures();
      arm(arm_t);
      m = arm_t + ARM_LEAD + 16;
      for (int s = 0; s < 16; s++) data[8 * s +: 8] = s % 2 ? HIGH : LOW;
      smp_mem[(m - stim_start) * LANES] = {4'b0001, data};
      for (int j = 0; j < 4; j++) front_mem[(m - stim_start) * LANES][32 * j +: 32] = 32'h0000_3000;
      step_words(1, m, 2, LOW, HIGH, T, 1'b0);
      expect_port_trigger(m, 8'h03, 3'd2, 95, "lane 1's late edge at 95 before lane 0's overflow at 1023 + 1");
      wait_frozen();
      unload_capture(0, 1'b0);
      unload_capture(1, 1'b0);
      w = ring_at(0, m, found);
      if (!found || w[13:12] != 2'd3)
        check_fail($sformatf("lane 0 word %0d records %h, not an overflow word", m, w));
      expect_late_edge(1, m, 95, "overflow at 1023 + 1");
      check_trigger(8'h03, 1'b0, 0, ring_stamp[1] - ring_count[1] + 1, ring_stamp[1], trigger_index, trigger_lanes);
      check_window(arm_t, arm_t, trigger_index + POST + 16);
      stim_on = 1'b0;
    endtask

    static task automatic test_kinds();
      logic [7:0] seen;
      deskew_positions();
      reset_dut(8);
      read_id();
      $display("[%s] pass 1: every lane may trigger", test_name);
      run_case("kinds", 8'hFF, 110, 8'hFF, 8'h00, -1, seen);
      $display("[%s] pass 2: LANE_MASK leaves out the lanes of the first trigger (%h)", test_name, seen);
      reset_dut(8);
      read_id();
      run_case("kinds", ~seen, 110, ~seen, 8'h00, -1, seen);
    endtask

    static task automatic test_runlength();
      logic [7:0] seen;
      read_id();
      run_case("runlength", 8'h11, 235, 8'hFF, 8'h00, -1, seen);
    endtask

    static task automatic test_hysteresis();
      logic [7:0] seen;
      read_id();
      run_case("hysteresis", 8'hFF, 0, 8'hFF, 8'hFF, stim_len_of("hysteresis") - 17, seen);
    endtask

    static task automatic test_latency();
      logic [7:0] seen;
      read_id();
      run_case("latency", 8'hFF, 0, 8'hFF, 8'h00, 239, seen);
      if (latency_hits == 0) check_fail("no loop correction observed, latency not checked");
      else $display("[%s] %0d corrections appear exactly 12 words after their word and not before", test_name, latency_hits);

      // Check the phase detectors over the NCO frequency range
      $display("[%s] pass 2: phase errors of every slot at NCO frequencies across the range", test_name);
      reset_dut(8);
      read_id();
      run_case("products", 8'hFF, 0, 8'hFF, 8'h00, stim_len_of("products") - 17, seen);
    endtask

    static task automatic test_link();
      logic [31:0] value;
      logic [31:0] values [LANES][16];
      logic [31:0] word;
      bit error_word;
      longint t;

      ready_mode = READY_RANDOM;
      cmd_gaps = 1'b1;
      read_id();

      $display("[%s] writing every lane register, broadcast and per lane", test_name);
      for (int a = 0; a < 16; a++) write_reg(TARGET_ALL, a, next_random());
      for (int l = 0; l < LANES; l++)
        for (int a = 0; a < 16; a++)
          if ((a + l) % 3 != 0) write_reg(l, a, next_random());
      read_all_registers();

      $display("[%s] top registers: widths, read-only and unlisted addresses", test_name);
      write_reg(TARGET_TOP, LANE_MASK, 32'hFFFF_FF5A);
      write_reg(TARGET_TOP, POST_COUNT, 32'hABCD_1234);
      write_reg(TARGET_TOP, ID, 32'hFFFF_FFFF);
      write_reg(TARGET_TOP, STATUS, 32'hFFFF_FFFF);
      write_reg(TARGET_TOP, TRIG_LOW, 32'hFFFF_FFFF);
      write_reg(TARGET_TOP, TRIG_HIGH, 32'hFFFF_FFFF);
      for (int a = 7; a < 16; a++) write_reg(TARGET_TOP, a, 32'hFFFF_FFFF);
      for (int a = 0; a < 16; a++) begin
        read_reg(TARGET_TOP, a, value);
        if ((a == STATUS || a == TRIG_LOW || a == TRIG_HIGH) && value != '0)
          check_fail($sformatf("top register %0d reads %h before any ARM", a, value));
      end

      $display("[%s] malformed headers and stray payload words", test_name);
      send(header(OP_WRITE, 2, 10) ^ 32'h1);
      send(32'h0000_1234);
      send(32'h0000_5678);
      word = header(OP_WRITE, 3, 11);
      word[3] = ~word[3];
      word[0] = ~word[0];
      send(word);
      send(32'h0000_0001);
      send(32'h0000_0002);
      for (int op = 5; op < 8; op++) send(header(op, 1, 2));
      send(32'h0000_0003);
      send(header(OP_READ, TARGET_ALL, 1));
      send(header(OP_READ, 12, 0));
      send(header(OP_WRITE, 9, 0));
      send(32'h0000_0004);
      send(32'h0000_0005);
      send(header(OP_UNLOAD, TARGET_TOP, 0));
      send(header(OP_UNLOAD, TARGET_ALL, 0, 1'b1));
      word = header(OP_READ, 0, 0);
      word[8] = 1'b1;
      word[0] = ~word[0];
      send(word);
      word = header(OP_READ, 0, 0);
      word[18] = 1'b1;
      word[0] = ~word[0];
      send(word);
      send(header(OP_READ, 4, 4) & 32'h7FFF_FFFF);
      send(32'h0000_BEEF);
      read_reg(TARGET_TOP, DROPPED, value);
      read_reg(2, 10, value);
      read_reg(3, 11, value);
      $display("[%s] DROPPED reads %0d after the malformed words", test_name, value);

      $display("[%s] headers that cut a packet", test_name);
      send(header(OP_WRITE, 4, 12));
      send(32'h0000_AAAA);
      read_reg(4, 12, value);
      send(header(OP_WRITE, 5, 12));
      read_reg(5, 12, value);
      send(header(OP_WRITE, 6, 12));
      send(32'h0000_BBBB);
      send(header(OP_WRITE, 6, 12) ^ 32'h1);
      send(32'h0000_CCCC);
      send(32'h0000_DDDD);
      read_reg(6, 12, value);
      read_reg(TARGET_TOP, DROPPED, value);

      $display("[%s] write values that equal valid headers", test_name);
      write_reg(1, 13, header(OP_ARM, 0));
      write_reg(2, 14, header(OP_FORCE, 3));
      write_reg(3, 15, header(OP_WRITE, TARGET_TOP, DROPPED));
      write_reg(TARGET_TOP, POST_COUNT, header(OP_UNLOAD, 1));
      read_reg(1, 13, value);
      read_reg(2, 14, value);
      read_reg(3, 15, value);
      read_reg(TARGET_TOP, POST_COUNT, value);
      expect_status(2'b00, "after writes of header-like values");
      read_reg(TARGET_TOP, DROPPED, value);

      $display("[%s] clearing DROPPED", test_name);
      write_reg(TARGET_TOP, DROPPED, 32'h0000_0000);
      read_reg(TARGET_TOP, DROPPED, value);
      send(32'h0000_0006);
      write_reg(TARGET_TOP, DROPPED, 32'hFFFF_FFFF);
      read_reg(TARGET_TOP, DROPPED, value);

      $display("[%s] ARM and FORCE with any target and address", test_name);
      write_reg(TARGET_TOP, POST_COUNT, 32'h0000_0800);
      send(header(OP_ARM, 12, 5));
      expect_status(2'b01, "after ARM");
      force_trigger(t);
      step(45);
      if (trg_q.size() != 1) check_fail($sformatf("%0d triggers after FORCE", trg_q.size()));
      else begin
        trigger_t tr;
        tr = trg_q.pop_front();
        if (tr.lanes != 0 || tr.kind != 0 || tr.stamp != 48'(1024 * t))
          check_fail($sformatf("FORCE trigger lanes %h kind %0d time %0d, FORCE at %0d", tr.lanes, tr.kind, tr.stamp, t));
      end
      expect_status(2'b11, "after FORCE");
      read_reg(TARGET_TOP, TRIG_LOW, value);
      if (value != 32'(1024 * t)) check_fail($sformatf("TRIG_LOW reads %h", value));
      read_reg(TARGET_TOP, TRIG_HIGH, value);
      if (value != {16'b0, 16'(longint'(1024 * t) >> 32)}) check_fail($sformatf("TRIG_HIGH reads %h", value));
      send(header(OP_FORCE, 9, 3));
      step(45);

      $display("[%s] packet cut by reset, payload held through the reset", test_name);
      send(header(OP_WRITE, 6, 14));
      send(32'h0000_1111);
      wait_link_idle();
      hold_cmd_in_reset = 1'b1;
      // Present the word late in the reset, after any reset pipeline has acted
      rst_level = 1'b0;
      step(6);
      send(32'h0000_2222);
      step(2);
      rst_level = 1'b1;
      while (!origin_set) step(1);
      wait_link_idle();
      hold_cmd_in_reset = 1'b0;
      if (accepted[accepted.size() - 1].word != 32'h0000_2222 || accepted[accepted.size() - 1].t != 0)
        check_fail($sformatf("held payload word accepted at time base %0d", accepted[accepted.size() - 1].t));
      read_reg(6, 14, value);
      read_reg(TARGET_TOP, DROPPED, value);
      if (value != 1) check_fail($sformatf("DROPPED reads %0d after a packet cut by reset", value));
      ready_mode = READY_HIGH;
      cmd_gaps = 1'b0;

      long_post_count();
    endtask

    // FORCE with a POST_COUNT above 8192 and check the freeze from STATUS and one NCO log header
    static task automatic long_post_count();
      localparam int LONG_POST = 8201;
      longint arm_t;
      longint force_t;
      trigger_t tr;

      $display("[%s] capture with POST_COUNT %0d", test_name, LONG_POST);
      write_reg(TARGET_TOP, POST_COUNT, LONG_POST);
      arm(arm_t);
      step(40);
      force_trigger(force_t);
      step(45);
      if (trg_q.size() != 1) check_fail($sformatf("%0d triggers after FORCE", trg_q.size()));
      else begin
        tr = trg_q.pop_front();
        if (tr.lanes != 0 || tr.kind != 0 || tr.stamp != 48'(1024 * force_t))
          check_fail($sformatf("FORCE trigger lanes %h kind %0d time %0d, FORCE at %0d", tr.lanes, tr.kind, tr.stamp, force_t));
      end
      wait_until(force_t + LONG_POST + 16 - 60);
      expect_status(2'b11, "60 cycles before the freeze");
      wait_frozen();
      clear_captures();
      unload_capture(0, 1'b1);
      check_window(arm_t, arm_t, force_t + LONG_POST + 16);
      $display("[%s] frozen at cycle index %0d, %0d after the FORCE", test_name, log_stamp[0], log_stamp[0] - force_t);
    endtask

    // rst_n falls 0.2 ns after the next rising edge, with the other inputs as they are
    static task automatic fall_after_edge();
      rst_level = 1'b0;
      early_fall = 1'b1;
    endtask

    // Hold rst_n low for the rest of at least 12 cycles, release it and wait for cmd_ready
    static task automatic finish_reset();
      step(12);
      cmd_q.delete();
      hold_cmd_in_reset = 1'b0;
      rst_level = 1'b1;
      wait_ready_after_reset();
    endtask

    // Transfers as rst_n falls, at several phases: a WRITE header held valid on the command link,
    // READ replies streaming with rdo_ready high, and a FORCE's trigger. The assertion in
    // sample_outputs fails any of them in a cycle in which the top is in reset; this reports what
    // still completes in the first cycles of rst_n low.
    static task automatic reset_ports();
      int cmd_min;
      int cmd_max;
      int cmd_age;
      int rdo_resets;
      int rdo_last_resets;
      int rdo_age;
      int sent;
      longint force_t;
      longint latency;
      longint arm_t;
      trigger_t tr;

      $display("[%s] command link: a WRITE header held valid as rst_n falls 0.2 ns after an edge", test_name);
      ready_mode = READY_HIGH;
      cmd_min = 1000;
      cmd_max = -1;
      cmd_age = -1;
      for (int phase = 0; phase < 6; phase++) begin
        hold_cmd_in_reset = 1'b1;
        for (int i = 0; i < 40; i++) send(header(OP_WRITE, phase, SCRATCH0 + 1));
        step(3 + phase);
        fall_after_edge();
        finish_reset();
        $display("[%s] phase %0d: %0d command words taken after rst_n fell, the last in cycle %0d of rst_n low",
                 test_name, phase, fall_cmd_taken, fall_cmd_last_age + 1);
        if (fall_cmd_taken < cmd_min) cmd_min = fall_cmd_taken;
        if (fall_cmd_taken > cmd_max) cmd_max = fall_cmd_taken;
        if (fall_cmd_last_age > cmd_age) cmd_age = fall_cmd_last_age;
      end
      $display("[%s] command transfers still complete in the first %0d to %0d cycles of rst_n low (latest in cycle %0d)",
               test_name, cmd_min, cmd_max, cmd_age + 1);

      $display("[%s] readout: READ replies streaming, rdo_ready high, rst_n falling 20 to 43 cycles after the first READ", test_name);
      rdo_resets = 0;
      rdo_last_resets = 0;
      rdo_age = -1;
      for (int offset = 20; offset < 44; offset++) begin
        sent = accepted.size();
        for (int i = 0; i < 48; i++) send(header(OP_READ, i % LANES, SCRATCH0 + i % 6));
        while (accepted.size() == sent) step(1);
        step(offset - 1);
        fall_after_edge();
        finish_reset();
        if (fall_rdo_taken > 0) rdo_resets++;
        if (fall_rdo_last_age > rdo_age) rdo_age = fall_rdo_last_age;
      end
      $display("[%s] readout words still taken after rst_n fell in %0d of 24 resets, the latest in cycle %0d of rst_n low",
               test_name, rdo_resets, rdo_age + 1);

      $display("[%s] trigger: a FORCE whose trg_valid falls around the sixth cycle of rst_n low", test_name);
      arm(arm_t);
      step(40);
      force_trigger(force_t);
      while (trg_q.size() == 0 && now() < force_t + 60) step(1);
      if (trg_q.size() == 0) fatal("no trigger from a FORCE");
      tr = trg_q.pop_front();
      latency = longint'(tr.t) - force_t;
      wait_frozen();
      for (int age = 3; age <= 7; age++) begin
        if (latency - age - 1 < 0) continue;
        arm(arm_t);
        step(40);
        force_trigger(force_t);
        step(int'(latency - age - 1));
        fall_after_edge();
        finish_reset();
        $display("[%s] FORCE %0d cycles before rst_n fell: trg_valid %s", test_name, latency - age,
                 fall_trg_age >= 0 ? $sformatf("in cycle %0d of rst_n low", fall_trg_age + 1) : "not seen in reset");
      end
      ready_mode = READY_HIGH;
    endtask

    static task automatic test_reset();
      longint arm_t;
      longint force_t;
      logic [31:0] value;
      bit error_word;

      ready_mode = READY_RANDOM;
      check_reset_state();

      $display("[%s] traffic before the reset: pattern on every lane, replies queued", test_name);
      write_pattern_config();
      for (int l = 0; l < LANES; l++)
        for (int a = 10; a < 16; a++) write_reg(l, a, next_random());
      write_reg(TARGET_ALL, 8, 32'hFFFF_FFFF);
      write_reg(TARGET_TOP, LANE_MASK, 32'h0000_00A5);
      write_reg(TARGET_TOP, POST_COUNT, 32'h0000_0FFF);
      send(32'h0000_0007);
      send(32'h0000_0008);
      arm(arm_t);
      make_pattern(161, 8'hFF, 0, 1'b0);
      start_stimulus(arm_t + ARM_LEAD);
      wait_until(arm_t + ARM_LEAD + 100);
      force_trigger(force_t);
      step(45);
      if (trg_q.size() != 1) check_fail("no trigger from the FORCE before the reset");
      trg_q.delete();

      ready_mode = READY_LOW;
      for (int i = 0; i < 6; i++) send(header(OP_READ, i, 10));
      send(header(OP_UNLOAD, 3, 0));
      send(header(OP_WRITE, 2, 11));
      send(32'h0000_4444);
      wait_link_idle();
      ready_mode = READY_RANDOM;
      step(3);

      $display("[%s] reset in mid-traffic, minimum length, samples valid during reset", test_name);
      noise_in_reset = 1'b1;
      hold_cmd_in_reset = 1'b1;
      rst_level = 1'b0;
      step(6);
      send(header(OP_READ, TARGET_TOP, STATUS));
      step(2);
      rst_level = 1'b1;
      while (!origin_set) step(1);
      noise_in_reset = 1'b0;
      hold_cmd_in_reset = 1'b0;
      get_reply(value, error_word);
      if (accepted[accepted.size() - 1].t != 0)
        check_fail($sformatf("first command after reset accepted at time base %0d, not 0", accepted[accepted.size() - 1].t));
      if (value != 0) check_fail($sformatf("STATUS reads %h in the first cycle after reset", value));
      step(50);
      check_reset_state();

      $display("[%s] lane state after reset: hysteresis, crossings, integral, time base", test_name);
      write_reg(TARGET_ALL, NCO_FREQ, 32'h4000_0000);
      write_reg(TARGET_ALL, LEVELS, 32'h0040_C080);
      write_reg(TARGET_ALL, LOOP_GAIN, 32'h0000_0C05);
      write_reg(TARGET_ALL, FREQ_RANGE, 32'h0004_0000);
      write_reg(TARGET_ALL, PHASE_LIMIT, 32'h1800_2000);
      write_reg(TARGET_ALL, WIDTH_LIMIT, 32'hFFFF_0000);
      write_reg(TARGET_ALL, CTRL, 32'h0000_0003);
      clear_captures();
      arm(arm_t);
      make_pattern(40, 8'hFF, 0, 1'b1);
      start_stimulus(arm_t + ARM_LEAD);
      wait_until(stim_start + stim_len);
      force_trigger(force_t);
      wait_frozen();
      for (int l = 0; l < LANES; l++) begin
        unload_capture(l, 1'b0);
        unload_capture(l, 1'b1);
      end
      check_pattern_capture(arm_t, arm_t, force_t, 0);
      for (int l = 0; l < LANES; l++)
        if (log_loaded[l] && log_data[l][0][63:32] != 32'h4000_0000)
          check_fail($sformatf("lane %0d: NCO frequency %h after reset, the integral was not cleared",
                               l, log_data[l][0][63:32]));
      stim_on = 1'b0;
      ready_mode = READY_HIGH;

      reset_ports();
    endtask

    static task automatic test_unload();
      longint arm_t;
      longint force_t;
      longint release_t;
      logic [31:0] value;
      bit error_word;
      int waited;

      read_id();
      $display("[%s] capture on lanes 2 and 5", test_name);
      write_pattern_config();
      write_reg(TARGET_TOP, POST_COUNT, 32'h0000_0004);
      arm(arm_t);
      make_pattern(90, 8'b0010_0100, 23, 1'b0);
      start_stimulus(arm_t + ARM_LEAD);
      wait_until(stim_start + stim_len);
      force_trigger(force_t);
      wait_frozen();
      clear_captures();
      ready_mode = READY_RANDOM;
      unload_capture(2, 1'b1);
      unload_capture(5, 1'b0);
      unload_capture(5, 1'b1);

      $display("[%s] ARM behind an UNLOAD with rdo_ready held low", test_name);
      ready_mode = READY_LOW;
      send(header(OP_UNLOAD, 2, 0));
      send(header(OP_ARM, 0));
      send(header(OP_READ, TARGET_TOP, STATUS));
      step(120);
      if (pending_replies == 0) check_fail("UNLOAD finished with rdo_ready low");
      ready_mode = READY_BURSTY;
      get_reply(value, error_word);
      ring_count[2] = reply_words.size();
      ring_stamp[2] = reply_stamp;
      ring_loaded[2] = !error_word;
      for (int j = 0; j < reply_words.size(); j++) ring_data[2][j] = reply_words[j];
      get_reply(value, error_word);
      if (value != 32'h1) check_fail($sformatf("STATUS reads %h after the delayed ARM", value));
      check_pattern_capture(arm_t, arm_t, force_t, 4);
      arm_t = last_arm_t;
      release_t = arm_release_t;
      if (release_t <= arm_t) check_fail("ARM did not wait for the UNLOAD");

      $display("[%s] UNLOAD while armed gives one error word", test_name);
      ready_mode = READY_RANDOM;
      stim_on = 1'b0;
      make_pattern(50, 8'b0010_0100, 0, 1'b0);
      start_stimulus(now() + 4);
      unload(5, 1'b1, error_word);
      if (!error_word) check_fail("UNLOAD of an armed lane returns data, not an error word");
      wait_until(stim_start + stim_len);
      force_trigger(force_t);
      wait_frozen();

      $display("[%s] register write while an UNLOAD waits for rdo_ready", test_name);
      clear_captures();
      ready_mode = READY_LOW;
      send(header(OP_UNLOAD, 5, 0));
      step(10);
      write_reg(5, SCRATCH0, 32'hC0DE_5A5A);
      write_reg(TARGET_ALL, SCRATCH0 + 1, 32'h1234_8765);
      waited = 0;
      while (cmd_q.size() > 0 && waited < 60) begin
        step(1);
        waited++;
      end
      if (cmd_q.size() > 0) check_fail("register write not accepted while an UNLOAD waits for rdo_ready");
      send(header(OP_READ, 5, SCRATCH0));
      send(header(OP_UNLOAD, 2, 0, 1'b1));
      send(header(OP_READ, 1, SCRATCH0 + 1));
      step(40);
      ready_mode = READY_BURSTY;
      get_reply(value, error_word);
      ring_count[5] = reply_words.size();
      ring_stamp[5] = reply_stamp;
      ring_loaded[5] = !error_word;
      for (int j = 0; j < reply_words.size(); j++) ring_data[5][j] = reply_words[j];
      get_reply(value, error_word);
      get_reply(value, error_word);
      log_count[2] = reply_words.size();
      log_stamp[2] = reply_stamp;
      log_loaded[2] = !error_word;
      for (int j = 0; j < reply_words.size(); j++) log_data[2][j] = reply_words[j][63:0];
      get_reply(value, error_word);
      unload_capture(2, 1'b0);
      unload_capture(5, 1'b1);
      check_pattern_capture(arm_t, release_t, force_t, 4);
      stim_on = 1'b0;
      ready_mode = READY_HIGH;
    endtask

    static task automatic test_rearm();
      longint arm_t;
      longint force_t;
      longint offset;
      logic [31:0] value;

      read_id();
      $display("[%s] 1040 words on lanes 0 and 3 wrap the history ring twice", test_name);
      write_pattern_config();
      write_reg(TARGET_TOP, POST_COUNT, 32'h0000_0007);
      arm(arm_t);
      make_pattern(1040, 8'b0000_1001, 97, 1'b0);
      start_stimulus(arm_t + ARM_LEAD);
      wait_until(stim_start + stim_len - 23);
      force_trigger(force_t);
      wait_frozen();
      clear_captures();
      unload_capture(0, 1'b0);
      unload_capture(0, 1'b1);
      unload_capture(3, 1'b0);
      check_pattern_capture(arm_t, arm_t, force_t, 7);
      if (ring_count[0] != RING_DEPTH || log_count[0] != LOG_DEPTH)
        check_fail($sformatf("after 1040 words the counts are %0d and %0d", ring_count[0], log_count[0]));

      $display("[%s] ARM before the freeze cancels it", test_name);
      stim_on = 1'b0;
      write_reg(TARGET_TOP, POST_COUNT, 32'h0000_0078);
      arm(arm_t);
      make_pattern(50, 8'b0000_0001, 0, 1'b0);
      start_stimulus(arm_t + ARM_LEAD);
      wait_until(stim_start + 30);
      force_trigger(force_t);
      step(45);
      if (trg_q.size() != 1) check_fail("no trigger from the first FORCE");
      trg_q.delete();
      wait_until(stim_start + stim_len + 5);
      arm(arm_t);
      write_reg(TARGET_TOP, POST_COUNT, 32'h0000_0003);
      stim_on = 1'b0;
      make_pattern(40, 8'b0000_0001, 0, 1'b0);
      start_stimulus(arm_t + ARM_LEAD);
      wait_until(force_t + 120 + 16 + 45);
      expect_status(2'b01, "after the cancelled freeze");

      $display("[%s] stale history after the re-ARM", test_name);
      force_trigger(force_t);
      wait_frozen();
      clear_captures();
      unload_capture(0, 1'b0);
      unload_capture(0, 1'b1);
      unload_capture(1, 1'b0);
      check_pattern_capture(arm_t, arm_t, force_t, 3);

      $display("[%s] FORCE after the freeze gives no trigger", test_name);
      send(header(OP_FORCE, 0));
      step(50);
      expect_status(2'b10, "after a late FORCE");

      // Time the FORCE from the delay the last ARM showed, so that the ring is one word short
      // of full: a ring that counts itself full one word early shows a stale entry here.
      $display("[%s] capture one word short of a full ring", test_name);
      offset = ring_stamp[0] - ring_count[0] + 1 - arm_t;
      stim_on = 1'b0;
      arm(arm_t);
      make_pattern(440, 8'b0000_0001, 61, 1'b0);
      start_stimulus(arm_t + ARM_LEAD);
      wait_until(arm_t + offset + (RING_DEPTH - 1) - 1 - 16 - 3);
      force_trigger(force_t);
      wait_frozen();
      clear_captures();
      unload_capture(0, 1'b0);
      check_pattern_capture(arm_t, arm_t, force_t, 3);
      if (ring_count[0] != RING_DEPTH - 1)
        $display("[%s] note: that capture holds %0d words, the ARM delay changed", test_name, ring_count[0]);
      stim_on = 1'b0;

      arm_into_violations();
    endtask

    // Compare a pattern lane's history with the stimulus, leaving out the NCO fields
    static function automatic void check_pattern_history(int lane);
      logic [127:0] expected;
      logic [127:0] care;
      longint index;
      int shown;
      shown = 0;
      for (int j = 0; j < ring_count[lane]; j++) begin
        index = ring_stamp[lane] - (ring_count[lane] - 1 - j);
        expected = front_at(lane, index);
        care = '1;
        for (int s = 0; s < slots; s++)
          if (is_edge(expected[32 * s +: 32])) begin
            care[32 * s + 14 +: 10] = '0;
            care[32 * s + 27 +: 5] = '0;
          end
        if (((ring_data[lane][j] ^ expected) & care) != '0) begin
          shown++;
          if (shown <= 4)
            check_fail($sformatf("lane %0d history entry %0d (cycle index %0d):\n    got      %h\n    expected %h",
                                 lane, j, index, ring_data[lane][j], expected));
        end
      end
    endfunction

    // ARM while the frozen lanes judge a violation in every word. Each ARM must give one
    // trigger, for the first recorded word, and never for a word judged before it took effect.
    static task automatic arm_into_violations();
      localparam logic [7:0] DRIVEN = 8'b0101_1110;
      localparam logic [7:0] MASK = 8'b0101_0110;
      int lanes_of_mask [4] = '{1, 2, 4, 6};
      longint arm_t;
      longint target;
      longint trigger_index;
      longint first;
      longint delay_low;
      longint delay_high;
      logic [7:0] trigger_lanes;
      logic [31:0] rec;
      int lane;
      int waited;
      bit with_write;
      string how;

      $display("[%s] ARM while every word of lanes %h violates, mask %h", test_name, DRIVEN, MASK);

      // Flag every measured edge short and long
      write_reg(TARGET_ALL, WIDTH_LIMIT, 32'h0000_FFFF);
      write_reg(TARGET_ALL, CTRL, 32'h0000_0083);
      write_reg(1, CTRL, 32'h0000_0043);
      write_reg(4, CTRL, 32'h0000_0043);
      write_reg(4, DESKEW, 32'h0000_0738);
      write_reg(6, DESKEW, 32'h0000_0064);
      write_reg(TARGET_TOP, LANE_MASK, {24'b0, MASK});
      write_reg(TARGET_TOP, POST_COUNT, 32'h0000_0002);
      wait_link_idle();

      make_pattern(1900, DRIVEN, 0, 1'b0);
      for (int i = 0; i < stim_len; i++)
        for (int l = 0; l < LANES; l++) begin
          rec = front_mem[i * LANES + l][31:0];
          if (!DRIVEN[l] || !is_edge(rec)) continue;
          rec[24] = !rec[26];
          rec[25] = !rec[26];
          front_mem[i * LANES + l][31:0] = rec;
        end
      start_stimulus(now() + 2);
      delay_low = 1000;
      delay_high = -1000;

      for (int n = 0; n < 12; n++) begin
        with_write = n[0];
        lane = lanes_of_mask[n % 4];

        // Step the ARM header through six cycle offsets, each with and without a WRITE ahead
        target = ((now() + 40) / 8) * 8 + n / 2;
        wait_until(target - (with_write ? 4 : 1));
        if (with_write) write_reg(n % LANES, SCRATCH0 + 2, next_random());
        arm(arm_t);
        how = with_write ? "behind a lane WRITE" : "alone";
        $display("[%s] ARM %0d at cycle index %0d (stimulus %0d), %s", test_name, n, arm_t, arm_t - stim_start, how);

        waited = 0;
        while (trg_q.size() == 0 && waited < 80) begin
          step(1);
          waited++;
        end
        wait_frozen();
        clear_captures();
        unload_capture(lane, 1'b0);
        if (!ring_loaded[lane]) continue;
        first = ring_stamp[lane] - ring_count[lane] + 1;
        if (first - arm_t < delay_low) delay_low = first - arm_t;
        if (first - arm_t > delay_high) delay_high = first - arm_t;
        check_trigger(MASK, 1'b0, 0, first, ring_stamp[lane], trigger_index, trigger_lanes);
        if (trigger_index != first)
          check_fail($sformatf("ARM %0d: trigger for cycle index %0d, the first recorded word is %0d",
                               n, trigger_index, first));
        check_window(arm_t, arm_t, trigger_index + 2 + 16);
        check_pattern_history(lane);
      end
      $display("[%s] the first recorded word came %0d to %0d cycles after the ARM", test_name, delay_low, delay_high);
      stim_on = 1'b0;
      expect_status(2'b10, "after the last capture");
    endtask

  endclass

  // rst_n falling 0.2 ns after a rising edge of clk, as an asynchronous assertion may; the cycle loop
  // then holds it low at the falling edge
  always @(posedge clk)
    if (early_fall) begin
      #0.2;
      rst_n = 1'b0;
      early_fall = 1'b0;
    end

  // Watchdog
  always @(cycle_done)
    if (cycle > CYCLE_LIMIT) Bench::fatal($sformatf("watchdog: run exceeds %0d cycles", CYCLE_LIMIT));

  // Cycle loop: drive at the falling edge, sample a quarter period later
  initial begin
    forever begin
      @(negedge clk);
      Bench::drive_inputs();
      rst_n = next_rst_n;
      for (int l = 0; l < LANES; l++) smp_data[l] = next_smp_data[l];
      smp_valid = next_smp_valid;
      cmd_data = next_cmd_data;
      cmd_valid = next_cmd_valid;
      rdo_ready = next_rdo_ready;
      #(period_ns / 4.0);
      Bench::sample_outputs();
      cycle++;
      ->cycle_done;
    end
  end

  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("[%s] start, clock period %0.3f ns", test_name, period_ns);
    Bench::reset_dut(10);
    case (test_name)
      "workload": Bench::test_workload();
      "overflow": Bench::test_overflow();
      "kinds": Bench::test_kinds();
      "runlength": Bench::test_runlength();
      "hysteresis": Bench::test_hysteresis();
      "latency": Bench::test_latency();
      "link": Bench::test_link();
      "reset": Bench::test_reset();
      "unload": Bench::test_unload();
      "rearm": Bench::test_rearm();
      default: Bench::fatal($sformatf("unknown test %s", test_name));
    endcase
    Bench::step(20);
    Bench::finish_run();
  end

endmodule
