diff -ru a/rtl/scu_regs.sv b/rtl/scu_regs.sv
--- a/rtl/scu_regs.sv
+++ b/rtl/scu_regs.sv
@@ -42,7 +42,7 @@
   localparam logic [2:0] HYSTERESIS = 3'd7;
 
   // identification, read-only at 0x020
-  localparam logic [7:0] MINOR_REVISION = 8'd1;
+  localparam logic [7:0] MINOR_REVISION = 8'd2;
   localparam logic [7:0] MAJOR_REVISION = 8'd1;
   localparam logic [31:0] IDENTIFICATION = {4'd0, 4'(LANES), 8'(POSITIONS), MAJOR_REVISION, MINOR_REVISION};
 
@@ -79,8 +79,12 @@
   logic [3:0] phase_index;
 
   logic address_legal;
+  logic address_read_only;
 
-  assign address_legal = hsize == 3'b010 && haddr[1:0] == 2'b00 && (haddr[11:5] == 7'd0 || haddr[11:2] == 10'h008 || haddr[11:6] == 6'b000100);
+  // STATUS, ID and the counters are read-only, and a write to one ends in ERROR
+  assign address_read_only = haddr[11:2] == 10'h002 || haddr[11:2] == 10'h008 || haddr[11:6] == 6'b000100;
+  assign address_legal = hsize == 3'b010 && haddr[1:0] == 2'b00 && (haddr[11:5] == 7'd0 || haddr[11:2] == 10'h008 || haddr[11:6] == 6'b000100)
+    && !(hwrite && address_read_only);
 
   always_ff @(posedge hclk) begin
     if (hready) begin
