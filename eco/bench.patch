--- a/tb/mvr_tb.sv
+++ b/tb/mvr_tb.sv
@@ -8,8 +8,8 @@
   localparam int LINE_LIMIT = 1250;
   localparam int MAX_LINES = 32;
   localparam int MAX_TABLE_SETS = 8;
-  localparam int MAX_SETTINGS = 16;
-  localparam int MAX_RENDERS = 48;
+  localparam int MAX_SETTINGS = 24;
+  localparam int MAX_RENDERS = 64;
   localparam int SETTING_WORDS = 16;
   localparam int SETTING_STRIDE = 20;
   localparam int NONE = 65535;
@@ -31,6 +31,9 @@
   localparam logic [9:0] IDENT = 10'h20F;
   localparam logic [9:0] LANE_REGISTERS = 10'h210;
 
+  // revision 1, NUM_LANES 4
+  localparam logic [15:0] IDENT_VALUE = 16'h4D14;
+
   localparam int KIND_TABLE = 0;
   localparam int KIND_RW = 1;
   localparam int KIND_COMMIT = 2;
@@ -166,7 +169,7 @@
 
   task automatic load_case(string name);
     string prefix;
-    prefix = {"tests/cases/bench/", name};
+    prefix = {"tests/cases/bench_blank/", name};
     foreach (render_memory[i])
       render_memory[i] = '1;
     $readmemh({prefix, ".lines.hex"}, line_memory);
@@ -239,7 +242,7 @@
   function automatic logic [15:0] stored_value(logic [9:0] offset, logic [15:0] data);
     logic signed [7:0] shift;
     case (offset)
-      CONTROL: return data & 16'h0001;
+      CONTROL: return data & 16'h0003;
       BORDER_GB: return data;
       BORDER_R: return data & 16'h00FF;
       FRAME_LINES: return data & 16'h03FF;
