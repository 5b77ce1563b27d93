--- a/tb/scu_tb.sv
+++ b/tb/scu_tb.sv
@@ -2548,7 +2548,15 @@
       fail($sformatf("STATUS.APPLIED %04b after every lane took its sof", status[3:0]));
     end
 
-    // read-only registers once the counters have counted the frame
+    // lane 0 alone, with moving flags held through a still frame
+    // The other lanes are disabled once their labels are out, which keeps the run short.
+    for (int k = 0; k < LANES; k++) begin
+      wait_labels(k, 0);
+    end
+    program_config(param(1), 4'h1);
+    set_go(0, 3);
+
+    // read-only registers once the counters have counted the frames
     wait_all_done();
     bus_drain();
     check_read_only_writes();
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -613,10 +613,39 @@
     for lane in range(LANES):
         case.plan(lane, base, wait=True)
         trees[lane].frame(0, base)
-    case.params = [trap]
+
+    # lane 0 goes on alone, with three frames of one configuration
+    held = draw_held_flags(case, trees[0], 1, rng)
+    for frame in (1, 2, 3):
+        case.plan(0, held, wait=True)
+        trees[0].frame(frame, held)
+    case.params = [trap, held]
     return case
 
 
+def draw_held_flags(case, tree, first, rng):
+    # Flags set by the first frame must hold through the second, which is still where they
+    # were set, so the third frame's labels change if a clear count of 2 or 3 acted as 1.
+    frames = range(first, first + 3)
+    for _ in range(200):
+        cfg = random_config(rng, 1, lively=True)
+        cfg["motion_set"] = rng.randrange(0, 2)
+        cfg["motion_clear"] = rng.randrange(2, 4)
+        seen = []
+        for clear in (cfg["motion_clear"], 1):
+            lane_model = copy.deepcopy(tree.heads[0].lane_model)
+            variant = dict(cfg, motion_clear=clear)
+            seen.append([lane_model.run_frame(variant, case.pixels(tree.lane, frame, ROWS_PER_CELL_ROW))
+                         for frame in frames])
+        rows = sum(label != changed for label, changed in zip(seen[0][-1], seen[1][-1]))
+        if rows >= 12:
+            if __name__ == "__main__":
+                print(f"  {case.name} lane {tree.lane}: clear count {cfg['motion_clear']}, rows of frame"
+                      f" {first + 2} changed by a clear count of 1: {rows}", file=sys.stderr)
+            return case.config(model.check_config(cfg))
+    raise RuntimeError(f"{case.name}: no configuration holds a moving flag through a still frame")
+
+
 def previous_frame():
     rng = random.Random(10)
     case = Case("previous_frame", 53)
