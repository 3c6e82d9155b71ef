--- a/rtl/mvr.sv
+++ b/rtl/mvr.sv
@@ -116,6 +116,7 @@
     logic [8*NUM_LANES-1:0] lane_offset;
     logic [8*NUM_LANES-1:0] lane_shift;
     logic [23:0]            lane_border;
+    logic                   lane_blank;
     logic                   frame_first;
 
     mvr_line_reader #(
@@ -146,6 +147,7 @@
     );
 
     // Core control
+    logic                   settings_blank;
     logic                   settings_global_enable;
     logic [23:0]            settings_border;
     logic [9:0]             settings_frame_lines;
@@ -191,6 +193,8 @@
         .lane_offset            (lane_offset),
         .lane_shift             (lane_shift),
         .lane_border            (lane_border),
+        .lane_blank             (lane_blank),
+        .settings_blank         (settings_blank),
         .settings_global_enable (settings_global_enable),
         .settings_border        (settings_border),
         .settings_frame_lines   (settings_frame_lines),
@@ -228,6 +232,7 @@
             .offset          (lane_offset[8*lane +: 8]),
             .shift           (lane_shift[8*lane +: 8]),
             .border          (lane_border),
+            .blank           (lane_blank),
             .room            (lane_room[lane]),
             .done            (lane_done[lane]),
             .view_valid      (view_valid[lane]),
@@ -252,6 +257,7 @@
         .ring_out_valid         (ring_out_valid),
         .ring_out_data          (ring_out_data),
         .video_idle             (video_idle),
+        .settings_blank         (settings_blank),
         .settings_global_enable (settings_global_enable),
         .settings_border        (settings_border),
         .settings_frame_lines   (settings_frame_lines),
--- a/rtl/mvr_core_control.sv
+++ b/rtl/mvr_core_control.sv
@@ -37,8 +37,10 @@
     output logic [8*NUM_LANES-1:0] lane_offset,
     output logic [8*NUM_LANES-1:0] lane_shift,
     output logic [23:0]            lane_border,
+    output logic                   lane_blank,
 
     // Ring node, ring domain
+    input  logic                   settings_blank,
     input  logic                   settings_global_enable,
     input  logic [23:0]            settings_border,
     input  logic [9:0]             settings_frame_lines,
@@ -135,8 +137,11 @@
 
     // Settings copy
     logic       global_enable;
+    logic       blank;
     logic [9:0] frame_lines;
 
+    assign lane_blank = blank;
+
     // Between-frame windows
     logic frame_open;
     logic line_accepted;
@@ -215,6 +220,7 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             global_enable <= 1'b0;
+            blank         <= 1'b0;
             frame_lines   <= 10'd0;
             lane_border   <= 24'd0;
             lane_offset   <= '0;
@@ -222,6 +228,7 @@
             lane_enable   <= '0;
         end else if (load_sample && load_window && settings_made_seen) begin
             global_enable <= settings_global_enable;
+            blank         <= settings_blank;
             frame_lines   <= settings_frame_lines;
             lane_border   <= settings_border;
             lane_offset   <= settings_offset;
--- a/rtl/mvr_lane.sv
+++ b/rtl/mvr_lane.sv
@@ -22,6 +22,7 @@
     input  logic [7:0]  offset,
     input  logic [7:0]  shift,
     input  logic [23:0] border,
+    input  logic        blank,
     output logic        room,
     output logic        done,
     output logic        view_valid,
@@ -266,6 +267,7 @@
         .foreground_color        (foreground_read_data[23:0]),
         .background_color        (background_read_data[23:0]),
         .border                  (border),
+        .blank                   (blank),
         .pixel_taken             (pixel_taken),
         .foreground_read         (foreground_read),
         .foreground_read_address (foreground_read_address),
--- a/rtl/mvr_lane_compositor.sv
+++ b/rtl/mvr_lane_compositor.sv
@@ -21,6 +21,7 @@
     input  logic [23:0] foreground_color,
     input  logic [23:0] background_color,
     input  logic [23:0] border,
