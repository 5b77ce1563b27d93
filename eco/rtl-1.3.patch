diff -ru a/rtl/scu.sv b/rtl/scu.sv
--- a/rtl/scu.sv
+++ b/rtl/scu.sv
@@ -103,7 +103,7 @@
   logic                snapshot_request;
   logic                snapshot_acknowledge;
   logic [15:0][31:0]   held_counters;
-  logic [3:0][3:0]     held_tags;
+  logic [3:0]          held_applied;
   logic [3:0]          held_active;
 
   scu_regs #(
@@ -129,7 +129,7 @@
     .snapshot_request    (snapshot_request),
     .snapshot_acknowledge(snapshot_acknowledge),
     .held_counters       (held_counters),
-    .held_tags           (held_tags),
+    .held_applied        (held_applied),
     .held_active         (held_active)
   );
 
@@ -140,7 +140,8 @@
   logic [3:0]          count_label;
   logic [3:0]          count_stall;
   logic [3:0]          count_error;
-  logic [3:0][3:0]     lane_tag;
+  logic                lane_cfg_load;
+  logic [3:0]          lane_applied;
   logic [3:0]          lane_active;
 
   scu_core_link u_core_link (
@@ -156,12 +157,13 @@
     .count_label         (count_label),
     .count_stall         (count_stall),
     .count_error         (count_error),
-    .lane_tag            (lane_tag),
+    .lane_cfg_load       (lane_cfg_load),
+    .lane_applied        (lane_applied),
     .lane_active         (lane_active),
     .snapshot_request    (snapshot_request),
     .snapshot_acknowledge(snapshot_acknowledge),
     .held_counters       (held_counters),
-    .held_tags           (held_tags),
+    .held_applied        (held_applied),
     .held_active         (held_active)
   );
 
@@ -174,6 +176,7 @@
     .scan_en    (scan_en),
     .lane_enable(lane_enable[0]),
     .cfg        (lane_cfg),
+    .cfg_load   (lane_cfg_load),
     .pix_valid  (pix0_valid),
     .pix_sof    (pix0_sof),
     .pix_eol    (pix0_eol),
@@ -189,7 +192,7 @@
     .count_label(count_label[0]),
     .count_stall(count_stall[0]),
     .count_error(count_error[0]),
-    .applied_tag(lane_tag[0]),
+    .applied    (lane_applied[0]),
     .active     (lane_active[0])
   );
 
@@ -201,6 +204,7 @@
     .scan_en    (scan_en),
     .lane_enable(lane_enable[1]),
     .cfg        (lane_cfg),
+    .cfg_load   (lane_cfg_load),
     .pix_valid  (pix1_valid),
     .pix_sof    (pix1_sof),
     .pix_eol    (pix1_eol),
@@ -216,7 +220,7 @@
     .count_label(count_label[1]),
     .count_stall(count_stall[1]),
     .count_error(count_error[1]),
-    .applied_tag(lane_tag[1]),
+    .applied    (lane_applied[1]),
     .active     (lane_active[1])
   );
 
@@ -228,6 +232,7 @@
     .scan_en    (scan_en),
     .lane_enable(lane_enable[2]),
     .cfg        (lane_cfg),
+    .cfg_load   (lane_cfg_load),
     .pix_valid  (pix2_valid),
     .pix_sof    (pix2_sof),
     .pix_eol    (pix2_eol),
@@ -243,7 +248,7 @@
     .count_label(count_label[2]),
     .count_stall(count_stall[2]),
     .count_error(count_error[2]),
-    .applied_tag(lane_tag[2]),
+    .applied    (lane_applied[2]),
     .active     (lane_active[2])
   );
 
@@ -255,6 +260,7 @@
     .scan_en    (scan_en),
     .lane_enable(lane_enable[3]),
     .cfg        (lane_cfg),
+    .cfg_load   (lane_cfg_load),
     .pix_valid  (pix3_valid),
     .pix_sof    (pix3_sof),
     .pix_eol    (pix3_eol),
@@ -270,7 +276,7 @@
     .count_label(count_label[3]),
     .count_stall(count_stall[3]),
     .count_error(count_error[3]),
-    .applied_tag(lane_tag[3]),
+    .applied    (lane_applied[3]),
     .active     (lane_active[3])
   );
 
