// Unit bench of the ring node's status copies, "overrun seen" and IDENT
`timescale 1ns/1ps

module ring_node_tb;

  localparam string BENCH = "ring_node";
  localparam int LANES = 4;

  // Reads over three copies
  localparam int STEADY_READS = 48;

  // Reads for a change to reach the copy, 16 ring cycles and two for the read
  localparam int COPY_READS = 18;

`include "unit_checks.svh"

  // Reset

  logic ring_rst_n = 1'b1;
  logic ring_reset_n;

  mvr_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(1'b0),
    .sync_rst_n(ring_reset_n)
  );

  // Device under test

  logic                   settings_blank;
  logic                   settings_global_enable;
  logic [23:0]            settings_border;
  logic [9:0]             settings_frame_lines;
  logic [8*LANES-1:0]     settings_offset;
  logic [8*LANES-1:0]     settings_shift;
  logic [LANES-1:0]       settings_enable;
  logic                   settings_made;
  logic                   commit_pending;
  logic                   load_acknowledge;
  logic                   table_request;
  logic                   table_layer;
  logic [7:0]             table_address;
  logic [15:0]            table_data;
  logic                   status_request;
  logic                   status_acknowledge = 1'b0;
  logic [15:0]            snapshot_overrun_count = 16'd0;
  logic [15:0]            snapshot_frame_count = 16'd0;

