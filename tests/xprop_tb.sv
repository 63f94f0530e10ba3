// Four-state reset testbench

`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 200;
  localparam int REPLY_CYCLES = 100;
  localparam logic [31:0] TOP_ID = 32'hB07A1C04;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] smp_data [8];
  logic [7:0]   smp_valid = '0;
  logic [31:0]  cmd_data = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] rdo_data;
  logic         rdo_valid;
  logic         rdo_last;
  logic [5:0]   rdo_tag;
  logic         rdo_ready = 1'b1;
  logic         trg_valid;
  logic [7:0]   trg_lanes;
  logic [2:0]   trg_kind;
  logic [47:0]  trg_time;
  logic [17:0]  scan_out;

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  bit watching = 1'b0;
  bit idle_check = 1'b0;

  initial
    for (int k = 0; k < 8; k++)
      smp_data[k] = '0;

  always #0.4705 clk = ~clk;

  trig_top dut (
    .clk(clk), .rst_n(rst_n),
    .smp0_data(smp_data[0]), .smp0_valid(smp_valid[0]),
    .smp1_data(smp_data[1]), .smp1_valid(smp_valid[1]),
    .smp2_data(smp_data[2]), .smp2_valid(smp_valid[2]),
    .smp3_data(smp_data[3]), .smp3_valid(smp_valid[3]),
    .smp4_data(smp_data[4]), .smp4_valid(smp_valid[4]),
    .smp5_data(smp_data[5]), .smp5_valid(smp_valid[5]),
    .smp6_data(smp_data[6]), .smp6_valid(smp_valid[6]),
    .smp7_data(smp_data[7]), .smp7_valid(smp_valid[7]),
    .cmd_data(cmd_data), .cmd_valid(cmd_valid), .cmd_ready(cmd_ready),
    .rdo_data(rdo_data), .rdo_valid(rdo_valid), .rdo_last(rdo_last), .rdo_tag(rdo_tag), .rdo_ready(rdo_ready),
    .trg_valid(trg_valid), .trg_lanes(trg_lanes), .trg_kind(trg_kind), .trg_time(trg_time),
    .scan_en(1'b0), .scan_in(18'd0), .scan_out(scan_out)
  );

  function automatic void report(string what);
    errors++;
    if (errors <= 20)
      $display("xprop: ERROR cycle %0d: %s", cycle, what);
  endfunction

  // Count unknown cycles of each control output, and of the data fields while their valid is high.
  // rdo_data and the trg_* fields may be unknown while rdo_valid or trg_valid is low.
  localparam int OUTPUTS = 8;
  string names [OUTPUTS];
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];

  initial begin
    names[0] = "cmd_ready";
    names[1] = "rdo_valid";
    names[2] = "rdo_last";
    names[3] = "rdo_tag";
    names[4] = "trg_valid";
    names[5] = "rdo_data";
    names[6] = "trg_lanes";
    names[7] = "trg_kind, trg_time";
    for (int k = 0; k < OUTPUTS; k++) begin
      unknown[k] = 0;
      first_unknown[k] = -1;
    end
  end

  function automatic void note(input int index, input bit bad);
    if (bad) begin
      unknown[index]++;
      if (first_unknown[index] < 0)
        first_unknown[index] = cycle;
    end
  endfunction

  // From the seventh cycle of reset until cmd_ready rises, the three valid outputs must be low
  always @(negedge clk) begin
    if (idle_check && cmd_ready === 1'b1 && rst_n === 1'b1)
      idle_check = 1'b0;
    if (idle_check && (cmd_ready !== 1'b0 || rdo_valid !== 1'b0 || trg_valid !== 1'b0))
      report($sformatf("before cmd_ready rose: cmd_ready %b, rdo_valid %b, trg_valid %b, expected 0", cmd_ready,
                       rdo_valid, trg_valid));
    if (watching) begin
      checked++;
      note(0, $isunknown(cmd_ready));
      note(1, $isunknown(rdo_valid));
      note(2, $isunknown(rdo_last));
      note(3, $isunknown(rdo_tag));
      note(4, $isunknown(trg_valid));
      note(5, rdo_valid === 1'b1 && $isunknown(rdo_data));
      note(6, trg_valid === 1'b1 && $isunknown(trg_lanes));
      note(7, trg_valid === 1'b1 && ($isunknown(trg_kind) || $isunknown(trg_time)));
    end
  end

  task automatic summarise();
    $display("xprop: %-18s %8s %8s", "output", "unknown", "first");
    for (int k = 0; k < OUTPUTS; k++) begin
      if (!unknown[k])
        $display("xprop: %-18s %8d %8s", names[k], 0, "-");
      else begin
        $display("xprop: %-18s %8d %8d", names[k], unknown[k], first_unknown[k]);
        errors++;
        $display("xprop: ERROR %s unknown in %0d of %0d cycles, first in cycle %0d", names[k], unknown[k], checked,
                 first_unknown[k]);
      end
    end
  endtask

  always @(posedge clk)
    cycle++;

  // Send one command word; inputs change and outputs are sampled at the falling edge
  task automatic send(input logic [31:0] word);
    @(negedge clk);
    cmd_data = word;
    cmd_valid = 1'b1;
    while (cmd_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    cmd_data = '0;
    cmd_valid = 1'b0;
  endtask

  function automatic logic [31:0] read_header(input logic [3:0] target, input logic [3:0] address);
    logic [31:0] word;
    word = {1'b1, 3'd1, target, address, 1'b0, 11'd0, 7'b1011010, 1'b0};
    word[0] = ^word[31:1];
    return word;
  endfunction

  // Wait for one reply word and check it carries no unknown bit
  task automatic expect_reply(input string name, input logic [5:0] tag, input logic [31:0] value);
    int waited = 0;
    while (rdo_valid !== 1'b1 && waited < REPLY_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (rdo_valid !== 1'b1) begin
      report($sformatf("no reply to the %s READ in %0d cycles", name, REPLY_CYCLES));
      return;
    end
    $display("xprop: %s READ reply tag %b last %b data %h", name, rdo_tag, rdo_last, rdo_data);
    if ($isunknown(rdo_tag) || $isunknown(rdo_last) || $isunknown(rdo_data))
      report($sformatf("%s READ reply has unknown bits", name));
    else if (rdo_tag !== tag || rdo_last !== 1'b1 || rdo_data !== {96'd0, value})
      report($sformatf("%s READ reply differs, expected tag %b last 1 data %h", name, tag, value));
    @(negedge clk);
  endtask

  initial begin
    int waited;

    // Hold reset for eight rising edges with the clock running
    $display("xprop: reset for %0d cycles, inputs idle, every flop and memory unknown", RESET_CYCLES);
    repeat (6) @(negedge clk);
    idle_check = 1'b1;
    repeat (RESET_CYCLES - 6) @(negedge clk);
    rst_n = 1'b1;

    // Wait for cmd_ready, still checking that the outputs stay low
    waited = 0;
    while (cmd_ready !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (cmd_ready !== 1'b1) begin
      report($sformatf("cmd_ready did not rise within 100 cycles of the release, it is %b", cmd_ready));
      $display("xprop: FAIL, %0d errors", errors);
      $finish;
    end
    $display("xprop: cmd_ready rose in cycle %0d, %0d cycles after the release", cycle, waited);

    // Watch the outputs, then read a top and a lane register
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(negedge clk);
    $display("xprop: %0d cycles watched, reading ID of the top and CTRL of lane 0", WATCH_CYCLES);
    send(read_header(4'd15, 4'd0));
    expect_reply("top ID", 6'b001000, TOP_ID);
    send(read_header(4'd0, 4'd0));
    expect_reply("lane 0 CTRL", 6'b000000, 32'd0);
    repeat (10) @(negedge clk);
    watching = 1'b0;
    summarise();

    if (errors)
      $display("xprop: FAIL, %0d unknown or wrong outputs in %0d cycles checked", errors, checked);
    else
      $display("xprop: PASS, no unknown control output in %0d cycles, both replies known", checked);
    $finish;
  end

endmodule