diff -ru a/rtl/scu_core_link.sv b/rtl/scu_core_link.sv
--- a/rtl/scu_core_link.sv
+++ b/rtl/scu_core_link.sv
@@ -8,18 +8,19 @@
   input  scu_pkg::frame_cfg_t config_frame,
   output logic [3:0]          lane_enable,
   output scu_pkg::frame_cfg_t lane_cfg,
+  output logic                lane_cfg_load,
 
   input  logic [3:0]          count_frame,
   input  logic [3:0]          count_label,
   input  logic [3:0]          count_stall,
   input  logic [3:0]          count_error,
-  input  logic [3:0][3:0]     lane_tag,
+  input  logic [3:0]          lane_applied,
   input  logic [3:0]          lane_active,
 
   input  logic                snapshot_request,
   output logic                snapshot_acknowledge,
   output logic [15:0][31:0]   held_counters,
-  output logic [3:0][3:0]     held_tags,
+  output logic [3:0]          held_applied,
   output logic [3:0]          held_active
 );
 
@@ -46,6 +47,9 @@
 
   assign config_load = ~rst & config_request_seen & ~config_acknowledge;
 
+  // the lanes clear their applied flags in the cycle that loads a new configuration
+  assign lane_cfg_load = config_load;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       config_acknowledge <= 1'b0;
@@ -110,7 +114,7 @@
   always_ff @(posedge clk) begin
     if (snapshot_take) begin
       held_counters <= counters;
-      held_tags <= lane_tag;
+      held_applied <= lane_applied;
       held_active <= lane_active;
     end
   end
diff -ru a/rtl/scu_lane.sv b/rtl/scu_lane.sv
--- a/rtl/scu_lane.sv
+++ b/rtl/scu_lane.sv
@@ -6,6 +6,7 @@
   input  logic                scan_en,
   input  logic                lane_enable,
   input  scu_pkg::frame_cfg_t cfg,
+  input  logic                cfg_load,
 
   input  logic                pix_valid,
   input  logic                pix_sof,
@@ -24,7 +25,7 @@
   output logic                count_label,
   output logic                count_stall,
   output logic                count_error,
-  output logic [3:0]          applied_tag,
+  output logic                applied,
   output logic                active
 );
 
@@ -177,6 +178,7 @@
     .rst                (unit_reset),
     .enable             (state == LANE_RUN),
     .cfg                (cfg),
+    .cfg_load           (cfg_load),
     .pix_valid          (pix_valid),
     .pix_sof            (pix_sof),
     .pix_eol            (pix_eol),
@@ -201,6 +203,7 @@
     .pair_cell_row_last (pair_cell_row_last),
     .pair_frame_last_row(pair_frame_last_row),
     .frame_cfg          (frame_cfg),
+    .applied            (applied),
     .frame_has_prev     (frame_has_prev),
     .quiet              (input_quiet),
     .frame_taken        (count_frame),
@@ -373,7 +376,6 @@
   // counter pulses
   assign count_label = label_valid & label_ready;
   assign count_stall = pix_valid & ~pix_ready;
-  assign applied_tag = frame_cfg.tag;
 
   // the checks start once the reset has acted, because the state before it is arbitrary
   logic checks_armed = 1'b0;
diff -ru a/rtl/scu_lane_input.sv b/rtl/scu_lane_input.sv
--- a/rtl/scu_lane_input.sv
+++ b/rtl/scu_lane_input.sv
@@ -3,6 +3,7 @@
   input  logic                rst,
   input  logic                enable,
   input  scu_pkg::frame_cfg_t cfg,
+  input  logic                cfg_load,
 
   input  logic                pix_valid,
   input  logic                pix_sof,
@@ -31,6 +32,7 @@
   output logic                pair_frame_last_row,
 
   output scu_pkg::frame_cfg_t frame_cfg,
+  output logic                applied,
   output logic                frame_has_prev,
 
   output logic                quiet,
@@ -274,13 +276,20 @@
 
   // frame configuration and previous frame
   always_ff @(posedge clk) begin
-    if (rst) begin
-      frame_cfg.tag <= 4'd0;
-    end else if (start) begin
+    if (start) begin
       frame_cfg <= cfg;
     end
   end
 
