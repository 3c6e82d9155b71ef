// Unit bench of the line reader and two lanes behind it, with core reset pulses of zero to three clock edges during
// a pass
`timescale 1ns/1ps

module line_reader_tb;

  localparam string BENCH = "line_reader";
  localparam int LANES = 2;
  localparam int PIXELS = 960;
  localparam real VIDEO_PERIOD = 13.468;
  localparam real RESET_DELAY = 3.0;
  localparam int PASS_LIMIT = 4000;

`include "unit_checks.svh"

  logic vid_clk = 1'b0;

  always #(VIDEO_PERIOD / 2) vid_clk = ~vid_clk;

  // Core reset through the domain's synchronizer, as in the top

  logic core_rst_n = 1'b1;
  logic core_reset_n;

  mvr_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(1'b0),
    .sync_rst_n(core_reset_n)
  );

  // Device under test

  logic             write_even = 1'b0;
  logic             write_odd = 1'b0;
  logic [8:0]       write_address = 9'd0;
  logic [31:0]      write_foreground = 32'd0;
  logic [31:0]      write_background = 32'd0;
  logic             table_write_foreground = 1'b0;
  logic             table_write_background = 1'b0;
  logic [7:0]       table_write_address = 8'd0;
  logic [15:0]      table_write_data = 16'd0;
  logic             pass_request = 1'b0;
  logic [LANES-1:0] lane_room;
  logic             pass_reading;
  logic             reader_busy;
  logic             pass_start;
  logic             stream_valid;
  logic [79:0]      stream_forward;
  logic [79:0]      stream_backward;

  mvr_line_reader #(
    .NUM_LANES(LANES)
  ) dut (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(1'b0),
    .vid_clk(vid_clk),
    .write_even(write_even),
    .write_odd(write_odd),
    .write_address(write_address),
    .write_foreground(write_foreground),
    .write_background(write_background),
    .table_write_foreground(table_write_foreground),
    .table_write_background(table_write_background),
    .table_write_address(table_write_address),
    .table_write_data(table_write_data),
    .pass_request(pass_request),
    .lane_room(lane_room),
    .lane_enable('1),
    .pass_reading(pass_reading),
    .reader_busy(reader_busy),
    .pass_start(pass_start),
    .stream_valid(stream_valid),
    .stream_forward(stream_forward),
    .stream_backward(stream_backward)
  );

  // Lanes, one of each scan direction

  logic [LANES-1:0] lane_done;
  logic [LANES-1:0] view_valid;
  logic [LANES-1:0] view_eol;
  logic             view_ready = 1'b1;
  logic [7:0]       lane_offset [LANES] = '{8'sd90, -8'sd70};
  logic [7:0]       lane_shift [LANES] = '{8'sd20, -8'sd33};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mvr_lane u_lane (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(1'b0),
      .stream_valid(stream_valid),
      .stream_forward(stream_forward),
      .stream_backward(stream_backward),
      .pass_start(pass_start),
      .frame_first(1'b1),
      .enable(1'b1),
      .offset(lane_offset[lane]),
      .shift(lane_shift[lane]),
      .border(24'h406080),
      .room(lane_room[lane]),
      .done(lane_done[lane]),
      .view_valid(view_valid[lane]),
      .view_sof(),
      .view_eol(view_eol[lane]),
      .view_reverse(),
      .view_data(),
      .view_ready(view_ready)
    );
  end

  // Model

  logic [15:0] foreground_table [256];
  logic [15:0] background_table [256];
  int line_seed = 0;

  function automatic logic [31:0] foreground_pixel(int x, int seed);
    return {8'(x * 13 + seed), 24'(x * 40503 + seed * 7919)};
  endfunction

  function automatic logic [31:0] background_pixel(int x, int seed);
    return {8'(x * 29 + 3 * seed + 1), 24'((x * 65521) ^ (seed * 12345))};
  endfunction

  function automatic logic [79:0] stream_word(int x, int seed);
    logic [31:0] foreground;
    logic [31:0] background;
    foreground = foreground_pixel(x, seed);
    background = background_pixel(x, seed);
    return {foreground_table[foreground[31:24]], foreground[23:0], background_table[background[31:24]],
            background[23:0]};
  endfunction

  // Line buffer and tables

  task automatic write_line(int seed);
    for (int x = 0; x < PIXELS; x++) begin
      @(negedge vid_clk);
      write_even = (x % 2) == 0;
      write_odd = (x % 2) == 1;
      write_address = 9'(x / 2);
      write_foreground = foreground_pixel(x, seed);
      write_background = background_pixel(x, seed);
    end
    @(negedge vid_clk);
    write_even = 1'b0;
    write_odd = 1'b0;
    line_seed = seed;
  endtask

  task automatic write_tables();
    for (int depth = 0; depth < 256; depth++) begin
      foreground_table[depth] = {depth % 3 == 0, 15'(depth * 37 + 5)};
      background_table[depth] = {depth % 5 == 0, 15'(depth * 91 + 3)};
      @(negedge core_clk);
      table_write_foreground = 1'b1;
      table_write_address = 8'(depth);
      table_write_data = foreground_table[depth];
      @(negedge core_clk);
      table_write_foreground = 1'b0;
      table_write_background = 1'b1;
      table_write_data = background_table[depth];
    end
    @(negedge core_clk);
    table_write_background = 1'b0;
  endtask

  // Stream monitor
  // Every word of a pass is checked against the stored line, and every lane must send 960 pixels for it. A pass
  // that a reset abandons must stream and send nothing more until the next pass starts.

  int  streamed = 0;
  int  sent [LANES] = '{default: 0};
  int  passes_started = 0;
  bit  abandoned = 1'b0;
  bit  stalls = 1'b0;

  always @(negedge core_clk) begin
    if (pass_start === 1'b1) begin
      if (!abandoned && streamed != 0 && streamed != PIXELS)
        fail($sformatf("pass started after %0d words of the one before", streamed));
      streamed = 0;
      sent = '{default: 0};
      abandoned = 1'b0;
      passes_started++;
    end
    if (stream_valid === 1'b1) begin
      if (abandoned)
        fail($sformatf("word %0d streamed after the reset that abandoned its pass", streamed));
      else if (streamed >= PIXELS)
        fail("more than 960 words in one pass");
      else begin
        if (stream_forward !== stream_word(streamed, line_seed))
          fail($sformatf("seed %0d, forward word %0d: %h, expected %h", line_seed, streamed, stream_forward,
                         stream_word(streamed, line_seed)));
        if (stream_backward !== stream_word(PIXELS - 1 - streamed, line_seed))
          fail($sformatf("seed %0d, backward word %0d: %h, expected %h", line_seed, streamed, stream_backward,
                         stream_word(PIXELS - 1 - streamed, line_seed)));
      end
      streamed++;
    end else if (stream_valid !== 1'b0) begin
      fail("stream_valid unknown");
    end
  end

  always @(posedge core_clk)
    for (int lane = 0; lane < LANES; lane++)
      if (view_valid[lane] === 1'b1 && view_ready) begin
        if (abandoned)
          fail($sformatf("lane %0d sent a pixel after the reset that abandoned its pass", lane));
        sent[lane]++;
        if (view_eol[lane] !== (sent[lane] == PIXELS))
          fail($sformatf("lane %0d: view_eol %b on pixel %0d", lane, view_eol[lane], sent[lane]));
      end else if (view_valid[lane] !== 1'b0 && view_valid[lane] !== 1'b1) begin
        fail($sformatf("lane %0d: view_valid unknown", lane));
      end

  // The panel's ready, random while a step asks for stalls

  always @(negedge core_clk)
    view_ready = !stalls || $urandom_range(3) != 0;

  // Pass control
  // These start at a falling core clock edge.

  task automatic request_pass();
    pass_request = 1'b1;
    @(negedge core_clk);
    pass_request = 1'b0;
  endtask

  task automatic wait_pass_end(string what);
    int cycles;
    cycles = 0;
    while (!(streamed == PIXELS && reader_busy === 1'b0 && lane_done === '1) && cycles < PASS_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cycles >= PASS_LIMIT)
      fail($sformatf("%s: pass not finished, %0d words", what, streamed));
    for (int lane = 0; lane < LANES; lane++)
      if (sent[lane] != PIXELS)
        fail($sformatf("%s: lane %0d sent %0d pixels", what, lane, sent[lane]));
  endtask

  task automatic run_pass(string what, bit with_stalls);
    int started;
    started = passes_started;
    stalls = with_stalls;
    request_pass();
    wait_pass_end(what);
    stalls = 1'b0;
    if (passes_started != started + 1)
      fail($sformatf("%s: %0d pass starts, expected 1", what, passes_started - started));
  endtask

  task automatic full_pass(string what, int seed, bit with_stalls);
    write_line(seed);
    @(negedge core_clk);
    run_pass(what, with_stalls);
  endtask

  // Core reset during a pass
  // The pulse falls 3 ns after a rising edge and rises 3 ns after the edge EDGES later, so it spans EDGES rising
  // edges (none for 0). The stored line is then read again by a pass requested in the first cycle after the domain
  // reset ends, since the line buffers and tables keep their contents.
  task automatic reset_during_pass(int edges, int delay, bit with_stalls, int seed);
    string what;
    int cycles;
    what = $sformatf("%0d-edge reset pulse %0d cycles into a pass%s", edges, delay, with_stalls ? ", stalls" : "");
    $display("step: %s", what);
    write_line(seed);
    @(negedge core_clk);
    stalls = with_stalls;
    request_pass();
    repeat (delay) @(negedge core_clk);
    if (streamed == 0 || (streamed >= PIXELS && lane_done === '1))
      fail($sformatf("%s: %0d words streamed at the reset, expected a pass in flight", what, streamed));
    @(posedge core_clk);
    #(RESET_DELAY);
    core_rst_n = 1'b0;
    abandoned = 1'b1;
    repeat (edges) @(posedge core_clk);
    #(RESET_DELAY);
    core_rst_n = 1'b1;
    stalls = 1'b0;
    cycles = 0;
    while (core_reset_n !== 1'b1 && cycles < 10) begin
      @(negedge core_clk);
      cycles++;
    end
    if (core_reset_n !== 1'b1)
      fail($sformatf("%s: domain reset not released", what));
    if (reader_busy !== 1'b0 || pass_reading !== 1'b0 || view_valid !== '0)
      fail($sformatf("%s: reader busy or a lane valid after the release", what));
    run_pass({what, ", the pass after it"}, 1'b0);
  endtask

  // Steps

  initial begin
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #(RESET_DELAY);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    write_tables();
    if (stream_valid !== 1'b0 || reader_busy !== 1'b0 || view_valid !== '0)
      fail("reader or lanes not idle after the first reset");

    full_pass("plain pass", 1, 1'b0);
    full_pass("pass with stalls", 2, 1'b1);

    reset_during_pass(1, 10, 1'b0, 10);
    reset_during_pass(1, 300, 1'b0, 20);
    reset_during_pass(1, 700, 1'b1, 30);
    reset_during_pass(0, 10, 1'b0, 40);
    reset_during_pass(0, 300, 1'b1, 50);
    reset_during_pass(0, 700, 1'b0, 60);
    reset_during_pass(2, 300, 1'b0, 70);
    reset_during_pass(3, 500, 1'b1, 80);
    reset_during_pass(1, 1100, 1'b1, 90);
    reset_during_pass(0, 1050, 1'b1, 100);
    reset_during_pass(2, 1000, 1'b0, 110);

    finish_run();
  end

endmodule
