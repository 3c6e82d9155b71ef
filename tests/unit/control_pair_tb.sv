// Unit bench of the core control and the ring node together
`timescale 1ns/1ps

module control_pair_tb;

  localparam string BENCH = "control_pair";
  localparam int LANES = 4;
  localparam int HAND_OFF_LIMIT = 400;
  localparam int SATURATION = 65535;
  localparam int STEADY_READS = 48;
  localparam int COPY_READS = 18;

`include "unit_checks.svh"

  // Resets

  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic core_reset_n;
  logic ring_reset_n;

  mvr_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(1'b0),
    .sync_rst_n(core_reset_n)
  );

  mvr_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(1'b0),
    .sync_rst_n(ring_reset_n)
  );

  // Pair as in the top

  logic                   line_request = 1'b0;
  logic                   line_first = 1'b0;
  logic                   line_repeat = 1'b0;
  logic                   buffer_in_use;
  logic                   pass_request;
  logic                   table_write_foreground;
  logic                   table_write_background;
  logic [7:0]             table_write_address;
  logic [15:0]            table_write_data;
  logic                   frame_first;
  logic [LANES-1:0]       lane_enable;
  logic [8*LANES-1:0]     lane_offset;
  logic [8*LANES-1:0]     lane_shift;
  logic [23:0]            lane_border;
  logic                   lane_blank;
  logic                   settings_blank;
  logic                   settings_global_enable;
  logic [23:0]            settings_border;
  logic [9:0]             settings_frame_lines;
  logic [8*LANES-1:0]     settings_offset;
  logic [8*LANES-1:0]     settings_shift;
  logic [LANES-1:0]       settings_enable;
  logic                   settings_made;
  logic                   commit_pending;
  logic                   load_request;
  logic                   load_acknowledge;
  logic                   load_taken;
  logic                   table_request;
  logic                   table_layer;
  logic [7:0]             table_address;
  logic [15:0]            table_data;
  logic                   table_acknowledge;
  logic                   status_request;
  logic                   status_acknowledge;
  logic [15:0]            snapshot_overrun_count;
  logic [15:0]            snapshot_frame_count;

