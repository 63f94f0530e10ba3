// Boracite-TRIG top

module trig_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] smp0_data,
  input  logic         smp0_valid,
  input  logic [127:0] smp1_data,
  input  logic         smp1_valid,
  input  logic [127:0] smp2_data,
  input  logic         smp2_valid,
  input  logic [127:0] smp3_data,
  input  logic         smp3_valid,
  input  logic [127:0] smp4_data,
  input  logic         smp4_valid,
  input  logic [127:0] smp5_data,
  input  logic         smp5_valid,
  input  logic [127:0] smp6_data,
  input  logic         smp6_valid,
  input  logic [127:0] smp7_data,
  input  logic         smp7_valid,
  input  logic [31:0]  cmd_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  output logic [127:0] rdo_data,
  output logic         rdo_valid,
  output logic         rdo_last,
  output logic [5:0]   rdo_tag,
  input  logic         rdo_ready,
  output logic         trg_valid,
  output logic [7:0]   trg_lanes,
  output logic [2:0]   trg_kind,
  output logic [47:0]  trg_time,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]  scan_out
);

  logic [7:0]       lane_rst_n;
  logic             reset;
  logic             reset_next;
  logic             lanes_ready;

  logic [8*128-1:0] lane_smp_data;
  logic [7:0]       lane_smp_valid;

  logic             req_valid;
  logic             req_write;
  logic [3:0]       req_target;
  logic [3:0]       req_addr;
  logic [31:0]      req_wdata;
  logic             unload_valid;
  logic             unload_error;
  logic [2:0]       unload_lane;
  logic             unload_mem;
  logic             arm;
  logic             force_trigger;
  logic [15:0]      dropped;

  logic [7:0]       lane_cfg_valid;
  logic [7:0]       lane_cfg_write;
  logic [8*4-1:0]   lane_cfg_addr;
  logic [8*32-1:0]  lane_cfg_wdata;
  logic [7:0]       lane_cfg_rvalid;
  logic [8*32-1:0]  lane_cfg_rdata;
  logic             read_valid;
  logic [2:0]       read_lane;
  logic [31:0]      read_data;

  logic [7:0]       lane_mask;
  logic [15:0]      post_count;
  logic [31:0]      top_read_data;

  logic [7:0]       lane_vio_valid;
  logic [8*3-1:0]   lane_vio_kind;
  logic [8*12-1:0]  lane_vio_pos;
  logic             triggered;
  logic             force_busy;
  logic [47:0]      word_index;

  logic [7:0]       lane_frz_arm;
  logic [7:0]       lane_frz_freeze;
  logic             arm_mark;
  logic             armed;
  logic [47:0]      freeze_stamp;

  logic [7:0]       lane_rdo_start;
  logic [7:0]       lane_rdo_mem;
  logic [7:0]       lane_rdo_pull;
  logic [7:0]       lane_rdo_valid;
  logic [7:0]       lane_rdo_last;
  logic [8*128-1:0] lane_rdo_data;
  logic             unload_busy;
  logic             reads_busy;
  logic             credit;
  logic             drained;

  // Tie off the top's own chains 16 and 17, which the flow stitches
  assign scan_out[17:16] = 2'b00;

  trig_reset_ctrl u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_rst_n (lane_rst_n),
    .reset      (reset),
    .reset_next (reset_next),
    .lanes_ready(lanes_ready)
  );

  trig_sample_pipe u_samples (
    .clk       (clk),
    .port_data ({smp7_data, smp6_data, smp5_data, smp4_data, smp3_data, smp2_data, smp1_data, smp0_data}),
    .port_valid({smp7_valid, smp6_valid, smp5_valid, smp4_valid, smp3_valid, smp2_valid, smp1_valid, smp0_valid}),
    .lane_data (lane_smp_data),
    .lane_valid(lane_smp_valid)
  );

  trig_cmd_decoder u_decoder (
    .clk          (clk),
    .reset        (reset),
    .reset_next   (reset_next),
    .lanes_ready  (lanes_ready),
    .cmd_data     (cmd_data),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_target   (req_target),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .unload_valid (unload_valid),
    .unload_error (unload_error),
    .unload_lane  (unload_lane),
    .unload_mem   (unload_mem),
    .arm          (arm),
    .force_trigger(force_trigger),
    .dropped      (dropped),
    .armed        (armed),
    .unload_busy  (unload_busy),
    .reads_busy   (reads_busy),
    .credit       (credit),
    .drained      (drained),
    .force_busy   (force_busy)
  );

  trig_cfg_fanout u_fanout (
    .clk            (clk),
    .reset          (reset),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_target     (req_target),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .lane_cfg_valid (lane_cfg_valid),
    .lane_cfg_write (lane_cfg_write),
    .lane_cfg_addr  (lane_cfg_addr),
    .lane_cfg_wdata (lane_cfg_wdata),
    .lane_cfg_rvalid(lane_cfg_rvalid),
    .lane_cfg_rdata (lane_cfg_rdata),
    .read_valid     (read_valid),
    .read_lane      (read_lane),
    .read_data      (read_data)
  );

  trig_top_regs u_regs (
    .clk       (clk),
    .reset     (reset),
    .req_valid (req_valid),
    .req_write (req_write),
    .req_target(req_target),
    .req_addr  (req_addr),
    .req_wdata (req_wdata[15:0]),
    .armed     (armed),
    .triggered (triggered),
    .dropped   (dropped),
    .trig_time (trg_time),
    .trig_kind (trg_kind),
    .trig_lanes(trg_lanes),
    .lane_mask (lane_mask),
    .post_count(post_count),
    .read_data (top_read_data)
  );

  trig_trigger_merge u_merge (
    .clk          (clk),
    .reset        (reset),
    .reset_next   (reset_next),
    .lanes_ready  (lanes_ready),
    .vio_valid    (lane_vio_valid),
    .vio_kind     (lane_vio_kind),
    .vio_pos      (lane_vio_pos),
    .lane_mask    (lane_mask),
    .force_trigger(force_trigger),
    .arm          (arm),
    .arm_mark     (arm_mark),
    .trg_valid    (trg_valid),
    .trg_lanes    (trg_lanes),
    .trg_kind     (trg_kind),
    .trg_time     (trg_time),
    .triggered    (triggered),
    .force_busy   (force_busy),
    .word_index   (word_index)
  );

  trig_freeze_ctrl u_freeze (
    .clk            (clk),
    .reset          (reset),
    .arm            (arm),
    .trigger        (trg_valid),
    .post_count     (post_count),
    .word_index     (word_index),
    .lane_frz_arm   (lane_frz_arm),
    .lane_frz_freeze(lane_frz_freeze),
    .arm_mark       (arm_mark),
    .armed          (armed),
    .freeze_stamp   (freeze_stamp)
  );

  trig_readout_arbiter u_readout (
    .clk           (clk),
    .reset         (reset),
    .reset_next    (reset_next),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_target    (req_target),
    .top_read_data (top_read_data),
    .unload_valid  (unload_valid),
    .unload_error  (unload_error),
    .unload_lane   (unload_lane),
    .unload_mem    (unload_mem),
    .read_valid    (read_valid),
    .read_lane     (read_lane),
    .read_data     (read_data),
    .freeze_stamp  (freeze_stamp),
    .lane_rdo_start(lane_rdo_start),
    .lane_rdo_mem  (lane_rdo_mem),
    .lane_rdo_pull (lane_rdo_pull),
    .lane_rdo_valid(lane_rdo_valid),
    .lane_rdo_last (lane_rdo_last),
    .lane_rdo_data (lane_rdo_data),
    .rdo_valid     (rdo_valid),
    .rdo_last      (rdo_last),
    .rdo_tag       (rdo_tag),
    .rdo_data      (rdo_data),
    .rdo_ready     (rdo_ready),
    .unload_busy   (unload_busy),
    .reads_busy    (reads_busy),
    .credit        (credit),
    .drained       (drained)
  );

  trig_lane u_lane0 (
    .clk       (clk),
    .rst_n     (lane_rst_n[0]),
    .smp_data  (lane_smp_data[128*0 +: 128]),
    .smp_valid (lane_smp_valid[0]),
    .cfg_valid (lane_cfg_valid[0]),
    .cfg_write (lane_cfg_write[0]),
    .cfg_addr  (lane_cfg_addr[4*0 +: 4]),
    .cfg_wdata (lane_cfg_wdata[32*0 +: 32]),
    .cfg_rvalid(lane_cfg_rvalid[0]),
    .cfg_rdata (lane_cfg_rdata[32*0 +: 32]),
    .vio_valid (lane_vio_valid[0]),
    .vio_kind  (lane_vio_kind[3*0 +: 3]),
    .vio_pos   (lane_vio_pos[12*0 +: 12]),
    .frz_arm   (lane_frz_arm[0]),
    .frz_freeze(lane_frz_freeze[0]),
    .rdo_start (lane_rdo_start[0]),
    .rdo_mem   (lane_rdo_mem[0]),
    .rdo_pull  (lane_rdo_pull[0]),
    .rdo_valid (lane_rdo_valid[0]),
    .rdo_last  (lane_rdo_last[0]),
    .rdo_data  (lane_rdo_data[128*0 +: 128]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  trig_lane u_lane1 (
    .clk       (clk),
    .rst_n     (lane_rst_n[1]),
    .smp_data  (lane_smp_data[128*1 +: 128]),
    .smp_valid (lane_smp_valid[1]),
    .cfg_valid (lane_cfg_valid[1]),
    .cfg_write (lane_cfg_write[1]),
    .cfg_addr  (lane_cfg_addr[4*1 +: 4]),
    .cfg_wdata (lane_cfg_wdata[32*1 +: 32]),
    .cfg_rvalid(lane_cfg_rvalid[1]),
    .cfg_rdata (lane_cfg_rdata[32*1 +: 32]),
    .vio_valid (lane_vio_valid[1]),
    .vio_kind  (lane_vio_kind[3*1 +: 3]),
    .vio_pos   (lane_vio_pos[12*1 +: 12]),
    .frz_arm   (lane_frz_arm[1]),
    .frz_freeze(lane_frz_freeze[1]),
    .rdo_start (lane_rdo_start[1]),
    .rdo_mem   (lane_rdo_mem[1]),
    .rdo_pull  (lane_rdo_pull[1]),
    .rdo_valid (lane_rdo_valid[1]),
    .rdo_last  (lane_rdo_last[1]),
    .rdo_data  (lane_rdo_data[128*1 +: 128]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  trig_lane u_lane2 (
    .clk       (clk),
    .rst_n     (lane_rst_n[2]),
    .smp_data  (lane_smp_data[128*2 +: 128]),
    .smp_valid (lane_smp_valid[2]),
    .cfg_valid (lane_cfg_valid[2]),
    .cfg_write (lane_cfg_write[2]),
    .cfg_addr  (lane_cfg_addr[4*2 +: 4]),
    .cfg_wdata (lane_cfg_wdata[32*2 +: 32]),
    .cfg_rvalid(lane_cfg_rvalid[2]),
    .cfg_rdata (lane_cfg_rdata[32*2 +: 32]),
    .vio_valid (lane_vio_valid[2]),
    .vio_kind  (lane_vio_kind[3*2 +: 3]),
    .vio_pos   (lane_vio_pos[12*2 +: 12]),
    .frz_arm   (lane_frz_arm[2]),
    .frz_freeze(lane_frz_freeze[2]),
    .rdo_start (lane_rdo_start[2]),
    .rdo_mem   (lane_rdo_mem[2]),
    .rdo_pull  (lane_rdo_pull[2]),
    .rdo_valid (lane_rdo_valid[2]),
    .rdo_last  (lane_rdo_last[2]),
    .rdo_data  (lane_rdo_data[128*2 +: 128]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  trig_lane u_lane3 (
    .clk       (clk),
    .rst_n     (lane_rst_n[3]),
    .smp_data  (lane_smp_data[128*3 +: 128]),
    .smp_valid (lane_smp_valid[3]),
    .cfg_valid (lane_cfg_valid[3]),
    .cfg_write (lane_cfg_write[3]),
    .cfg_addr  (lane_cfg_addr[4*3 +: 4]),
    .cfg_wdata (lane_cfg_wdata[32*3 +: 32]),
    .cfg_rvalid(lane_cfg_rvalid[3]),
    .cfg_rdata (lane_cfg_rdata[32*3 +: 32]),
    .vio_valid (lane_vio_valid[3]),
    .vio_kind  (lane_vio_kind[3*3 +: 3]),
    .vio_pos   (lane_vio_pos[12*3 +: 12]),
    .frz_arm   (lane_frz_arm[3]),
    .frz_freeze(lane_frz_freeze[3]),
    .rdo_start (lane_rdo_start[3]),
    .rdo_mem   (lane_rdo_mem[3]),
    .rdo_pull  (lane_rdo_pull[3]),
    .rdo_valid (lane_rdo_valid[3]),
    .rdo_last  (lane_rdo_last[3]),
    .rdo_data  (lane_rdo_data[128*3 +: 128]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  trig_lane u_lane4 (
    .clk       (clk),
    .rst_n     (lane_rst_n[4]),
    .smp_data  (lane_smp_data[128*4 +: 128]),
    .smp_valid (lane_smp_valid[4]),
    .cfg_valid (lane_cfg_valid[4]),
    .cfg_write (lane_cfg_write[4]),
    .cfg_addr  (lane_cfg_addr[4*4 +: 4]),
    .cfg_wdata (lane_cfg_wdata[32*4 +: 32]),
    .cfg_rvalid(lane_cfg_rvalid[4]),
    .cfg_rdata (lane_cfg_rdata[32*4 +: 32]),
    .vio_valid (lane_vio_valid[4]),
    .vio_kind  (lane_vio_kind[3*4 +: 3]),
    .vio_pos   (lane_vio_pos[12*4 +: 12]),
    .frz_arm   (lane_frz_arm[4]),
    .frz_freeze(lane_frz_freeze[4]),
    .rdo_start (lane_rdo_start[4]),
    .rdo_mem   (lane_rdo_mem[4]),
    .rdo_pull  (lane_rdo_pull[4]),
    .rdo_valid (lane_rdo_valid[4]),
    .rdo_last  (lane_rdo_last[4]),
    .rdo_data  (lane_rdo_data[128*4 +: 128]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8])
  );

  trig_lane u_lane5 (
    .clk       (clk),
    .rst_n     (lane_rst_n[5]),
    .smp_data  (lane_smp_data[128*5 +: 128]),
    .smp_valid (lane_smp_valid[5]),
    .cfg_valid (lane_cfg_valid[5]),
    .cfg_write (lane_cfg_write[5]),
    .cfg_addr  (lane_cfg_addr[4*5 +: 4]),
    .cfg_wdata (lane_cfg_wdata[32*5 +: 32]),
    .cfg_rvalid(lane_cfg_rvalid[5]),
    .cfg_rdata (lane_cfg_rdata[32*5 +: 32]),
    .vio_valid (lane_vio_valid[5]),
    .vio_kind  (lane_vio_kind[3*5 +: 3]),
    .vio_pos   (lane_vio_pos[12*5 +: 12]),
    .frz_arm   (lane_frz_arm[5]),
    .frz_freeze(lane_frz_freeze[5]),
    .rdo_start (lane_rdo_start[5]),
    .rdo_mem   (lane_rdo_mem[5]),
    .rdo_pull  (lane_rdo_pull[5]),
    .rdo_valid (lane_rdo_valid[5]),
    .rdo_last  (lane_rdo_last[5]),
    .rdo_data  (lane_rdo_data[128*5 +: 128]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:10]),
    .scan_out  (scan_out[11:10])
  );

  trig_lane u_lane6 (
    .clk       (clk),
    .rst_n     (lane_rst_n[6]),
    .smp_data  (lane_smp_data[128*6 +: 128]),
    .smp_valid (lane_smp_valid[6]),
    .cfg_valid (lane_cfg_valid[6]),
    .cfg_write (lane_cfg_write[6]),
    .cfg_addr  (lane_cfg_addr[4*6 +: 4]),
    .cfg_wdata (lane_cfg_wdata[32*6 +: 32]),
    .cfg_rvalid(lane_cfg_rvalid[6]),
    .cfg_rdata (lane_cfg_rdata[32*6 +: 32]),
    .vio_valid (lane_vio_valid[6]),
    .vio_kind  (lane_vio_kind[3*6 +: 3]),
    .vio_pos   (lane_vio_pos[12*6 +: 12]),
    .frz_arm   (lane_frz_arm[6]),
    .frz_freeze(lane_frz_freeze[6]),
    .rdo_start (lane_rdo_start[6]),
    .rdo_mem   (lane_rdo_mem[6]),
    .rdo_pull  (lane_rdo_pull[6]),
    .rdo_valid (lane_rdo_valid[6]),
    .rdo_last  (lane_rdo_last[6]),
    .rdo_data  (lane_rdo_data[128*6 +: 128]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:12]),
    .scan_out  (scan_out[13:12])
  );

  trig_lane u_lane7 (
    .clk       (clk),
    .rst_n     (lane_rst_n[7]),
    .smp_data  (lane_smp_data[128*7 +: 128]),
    .smp_valid (lane_smp_valid[7]),
    .cfg_valid (lane_cfg_valid[7]),
    .cfg_write (lane_cfg_write[7]),
    .cfg_addr  (lane_cfg_addr[4*7 +: 4]),
    .cfg_wdata (lane_cfg_wdata[32*7 +: 32]),
    .cfg_rvalid(lane_cfg_rvalid[7]),
    .cfg_rdata (lane_cfg_rdata[32*7 +: 32]),
    .vio_valid (lane_vio_valid[7]),
    .vio_kind  (lane_vio_kind[3*7 +: 3]),
    .vio_pos   (lane_vio_pos[12*7 +: 12]),
    .frz_arm   (lane_frz_arm[7]),
    .frz_freeze(lane_frz_freeze[7]),
    .rdo_start (lane_rdo_start[7]),
    .rdo_mem   (lane_rdo_mem[7]),
    .rdo_pull  (lane_rdo_pull[7]),
    .rdo_valid (lane_rdo_valid[7]),
    .rdo_last  (lane_rdo_last[7]),
    .rdo_data  (lane_rdo_data[128*7 +: 128]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:14]),
    .scan_out  (scan_out[15:14])
  );

endmodule
