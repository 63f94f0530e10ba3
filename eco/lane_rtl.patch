Late change: minimum run length N in the lane's limit tester

--- a/rtl/lane/trig_lane.sv
+++ b/rtl/lane/trig_lane.sv
@@ -35,6 +35,7 @@
   localparam int FREQ_RANGE = 5;
   localparam int PHASE_LIMIT = 6;
   localparam int WIDTH_LIMIT = 7;
+  localparam int RUN_CTRL = 8;
   localparam int DESKEW = 9;
 
   // Pin registers
@@ -231,6 +232,7 @@
     .width_min         (register[WIDTH_LIMIT][15:0]),
     .width_max         (register[WIDTH_LIMIT][31:16]),
     .kind_enable       (register[CTRL][8:4]),
+    .run_min           (register[RUN_CTRL][3:0]),
     .deskew            (register[DESKEW][10:0]),
     .history_word      (history_word),
     .violation_valid   (violation_valid),
--- a/rtl/lane/trig_limit_tester.sv
+++ b/rtl/lane/trig_limit_tester.sv
@@ -15,6 +15,7 @@
   input  logic [15:0]                 width_min,
   input  logic [15:0]                 width_max,
   input  logic [4:0]                  kind_enable,
+  input  logic [3:0]                  run_min,
   input  logic [10:0]                 deskew,
   output logic [127:0]                history_word,
   output logic                        violation_valid,
@@ -36,8 +37,12 @@
   logic [EDGE_SLOTS-1:0][31:0] record;
   logic [EDGE_SLOTS-1:0][31:0] record_stage;
   logic                        overflow_stage;
+  logic [4:0]                  previous_run;
   logic [10:0]                 last_position [EDGE_SLOTS];
   logic [7:0]                  last_ui [EDGE_SLOTS];
+  logic [4:0]                  last_run [EDGE_SLOTS];
+  logic [EDGE_SLOTS-1:0]       run_pass;
+  logic                        previous_run_pass;
   logic [EDGE_SLOTS-1:0][2:0]  slot_kind;
   logic [2:0]                  pick_kind [EDGE_SLOTS+1];
   logic [10:0]                 pick_position [EDGE_SLOTS+1];
@@ -57,6 +62,7 @@
     logic               short_pulse;
     logic               long_pulse;
     logic [3:0]         flags;
+    logic               run_before_pass;
 
     if (j == 0) begin : first
       assign measured = previous_known;
@@ -64,11 +70,13 @@
       assign distance = 19'($signed(edge_position[0])) - 19'($signed(previous_position))
                         + $signed({2'b00, words_back, 10'h000});
       assign run = edge_ui[0] - previous_ui;
+      assign run_before_pass = previous_run_pass;
     end else begin : later
       assign measured = 1'b1;
       assign run_saturated = 1'b0;
       assign distance = 19'($signed(edge_position[j])) - 19'($signed(edge_position[j-1]));
       assign run = edge_ui[j] - edge_ui[j-1];
+      assign run_before_pass = run_pass[j-1];
     end
 
     assign width = distance < 0 ? '0 : distance > 19'sd65535 ? 16'hffff : distance[15:0];
@@ -84,8 +92,12 @@
                        : {run_field, ~measured, long_pulse, short_pulse, late, early, error[15:8],
                           word_overflow ? STATUS_OVERFLOW : STATUS_EDGE, edge_rising[j], edge_position[j]};
 
+    // Compare the recorded run with N, passing an unmeasured edge's unknown run
+    assign run_pass[j] = record_stage[j][26] | (record_stage[j][31:27] >= {1'b0, run_min});
+
     // Find the lowest enabled kind of the recorded edge
-    assign flags = record_stage[j][25:22] & kind_enable[3:0];
+    // Early and late are gated by the edge's own run, short and long by the run before the pulse.
+    assign flags = record_stage[j][25:22] & kind_enable[3:0] & {{2{run_before_pass}}, {2{run_pass[j]}}};
     assign slot_kind[j] = flags[0] ? 3'd1 : flags[1] ? 3'd2 : flags[2] ? 3'd3 : flags[3] ? 3'd4 : 3'd0;
   end
 
@@ -118,6 +130,24 @@
     overflow_stage <= word_valid & word_overflow;
   end
 
+  // Hold the run of the last recorded edge for slot 0 of the next word
+  // An unknown run, of an unmeasured or a forgotten edge, is held as 31, which passes every N.
+  // Only slot 0 can hold an unmeasured edge.
+  assign last_run[0] = record_stage[0][26] ? 5'd31 : record_stage[0][31:27];
+
+  for (genvar j = 1; j < EDGE_SLOTS; j++) begin : last_recorded
+    assign last_run[j] = record_stage[j][12] ? record_stage[j][31:27] : last_run[j-1];
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset || overflow_stage || record_stage[0][13:12] == STATUS_LOST)
+      previous_run <= 5'd31;
+    else if (record_stage[0][12])
+      previous_run <= last_run[EDGE_SLOTS-1];
+  end
+
+  assign previous_run_pass = previous_run >= {1'b0, run_min};
+
   // Pick the first violating edge, or the overflow
   assign pick_kind[EDGE_SLOTS] = 3'd5;
   assign pick_position[EDGE_SLOTS] = 11'd1023;
