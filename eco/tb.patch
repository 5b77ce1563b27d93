--- a/tb/scu_tb.sv
+++ b/tb/scu_tb.sv
@@ -41,10 +41,17 @@
   localparam logic [11:0] SEAM_WEIGHTS = 12'h014;
   localparam logic [11:0] MOTION_THRESH = 12'h018;
   localparam logic [11:0] HYSTERESIS = 12'h01C;
+  localparam logic [11:0] ID = 12'h020;
   localparam logic [11:0] COUNTER_BASE = 12'h100;
 
   localparam logic [31:0] DUMMY_BASE = 32'h0000_1000;
 
+  // the design runs with its default of 32 seam positions, which the bench does not override
+  localparam int SEAM_POSITIONS = 32;
+  localparam int REVISION_MAJOR = 1;
+  localparam int REVISION_MINOR = 1;
+  localparam logic [31:0] ID_VALUE = {4'h0, 4'(LANES), 8'(SEAM_POSITIONS), 8'(REVISION_MAJOR), 8'(REVISION_MINOR)};
+
   localparam logic [1:0] IDLE = 2'b00;
   localparam logic [1:0] BUSY = 2'b01;
   localparam logic [1:0] NONSEQ = 2'b10;
@@ -1205,6 +1212,9 @@
     if ($isunknown(data)) begin
       fail($sformatf("read of 0x%03h returned unknown bits", address));
     end
+    if (address == ID && data != ID_VALUE) begin
+      fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, ID_VALUE));
+    end
     if (address >= COUNTER_BASE && address < COUNTER_BASE + 12'h040 && snapshot_trusted) begin
       index = (address - COUNTER_BASE) / 4;
       if (!counter_held(index, data)) begin
@@ -1315,15 +1325,26 @@
   bit poll_enable = 1'b0;
   int poll_interval = 24;
 
+  // Every eighth read goes to ID in place of the one drawn, so that the random draws and
+  // the bus timing stay those of the runs without it.
   initial begin
     int id;
+    int polls;
     logic [11:0] address;
+    polls = 0;
     forever begin
       repeat (1 + $urandom % poll_interval) @(posedge hclk);
       if (poll_enable && !failed) begin
         address = $urandom % 3 == 0 ? STATUS : COUNTER_BASE + 12'(4 * ($urandom % COUNTERS));
+        polls++;
+        if (polls % 8 == 0) begin
+          address = ID;
+        end
         ahb_issue({20'h0, address}, 1'b0, '0, id);
         ahb_wait(id);
+        if (result_error[id % RESULT_SLOTS]) begin
+          fail($sformatf("background read of 0x%03h got ERROR", address));
+        end
       end
     end
   end
@@ -1547,21 +1568,25 @@
     join
   endtask
 
-  // The release comes just after an hclk edge, so an access queued before it is on the
-  // bus in the first cycle after the reset.
-  task automatic core_reset_pulse(input logic [11:0] first_read);
-    int id;
+  // The release comes just after an hclk edge, so accesses queued before it are on the
+  // bus in the first cycles after the reset.
+  task automatic core_reset_pulse(input logic [11:0] first_read, input logic [11:0] second_read = ID);
+    int ids [2];
     core_reset_begin();
     wait_reset_length();
     @(negedge hclk);
-    ahb_issue({20'h0, first_read}, 1'b0, '0, id);
+    ahb_issue({20'h0, first_read}, 1'b0, '0, ids[0]);
+    ahb_issue({20'h0, second_read}, 1'b0, '0, ids[1]);
     @(posedge hclk);
     #0.010;
     core_reset_end();
     stall_tolerance = 3;
-    ahb_wait(id);
-    if (result_waits[id % RESULT_SLOTS] != 0 || result_error[id % RESULT_SLOTS]) begin
-      fail("access in the first cycle after the core reset was not completed at once");
+    ahb_wait(ids[1]);
+    foreach (ids[index]) begin
+      if (result_waits[ids[index] % RESULT_SLOTS] != 0 || result_error[ids[index] % RESULT_SLOTS]) begin
+        fail($sformatf("read of 0x%03h in cycle %0d after the core reset was not completed at once",
+                       index == 0 ? first_read : second_read, index + 1));
+      end
     end
   endtask
 
@@ -1709,6 +1734,13 @@
     wait_all_done();
   endtask
 
+  task automatic run_edge_weights();
+    ready_permille_low[1] = 200;
+    gap_permille[2] = 50;
+    ready_permille_low[3] = 200;
+    run_groups();
+  endtask
+
   task automatic expect_row_limit(input int lane);
     if (max_outstanding[lane] != ROW_LIMIT) begin
       fail($sformatf("lane %0d: held back at %0d rows ahead of its labels, expected %0d", lane,
@@ -1828,6 +1860,7 @@
     end
     core_reset_begin();
     wait_hclk(20);
+    reg_expect(ID, ID_VALUE, "ID during the core reset");
     for (int index = 0; index < COUNTERS; index++) begin
       reg_expect(COUNTER_BASE + 12'(4 * index), baseline[index], "counter read during the core reset");
     end
@@ -1846,6 +1879,7 @@
     clk_running = 1'b0;
     blackout_begin();
     wait_hclk(20);
+    reg_expect(ID, ID_VALUE, "ID with clk stopped");
     for (int index = 0; index < COUNTERS; index++) begin
       reg_expect(COUNTER_BASE + 12'(4 * index), baseline[index], "counter read with clk stopped");
     end
@@ -1864,6 +1898,7 @@
     int phase;
     int delay;
     int id;
+    logic [11:0] address;
     for (int k = 0; k < LANES; k++) begin
       gap_permille[k] = 50;
       ready_permille_low[k] = 200;
@@ -1878,7 +1913,12 @@
       issue_commit(phase % 2 == 0 ? trap : 0, id);
       finish_commit(id);
       wait_clk(phase);
-      core_reset_pulse(COUNTER_BASE + 12'(4 * ($urandom % COUNTERS)));
+      address = COUNTER_BASE + 12'(4 * ($urandom % COUNTERS));
+      if (phase % 2 == 0) begin
+        core_reset_pulse(ID, address);
+      end else begin
+        core_reset_pulse(address, ID);
+      end
       wait_hclk(100);
       expect_idle_status(4'hF);
     end
@@ -1911,21 +1951,33 @@
     wait_all_done();
   endtask
 
-  task automatic fabric_reset_pulse(input int frame, output int rows_at_release [LANES]);
-    int id;
+  task automatic fabric_reset_pulse(input int frame, output int rows_at_release [LANES], input bit id_first = 1'b0);
+    int status_id;
+    int id_id;
     fabric_reset_begin();
     wait_reset_length();
     @(negedge hclk);
-    ahb_issue({20'h0, STATUS}, 1'b0, '0, id);
+    if (id_first) begin
+      ahb_issue({20'h0, ID}, 1'b0, '0, id_id);
+      ahb_issue({20'h0, STATUS}, 1'b0, '0, status_id);
+    end else begin
+      ahb_issue({20'h0, STATUS}, 1'b0, '0, status_id);
+      ahb_issue({20'h0, ID}, 1'b0, '0, id_id);
+    end
     @(posedge hclk);
     #0.010;
     fabric_reset_end_now();
     for (int k = 0; k < LANES; k++) begin
       rows_at_release[k] = frame_rows_done[k][frame];
     end
-    ahb_wait(id);
-    if (result_data[id % RESULT_SLOTS][10]) begin
-      fail("STATUS.SNAPSHOT_VALID high in the first cycle after the fabric reset");
+    ahb_wait(status_id);
+    ahb_wait(id_id);
+    if (result_data[status_id % RESULT_SLOTS][10]) begin
+      fail("STATUS.SNAPSHOT_VALID high in the first cycles after the fabric reset");
+    end
+    if (result_error[id_id % RESULT_SLOTS] || result_data[id_id % RESULT_SLOTS] != ID_VALUE) begin
+      fail($sformatf("ID read in the first cycles after the fabric reset: response %0d, 0x%08h",
+                     result_error[id_id % RESULT_SLOTS], result_data[id_id % RESULT_SLOTS]));
     end
   endtask
 
@@ -1937,6 +1989,7 @@
     reg_expect(MOTION_THRESH, 32'h0000_0304, what);
     reg_expect(HYSTERESIS, 32'h0000_0232, what);
     reg_expect(COMMIT, 32'h0, what);
+    reg_expect(ID, ID_VALUE, what);
   endtask
 
   task automatic fabric_disable_event(input int frame, input int rows_at_release [LANES]);
@@ -1967,11 +2020,43 @@
       finish_commit(id);
       wait_hclk(phase);
       #(($urandom % 1876) / 1000.0);
-      fabric_reset_pulse(0, rows_at_release);
+      fabric_reset_pulse(0, rows_at_release, phase % 2 == 0);
       wait_hclk(100);
       expect_reset_values("after a fabric reset");
       expect_idle_status(4'h0);
     end
+
+    // an ID read whose data phase is pending during the fabric reset, lanes idle
+    dummy_wait = param(1);
+    @(negedge hclk);
+    ahb_issue(DUMMY_BASE | 32'h40, 1'b0, '0, dummy_id);
+    ahb_issue({20'h0, ID}, 1'b0, '0, read_id);
+    ahb_issue({20'h0, ID}, 1'b0, '0, id);
+    while (!result_started[dummy_id % RESULT_SLOTS]) begin
+      @(posedge hclk);
+    end
+    @(posedge hclk);
+    #0.300;
+    fabric_reset_begin();
+    wait_reset_length();
+    @(posedge hclk);
+    #0.010;
+    fabric_reset_end_now();
+    ahb_wait(id);
+    dummy_wait = 0;
+    if (result_waits[read_id % RESULT_SLOTS] == 0 || result_error[read_id % RESULT_SLOTS]
+        || result_data[read_id % RESULT_SLOTS] != ID_VALUE) begin
+      fail($sformatf("ID read held over the fabric reset: %0d wait states, response %0d, 0x%08h",
+                     result_waits[read_id % RESULT_SLOTS], result_error[read_id % RESULT_SLOTS],
+                     result_data[read_id % RESULT_SLOTS]));
+    end
+    if (result_error[id % RESULT_SLOTS] || result_data[id % RESULT_SLOTS] != ID_VALUE) begin
+      fail($sformatf("ID read after the held one: response %0d, 0x%08h", result_error[id % RESULT_SLOTS],
+                     result_data[id % RESULT_SLOTS]));
+    end
+    wait_hclk(100);
+    expect_reset_values("after the held ID read");
+
     poll_enable = 1'b1;
     program_config(0, 4'hF);
     set_go_all(0);
@@ -2178,12 +2263,16 @@
     int ids [6];
     logic [11:0] rw_address [6];
     logic [31:0] rw_mask [6];
-    logic [11:0] unmapped [10];
-    logic [11:0] sized [4];
+    logic [11:0] unmapped [$];
+    logic [11:0] sized [5];
+    logic [11:0] burst [6];
     rw_address = '{ENABLE, FRAME_HEIGHT, COST_WEIGHTS, SEAM_WEIGHTS, MOTION_THRESH, HYSTERESIS};
     rw_mask = '{32'h0000_000F, 32'h0000_007F, 32'h00FF_FFFF, 32'h0000_FFFF, 32'h0000_3FFF, 32'h0000_0777};
-    unmapped = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h0FC, 12'h140, 12'h144, 12'h200, 12'h800, 12'hFFC};
-    sized = '{ENABLE, FRAME_HEIGHT, COST_WEIGHTS, COUNTER_BASE + 12'h004};
+    for (logic [11:0] address = 12'h024; address <= 12'h0FC; address += 12'h004) begin
+      unmapped.push_back(address);
+    end
+    unmapped = {unmapped, 12'h140, 12'h144, 12'h200, 12'h800, 12'hFFC};
+    sized = '{ENABLE, FRAME_HEIGHT, COST_WEIGHTS, ID, COUNTER_BASE + 12'h004};
 
     // reset values, the counters once the snapshot has been refreshed
     expect_reset_values("reset value");
@@ -2239,14 +2328,23 @@
       reg_expect_error({20'h0, COST_WEIGHTS} + offset, 1'b1, 3'b010, "unaligned", 32'h0011_2233);
       reg_expect_error({20'h0, COST_WEIGHTS} + offset, 1'b0, 3'b010, "unaligned", 32'd0);
       reg_expect_error({20'h0, COUNTER_BASE} + offset, 1'b0, 3'b010, "unaligned", 32'd0);
+      reg_expect_error({20'h0, ID} + offset, 1'b1, 3'b010, "unaligned", 32'hFFFF_FFFF);
+      reg_expect_error({20'h0, ID} + offset, 1'b0, 3'b010, "unaligned", 32'd0);
     end
+
+    // a refused write must not commit either, so STATUS.SENDING is read right after it
     foreach (unmapped[index]) begin
       reg_expect_error({20'h0, unmapped[index]}, 1'b1, 3'b010, "unmapped", 32'h0000_0003);
+      reg_read(STATUS, status);
+      if (status[9]) begin
+        fail($sformatf("refused write to 0x%03h started a configuration transfer", unmapped[index]));
+      end
       reg_expect_error({20'h0, unmapped[index]}, 1'b0, 3'b010, "unmapped", 32'd0);
     end
     for (int index = 0; index < 6; index++) begin
       reg_expect(rw_address[index], shadow[index], "after refused transfers");
     end
+    reg_expect(ID, ID_VALUE, "after refused transfers");
 
     // read-only registers ignore writes
     reg_write(STATUS, 32'hFFFF_FFFF);
@@ -2259,6 +2357,49 @@
       fail($sformatf("STATUS after a write reads 0x%08h", status));
     end
 
+    // ID ignores writes, and its write decode reaches neither ENABLE nor COMMIT
+    reg_write(ENABLE, 32'h0);
+    shadow[0] = 32'h0;
+    ahb_issue({20'h0, ID}, 1'b1, 32'hFFFF_FFFF, ids[0]);
+    ahb_issue({20'h0, ID}, 1'b0, '0, ids[1]);
+    ahb_issue({20'h0, STATUS}, 1'b0, '0, ids[2]);
+    ahb_wait(ids[2]);
+    if (result_error[ids[0] % RESULT_SLOTS] || result_error[ids[1] % RESULT_SLOTS]) begin
+      fail("write of ID or the read after it got ERROR");
+    end
+    if (result_data[ids[2] % RESULT_SLOTS][9]) begin
+      fail("write to ID started a configuration transfer");
+    end
+    for (int index = 0; index < 6; index++) begin
+      reg_expect(rw_address[index], shadow[index], "after a write to ID");
+    end
+    reg_expect(ID, ID_VALUE, "after a write to ID");
+    reg_write(COMMIT, 32'h1);
+    wait_sent();
+    expect_active(4'h0);
+    repeat (200) begin
+      @(posedge clk);
+      if (pix_ready != 0) begin
+        fail($sformatf("pix_ready %04b after a commit with every lane disabled", pix_ready));
+      end
+    end
+
+    // ID between the counter that shares its address bits 5:2 and other registers
+    burst = '{ID, COUNTER_BASE + 12'h020, ID, ENABLE, ID, STATUS};
+    foreach (burst[index]) begin
+      ahb_issue({20'h0, burst[index]}, 1'b0, '0, ids[index], 3'b010, index == 0 ? NONSEQ : SEQ);
+    end
+    ahb_wait(ids[5]);
+    foreach (burst[index]) begin
+      if (result_error[ids[index] % RESULT_SLOTS]) begin
+        fail($sformatf("read %0d of 0x%03h in a burst got ERROR", index, burst[index]));
+      end
+    end
+    if (result_data[ids[1] % RESULT_SLOTS] != 0 || result_data[ids[3] % RESULT_SLOTS] != 0) begin
+      fail($sformatf("burst around ID read 0x%08h at 0x120 and 0x%08h at ENABLE", result_data[ids[1] % RESULT_SLOTS],
+                     result_data[ids[3] % RESULT_SLOTS]));
+    end
+
     // idle and busy transfers, and transfers to the other slave
     ahb_issue({20'h0, ENABLE}, 1'b1, 32'h5, ids[0], 3'b010, IDLE);
     ahb_issue({20'h0, ENABLE}, 1'b1, 32'h6, ids[1], 3'b010, BUSY);
@@ -2444,6 +2585,7 @@
       "commit": run_commit();
       "registers": run_registers();
       "previous_frame": run_previous_frame();
+      "edge_weights": run_edge_weights();
       "long_label_wait": run_label_wait();
       "long_stall": begin
         // a stall of 300 row times can leave a single lane quiet for longer than the usual limit
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -619,6 +619,52 @@
     return case
 
 
+# edge weights whose bits 7:6 are 1, 2 and 3
+EDGE_WEIGHT_RANGES = [(64, 128), (128, 192), (192, 256)]
+
+
+def edge_weight_variants(weight):
+    variants = [weight & ~(1 << bit) for bit in (6, 7) if weight >> bit & 1]
+    if weight >= 192:
+        variants.append(weight & 63)
+    return variants
+
+
+def draw_edge_weight(case, trees, frame, rng, low, high):
+    # a configuration under which every lane's labels of this frame change when any set bit
+    # of the edge weight's bits 7:6 reads as zero, and change in 4 rows or more when all do
+    for _ in range(200):
+        cfg = random_config(rng, 1)
+        cfg["weight_edge"] = rng.randrange(low, high)
+        rows = []
+        for tree in trees:
+            lane_model = tree.heads[0].lane_model
+            pixels = case.pixels(tree.lane, frame, ROWS_PER_CELL_ROW)
+            expected = lane_model.peek_frame(cfg, pixels)
+            rows.append([sum(seen != label for seen, label in
+                             zip(lane_model.peek_frame(dict(cfg, weight_edge=weight), pixels), expected))
+                         for weight in edge_weight_variants(cfg["weight_edge"])])
+        if all(min(counts) >= 1 and counts[-1] >= 4 for counts in rows):
+            if __name__ == "__main__":
+                print(f"  {case.name} frame {frame}: edge weight {cfg['weight_edge']}, rows changed per lane by"
+                      f" clearing bits of 7:6 {rows}", file=sys.stderr)
+            return case.config(model.check_config(cfg))
+    raise RuntimeError(f"{case.name}: no configuration of frame {frame} shows edge weights {low} to {high - 1}")
+
+
+def edge_weights():
+    rng = random.Random(11)
+    # with scene seed 32 the corridor crosses a side of the box in a frame of every lane
+    case = Case("edge_weights", 32)
+    trees = [Tree(case, lane) for lane in range(LANES)]
+    for frame, (low, high) in enumerate(EDGE_WEIGHT_RANGES):
+        index = draw_edge_weight(case, trees, frame, rng, low, high)
+        for tree in trees:
+            case.plan(tree.lane, index, wait=True)
+            tree.frame(frame, index)
+    return case
+
+
 # long regression, outside the testbench's time budget
 
 def long_workload():
@@ -718,6 +764,7 @@
     "commit": commit,
     "registers": registers,
     "previous_frame": previous_frame,
+    "edge_weights": edge_weights,
     "long_workload": long_workload,
     "long_label_wait": long_label_wait,
     "long_stall": long_stall,