+    input  logic        blank,
     input  logic        pixel_taken,
     output logic        foreground_read,
     output logic [7:0]  foreground_read_address,
@@ -355,8 +356,11 @@
         end
     end
 
+    // A blanked line keeps its timing and flags and shows only the border color
     always_comb begin
-        if (data_foreground) begin
+        if (blank) begin
+            pixel_color = border;
+        end else if (data_foreground) begin
             pixel_color = data_foreground_color;
         end else if (data_window) begin
             pixel_color = data_background_color;
--- a/rtl/mvr_ring_node.sv
+++ b/rtl/mvr_ring_node.sv
@@ -22,6 +22,7 @@
 
     input  logic                   video_idle,
 
+    output logic                   settings_blank,
     output logic                   settings_global_enable,
     output logic [23:0]            settings_border,
     output logic [9:0]             settings_frame_lines,
@@ -45,8 +46,8 @@
     input  logic [15:0]            snapshot_overrun_count,
     input  logic [15:0]            snapshot_frame_count
 );
-    localparam int SETTINGS_WIDTH = 1 + 24 + 10 + 17 * NUM_LANES;
-    localparam logic [15:0] IDENT = {8'h4D, 4'd0, 4'(NUM_LANES)};
+    localparam int SETTINGS_WIDTH = 2 + 24 + 10 + 17 * NUM_LANES;
+    localparam logic [15:0] IDENT = {8'h4D, 4'd1, 4'(NUM_LANES)};
 
     // Register offsets
     localparam logic [9:0] CONTROL = 10'h200;
@@ -89,6 +90,7 @@
     logic [15:0]            read_data;
 
     logic                   control;
+    logic                   blank;
     logic [15:0]            border_green_blue;
     logic [7:0]             border_red;
     logic [9:0]             frame_lines;
@@ -182,7 +184,7 @@
     // Read data
     always_comb begin
         read_data = 16'd0;
-        read_data = read_data | ({16{control_selected}} & {15'd0, control});
+        read_data = read_data | ({16{control_selected}} & {14'd0, blank, control});
         read_data = read_data | ({16{commit_selected}} & {14'd0, settings_made, commit_pending});
         read_data = read_data | ({16{border_green_blue_selected}} & border_green_blue);
         read_data = read_data | ({16{border_red_selected}} & {8'd0, border_red});
@@ -216,10 +218,12 @@
     always_ff @(posedge ring_clk or negedge ring_rst_n) begin
         if (!ring_rst_n) begin
             control <= 1'b0;
+            blank <= 1'b0;
             lane_enable <= '0;
         end else begin
             if (register_write & control_selected) begin
                 control <= beat_data[0];
+                blank <= beat_data[1];
             end
             for (int lane = 0; lane < NUM_LANES; lane++) begin
                 if (register_write & enable_selected[lane]) begin
@@ -318,7 +322,7 @@
     );
 
     assign commit_taken = register_write & commit_selected & beat_data[0] & ~loading;
-    assign working_settings = {control, border_red, border_green_blue, frame_lines, lane_offset, lane_shift, lane_enable};
+    assign working_settings = {blank, control, border_red, border_green_blue, frame_lines, lane_offset, lane_shift, lane_enable};
 
     mvr_ring_hold_register #(
         .WIDTH(SETTINGS_WIDTH)
@@ -330,7 +334,7 @@
         .q(committed_settings)
     );
 
-    assign {settings_global_enable, settings_border, settings_frame_lines, settings_offset, settings_shift, settings_enable} = committed_settings;
+    assign {settings_blank, settings_global_enable, settings_border, settings_frame_lines, settings_offset, settings_shift, settings_enable} = committed_settings;
 
     // The committed copy is frozen from the cycle the request is seen until the
     // acknowledge falls. The core's taken level changed with its request, so the