`include "ring_host.svh"

  mvr_core_control #(
    .NUM_LANES(LANES)
  ) u_control (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .line_request(line_request),
    .line_first(line_first),
    .line_repeat(line_repeat),
    .video_idle(1'b0),
    .frame_starting(1'b0),
    .buffer_in_use(buffer_in_use),
    .pass_request(pass_request),
    .pass_reading(1'b0),
    .reader_busy(1'b0),
    .table_write_foreground(table_write_foreground),
    .table_write_background(table_write_background),
    .table_write_address(table_write_address),
    .table_write_data(table_write_data),
    .lane_done({LANES{1'b1}}),
    .frame_first(frame_first),
    .lane_enable(lane_enable),
    .lane_offset(lane_offset),
    .lane_shift(lane_shift),
    .lane_border(lane_border),
    .lane_blank(lane_blank),
    .settings_blank(settings_blank),
    .settings_global_enable(settings_global_enable),
    .settings_border(settings_border),
    .settings_frame_lines(settings_frame_lines),
    .settings_offset(settings_offset),
    .settings_shift(settings_shift),
    .settings_enable(settings_enable),
    .settings_made(settings_made),
    .commit_pending(commit_pending),
    .load_acknowledge(load_acknowledge),
    .load_request(load_request),
    .load_taken(load_taken),
    .table_request(table_request),
    .table_layer(table_layer),
    .table_address(table_address),
    .table_data(table_data),
    .table_acknowledge(table_acknowledge),
    .status_request(status_request),
    .status_acknowledge(status_acknowledge),
    .snapshot_overrun_count(snapshot_overrun_count),
    .snapshot_frame_count(snapshot_frame_count)
  );

  mvr_ring_node #(
    .NUM_LANES(LANES),
    .RING_BASE(RING_BASE)
  ) u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .scan_en(1'b0),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .video_idle(1'b0),
    .settings_blank(settings_blank),
    .settings_global_enable(settings_global_enable),
    .settings_border(settings_border),
    .settings_frame_lines(settings_frame_lines),
    .settings_offset(settings_offset),
    .settings_shift(settings_shift),
    .settings_enable(settings_enable),
    .settings_made(settings_made),
    .commit_pending(commit_pending),
    .load_request(load_request),
    .load_taken(load_taken),
    .load_acknowledge(load_acknowledge),
    .table_request(table_request),
    .table_layer(table_layer),
    .table_address(table_address),
    .table_data(table_data),
    .table_acknowledge(table_acknowledge),
    .status_request(status_request),
    .status_acknowledge(status_acknowledge),
    .snapshot_overrun_count(snapshot_overrun_count),
    .snapshot_frame_count(snapshot_frame_count)
  );

  // Line hand-off. Every line carries line_first, and the settings make one-line frames, so every line handed
  // over while the core has its settings is rendered.
`include "line_host.svh"

  // Background line traffic
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_PLAIN = 1;
  localparam int TRAFFIC_REPEATED = 2;

  int traffic = TRAFFIC_OFF;
  bit traffic_idle = 1'b1;

  initial
    forever begin
      if (traffic == TRAFFIC_OFF) begin
        traffic_idle = 1'b1;
        @(negedge core_clk);
      end else begin
        traffic_idle = 1'b0;
        hand_off(1'b1, traffic == TRAFFIC_REPEATED);
      end
    end

  // Traffic switch, done after a line of the new kind
  task automatic set_traffic(int kind);
    traffic = kind;
    if (kind == TRAFFIC_OFF) begin
      while (!traffic_idle)
        @(negedge core_clk);
    end else begin
      @(negedge buffer_in_use);
      @(negedge buffer_in_use);
    end
  endtask


  // A commit that meets a load is refused, and the host retries it.
  task automatic commit_settings(string what);
    logic passed;
    logic acknowledged;
    logic [15:0] result;
    int sampled_edge;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_beat(1'b1, COMMIT, 16'h0001, passed, acknowledged, result, sampled_edge);
      if (passed === 1'b1 && acknowledged === 1'b1)
        return;
    end
    fail({what, ": COMMIT refused 40 times"});
  endtask

  task automatic wait_commit_taken(string what);
    logic [15:0] data;
    int sampled_edge;
    for (int read = 0; read < 100; read++) begin
      ring_read(COMMIT, data, sampled_edge);
      if (data[1:0] === 2'b10)
        return;
    end
    fail({what, ": the commit was not taken by the core"});
  endtask

  task automatic saturate(string what);
    set_traffic(TRAFFIC_OFF);
    for (int line = 0; line < SATURATION; line++)
      hand_off(1'b1, 1'b1);
    wait_overrun_count(16'hFFFF, COPY_READS, what);
  endtask

  // Core reset with a copy in flight
  // The reset falls 2 ns after the core's acknowledge of FFFF has risen, or that long after the given number of
  // ring edges since. The read at the first ring edge after the release may show the old copy or the new zero.
  int release_edge;

  task automatic core_reset_in_flight(int trial, int ring_edges, realtime length);
    string what;
    logic [15:0] data;
    int sampled_edge;
    what = $sformatf("core reset %0d at FFFF", trial);
    set_traffic(TRAFFIC_PLAIN);
    ring_write(STATUS, 16'h0001);
    expect_seen_within(COPY_READS, {what, ", clear before it"});
    release_edge = -1;
    fork
      begin
        @(posedge status_acknowledge);
        repeat (ring_edges) @(posedge ring_clk);
        #2;
        core_rst_n = 1'b0;
        #(length);
        core_rst_n = 1'b1;
        release_edge = ring_edge;
      end
      begin
        @(negedge core_rst_n);
        do begin
          ring_read(OVERRUN_COUNT, data, sampled_edge);
          if (data !== 16'hFFFF && data !== 16'h0000)
            fail($sformatf("%s: OVERRUN_COUNT reads %04h at ring edge %0d, expected FFFF or 0000", what, data,
                           sampled_edge));
        end while (release_edge < 0 || sampled_edge <= release_edge);
        $display("%s: OVERRUN_COUNT %04h at the first ring edge after the release", what, data);
        expect_read(STATUS, STATUS_MASK, 16'h0001, {what, ", second edge after it"});
      end
    join
    wait_overrun_count(16'h0000, 16, what);
    for (int read = 0; read < 24; read++)
      expect_read(OVERRUN_COUNT, 16'hFFFF, 16'h0000, {what, ", plain lines after it"});
    ring_write(STATUS, 16'h0001);
    expect_quiet(STEADY_READS, {what, ", plain lines after it"});
  endtask

  // Ring reset during a load
  // We assert the ring reset one ring edge after the core has sampled a commit, while the node still holds its
  // acknowledge. The core's load is over, so a commit at the third edge after the release must be served.
  localparam logic [9:0] BORDER_RED = 10'h203;

  task automatic ring_reset_in_load();
    string what;
    logic passed;
    logic acknowledged;
    logic [15:0] result;
    logic [15:0] frames;
    int sampled_edge;
    what = "ring reset during a load";
    set_traffic(TRAFFIC_OFF);
    ring_write(BORDER_RED, 16'h00A5);
    commit_settings(what);
    @(posedge load_acknowledge);
    @(negedge load_request);
    @(posedge ring_clk);
    #(RING_PERIOD * 0.3);
    if (load_acknowledge !== 1'b1 || load_taken !== 1'b1)
      fail($sformatf("%s: acknowledge %b and taken %b at the reset, expected both 1", what, load_acknowledge,
                     load_taken));
    ring_rst_n = 1'b0;

    repeat (2) @(posedge ring_clk);
    #1;
    if (load_acknowledge !== 1'b0)
      fail($sformatf("%s: load acknowledge reads %b in the ring reset", what, load_acknowledge));
    if (lane_border !== 24'hA50000)
      fail($sformatf("%s: core border %06h after the load, expected a50000", what, lane_border));
    @(posedge ring_clk);
    #(RING_PERIOD * 0.3);
    ring_rst_n = 1'b1;

    expect_not_passed(COMMIT, {what, ", first edge"});
    expect_not_passed(COMMIT, {what, ", second edge"});
    ring_beat(1'b1, COMMIT, 16'h0001, passed, acknowledged, result, sampled_edge);
    if (passed !== 1'b1 || acknowledged !== 1'b1)
      fail($sformatf("%s: COMMIT at the third edge after the release not served (ring_out_valid %b, acknowledge %b)",
                     what, passed, acknowledged));
    expect_read(COMMIT, 16'h0003, 16'h0003, {what, ", commit at the third edge"});
    wait_commit_taken({what, ", commit at the third edge"});
    if (lane_border !== 24'h000000)
      fail($sformatf("%s: core border %06h after the commit of the defaults, expected 000000", what, lane_border));

    ring_write(CONTROL, 16'h0001);
    ring_write(FRAME_LINES, 16'h0001);
    commit_settings({what, ", settings again"});
    wait_commit_taken({what, ", settings again"});
    ring_read(FRAME_COUNT, frames, sampled_edge);
    hand_off(1'b1, 1'b0);
    for (int read = 0; read < COPY_READS; read++) begin
      ring_read(FRAME_COUNT, result, sampled_edge);
      if (result === frames + 16'd1)
        return;
    end
    fail($sformatf("%s: FRAME_COUNT reads %04h after one line, expected %04h", what, result, frames + 16'd1));
  endtask

  // Run

  initial begin
    logic [15:0] data;
    int sampled_edge;
    int mark;
    bit reference_read;

    // Resets, settings and IDENT
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    core_rst_n = 1'b1;
    #(RING_PERIOD * 0.3);
    ring_rst_n = 1'b1;
    expect_not_passed(IDENT, "first edge after the ring reset");
    expect_not_passed(IDENT, "second edge after the ring reset");
    expect_read(IDENT, 16'hFFFF, IDENT_VALUE, "third edge after the ring reset");
    ring_write(CONTROL, 16'h0001);
    ring_write(FRAME_LINES, 16'h0001);
    commit_settings("first commit");
    wait_commit_taken("first commit");

    // Below saturation
    hand_off(1'b1, 1'b0);
    hand_off(1'b1, 1'b0);
    expect_quiet(STEADY_READS, "two lines, none repeated");
    hand_off(1'b1, 1'b1);
    wait_overrun_count(16'h0001, COPY_READS, "first repeated line");
    expect_seen_within(3, "first repeated line");
    ring_write(STATUS, 16'h0001);

    for (int line = 1; line < SATURATION - 1; line++)
      hand_off(1'b1, 1'b1);
    wait_overrun_count(16'hFFFE, COPY_READS, "one repeated line below saturation");
    expect_seen_within(3, "one repeated line below saturation");
    ring_write(STATUS, 16'h0001);
    expect_quiet(STEADY_READS, "count steady at FFFE");

    // Saturation under traffic
    hand_off(1'b1, 1'b1);
    wait_overrun_count(16'hFFFF, COPY_READS, "saturation");
    expect_seen_within(3, "saturation");
    set_traffic(TRAFFIC_PLAIN);
    ring_write(STATUS, 16'h0001);
    expect_seen_within(COPY_READS, "clear at FFFF with plain lines flowing");
    set_traffic(TRAFFIC_REPEATED);
    ring_write(STATUS, 16'h0001);
    expect_seen_within(COPY_READS, "clear at FFFF with repeated lines flowing");
    expect_read(OVERRUN_COUNT, 16'hFFFF, 16'hFFFF, "repeated lines after saturation");

    // Ring reset at saturation
    // Reads up to the edge that takes the second copy after the reset must show "overrun seen" clear, and reads
    // from the third edge after that edge must show it set.
    pulse_ring_reset(3);
    mark = copies;
    release_edge = ring_edge;
    expect_not_passed(OVERRUN_COUNT, "ring reset at FFFF, first edge");
    expect_not_passed(OVERRUN_COUNT, "ring reset at FFFF, second edge");
    expect_read(OVERRUN_COUNT, 16'hFFFF, 16'h0000, "ring reset at FFFF, third edge");
    expect_read(STATUS, STATUS_MASK, 16'h0000, "ring reset at FFFF, fourth edge");
    reference_read = 1'b0;
    for (int read = 0; read < 80; read++) begin
      if (copies > mark && !reference_read) begin
        $display("ring reset at FFFF: reference copy at ring edge %0d after the release", copy_edge - release_edge);
        expect_read(OVERRUN_COUNT, 16'hFFFF, 16'hFFFF, "reference copy after a ring reset at FFFF");
        reference_read = 1'b1;
      end
      ring_read(STATUS, data, sampled_edge);
      if (copies - mark < 2 || sampled_edge <= copy_edge) begin
        if (data[0] !== 1'b0) begin
          fail($sformatf("ring reset at FFFF: overrun seen reads %b at ring edge %0d, after %0d copies", data[0],
                         sampled_edge, copies - mark));
          break;
        end
      end else if (sampled_edge >= copy_edge + 3) begin
        if (data[0] !== 1'b1)
          fail($sformatf("ring reset at FFFF: overrun seen reads %b %0d edges after the second copy", data[0],
                         sampled_edge - copy_edge));
        $display("ring reset at FFFF: second copy at ring edge %0d after the release, overrun seen read at %0d",
                 copy_edge - release_edge, sampled_edge - release_edge);
        break;
      end
      if (read == 79)
        fail($sformatf("ring reset at FFFF: %0d copies in 80 ring cycles", copies - mark));
    end
    expect_read(OVERRUN_COUNT, 16'hFFFF, 16'hFFFF, "repeated lines after the ring reset");

    // The ring reset marked the committed copy as not made, so the settings are committed again for the core's
    // load after its reset.
    ring_write(CONTROL, 16'h0001);
    ring_write(FRAME_LINES, 16'h0001);
    commit_settings("commit after the ring reset");
    wait_commit_taken("commit after the ring reset");

    // Core resets with a copy in flight
    core_reset_in_flight(1, 0, 30.0);
    saturate("second saturation");
    core_reset_in_flight(2, 1, 30.0);
    saturate("third saturation");
    core_reset_in_flight(3, 2, 6 * RING_PERIOD);

    // Counting after the core reset
    set_traffic(TRAFFIC_OFF);
    repeat (5) hand_off(1'b1, 1'b1);
    wait_overrun_count(16'h0005, COPY_READS, "five repeated lines after the core reset");
    expect_seen_within(3, "five repeated lines after the core reset");

    // Ring reset during a load
    ring_reset_in_load();

    expect_read(IDENT, 16'hFFFF, IDENT_VALUE, "end of the run");
    finish_run();
  end

  // Limit of the whole run
  initial begin
    #50ms;
    fail("run not finished within 50 ms of simulated time");
    finish_run();
  end

endmodule
