--- a/tb/scu_tb.sv
+++ b/tb/scu_tb.sv
@@ -49,7 +49,7 @@
   // the design runs with its default of 32 seam positions, which the bench does not override
   localparam int SEAM_POSITIONS = 32;
   localparam int REVISION_MAJOR = 1;
-  localparam int REVISION_MINOR = 2;
+  localparam int REVISION_MINOR = 3;
   localparam logic [31:0] ID_VALUE = {4'h0, 4'(LANES), 8'(SEAM_POSITIONS), 8'(REVISION_MAJOR), 8'(REVISION_MINOR)};
 
   localparam logic [1:0] IDLE = 2'b00;
@@ -452,6 +452,7 @@
   int sof_wait_longest [LANES];
   bit sof_pending [LANES];
   int last_sof_frame [LANES];
+  realtime last_sof_time [LANES];
 
   function automatic int frame_height(input int lane, input int frame);
     return plan_field(lane, frame, 0);
@@ -512,6 +513,7 @@
       frame_rows_done[lane][frame % MAX_FRAMES] = 0;
       sof_pending[lane] = 1'b0;
       last_sof_frame[lane] = frame;
+      last_sof_time[lane] = $realtime;
     end
     if (col == 0) begin
       rows_started[lane]++;
@@ -1201,6 +1203,16 @@
   realtime status_log_time [STATUS_LOG];
   logic [31:0] status_log_value [STATUS_LOG];
 
+  // A commit or a reset clears APPLIED until the lane takes a sof. The sof may be taken up to
+  // SNAPSHOT_AGE before a commit, because it can wait in the input buffer and then apply the new set.
+  realtime applied_event_time = 0.0;
+  realtime applied_sof_after = 0.0;
+
+  function automatic void applied_event(input realtime sof_after);
+    applied_event_time = $realtime;
+    applied_sof_after = sof_after;
+  endfunction
+
   task automatic design_transfer_done(input command_t command, input logic response, input logic [31:0] data,
                                       input int waits, input bit error_first);
     int index;
@@ -1220,6 +1232,7 @@
     end
     if (command.write && address == COMMIT && !response) begin
       commit_done_time[command.id] = $realtime;
+      applied_event($realtime - SNAPSHOT_AGE);
     end
     if (command.write || response) begin
       return;
@@ -1256,6 +1269,16 @@
   task automatic status_check(input logic [31:0] data);
     realtime settle;
     settle = 6 * 1.876;
+    if (data[3:0] != 0 && (!data[10] || data[9] || data[8])) begin
+      fail($sformatf("STATUS reads 0x%08h, APPLIED high with SNAPSHOT_VALID low or SENDING or CORE_RESET high",
+                     data));
+    end
+    for (int k = 0; k < LANES; k++) begin
+      if (data[k] && $realtime - applied_event_time > settle && last_sof_time[k] < applied_sof_after) begin
+        fail($sformatf("lane %0d: STATUS.APPLIED high with no sof since the commit or reset at %0t", k,
+                       applied_event_time));
+      end
+    end
     if (data[10] && hrst_n && ports_checked) begin
       snapshot_trusted = 1'b1;
     end
@@ -1413,9 +1436,9 @@
   task automatic expect_idle_status(input logic [3:0] enables);
     logic [31:0] status;
     reg_read(STATUS, status);
-    if (status[9] || status[8] || status[7:4] != enables) begin
-      fail($sformatf("STATUS reads 0x%08h after a reset, expected lanes %04b active and nothing pending", status,
-                     enables));
+    if (status[9] || status[8] || status[7:4] != enables || status[3:0] != 0) begin
+      fail($sformatf("STATUS reads 0x%08h after a reset, expected lanes %04b active, none applied and nothing pending",
+                     status, enables));
     end
   endtask
 
@@ -1428,6 +1451,30 @@
     end
   endtask
 
+  // STATUS once the last set has arrived and a snapshot taken after it is held
+  task automatic expect_settled_status(input logic [31:0] expected, input string what);
+    logic [31:0] status;
+    for (int attempt = 0; attempt < 100; attempt++) begin
+      reg_read(STATUS, status);
+      if (!status[9] && status[10]) begin
+        break;
+      end
+    end
+    #(SNAPSHOT_AGE);
+    reg_read(STATUS, status);
+    if (status != expected) begin
+      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", what, status, expected));
+    end
+  endtask
+
+  // commits that change only the step weight
+  task automatic commit_step_weight(input int step);
+    logic [31:0] seam;
+    reg_read(SEAM_WEIGHTS, seam);
+    reg_write(SEAM_WEIGHTS, {seam[31:8], 8'(step)});
+    reg_write(COMMIT, 32'h1);
+  endtask
+
   // helpers for the sequences
   task automatic wait_clk(input int count);
     repeat (count) @(posedge clk);
@@ -1528,6 +1575,7 @@
     label_ready = '0;
     core_reset_seen = 1'b1;
     core_reset_fall_time = $realtime;
+    applied_event($realtime);
     rst_n = 1'b0;
     core_fall_edges = 0;
     blackout_begin();
@@ -1566,6 +1614,7 @@
 
   task automatic fabric_reset_begin();
     fabric_reset_seen = 1'b1;
+    applied_event($realtime);
     hrst_n = 1'b0;
     blackout_begin();
   endtask
@@ -1964,6 +2013,21 @@
       poll_enable = 1'b1;
     end
     wait_all_done();
+
+    // A core reset clears APPLIED. The 16 core resets after one more commit each see every
+    // commit count modulo 16.
+    poll_enable = 1'b0;
+    bus_drain();
+    expect_settled_status(32'h0000_04FF, "after the last frames");
+    for (int round = 0; round <= 16; round++) begin
+      if (round > 0) begin
+        commit_step_weight(3 * round);
+        wait_sent();
+      end
+      core_reset_pulse(STATUS);
+      wait_clk(200);
+      expect_settled_status(32'h0000_04F0, $sformatf("core reset %0d commits after the last frames", round));
+    end
   endtask
 
   task automatic fabric_reset_pulse(input int frame, output int rows_at_release [LANES], input bit id_first = 1'b0);
@@ -2149,6 +2213,21 @@
     program_config(3, 4'hF);
     set_go_all(6);
     wait_all_done();
+
+    // APPLIED after a fabric reset alone, then after both resets, before any sof
+    poll_enable = 1'b0;
+    bus_drain();
+    expect_settled_status(32'h0000_04FF, "after the last frames");
+    fabric_reset_pulse(7, rows_at_release);
+    expect_settled_status(32'h0000_0400, "after a fabric reset");
+    core_reset_begin();
+    fabric_reset_begin();
+    wait_reset_length();
+    @(posedge hclk);
+    #0.010;
+    core_reset_end();
+    fabric_reset_end_now();
+    expect_settled_status(32'h0000_0400, "after both resets");
   endtask
 
   task automatic release_sof(input int lane, input int frame, input int delay);
@@ -2206,6 +2285,13 @@
     wait_sent();
     wait_all_done();
     check_applied();
+
+    // 17 commits without a sof, enough to pass a multiple of 16 commits
+    expect_settled_status(32'h0000_04FF, "after the last frames");
+    for (int round = 1; round <= 17; round++) begin
+      commit_step_weight(3 * round);
+      expect_settled_status(32'h0000_04F0, $sformatf("commit %0d without a sof", round));
+    end
   endtask
 
   // STATUS.APPLIED against the frames that used each commit
@@ -2761,6 +2847,7 @@
       sof_wait_longest[k] = 0;
       sof_pending[k] = 1'b0;
       last_sof_frame[k] = -1;
+      last_sof_time[k] = -1.0e9;
       lane_complete[k] = 1'b0;
       for (int frame = 0; frame < MAX_FRAMES; frame++) begin
         frame_rows_done[k][frame] = 0;