`include "ring_host.svh"

  mvr_ring_node #(
    .NUM_LANES(LANES),
    .RING_BASE(RING_BASE)
  ) dut (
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
    .load_request(1'b0),
    .load_taken(1'b0),
    .load_acknowledge(load_acknowledge),
    .table_request(table_request),
    .table_layer(table_layer),
    .table_address(table_address),
    .table_data(table_data),
    .table_acknowledge(1'b0),
    .status_request(status_request),
    .status_acknowledge(status_acknowledge),
    .snapshot_overrun_count(snapshot_overrun_count),
    .snapshot_frame_count(snapshot_frame_count)
  );

  // Core side of the status handshake
  // The bench stands for the core's counters. It answers a request seen through a two-stage synchronizer with a
  // snapshot of core_overruns and core_frames. answers_left limits the answers, -1 for any number, so that a test
  // can keep the next copy away while it reads STATUS.
  logic [15:0] core_overruns = 16'd0;
  logic [15:0] core_frames = 16'd0;
  int answers_left = -1;
  logic [1:0] request_seen = 2'b00;

  always @(posedge core_clk) begin
    request_seen <= {request_seen[0], status_request};
    if (request_seen[1] === 1'b1 && !status_acknowledge && answers_left != 0) begin
      snapshot_overrun_count <= core_overruns;
      snapshot_frame_count <= core_frames;
      status_acknowledge <= 1'b1;
      if (answers_left > 0)
        answers_left--;
    end else if (request_seen[1] !== 1'b1 && status_acknowledge) begin
      status_acknowledge <= 1'b0;
    end
  end

  // Stops answering and returns once the node waits, so that no copy lands until answers resume
  task automatic hold_answers(string what);
    int cycles;
    answers_left = 0;
    cycles = 0;
    while (!(status_request === 1'b1 && status_acknowledge === 1'b0)) begin
      @(negedge ring_clk);
      cycles++;
      if (cycles > 40) begin
        fail({what, ": the node made no status request"});
        return;
      end
    end
  endtask


  // The first two edges after a ring reset take no beat, and the third serves one.
  task automatic after_ring_reset(string what);
    expect_not_passed(OVERRUN_COUNT, {what, ", first edge"});
    expect_not_passed(OVERRUN_COUNT, {what, ", second edge"});
    expect_read(OVERRUN_COUNT, 16'hFFFF, 16'h0000, {what, ", third edge"});
    expect_read(STATUS, STATUS_MASK, 16'h0000, {what, ", fourth edge"});
  endtask

  // Run

  initial begin
    int mark;

    // Reset and IDENT
    #1;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #(RING_PERIOD * 0.3);
    ring_rst_n = 1'b1;
    expect_not_passed(IDENT, "first edge after the ring reset");
    expect_not_passed(IDENT, "second edge after the ring reset");
    expect_read(IDENT, 16'hFFFF, IDENT_VALUE, "third edge after the ring reset");
    expect_read(STATUS, STATUS_MASK, 16'h0000, "fourth edge after the ring reset");
    expect_read(OVERRUN_COUNT, 16'hFFFF, 16'h0000, "fifth edge after the ring reset");

    // Change rule below saturation
    expect_quiet(STEADY_READS, "count steady at 0000");
    core_overruns = 16'h0005;
    core_frames = 16'h0007;
    wait_overrun_count(16'h0005, COPY_READS, "change to 0005");
    expect_read(FRAME_COUNT, 16'hFFFF, 16'h0007, "change to 0005");
    expect_seen_within(3, "change to 0005");
    ring_write(STATUS, 16'h0000);
    expect_read(STATUS, 16'h0001, 16'h0001, "STATUS written with bit 0 at 0");
    ring_write(STATUS, 16'h0001);
    expect_quiet(STEADY_READS, "count steady at 0005 after the clear");

    core_frames = 16'hFFFF;
    wait_copies(copies + 2, 40, "frame count at FFFF");
    expect_read(FRAME_COUNT, 16'hFFFF, 16'hFFFF, "frame count at FFFF");
    expect_quiet(STEADY_READS, "frame count at FFFF");

    core_overruns = 16'hFFFE;
    wait_overrun_count(16'hFFFE, COPY_READS, "change to FFFE");
    expect_seen_within(3, "change to FFFE");
    ring_write(STATUS, 16'h0001);
    expect_quiet(STEADY_READS, "count steady at FFFE after the clear");

    core_overruns = 16'h0000;
    wait_overrun_count(16'h0000, COPY_READS, "change to 0000");
    expect_quiet(STEADY_READS, "change to 0000");

    // Saturation term
    core_overruns = 16'hFFFF;
    wait_overrun_count(16'hFFFF, COPY_READS, "change to FFFF");
    expect_seen_within(3, "change to FFFF");
    for (int round = 1; round <= 3; round++) begin
      hold_answers($sformatf("clear %0d at FFFF", round));
      ring_write(STATUS, 16'h0001);
      expect_quiet(6, $sformatf("clear %0d at FFFF with no copy since", round));
      mark = copies;
      answers_left = 1;
      wait_copies(mark + 1, 40, $sformatf("clear %0d at FFFF", round));
      expect_seen_within(3, $sformatf("copy after clear %0d at FFFF", round));
    end
    answers_left = -1;
    ring_write(STATUS, 16'h0001);
    expect_seen_within(COPY_READS, "clear at FFFF with the core answering");

    // Ring reset at saturation
    hold_answers("ring reset at FFFF");
    pulse_ring_reset(3);
    answers_left = 1;
    mark = copies;
    after_ring_reset("ring reset at FFFF");
    wait_copies(mark + 1, 40, "reference copy at FFFF");
    expect_read(OVERRUN_COUNT, 16'hFFFF, 16'hFFFF, "reference copy at FFFF");
    expect_quiet(24, "reference copy at FFFF");
    answers_left = -1;
    wait_copies(mark + 2, 40, "second copy after a ring reset at FFFF");
    expect_seen_within(3, "second copy after a ring reset at FFFF");

    // Ring reset below saturation
    core_overruns = 16'h0042;
    wait_overrun_count(16'h0042, COPY_READS, "change to 0042");
    expect_seen_within(3, "change to 0042");
    pulse_ring_reset(3);
    after_ring_reset("ring reset at 0042");
    expect_quiet(STEADY_READS, "ring reset with the count steady at 0042");
    core_overruns = 16'h0043;
    wait_overrun_count(16'h0043, COPY_READS, "change to 0043 after a ring reset");
    expect_seen_within(3, "change to 0043 after a ring reset");

    expect_read(IDENT, 16'hFFFF, IDENT_VALUE, "end of the run");
    finish_run();
  end

  // Limit of the whole run
  initial begin
    #1ms;
    fail("run not finished within 1 ms of simulated time");
    finish_run();
  end

endmodule
