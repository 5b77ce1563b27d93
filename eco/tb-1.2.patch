--- a/tb/scu_tb.sv
+++ b/tb/scu_tb.sv
@@ -49,7 +49,7 @@
   // the design runs with its default of 32 seam positions, which the bench does not override
   localparam int SEAM_POSITIONS = 32;
   localparam int REVISION_MAJOR = 1;
-  localparam int REVISION_MINOR = 1;
+  localparam int REVISION_MINOR = 2;
   localparam logic [31:0] ID_VALUE = {4'h0, 4'(LANES), 8'(SEAM_POSITIONS), 8'(REVISION_MAJOR), 8'(REVISION_MINOR)};
 
   localparam logic [1:0] IDLE = 2'b00;
@@ -199,6 +199,8 @@
   // expected results
   logic [31:0] case_word [CASE_WORDS];
   int scene_seed;
+  int stripe_high;
+  int stripe_low;
   int plan_base [LANES];
   int plan_total [LANES];
   int node_base [LANES][MAX_NODES];
@@ -252,6 +254,8 @@
       fail({"cannot read ", path});
     end
     scene_seed = word(1);
+    stripe_high = word(15) & 1023;
+    stripe_low = (word(15) >> 10) & 1023;
     for (int k = 0; k < LANES; k++) begin
       plan_total[k] = word(word(6 + k));
       plan_base[k] = word(6 + k) + 1;
@@ -303,6 +307,10 @@
       chroma_a = 512;
       chroma_b = 512;
     end
+    if (stripe_high != 0 && col - corridor < 64 && corridor - col < 64) begin
+      luma_a = 300 + (col % 2) * ((col < corridor) == (frame % 2 == 0) ? stripe_high : stripe_low);
+      luma_b = luma_a;
+    end
     word_a = {10'(chroma_a), 10'(luma_a)};
     word_b = {10'(chroma_b), 10'(luma_b)};
   endfunction
@@ -1009,6 +1017,8 @@
   bit result_error [RESULT_SLOTS];
   logic [31:0] result_data [RESULT_SLOTS];
   int result_waits [RESULT_SLOTS];
+  int result_error_waits [RESULT_SLOTS];
+  bit result_error_last [RESULT_SLOTS];
   realtime result_time [RESULT_SLOTS];
 
   logic [31:0] bus_address = '0;
@@ -1025,6 +1035,7 @@
   bit data_valid = 1'b0;
   command_t data_command;
   int data_waits = 0;
+  int data_error_waits = 0;
   bit data_error_first = 1'b0;
   realtime data_start = 0.0;
 
@@ -1119,6 +1130,8 @@
         result_error[slot] = bus_response;
         result_data[slot] = bus_read_data;
         result_waits[slot] = data_waits;
+        result_error_waits[slot] = data_error_waits;
+        result_error_last[slot] = data_error_first;
         result_time[slot] = $realtime;
         result_done[slot] = 1'b1;
         if (decode(data_command.address) == OWNER_DESIGN) begin
@@ -1129,6 +1142,7 @@
       data_valid = address_valid;
       data_command = address_command;
       data_waits = 0;
+      data_error_waits = 0;
       data_error_first = 1'b0;
       data_start = $realtime;
       if (address_valid) begin
@@ -1164,6 +1178,7 @@
     end else if (data_valid) begin
       data_waits++;
       data_error_first = bus_response;
+      data_error_waits += int'(bus_response);
       if (owner == OWNER_DUMMY && dummy_left > 0) begin
         dummy_left_next = dummy_left - 1;
       end
@@ -2346,10 +2361,10 @@
     end
     reg_expect(ID, ID_VALUE, "after refused transfers");
 
-    // read-only registers ignore writes
-    reg_write(STATUS, 32'hFFFF_FFFF);
+    // writes to read-only registers are refused
+    reg_expect_error({20'h0, STATUS}, 1'b1, 3'b010, "read-only", 32'hFFFF_FFFF);
     for (int index = 0; index < COUNTERS; index++) begin
-      reg_write(COUNTER_BASE + 12'(4 * index), 32'hFFFF_FFFF);
+      reg_expect_error({20'h0, COUNTER_BASE + 12'(4 * index)}, 1'b1, 3'b010, "read-only", 32'hFFFF_FFFF);
       reg_expect(COUNTER_BASE + 12'(4 * index), 32'h0, "counter after a write");
     end
     reg_read(STATUS, status);
@@ -2357,15 +2372,15 @@
       fail($sformatf("STATUS after a write reads 0x%08h", status));
     end
 
-    // ID ignores writes, and its write decode reaches neither ENABLE nor COMMIT
+    // a refused write to ID reaches neither ENABLE nor COMMIT
     reg_write(ENABLE, 32'h0);
     shadow[0] = 32'h0;
     ahb_issue({20'h0, ID}, 1'b1, 32'hFFFF_FFFF, ids[0]);
     ahb_issue({20'h0, ID}, 1'b0, '0, ids[1]);
     ahb_issue({20'h0, STATUS}, 1'b0, '0, ids[2]);
     ahb_wait(ids[2]);
-    if (result_error[ids[0] % RESULT_SLOTS] || result_error[ids[1] % RESULT_SLOTS]) begin
-      fail("write of ID or the read after it got ERROR");
+    if (!result_error[ids[0] % RESULT_SLOTS] || result_error[ids[1] % RESULT_SLOTS]) begin
+      fail("write of ID got OKAY or the read after it got ERROR");
     end
     if (result_data[ids[2] % RESULT_SLOTS][9]) begin
       fail("write to ID started a configuration transfer");
@@ -2446,6 +2461,209 @@
     if (status[3:0] != 4'hF) begin
       fail($sformatf("STATUS.APPLIED %04b after every lane took its sof", status[3:0]));
     end
+
+    // read-only registers once the counters have counted the frame
+    wait_all_done();
+    bus_drain();
+    check_read_only_writes();
+    check_read_only_resets();
+  endtask
+
+  task automatic expect_two_cycle_error(input int id, input string what);
+    int slot;
+    slot = id % RESULT_SLOTS;
+    if (!result_error[slot] || result_error_waits[slot] != 1 || !result_error_last[slot]) begin
+      fail($sformatf("%s: response %0d after %0d wait states, with HRESP high in %0d of them", what,
+                     result_error[slot], result_waits[slot], result_error_waits[slot]));
+    end
+  endtask
+
+  task automatic read_every_register(input logic [11:0] addresses [$], output logic [31:0] values [$]);
+    logic [31:0] data;
+    values.delete();
+    foreach (addresses[index]) begin
+      reg_read(addresses[index], data);
+      values.push_back(data);
+    end
+  endtask
+
+  task automatic expect_every_register(input logic [11:0] addresses [$], input logic [31:0] values [$],
+                                       input string what);
+    foreach (addresses[index]) begin
+      reg_expect(addresses[index], values[index], what);
+    end
+  endtask
+
+  function automatic void read_only_map(output logic [11:0] read_only [$], output logic [11:0] every [$]);
+    read_only = {STATUS, ID};
+    for (int index = 0; index < COUNTERS; index++) begin
+      read_only.push_back(COUNTER_BASE + 12'(4 * index));
+    end
+    every = {ENABLE, COMMIT, FRAME_HEIGHT, COST_WEIGHTS, SEAM_WEIGHTS, MOTION_THRESH, HYSTERESIS, read_only};
+  endfunction
+
+  // Each read-only register is written with all ones and with zeros, so that a write that
+  // reached any register through its index bits would change it.
+  task automatic check_read_only_writes();
+    logic [11:0] read_only [$];
+    logic [11:0] every [$];
+    logic [31:0] values [$];
+    logic [31:0] value;
+    logic [3:0] enables;
+    int ids [4];
+    read_only_map(read_only, every);
+    enables = 4'h5;
+    reg_write(ENABLE, {28'h0, enables});
+    reg_write(COMMIT, 32'h1);
+    wait_sent();
+    expect_active(enables);
+    foreach (read_only[index]) begin
+      read_every_register(every, values);
+      for (int trial = 0; trial < 2; trial++) begin
+        value = trial == 0 ? 32'hFFFF_FFFF : 32'h0;
+        ahb_issue({20'h0, read_only[index]}, 1'b1, value, ids[0]);
+        ahb_issue({20'h0, read_only[index]}, 1'b0, '0, ids[1]);
+        ahb_issue({20'h0, ENABLE}, 1'b0, '0, ids[2]);
+        ahb_issue({20'h0, STATUS}, 1'b0, '0, ids[3]);
+        ahb_wait(ids[3]);
+        expect_two_cycle_error(ids[0], $sformatf("write of 0x%08h to read-only 0x%03h", value, read_only[index]));
+        for (int next = 1; next < 4; next++) begin
+          if (result_error[ids[next] % RESULT_SLOTS] || result_waits[ids[next] % RESULT_SLOTS] != 0) begin
+            fail($sformatf("access %0d after a write to 0x%03h got ERROR or waited", next, read_only[index]));
+          end
+        end
+        if (result_data[ids[1] % RESULT_SLOTS] != values[7 + index] || result_data[ids[2] % RESULT_SLOTS] != values[0]
+            || result_data[ids[3] % RESULT_SLOTS] != values[7]) begin
+          fail($sformatf("right after a write to 0x%03h it reads 0x%08h, ENABLE 0x%08h and STATUS 0x%08h",
+                         read_only[index], result_data[ids[1] % RESULT_SLOTS], result_data[ids[2] % RESULT_SLOTS],
+                         result_data[ids[3] % RESULT_SLOTS]));
+        end
+      end
+      expect_every_register(every, values, $sformatf("after writes to read-only 0x%03h", read_only[index]));
+
+      // the next commit sends the enables as they were
+      reg_write(COMMIT, 32'h1);
+      wait_sent();
+      expect_active(enables);
+    end
+  endtask
+
+  // writes to read-only registers next to the fabric and core resets
+  task automatic check_read_only_resets();
+    logic [11:0] read_only [$];
+    logic [11:0] every [$];
+    logic [31:0] counters [$];
+    logic [11:0] counter;
+    logic [11:0] order [2];
+    int ids [3];
+    int held;
+    read_only_map(read_only, every);
+    read_every_register(read_only[2:$], counters);
+
+    // A write to STATUS whose address phase is taken in the last cycle before the register
+    // file's reset acts is held through the reset and must end in ERROR. The fabric reset
+    // pin falls 0 to 3 cycles after the write is queued.
+    held = 0;
+    for (int lead = 0; lead < 4; lead++) begin
+      @(negedge hclk);
+      ahb_issue({20'h0, STATUS}, 1'b1, 32'hFFFF_FFFF, ids[0]);
+      ahb_issue({20'h0, ID}, 1'b0, '0, ids[1]);
+      repeat (lead) @(posedge hclk);
+      #0.300;
+      fabric_reset_begin();
+      wait_reset_length();
+      @(posedge hclk);
+      #0.010;
+      fabric_reset_end_now();
+      ahb_wait(ids[1]);
+      expect_two_cycle_error(ids[0], $sformatf("write to STATUS %0d cycles before the fabric reset", lead));
+      if (result_waits[ids[0] % RESULT_SLOTS] > 1) begin
+        held++;
+      end
+      if (result_error[ids[1] % RESULT_SLOTS] || result_data[ids[1] % RESULT_SLOTS] != ID_VALUE) begin
+        fail($sformatf("ID read after a write to STATUS %0d cycles before the fabric reset: response %0d, 0x%08h",
+                       lead, result_error[ids[1] % RESULT_SLOTS], result_data[ids[1] % RESULT_SLOTS]));
+      end
+      wait_hclk(100);
+      expect_reset_values("after a write to STATUS held over the fabric reset");
+      expect_idle_status(4'h0);
+      expect_every_register(read_only[2:$], counters, "counter after a write to STATUS over the fabric reset");
+    end
+    if (held != 1) begin
+      fail($sformatf("a write to STATUS was held over the fabric reset in %0d of 4 cases, expected 1", held));
+    end
+
+    // writes to ID and a counter as the fabric reset ends, the first address phase taken in
+    // the last cycle of the register file's reset, in the first cycle after it or in the second
+    for (int delay = 0; delay < 3; delay++) begin
+      counter = COUNTER_BASE + 12'(4 * ($urandom % COUNTERS));
+      order = delay % 2 == 0 ? '{ID, counter} : '{counter, ID};
+      fabric_reset_begin();
+      wait_reset_length();
+      @(negedge hclk);
+      if (delay == 0) begin
+        issue_read_only_writes(order, ids);
+      end
+      @(posedge hclk);
+      #0.010;
+      fabric_reset_end_now();
+      if (delay > 0) begin
+        repeat (delay) @(negedge hclk);
+        issue_read_only_writes(order, ids);
+      end
+      ahb_wait(ids[2]);
+      expect_read_only_writes(order, ids, $sformatf("%0d cycles after the fabric reset", delay));
+      wait_hclk(100);
+      expect_reset_values("after writes to read-only registers as the fabric reset ends");
+      expect_idle_status(4'h0);
+      expect_every_register(read_only[2:$], counters, "counter after writes as the fabric reset ends");
+    end
+
+    // the same as the core reset ends, which clears the counters
+    for (int index = 0; index < COUNTERS; index++) begin
+      counters[index] = 32'h0;
+    end
+    for (int delay = 0; delay < 3; delay++) begin
+      counter = COUNTER_BASE + 12'(4 * ($urandom % COUNTERS));
+      order = delay % 2 == 0 ? '{counter, ID} : '{ID, counter};
+      core_reset_begin();
+      wait_reset_length();
+      @(negedge hclk);
+      if (delay == 0) begin
+        issue_read_only_writes(order, ids);
+      end
+      @(posedge hclk);
+      #0.010;
+      core_reset_end();
+      if (delay > 0) begin
+        repeat (delay) @(negedge hclk);
+        issue_read_only_writes(order, ids);
+      end
+      ahb_wait(ids[2]);
+      expect_read_only_writes(order, ids, $sformatf("%0d cycles after the core reset", delay));
+      if (result_waits[ids[0] % RESULT_SLOTS] != 1 || result_waits[ids[1] % RESULT_SLOTS] != 1) begin
+        fail($sformatf("writes to read-only registers %0d cycles after the core reset waited", delay));
+      end
+      wait_hclk(100);
+      expect_reset_values("after writes to read-only registers as the core reset ends");
+      expect_idle_status(4'h0);
+      expect_every_register(read_only[2:$], counters, "counter after writes as the core reset ends");
+    end
+  endtask
+
+  task automatic issue_read_only_writes(input logic [11:0] order [2], output int ids [3]);
+    ahb_issue({20'h0, order[0]}, 1'b1, 32'hFFFF_FFFF, ids[0]);
+    ahb_issue({20'h0, order[1]}, 1'b1, 32'h0, ids[1]);
+    ahb_issue({20'h0, ENABLE}, 1'b0, '0, ids[2]);
+  endtask
+
+  task automatic expect_read_only_writes(input logic [11:0] order [2], input int ids [3], input string when);
+    expect_two_cycle_error(ids[0], $sformatf("write to 0x%03h %s", order[0], when));
+    expect_two_cycle_error(ids[1], $sformatf("write to 0x%03h %s", order[1], when));
+    if (result_error[ids[2] % RESULT_SLOTS] || result_data[ids[2] % RESULT_SLOTS] != 0) begin
+      fail($sformatf("ENABLE read after writes to read-only registers %s: response %0d, 0x%08h", when,
+                     result_error[ids[2] % RESULT_SLOTS], result_data[ids[2] % RESULT_SLOTS]));
+    end
   endtask
 
   task automatic check_counters_exact();
@@ -2585,7 +2803,7 @@
       "commit": run_commit();
       "registers": run_registers();
       "previous_frame": run_previous_frame();
-      "edge_weights": run_edge_weights();
+      "edge_weights", "edge_stripes": run_edge_weights();
       "long_label_wait": run_label_wait();
       "long_stall": begin
         // a stall of 300 row times can leave a single lane quiet for longer than the usual limit
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -10,6 +10,7 @@
 ROOT = Path(__file__).resolve().parents[2]
 sys.path.append(str(ROOT / "model"))
 
+import numpy as np  # noqa: E402
 import scu_model as model  # noqa: E402
 
 LANES = 4
@@ -35,6 +36,8 @@
 # error row chosen by held_flush
 HELD_ROW = -1
 
+STRIPE_BASE = 300
+
 
 def config(cell_rows, **fields):
     cfg = dict(model.DEFAULT_CONFIG)
@@ -152,6 +155,20 @@
     return lane_model.run_frame(cfg, pixels, rows)
 
 
+def stripe_corridor(pixels, seed, lane, frame, high, low):
+    # Both views of the corridor become one-column stripes, whose contrast is high on one
+    # side of the corridor centre and low on the other. The high side swaps every frame.
+    rows = pixels.shape[0]
+    row = np.arange(rows)[:, None]
+    col = np.arange(model.COLUMNS)[None, :]
+    centre = 200 + ((3 * row + 150 * lane + 37 * seed + 40 * frame) % 1100)
+    contrast = np.where((col < centre) == (frame % 2 == 0), high, low)
+    luma = STRIPE_BASE + (col & 1) * contrast
+    corridor = np.abs(col - centre) < 64
+    pixels[:, :, 0] = np.where(corridor, luma, pixels[:, :, 0])
+    pixels[:, :, 2] = np.where(corridor, luma, pixels[:, :, 2])
+
+
 class Case:
     def __init__(self, name, seed):
         self.name = name
@@ -161,6 +178,7 @@
         self.plans = [[] for _ in range(LANES)]
         self.nodes = [[] for _ in range(LANES)]
         self.scenes = {}
+        self.stripes = None
 
     def config(self, cfg):
         self.configs.append(cfg)
@@ -175,6 +193,8 @@
         key = (lane, frame)
         if key not in self.scenes or self.scenes[key].shape[0] < rows:
             self.scenes[key] = model.scene_frame(self.seed, lane, frame, rows)
+            if self.stripes is not None:
+                stripe_corridor(self.scenes[key], self.seed, lane, frame, *self.stripes)
         return self.scenes[key]
 
     def node(self, lane, frame, parent, cfg_index, rows, flags, labels):
@@ -209,6 +229,8 @@
                 body += [frame, parent, cfg_index, rows, flags, len(labels)]
                 body += [seam | sof << 6 | eof << 7 for seam, sof, eof in labels]
 
+        if self.stripes is not None:
+            header[15] = self.stripes[0] | self.stripes[1] << 10
         words = header + body
         words[14] = len(words)
         return words
@@ -665,6 +687,60 @@
     return case
 
 
+def scores_without_top_bit(pixels, moving, cfg):
+    # pair scores with bit 10 of the product of the edge strength and bits 7:6 of the edge
+    # weight lost, which takes 65,536 off the weighted sum before the division by 64
+    ya, ca, yb, cb = (pixels[:, :, index] for index in range(4))
+    difference = np.abs(ya - yb) + (np.abs(ca - cb) >> 1)
+    edge = np.zeros_like(ya)
+    edge[:, 1:] = (np.abs(np.diff(ya, axis=1)) + np.abs(np.diff(yb, axis=1))) >> 1
+    product = edge * (cfg["weight_edge"] >> 6)
+    weighted = cfg["weight_difference"] * difference + cfg["weight_edge"] * edge - (product & 1024) * 64
+    base = np.minimum(255, weighted >> 6)
+    rows = pixels.shape[0]
+    moving_pairs = np.repeat(moving[np.arange(rows) // ROWS_PER_CELL_ROW], model.SEGMENT_COLUMNS, axis=1)
+    return base + cfg["weight_motion"] * moving_pairs.astype(np.int64)
+
+
+def rows_without_top_bit(lane_model, cfg, pixels):
+    expected = lane_model.peek_frame(cfg, pixels)
+    exact = model.pair_scores
+    model.pair_scores = scores_without_top_bit
+    try:
+        seen = lane_model.peek_frame(cfg, pixels)
+    finally:
+        model.pair_scores = exact
+    return sum(label != other for label, other in zip(expected, seen))
+
+
+def edge_stripes():
+    rng = random.Random(13)
+    case = Case("edge_stripes", 32)
+    # An edge strength of 342 or more sets bit 10 of its product with a top digit of 3. With
+    # an edge weight of 192 to 195 the high contrast scores 255, and 8 to 24 without that
+    # bit, while the low contrast scores 72 or 73 either way.
+    case.stripes = (344, 24)
+    trees = [Tree(case, lane) for lane in range(LANES)]
+    for frame in range(3):
+        for _ in range(200):
+            cfg = random_config(rng, 1)
+            cfg["weight_edge"] = rng.randrange(192, 196)
+            rows = [rows_without_top_bit(tree.heads[0].lane_model, cfg, case.pixels(tree.lane, frame, 36))
+                    for tree in trees]
+            if min(rows) >= 12:
+                break
+        else:
+            raise RuntimeError(f"{case.name}: no configuration of frame {frame} shows the stripes")
+        if __name__ == "__main__":
+            print(f"  {case.name} frame {frame}: edge weight {cfg['weight_edge']}, rows changed per lane without"
+                  f" bit 10 of the top edge digit {rows}", file=sys.stderr)
+        index = case.config(model.check_config(cfg))
+        for tree in trees:
+            case.plan(tree.lane, index, wait=True)
+            tree.frame(frame, index)
+    return case
+
+
 # long regression, outside the testbench's time budget
 
 def long_workload():
@@ -765,6 +841,7 @@
     "registers": registers,
     "previous_frame": previous_frame,
     "edge_weights": edge_weights,
+    "edge_stripes": edge_stripes,
     "long_workload": long_workload,
     "long_label_wait": long_label_wait,
     "long_stall": long_stall,
