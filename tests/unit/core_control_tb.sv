// Unit bench of the core control's overrun and frame counts
`timescale 1ns/1ps

module core_control_tb;

  localparam string BENCH = "core_control";
  localparam int LANES = 4;
  localparam int HAND_OFF_LIMIT = 400;
  localparam int HANDSHAKE_LIMIT = 40;
  localparam int SATURATION = 65535;

`include "unit_checks.svh"

  // Reset

  logic core_rst_n = 1'b1;
  logic core_reset_n;

  mvr_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(1'b0),
    .sync_rst_n(core_reset_n)
  );

  // Device under test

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
  logic                   load_request;
  logic                   load_taken;
  logic                   load_acknowledge;
  logic                   table_acknowledge;
  logic                   status_request = 1'b0;
  logic                   status_acknowledge;
  logic [15:0]            snapshot_overrun_count;
  logic [15:0]            snapshot_frame_count;

  mvr_core_control #(
    .NUM_LANES(LANES)
  ) dut (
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
    .settings_blank(1'b0),
    .settings_global_enable(1'b1),
    .settings_border(24'h203040),
    .settings_frame_lines(10'd1),
    .settings_offset({8'h10, 8'hF0, 8'h20, 8'hE0}),
    .settings_shift('0),
    .settings_enable({LANES{1'b1}}),
    .settings_made(1'b1),
    .commit_pending(1'b0),
    .load_acknowledge(load_acknowledge),
    .load_request(load_request),
    .load_taken(load_taken),
    .table_request(1'b0),
    .table_layer(1'b0),
    .table_address(8'd0),
    .table_data(16'd0),
    .table_acknowledge(table_acknowledge),
    .status_request(status_request),
    .status_acknowledge(status_acknowledge),
    .snapshot_overrun_count(snapshot_overrun_count),
    .snapshot_frame_count(snapshot_frame_count)
  );

  // Ring side
  // The settings make one-line frames, so that every line with line_first is a frame of its own.
  logic [1:0] load_seen = 2'b00;
  logic [1:0] status_seen = 2'b00;

  always @(posedge ring_clk) begin
    load_seen <= {load_seen[0], load_request};
    status_seen <= {status_seen[0], status_acknowledge};
  end

  assign load_acknowledge = load_seen[1];

  task automatic wait_settings_loaded(string what);
    int cycles;
    cycles = 0;
    while (!(lane_enable === {LANES{1'b1}} && load_request === 1'b0 && load_taken === 1'b1)) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 40 * HANDSHAKE_LIMIT) begin
        fail({what, ": the committed settings were not loaded"});
        return;
      end
    end
  endtask

  // Counter snapshot through the status handshake
  task automatic read_counters(output logic [15:0] overruns, output logic [15:0] frames);
    int cycles;
    @(negedge ring_clk);
    status_request = 1'b1;
    cycles = 0;
    while (status_seen[1] !== 1'b1) begin
      @(negedge ring_clk);
      cycles++;
      if (cycles > HANDSHAKE_LIMIT) begin
        fail("status request not acknowledged");
        status_request = 1'b0;
        overruns = 'x;
        frames = 'x;
        return;
      end
    end
    overruns = snapshot_overrun_count;
    frames = snapshot_frame_count;
    status_request = 1'b0;
    cycles = 0;
    while (status_seen[1] !== 1'b0) begin
      @(negedge ring_clk);
      cycles++;
      if (cycles > HANDSHAKE_LIMIT) begin
        fail("status acknowledge held after the request fell");
        return;
      end
    end
  endtask

  task automatic expect_counters(int overruns, int frames, string what);
    logic [15:0] overrun_count;
    logic [15:0] frame_count;
    read_counters(overrun_count, frame_count);
    if (overrun_count !== 16'(overruns))
      fail($sformatf("%s: OVERRUN_COUNT %04h, expected %04h", what, overrun_count, 16'(overruns)));
    if (frame_count !== 16'(frames))
      fail($sformatf("%s: FRAME_COUNT %04h, expected %04h", what, frame_count, 16'(frames)));
  endtask

`include "line_host.svh"

  task automatic pulse_core_reset(int cycles);
    @(posedge core_clk);
    #(CORE_PERIOD * 0.3);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(CORE_PERIOD * 0.4);
    core_rst_n = 1'b1;
  endtask

  // Run

  initial begin
    int frames;

    // Reset and settings
    #1;
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #(CORE_PERIOD * 0.4);
    core_rst_n = 1'b1;
    wait_settings_loaded("first load");
    expect_counters(0, 0, "after the first core reset");

    // Counting below saturation
    hand_off(1'b1, 1'b0);
    hand_off(1'b1, 1'b0);
    expect_counters(0, 2, "after two lines");
    hand_off(1'b1, 1'b1);
    expect_counters(1, 3, "after one repeated line");
    hand_off(1'b0, 1'b1);
    expect_counters(1, 3, "after a repeated line that found no frame open");

    // Up to one below saturation
    for (int line = 1; line < SATURATION - 1; line++)
      hand_off(1'b1, 1'b1);
    frames = 3 + SATURATION - 2;
    expect_counters(SATURATION - 1, frames, "one repeated line below saturation");

    hand_off(1'b1, 1'b1);
    frames++;
    expect_counters(SATURATION, frames, "at saturation");

    // Hold across further lines
    for (int round = 1; round <= 4; round++) begin
      repeat (10) hand_off(1'b1, 1'b1);
      hand_off(1'b1, 1'b0);
      hand_off(1'b0, 1'b1);
      frames += 11;
      expect_counters(SATURATION, frames, $sformatf("round %0d of lines after saturation", round));
    end

    // Release by a core reset
    fork
      hand_off(1'b0, 1'b0);
      begin
        while (line_request !== 1'b1)
          @(posedge core_clk);
        pulse_core_reset(5);
      end
    join
    wait_settings_loaded("load after the core reset");
    expect_counters(0, 0, "after a core reset at saturation");

    // Counting again from zero
    repeat (3) hand_off(1'b1, 1'b1);
    hand_off(1'b1, 1'b0);
    expect_counters(3, 4, "three repeated lines after the core reset");

    finish_run();
  end

  // Limit of the whole run
  initial begin
    #50ms;
    fail("run not finished within 50 ms of simulated time");
    finish_run();
  end

endmodule
