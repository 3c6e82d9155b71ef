--- a/rtl/mvr_core_control.sv
+++ b/rtl/mvr_core_control.sv
@@ -316,7 +316,7 @@
             if (new_frame) begin
                 frame_count <= frame_count + 16'd1;
             end
-            if (render && accepted_repeat) begin
+            if (render && accepted_repeat && (overrun_count != 16'hFFFF)) begin
                 overrun_count <= overrun_count + 16'd1;
             end
         end
--- a/rtl/mvr_revision.sv
+++ b/rtl/mvr_revision.sv
@@ -4,13 +4,14 @@
     output logic [3:0] revision
 );
 
-    // Revision 1. Each bit's tie cell is placed beside an unused one of the other polarity, so that a later
-    // revision moves one connection instead of adding cells.
-    sg13g2_tiehi u_value_0 (.L_HI(revision[0]));
-    sg13g2_tielo u_other_0 (.L_LO());
+    // Revision 2. Each bit's tie cell is placed beside an unused one of the other polarity, so that a later
+    // revision moves one connection instead of adding cells. Bits 0 and 1 are taken from the other cell of their
+    // pair, and the cell that gave revision 1's value is left without a load.
+    sg13g2_tiehi u_value_0 (.L_HI());
+    sg13g2_tielo u_other_0 (.L_LO(revision[0]));
 
-    sg13g2_tielo u_value_1 (.L_LO(revision[1]));
-    sg13g2_tiehi u_other_1 (.L_HI());
+    sg13g2_tielo u_value_1 (.L_LO());
+    sg13g2_tiehi u_other_1 (.L_HI(revision[1]));
 
     sg13g2_tielo u_value_2 (.L_LO(revision[2]));
     sg13g2_tiehi u_other_2 (.L_HI());
--- a/rtl/mvr_ring_node.sv
+++ b/rtl/mvr_ring_node.sv
@@ -125,6 +125,8 @@
     logic                   overrun_seen;
     logic                   overrun_clear;
     logic                   overrun_changed;
+    logic                   overrun_saturated;
+    logic                   overrun_set;
 
     // Beat fields
     // A beat present while ring_rst_n is low must not load the registers that have no reset.
@@ -452,16 +454,19 @@
     );
 
     // Overrun seen
-    // The first snapshot after a ring reset is only the reference, since the
-    // core's count may have moved on while the ring was in reset.
-    assign overrun_changed = counters_captured & counters_reference & (overrun_count != overrun_previous)
-                             & (overrun_count != 16'd0);
+    // Set by a copy that differs from the previous one and is not zero, or by
+    // every copy of a saturated count. The first snapshot after a ring reset is
+    // only the reference, since the core's count may have moved on while the
+    // ring was in reset.
+    assign overrun_changed = (overrun_count != overrun_previous) & (overrun_count != 16'd0);
+    assign overrun_saturated = overrun_count == 16'hFFFF;
+    assign overrun_set = counters_captured & counters_reference & (overrun_changed | overrun_saturated);
     assign overrun_clear = register_write & status_selected & beat_data[0];
 
     always_ff @(posedge ring_clk or negedge ring_rst_n) begin
         if (!ring_rst_n) begin
             overrun_seen <= 1'b0;
-        end else if (overrun_changed) begin
+        end else if (overrun_set) begin
             overrun_seen <= 1'b1;
         end else if (overrun_clear) begin
             overrun_seen <= 1'b0;
