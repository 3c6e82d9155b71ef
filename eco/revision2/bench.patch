--- a/tb/mvr_tb.sv
+++ b/tb/mvr_tb.sv
@@ -31,8 +31,8 @@
   localparam logic [9:0] IDENT = 10'h20F;
   localparam logic [9:0] LANE_REGISTERS = 10'h210;
 
-  // revision 1, NUM_LANES 4
-  localparam logic [15:0] IDENT_VALUE = 16'h4D14;
+  // revision 2, NUM_LANES 4
+  localparam logic [15:0] IDENT_VALUE = 16'h4D24;
 
   localparam int KIND_TABLE = 0;
   localparam int KIND_RW = 1;
