diff -ru a/rtl/scu.sv b/rtl/scu.sv
--- a/rtl/scu.sv
+++ b/rtl/scu.sv
@@ -106,7 +106,9 @@
   logic [3:0][3:0]     held_tags;
   logic [3:0]          held_active;
 
-  scu_regs u_regs (
+  scu_regs #(
+    .POSITIONS(SEAM_POSITIONS)
+  ) u_regs (
     .hclk                (hclk),
     .rst                 (fabric_reset),
     .core_reset_n        (rst_n),
diff -ru a/rtl/scu_regs.sv b/rtl/scu_regs.sv
--- a/rtl/scu_regs.sv
+++ b/rtl/scu_regs.sv
@@ -1,4 +1,6 @@
-module scu_regs (
+module scu_regs #(
+  parameter int POSITIONS = 32
+) (
   input  logic                hclk,
   input  logic                rst,
   input  logic                core_reset_n,
@@ -39,6 +41,11 @@
   localparam logic [2:0] MOTION_THRESH = 3'd6;
   localparam logic [2:0] HYSTERESIS = 3'd7;
 
+  // identification, read-only at 0x020
+  localparam logic [7:0] MINOR_REVISION = 8'd1;
+  localparam logic [7:0] MAJOR_REVISION = 8'd1;
+  localparam logic [31:0] IDENTIFICATION = {4'd0, 4'(LANES), 8'(POSITIONS), MAJOR_REVISION, MINOR_REVISION};
+
   // synchronizers
   logic config_acknowledge_seen;
   logic snapshot_acknowledge_seen;
@@ -73,7 +80,7 @@
 
   logic address_legal;
 
-  assign address_legal = hsize == 3'b010 && haddr[1:0] == 2'b00 && (haddr[11:5] == 7'd0 || haddr[11:6] == 6'b000100);
+  assign address_legal = hsize == 3'b010 && haddr[1:0] == 2'b00 && (haddr[11:5] == 7'd0 || haddr[11:2] == 10'h008 || haddr[11:6] == 6'b000100);
 
   always_ff @(posedge hclk) begin
     if (hready) begin
@@ -134,10 +141,11 @@
   end
 
   // register writes
+  // index 8 is the read-only ID, so every write decode also requires index bit 3 low
   logic write_strobe;
   logic commit;
 
-  assign write_strobe = ~rst & phase_valid & phase_write & phase_legal & ~phase_counter & (phase_index[2:0] != FRAME_HEIGHT | height_checked & ~height_bad);
+  assign write_strobe = ~rst & phase_valid & phase_write & phase_legal & ~phase_counter & ~phase_index[3] & (phase_index[2:0] != FRAME_HEIGHT | height_checked & ~height_bad);
   assign commit = write_strobe & phase_index[2:0] == COMMIT;
 
   logic [3:0] enable;
@@ -344,7 +352,7 @@
     endcase
   end
 
-  assign hrdata = phase_counter ? snapshot_counters[phase_index] : register_data;
+  assign hrdata = phase_counter ? snapshot_counters[phase_index] : phase_index[3] ? IDENTIFICATION : register_data;
 
   // the checks start once the reset has acted, because the state before it is arbitrary
   logic checks_armed = 1'b0;