@@ -331,8 +334,8 @@
         error({text, ", unused COMMIT bits must read 0"});
       if (kind == KIND_STATUS && (seen.data & 16'hFF88) != 0)
         error({text, ", unused STATUS bits must read 0"});
-      if (offset == IDENT && seen.data != 16'h4D04)
-        error({text, ", expected IDENT 4d04"});
+      if (offset == IDENT && seen.data != IDENT_VALUE)
+        error({text, $sformatf(", expected IDENT %04h", IDENT_VALUE)});
     end
   endfunction
 
@@ -740,6 +743,8 @@
   int captured_lines [LANES];
   longint timed_first [LANES][$];
   longint timed_last [LANES][$];
+  longint start_latency [LANES][$];
+  longint end_latency [LANES][$];
 
   // lines seen at the ports, whether due or not
   int view_lines_seen [LANES];
@@ -872,6 +877,10 @@
     // line time
     if (chosen <= 1 && current[n].timed && last_ready_low < longint'(current[n].stamp)) begin
       cycles = core_cycle - longint'(current[n].stamp);
+      if (test_name == "workload") begin
+        start_latency[n].push_back(line_start[n] - longint'(current[n].stamp));
+        end_latency[n].push_back(cycles);
+      end
       if (cycles > longint'(LINE_LIMIT))
         error($sformatf("lane %0d line %0d took %0d core cycles from layer_eol", n, lane_lines[n] - 1, cycles));
       if (cycles > longint'(line_cycles_max))
@@ -1010,8 +1019,13 @@
     end
   end
 
+  realtime core_edge_ns = 0.0;
+  realtime core_edge_period = 0.0;
+
   always @(posedge core_clk) begin
     core_cycle++;
+    core_edge_period = $realtime - core_edge_ns;
+    core_edge_ns = $realtime;
     if (view_ready != '1)
       last_ready_low = core_cycle;
     if (checking) begin
@@ -1322,6 +1336,8 @@
       view_lines_seen[n] = 0;
       timed_first[n].delete();
       timed_last[n].delete();
+      start_latency[n].delete();
+      end_latency[n].delete();
     end
     carried_first = 1'b0;
     foreach (table_known[i])
@@ -1360,15 +1376,62 @@
 
   // Runs
 
+  // Blank is committed during the third frame, and the fourth frame repeats the first frame's lines blanked, with
+  // no gap in the stream. Its lines must run exactly as long and as far apart as the first frame's. Their start
+  // against layer_eol may move by the hand-off's synchronizer.
+  localparam int HANDOFF_JITTER = 2;
+
   task automatic run_workload();
+    int handed;
+    longint moved;
     load_case("workload");
     start_up(0, 0);
     plan(0, 0);
-    for (int frame = 0; frame < 3; frame++)
+    for (int frame = 0; frame < 2; frame++)
       send_frame(4 * frame, 4);
+    handed = lines_handed;
+    fork
+      send_frame(8, 4);
+      begin
+        while (lines_handed == handed)
+          @(posedge ring_clk);
+        write_settings(1);
+        commit_settings();
+        expect_register(COMMIT, 16'h0001, 16'h0001, "blank committed while a frame is open");
+      end
+    join
+    plan(0, 1);
+    send_frame(0, 4);
     wait_drained();
-    check_counts(3, 0);
-    expect_register(STATUS, 16'h0001, 16'h0000, "overrun seen");
+    check_counts(4, 0);
+    expect_register(STATUS, 16'h0003, 16'h0000, "overrun seen or commit pending");
+
+    section = "blanked workload";
+    for (int n = 0; n < lane_count; n++) begin
+      if (start_latency[n].size() != 16) begin
+        error($sformatf("lane %0d: %0d timed lines, not 16", n, start_latency[n].size()));
+        continue;
+      end
+      for (int line = 0; line < 4; line++) begin
+        moved = start_latency[n][12 + line] - start_latency[n][line];
+        if (end_latency[n][12 + line] - start_latency[n][12 + line] != end_latency[n][line] - start_latency[n][line])
+          error($sformatf("lane %0d line %0d took %0d core cycles blanked and %0d shown", n, line,
+                          end_latency[n][12 + line] - start_latency[n][12 + line] + 1,
+                          end_latency[n][line] - start_latency[n][line] + 1));
+        if (start_latency[n][12 + line] - start_latency[0][12 + line] != start_latency[n][line] - start_latency[0][line])
+          error($sformatf("lane %0d line %0d started %0d core cycles after lane 0 blanked and %0d shown", n, line,
+                          start_latency[n][12 + line] - start_latency[0][12 + line],
+                          start_latency[n][line] - start_latency[0][line]));
+        if (moved > HANDOFF_JITTER || moved < -HANDOFF_JITTER)
+          error($sformatf("lane %0d line %0d started %0d core cycles after layer_eol blanked and %0d shown", n, line,
+                          start_latency[n][12 + line], start_latency[n][line]));
+      end
+    end
+    if (start_latency[0].size() == 16)
+      $display("NOTE blanked workload: lane 0 started its lines %0d %0d %0d %0d core cycles after layer_eol, %0d %0d %0d %0d shown",
+               start_latency[0][12], start_latency[0][13], start_latency[0][14], start_latency[0][15],
+               start_latency[0][0], start_latency[0][1], start_latency[0][2], start_latency[0][3]);
+    section = "";
   endtask
 
   task automatic run_directed();
@@ -1553,6 +1616,7 @@
     logic [15:0] data;
     logic [15:0] values [10] = '{16'h0080, 16'h00BF, 16'h00C0, 16'h00C1, 16'h0000, 16'h0040, 16'h0041, 16'h007F,
                                  16'hFF7F, 16'h12FF};
+    logic [15:0] controls [5] = '{16'h0002, 16'h0003, 16'hFFFE, 16'h0001, 16'h0000};
     logic [9:0] unused [16] = '{10'h205, 10'h206, 10'h207, 10'h20B, 10'h20C, 10'h20D, 10'h20E, 10'h213, 10'h217,
                                 10'h21B, 10'h21F, 10'h220, 10'h22E, 10'h230, 10'h2FF, 10'h3FF};
     logic [9:0] offset;
@@ -1602,7 +1666,14 @@
     ring_write(OVERRUN_COUNT, 16'h1234, acknowledged);
     ring_write(FRAME_COUNT, 16'h1234, acknowledged);
     ring_write(IDENT, 16'h1234, acknowledged);
-    expect_register(IDENT, 16'hFFFF, 16'h4D04, "IDENT after a write");
+    expect_register(IDENT, 16'hFFFF, IDENT_VALUE, "IDENT after a write");
+
+    // E3: blank reads back as written
+    foreach (controls[i]) begin
+      write_register(CONTROL, controls[i]);
+      expect_register(CONTROL, 16'hFFFF, controls[i] & 16'h0003, "E3 CONTROL read back");
+      expect_register(IDENT, 16'hFFFF, IDENT_VALUE, "E3 IDENT");
+    end
     expect_register(OVERRUN_COUNT, 16'hFFFF, 16'h0000, "OVERRUN_COUNT after a write");
     expect_register(FRAME_COUNT, 16'hFFFF, 16'h0000, "FRAME_COUNT after a write");
     for (logic [9:0] address = 0; address < 10'd512; address += 10'd37)
@@ -1973,6 +2044,102 @@
 
     first_line_dropped();
     frame_lines_above();
+    blank_frames();
+  endtask
+
+  // Settings of the blank cases in frames
+  localparam int SHOWN = 12;
+  localparam int BLANKED = 13;
+  localparam int LANE_OFF = 14;
+  localparam int ENABLE_OFF = 15;
+
+  // Display blank on one-line frames. Each frame commits the next frame's settings while it is open, so blank goes
+  // on and off at consecutive frame boundaries. The first and third frames show lines 21 and 22, which use eight
+  // codes of both tables written just before: for each lane, two whose products lie on and just below a rounding
+  // half, on the foreground and then on the background, so that a scaler that is off by one bit moves a pixel.
+  task automatic blank_frames();
+    int next [5] = '{LANE_OFF, SHOWN, BLANKED, SHOWN, -1};
+    int shown [5] = '{SHOWN, LANE_OFF, SHOWN, BLANKED, SHOWN};
+    int lines [5] = '{21, 4, 22, 6, 7};
+    int handed;
+    int tags [$];
+    int tag;
+    beat_t result;
+    bit lost;
+    logic [15:0] frames_before;
+    logic [15:0] frames_after;
+
+    section = "rounding probes";
+    load_tables(5, 1'b0, 40);
+    wait_queue_empty();
+
+    // E1: a commit with no frame open, and blank written in every ring cycle of the load that it starts
+    section = "E1 CONTROL written during a load";
+    write_settings(SHOWN);
+    ring_issue(1'b1, BASE | 16'(COMMIT), 16'h0001, tag);
+    tags.push_back(tag);
+    for (int i = 0; i < 16; i++) begin
+      ring_issue(1'b1, BASE | 16'(CONTROL), 16'h0003, tag);
+      tags.push_back(tag);
+    end
+    foreach (tags[i]) begin
+      ring_collect(tags[i], result, lost);
+      if (lost || !result.acknowledge)
+        error($sformatf("beat %0d of the commit and CONTROL writes refused", i));
+    end
+    tags.delete();
+    wait_commit_taken();
+
+    for (int frame = 0; frame < 5; frame++) begin
+      case (frame)
+        0: section = "E1 CONTROL written during a load, foreground rounding probe";
+        2: section = "background rounding probe";
+        4: section = "E1 CONTROL written after a commit";
+        default: section = "blank at frame boundaries";
+      endcase
+      plan(5, shown[frame]);
+      handed = lines_handed;
+      fork
+        begin
+          send_line(lines[frame], 1'b1);
+          video_idle(649);
+        end
+        if (next[frame] >= 0) begin
+          write_settings(next[frame]);
+          while (lines_handed == handed)
+            @(posedge ring_clk);
+          repeat (10) @(posedge ring_clk);
+          commit_settings();
+          expect_register(COMMIT, 16'h0001, 16'h0001, "commit made while a frame is open");
+
+          // E1: blank written after the commit that clears it
+          if (frame == 3) begin
+            write_register(CONTROL, 16'h0003);
+            expect_register(CONTROL, 16'hFFFF, 16'h0003, "CONTROL written after a commit");
+          end
+        end
+      join
+      wait_drained();
+    end
+
+    // blank without the global enable renders nothing and opens no frame
+    section = "blank with the global enable off";
+    write_settings(ENABLE_OFF);
+    commit_settings();
+    wait_commit_taken();
+    read_register(FRAME_COUNT, frames_before);
+    plan(5, ENABLE_OFF);
+    plan_output = 1'b0;
+    send_line(8, 1'b1);
+    video_idle(649);
+    wait_drained();
+    repeat (20) @(posedge ring_clk);
+    read_register(FRAME_COUNT, frames_after);
+    if (frames_after != frames_before)
+      error($sformatf("FRAME_COUNT went from %0d to %0d over a frame with the global enable off", frames_before,
+                      frames_after));
+    plan_output = 1'b1;
+    section = "";
   endtask
 
   // T5. A first line that is dropped hands its first-of-frame flag to the next line that ends correctly, which
@@ -2210,6 +2377,52 @@
     send_frame(6, 3);
     wait_drained();
     check_counts(1, 0);
+
+    blank_across_core_reset();
+  endtask
+
+  // Blank committed while a frame is open, and a core reset in the frame's line: the core loads the pending commit
+  // after the reset. Then CONTROL written without blank and not committed, and a core reset between frames: the
+  // core loads blank again.
+  task automatic blank_across_core_reset();
+    int handed;
+    section = "blank across core resets";
+    write_settings(2);
+    plan(3, 0);
+    handed = lines_handed;
+    fork
+      begin
+        send_line(6, 1'b1);
+        video_idle(649);
+      end
+      begin
+        while (lines_handed == handed)
+          @(posedge ring_clk);
+        repeat (10) @(posedge ring_clk);
+        commit_settings();
+        expect_register(COMMIT, 16'h0001, 16'h0001, "blank committed while a frame is open");
+        while (!(in_line[0] && pixel_count[0] >= 300))
+          @(posedge core_clk);
+        pulse_core_reset(5);
+      end
+    join
+    wait_drained();
+    wait_commit_taken();
+    plan(3, 2);
+    send_line(7, 1'b1);
+    video_idle(649);
+    wait_drained();
+
+    write_register(CONTROL, 16'h0001);
+    pulse_core_reset(4);
+    repeat (20) @(posedge ring_clk);
+    plan(3, 2);
+    send_line(8, 1'b1);
+    video_idle(649);
+    wait_drained();
+    check_counts(1, 0);
+    expect_register(CONTROL, 16'hFFFF, 16'h0001, "CONTROL written without blank");
+    section = "";
   endtask
 
   task automatic run_video_reset();
@@ -2274,6 +2487,54 @@
     check_counts(4, 0);
 
     reset_in_pass();
+    blank_across_video_reset();
+  endtask
+
+  // Blank committed while the last case's frame is open, so the next layer_sof lets it in. A video reset cuts the
+  // second line while the first is rendered, a frame whose layer_sof comes in the first video cycle after the
+  // release is skipped, and the frame after it is still blanked.
+  task automatic blank_across_video_reset();
+    logic [15:0] frames_before;
+    logic [15:0] frames_after;
+    section = "blank across a video reset";
+    read_register(FRAME_COUNT, frames_before);
+    write_settings(1);
+    commit_settings();
+    plan(1, 1);
+    send_line(4, 1'b1);
+    video_idle(649);
+    send_line(5, 1'b0, WIDTH, WIDTH - 1, 60);
+    @(posedge vid_clk);
+    #(video_period * 0.3);
+    vid_rst_n = 1'b0;
+    if (!lanes_busy())
+      error("the blanked line was finished before the video reset");
+    repeat (5) @(posedge vid_clk);
+    #(video_period * 0.5);
+    plan_output = 1'b0;
+    fork
+      begin
+        @(posedge vid_clk);
+        #(video_period * 0.4);
+        vid_rst_n = 1'b1;
+      end
+      begin
+        send_line(6, 1'b1);
+        video_idle(1500);
+      end
+    join
+    wait_drained();
+    plan_output = 1'b1;
+    send_line(7, 1'b1);
+    video_idle(649);
+    wait_drained();
+    repeat (20) @(posedge ring_clk);
+    read_register(FRAME_COUNT, frames_after);
+    if (frames_after != frames_before + 16'd2)
+      error($sformatf("FRAME_COUNT went from %0d to %0d over a frame, a skipped frame and a frame", frames_before,
+                      frames_after));
+    expect_register(COMMIT, 16'h0003, 16'h0002, "COMMIT after the blanked frames");
+    section = "";
   endtask
 
   // T3. A video reset of 50 cycles from about 400 video cycles before the pass of a one-line frame ends, then a
@@ -2425,6 +2686,217 @@
     wait_drained();
 
     overrun_across_reset();
+    blank_across_ring_reset();
+    load_against_ring_reset();
+  endtask
+
+  // A ring reset while a blanked frame is rendered, with beats at the edges after the release. The core keeps
+  // blank, and a commit made after the reset is loaded at the next frame. Then a blank commit is lost to a ring
+  // reset before its frame closes, so the frame after it is not blanked. The first two frames have one line of
+  // two and stay open until the next layer_sof.
+  task automatic blank_across_ring_reset();
+    int handed;
+    int tags [$];
+    int tag;
+    beat_t result;
+    bit lost;
+    section = "blank across ring resets";
+    write_settings(2);
+    commit_settings();
+    wait_commit_taken();
+    plan(0, 2);
+    handed = lines_handed;
+    fork
+      begin
+        send_line(0, 1'b1);
+        video_idle(649);
+      end
+      begin
+        while (lines_handed == handed)
+          @(posedge ring_clk);
+        repeat (100) @(posedge ring_clk);
+        if (!in_line[0])
+          error("lane 0 was not sending when the ring reset came");
+        @(posedge ring_clk);
+        #(ring_period * 0.3);
+        ring_rst_n = 1'b0;
+        shadow_reset();
+        repeat (2) @(posedge ring_clk);
+
+        // sampled at the first six edges after the release; the first two are not taken
+        #(ring_period * 0.5);
+        ring_issue(1'b0, BASE | 16'(CONTROL), 16'h0000, tag);
+        tags.push_back(tag);
+        ring_issue(1'b1, BASE | 16'(CONTROL), 16'h0003, tag);
+        tags.push_back(tag);
+        ring_issue(1'b0, BASE | 16'(CONTROL), 16'h0000, tag);
+        tags.push_back(tag);
+        ring_issue(1'b1, BASE | 16'(CONTROL), 16'h0003, tag);
+        tags.push_back(tag);
+        ring_issue(1'b0, BASE | 16'(CONTROL), 16'h0000, tag);
+        tags.push_back(tag);
+        ring_issue(1'b0, BASE | 16'(IDENT), 16'h0000, tag);
+        tags.push_back(tag);
+        @(posedge ring_clk);
+        #(ring_period * 0.4);
+        ring_rst_n = 1'b1;
+        foreach (tags[i]) begin
+          ring_collect(tags[i], result, lost);
+          if (lost != (i < 2) || (!lost && !result.acknowledge))
+            error($sformatf("beat %0d after a ring reset: %0s, expected %0s", i,
+                            lost ? "not taken" : (result.acknowledge ? "served" : "refused"),
+                            i < 2 ? "not taken" : "served"));
+          if (i == 2 && !lost && result.data != 16'h0000)
+            error($sformatf("CONTROL reads %04h at the third edge after a ring reset, expected 0000", result.data));
+        end
+        tags.delete();
+        write_settings(1);
+        commit_settings();
+      end
+    join
+    wait_drained();
+
+    plan(0, 1);
+    handed = lines_handed;
+    fork
+      begin
+        send_line(4, 1'b1);
+        video_idle(649);
+      end
+      begin
+        while (lines_handed == handed)
+          @(posedge ring_clk);
+        write_settings(2);
+        commit_settings();
+        expect_register(COMMIT, 16'h0003, 16'h0003, "blank committed while a frame is open");
+        @(posedge ring_clk);
+        #(ring_period * 0.3);
+        ring_rst_n = 1'b0;
+        shadow_reset();
+        repeat (3) @(posedge ring_clk);
+        #(ring_period * 0.4);
+        ring_rst_n = 1'b1;
+      end
+    join
+    wait_drained();
+    plan(0, 1);
+    send_frame(8, 2);
+    wait_drained();
+    expect_register(COMMIT, 16'hFFFF, 16'h0000, "COMMIT after a ring reset that took a pending commit");
+    section = "";
+  endtask
+
+  // E2. The core holds settings 3 and a commit brings settings 4, which add blank and change the border. A ring
+  // reset falls at a time after the ring edge that takes the commit, and the one-line frame after it must show all
+  // of 3 or all of 4. The search halves the time range until it finds the latest reset that stops the load, with
+  // the core clock at one phase against the commit's edge, so that every trial sees the same crossing. Three more
+  // trials then put the reset in the two core cycles after that time, where the core has seen the acknowledge and
+  // not yet sampled the copy. Each trial's line is sent while the ring sets the trial up, and the outcome of the
+  // trial before is read once its line has been shown.
+  localparam int E2_OLD = 3;
+  localparam int E2_NEW = 4;
+  localparam int E2_SEARCH = 6;
+  localparam int E2_WINDOW = 3;
+  localparam real E2_LATEST_NS = 320.0;
+  localparam real E2_WINDOW_STEP_NS = 6.0;
+  localparam real E2_PHASE_NS = 3.0;
+
+  task automatic load_against_ring_reset();
+    real stopped;
+    real passed;
+    real delay;
+    int outcome;
+    int group;
+    int next_group;
+    bit holds_new;
+    string pattern;
+    section = "E2 ring reset against a load";
+    write_settings(E2_OLD);
+    commit_settings();
+    wait_commit_taken();
+    stopped = 0.0;
+    passed = E2_LATEST_NS;
+    delay = 0.0;
+    holds_new = 1'b0;
+    pattern = "";
+    group = 0;
+    next_group = 0;
+    plan(0, E2_OLD, -1, E2_NEW);
+    for (int trial = 0; trial <= E2_SEARCH + E2_WINDOW; trial++) begin
+      fork
+        if (trial < E2_SEARCH + E2_WINDOW) begin
+          send_line(10 + trial % 2, 1'b1);
+          next_group = frame_group;
+          video_idle(649);
+        end
+        begin
+          if (trial > 0) begin
+            wait_drained();
+            outcome = choice[group % 1024];
+            holds_new = outcome == 1;
+            if (trial <= E2_SEARCH) begin
+              if (outcome == 0)
+                stopped = delay;
+              else
+                passed = delay;
+            end else begin
+              pattern = {pattern, outcome == 0 ? " old" : (outcome == 1 ? " new" : " neither")};
+            end
+          end
+          if (trial < E2_SEARCH + E2_WINDOW) begin
+            if (trial < E2_SEARCH)
+              delay = (stopped + passed) / 2.0;
+            else
+              delay = passed + 1.0 + (trial - E2_SEARCH) * E2_WINDOW_STEP_NS;
+            section = $sformatf("E2 ring reset %0.1f ns after the commit", delay);
+            if (holds_new) begin
+              write_settings(E2_OLD);
+              commit_settings();
+              wait_commit_taken();
+            end
+            reset_against_load(delay);
+          end
+        end
+      join
+      group = next_group;
+    end
+    section = "E2 ring reset against a load";
+    if (passed >= E2_LATEST_NS)
+      error($sformatf("no ring reset up to %0.1f ns after the commit let the load through", E2_LATEST_NS));
+    $display("NOTE E2: a ring reset %0.1f ns after the commit stopped the load, one at %0.1f ns did not; at %0.1f ns and every %0.1f ns after it the frames took%s",
+             stopped, passed, passed + 1.0, E2_WINDOW_STEP_NS, pattern);
+    section = "";
+  endtask
+
+  // Writes the new settings, commits them at a ring edge with the core clock E2_PHASE_NS past its last edge, and
+  // pulses the ring reset the given time after that edge.
+  task automatic reset_against_load(real delay);
+    realtime edge_ns;
+    real phase;
+    int tag;
+    beat_t result;
+    bit lost;
+    write_settings(E2_NEW);
+
+    // a beat queued at a falling edge is sampled at the second rising edge after it
+    forever begin
+      @(negedge ring_clk);
+      edge_ns = $realtime + 1.5 * ring_period;
+      phase = edge_ns - core_edge_ns;
+      phase = phase - core_edge_period * $floor(phase / core_edge_period);
+      if (phase >= E2_PHASE_NS && phase < E2_PHASE_NS + 2.0)
+        break;
+    end
+    ring_issue(1'b1, BASE | 16'(COMMIT), 16'h0001, tag);
+    #(edge_ns + delay - $realtime);
+    ring_rst_n = 1'b0;
+    shadow_reset();
+    repeat (2) @(posedge ring_clk);
+    #(ring_period * 0.4);
+    ring_rst_n = 1'b1;
+    ring_collect(tag, result, lost);
+    if (!lost && !result.acknowledge)
+      error("commit refused");
   endtask
 
   // T4. Overruns, "overrun seen" cleared, then a ring reset alone: the first snapshot after the reset is only the
--- a/model/mvr_model.py
+++ b/model/mvr_model.py
@@ -90,13 +90,18 @@
 class Settings:
     """One set of ring settings, as the host writes them."""
 
-    def __init__(self, offsets, shifts, enables, border=0, frame_lines=540, control=1):
+    def __init__(self, offsets, shifts, enables, border=0, frame_lines=540, control=1, blank=False):
         self.offsets = [value & 0xFF for value in offsets]
         self.shifts = [value & 0xFF for value in shifts]
         self.enables = list(enables)
         self.border = border & 0xFFFFFF
         self.frame_lines = frame_lines
-        self.control = control
+        self.control = (control & 1) | (2 if blank else 0)
+
+    @property
+    def blank(self):
+        """Revision 1: every pixel of an enabled lane shows the border color."""
+        return self.control == 3
 
     def words(self):
         """CONTROL, BORDER_GB, BORDER_R, FRAME_LINES, then OFFSET, SHIFT and ENABLE of each lane."""
@@ -131,6 +136,9 @@
         if not enabled:
             views.append([0] * WIDTH)
             continue
+        if settings.blank:
+            views.append([settings.border] * WIDTH)
+            continue
         views.append(render_lane(line, foreground_table, background_table, settings.offsets[lane],
                                  saturate_shift(settings.shifts[lane]), settings.border))
     return views
@@ -188,6 +196,21 @@
     # an empty line shows the border color everywhere
     assert render_lane([0] * WIDTH, far, far, 0x40, 10, 0xABCDEF) == [0xABCDEF] * WIDTH
 
+    # blank replaces every color of an enabled lane with the border, and needs the global enable
+    shown = Settings([0x40, 0xC0, 0x7F, 0x00], [10, 0xF6, 64, 0], [1, 1, 0, 1], 0x5A6B7C)
+    blanked = Settings(shown.offsets, shown.shifts, shown.enables, shown.border, blank=True)
+    idle = Settings(shown.offsets, shown.shifts, shown.enables, shown.border, control=0, blank=True)
+    assert shown.words()[0] == 1 and blanked.words()[0] == 3 and idle.words()[0] == 2
+    assert blanked.words()[1:] == shown.words()[1:] and blanked.figures() == shown.figures()
+    assert not idle.blank
+    line = [layer_word(pixel_word(generator.randrange(256), generator.randrange(1 << 24)),
+                       pixel_word(generator.randrange(256), generator.randrange(1 << 24))) for x in range(WIDTH)]
+    views = render(line, (empty_far, ramp), blanked)
+    normal = render(line, (empty_far, ramp), shown)
+    for lane, enabled in enumerate(shown.enables):
+        assert views[lane] == ([0x5A6B7C] * WIDTH if enabled else [0] * WIDTH), "blank"
+        assert enabled == (normal[lane] != views[lane]), "blank on a random line"
+
 
 if __name__ == "__main__":
     self_check()
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Writes the testbench inputs and expected view lines under tests/cases/bench/."""
+"""Writes the testbench inputs and expected view lines under tests/cases/bench_blank/."""
 
 import os
 import sys
@@ -7,9 +7,9 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from mvr_model import (WIDTH, Settings, layer_word, mirror, pixel_word, render,  # noqa: E402
-                       self_check)
+                       self_check, signed8)
 
-HEADER = "// Generated by model/make_cases.py from model/mvr_model.py. Do not edit.\n"
+HEADER = "// Generated by model/make_cases.py from model/mvr_model.py, with eco/bench.patch applied. Do not edit.\n"
 EMPTY = 0x8000
 MAX_BASE = 0x7FFF
 
@@ -219,6 +219,66 @@
     return sorted(uses, key=lambda code: (-uses[code], code))[:count]
 
 
+def open_ends(words, width=120):
+    """Both ends of a line without foreground or background, so that every lane starts its line on the border."""
+    return [layer_word(pixel_word(0, word >> 32), pixel_word(1, word)) if x < width or x >= WIDTH - width else word
+            for x, word in enumerate(words)]
+
+
+def shows_border(case, line, table, setting):
+    """Every enabled lane shows the border color somewhere on the line."""
+    settings = case.settings[setting]
+    views = render(case.lines[line], case.tables[table], settings)
+    return all(settings.border in view for view, enabled in zip(views, settings.enables) if enabled)
+
+
+PROBE_CODES = 0xE0
+
+
+def rounding_probes(offsets):
+    """Two table words for each lane's odd offset, whose product lies exactly on a rounding half and one below it.
+
+    A change of any one bit of a scaler's sum then moves the rounded disparity by one, up from the word below and
+    down from the word on the half.
+    """
+    probes = {}
+    for lane, offset in enumerate(offsets):
+        magnitude = abs(signed8(offset))
+        assert magnitude % 2 == 1
+        inverse = pow(magnitude, -1, 1 << 15)
+        for index, target in enumerate((1 << 14, (1 << 14) - 1)):
+            probes[PROBE_CODES + 2 * lane + index] = target * inverse % (1 << 15)
+    return probes
+
+
+def probe_codes(generator, codes, foreground):
+    """Probe codes every fourth pixel on one layer, over a background of far-plane and random codes."""
+    words = []
+    for x in range(WIDTH):
+        probe = codes[(x // 4) % len(codes)] if x % 4 == 0 else None
+        if foreground:
+            front, back = (probe if probe is not None else 0), generator.between(2, 0x9F)
+        else:
+            front, back = 0, (probe if probe is not None else (0 if x % 8 == 2 else generator.between(2, 0x9F)))
+        words.append(layer_word(pixel_word(front, generator.bits(24)), pixel_word(back, generator.bits(24))))
+    return words
+
+
+def rounding_seen(case, line, table, setting, layer, probes):
+    """Each lane's view changes when one of its probe words rounds the other way."""
+    settings = case.settings[setting]
+    tables = case.tables[table]
+    shown = render(case.lines[line], tables, settings)
+    for lane in range(len(settings.offsets)):
+        for index, step in ((0, -1), (1, 1)):
+            code = PROBE_CODES + 2 * lane + index
+            changed = [list(words) for words in tables]
+            changed[layer][code] = probes[code] + step
+            if render(case.lines[line], changed, settings)[lane] == shown[lane]:
+                return False
+    return True
+
+
 def moved(word):
     """A table word that places the pixel elsewhere: its base moved by a quarter of the range."""
     return (word & EMPTY) | ((word + 0x2000) & MAX_BASE)
@@ -238,6 +298,11 @@
     lines = [case.line(random_line(generator)) for index in range(12)]
     for frame in range(3):
         case.frame(lines[4 * frame:4 * frame + 4], table, setting)
+
+    # blank over the first frame's lines
+    blanked = case.setting(Settings([0x7F, 0x80, 0x40, 0xC0], [0x7F, 0x80, 0x80, 0x7F], ALL,
+                                    border=0x102030, frame_lines=4, blank=True))
+    case.frame(lines[0:4], table, blanked)
     return case
 
 
@@ -419,6 +484,23 @@
         case.frame([lines[6], lines[8]], table, setting)
     for table, setting in ((again, s_later), (race, s_long)):
         case.frame(lines[9:11], table, setting)
+
+    # blank switched at frame boundaries, one-line frames; the shown frames probe the scalers' rounding
+    offsets = [0x55, 0xB3, 0x7F, 0xCB]
+    shifts = [0x10, 0xF0, 0x40, 0xC0]
+    s_shown = case.setting(Settings(offsets, shifts, ALL, 0x2D5A87, 1))
+    s_blanked = case.setting(Settings(offsets, shifts, ALL, 0x2D5A87, 1, blank=True))
+    s_lane = case.setting(Settings(offsets, shifts, [1, 0, 1, 1], 0x872D5A, 1, blank=True))
+    case.setting(Settings(offsets, shifts, ALL, 0x2D5A87, 1, control=0, blank=True))
+    probes = rounding_probes(offsets)
+    probed = case.table(*[[probes.get(code, word) for code, word in enumerate(words)] for words in case.tables[again]])
+    foreground_probe = case.line(probe_codes(generator, list(probes), True))
+    background_probe = case.line(probe_codes(generator, list(probes), False))
+    for line, setting in ((foreground_probe, s_shown), (lines[4], s_lane), (background_probe, s_shown),
+                          (lines[6], s_blanked), (lines[7], s_shown)):
+        case.frame([line], probed, setting)
+    for line, layer in ((foreground_probe, 0), (background_probe, 1)):
+        assert rounding_seen(case, line, probed, s_shown, layer, probes)
     return case
 
 
@@ -460,6 +542,10 @@
         foreground[code] = foreground[code] ^ EMPTY if index % 2 else moved(foreground[code])
     settled = case.table(foreground, background)
     case.frame(lines[6:9], settled, set_a)
+
+    # set A with blank, two lines a frame
+    blanked = case.setting(Settings([0x7F, 0x80, 0x40, 0xC0], [0x20, 0xE0, 0, 0], ALL, 0x0F0F0F, 2, blank=True))
+    case.frame(lines[6:9], settled, blanked)
     return case
 
 
@@ -474,6 +560,8 @@
     case.frame(lines[4:8], loaded, setting)
     case.frame(lines[8:10], loaded, setting)
     case.frame(lines[13:17], loaded, setting)
+    blanked = case.setting(Settings([0x38, 0xC8, 0x7F, 0x80], [8, 0xF8, 0x40, 0xC0], ALL, 0x203040, 4, blank=True))
+    case.frame(lines[4:8], loaded, blanked)
     return case
 
 
@@ -493,6 +581,23 @@
     case.frame(lines[0:4], first, setting)
     case.frame(lines[4:6], first, later)
     case.frame(lines[8:10], first, later)
+
+    # blank across ring resets
+    blanked = case.setting(Settings([0xB8, 0x48, 0x81, 0x00], [0x80, 0x7F, 0xF4, 12], [1, 1, 0, 1], 0x506070, 2,
+                                    blank=True))
+    case.frame(lines[0:2], first, blanked)
+
+    # A ring reset against the load of a commit that brings blank and a new border. Both ends of the lines are empty,
+    # so a frame with the new border but without blank shows neither setting.
+    offsets = [0x48, 0xB8, 0x7F, 0x80]
+    shifts = [0xF0, 0x10, 0xE0, 0x20]
+    old = case.setting(Settings(offsets, shifts, ALL, 0x00C0C0, 1))
+    new = case.setting(Settings(offsets, shifts, ALL, 0xC000C0, 1, blank=True))
+    trials = [case.line(open_ends(scene_line(generator))) for index in range(2)]
+    for setting in (old, new):
+        case.frame(trials, first, setting)
+    for line in trials:
+        assert shows_border(case, line, first, old)
     return case
 
 
@@ -502,7 +607,7 @@
 def main():
     self_check()
     root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
-    folder = os.path.join(root, "tests", "cases", "bench")
+    folder = os.path.join(root, "tests", "cases", "bench_blank")
     os.makedirs(folder, exist_ok=True)
     for make in CASES:
         case = make()