+  // The lane runs with the configuration that arrived last once it has taken a
+  // sof after the cycle that loaded it. A load clears the flag, also in the
+  // cycle of a sof, since that sof copies the configuration before the load.
+  // So does every cycle in which the lane does not run: reset, restart, flush
+  // and off, whose gated clock would miss later loads.
+  always_ff @(posedge clk) begin
+    applied <= enable & ~cfg_load & (applied | start);
+  end
+
   always_ff @(posedge clk) begin
     if (frame_finish) begin
       prev_cell_rows <= frame_cfg.cell_rows;
diff -ru a/rtl/scu_pkg.sv b/rtl/scu_pkg.sv
--- a/rtl/scu_pkg.sv
+++ b/rtl/scu_pkg.sv
@@ -11,7 +11,6 @@
 
   // frame configuration, copied by a lane at sof
   typedef struct packed {
-    logic [3:0] tag;
     logic [6:0] cell_rows;
     logic [7:0] weight_difference;
     logic [7:0] weight_edge;
@@ -27,7 +26,6 @@
 
   // reset values of the frame configuration
   localparam frame_cfg_t FRAME_CFG_RESET = '{
-    tag: 4'd0,
     cell_rows: 7'd120,
     weight_difference: 8'd16,
     weight_edge: 8'd8,
diff -ru a/rtl/scu_regs.sv b/rtl/scu_regs.sv
--- a/rtl/scu_regs.sv
+++ b/rtl/scu_regs.sv
@@ -26,7 +26,7 @@
   output logic                snapshot_request,
   input  logic                snapshot_acknowledge,
   input  logic [15:0][31:0]   held_counters,
-  input  logic [3:0][3:0]     held_tags,
+  input  logic [3:0]          held_applied,
   input  logic [3:0]          held_active
 );
 
@@ -42,7 +42,7 @@
   localparam logic [2:0] HYSTERESIS = 3'd7;
 
   // identification, read-only at 0x020
-  localparam logic [7:0] MINOR_REVISION = 8'd2;
+  localparam logic [7:0] MINOR_REVISION = 8'd3;
   localparam logic [7:0] MAJOR_REVISION = 8'd1;
   localparam logic [31:0] IDENTIFICATION = {4'd0, 4'(LANES), 8'(POSITIONS), MAJOR_REVISION, MINOR_REVISION};
 
@@ -211,13 +211,12 @@
     end
   end
 
-  // committed set, whose tag is the commit sequence number
+  // committed set
   logic [3:0] committed_enable;
   frame_cfg_t committed;
   frame_cfg_t written;
 
   assign written = '{
-    tag: committed.tag + 4'd1,
     cell_rows: frame_height,
     weight_difference: weight_difference,
     weight_edge: weight_edge,
@@ -284,7 +283,7 @@
   logic              snapshot_load;
   logic              snapshot_valid;
   logic [15:0][31:0] snapshot_counters;
-  logic [3:0][3:0]   snapshot_tags;
+  logic [3:0]        snapshot_applied;
   logic [3:0]        snapshot_active;
 
   assign snapshot_load = ~rst & snapshot_request & snapshot_acknowledge_seen;
@@ -306,11 +305,25 @@
   always_ff @(posedge hclk) begin
     if (snapshot_load) begin
       snapshot_counters <= held_counters;
-      snapshot_tags <= held_tags;
       snapshot_active <= held_active;
     end
   end
 
+  // The applied flags of a snapshot count only when it was taken after the last
+  // transfer arrived in the core. A snapshot taken up to the core cycle of the
+  // arrival is loaded while SENDING is still high, since its acknowledge rises
+  // no later than the transfer's and SENDING stays high for the transfer's
+  // acknowledge to fall after that; so the flags clear while a transfer is
+  // pending or in flight and while the core is in reset, and load only outside
+  // those times.
+  always_ff @(posedge hclk) begin
+    if (sending | ~core_reset_n_seen) begin
+      snapshot_applied <= '0;
+    end else if (snapshot_load) begin
+      snapshot_applied <= held_applied;
+    end
+  end
+
   // status
   // lane bits read as zero until the first refresh after the fabric reset
   logic [3:0]  applied;
@@ -318,7 +331,7 @@
 
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
-      applied[lane] = snapshot_valid & ~sending & snapshot_tags[lane] == committed.tag;
+      applied[lane] = ~sending & snapshot_applied[lane];
     end
   end
 
