// Unit bench of a lane's output queue
`timescale 1ns/1ps

module lane_queue_tb;

  localparam string BENCH = "lane_queue";

  // Head register and five entries
  localparam int PLACES = 6;
  localparam int DRAIN_LIMIT = 40;

`include "unit_checks.svh"

  // Device under test

  logic        rst_n = 1'b1;
  logic        pixel_valid = 1'b0;
  logic [23:0] pixel_color = '0;
  logic        pixel_sof = 1'b0;
  logic        pixel_eol = 1'b0;
  logic        view_valid;
  logic        view_sof;
  logic        view_eol;
  logic [23:0] view_data;
  logic        view_ready = 1'b0;

  mvr_lane_queue dut (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pixel_valid(pixel_valid),
    .pixel_color(pixel_color),
    .pixel_sof(pixel_sof),
    .pixel_eol(pixel_eol),
    .view_valid(view_valid),
    .view_sof(view_sof),
    .view_eol(view_eol),
    .view_data(view_data),
    .view_ready(view_ready)
  );

  // Pixels sent and not yet taken, oldest first
  logic [25:0] pending [$];
  int sent = 0;
  int taken = 0;
  string phase = "after reset";

  // Output side, at every edge
  // A pixel is taken at an edge with view_valid and view_ready high; while view_valid is high and view_ready low
  // the outputs must hold to the next edge.
  logic        held = 1'b0;
  logic [25:0] held_word;
  logic [25:0] expected;

  always @(posedge core_clk) begin
    if (rst_n) begin
      if (held && (view_valid !== 1'b1 || {view_sof, view_eol, view_data} !== held_word))
        fail($sformatf("%s: pixel %0d: outputs moved while view_ready was low: valid %b, %06h sof %b eol %b, held %06h",
                       phase, taken, view_valid, view_data, view_sof, view_eol, held_word[23:0]));
      if (view_valid === 1'b1 && view_ready) begin
        if (pending.size() == 0) begin
          fail($sformatf("%s: pixel %0d: view_valid with no pixel sent", phase, taken));
        end else begin
          expected = pending.pop_front();
          if ({view_sof, view_eol, view_data} !== expected)
            fail($sformatf("%s: pixel %0d: data %06h sof %b eol %b, expected %06h sof %b eol %b", phase, taken, view_data,
                           view_sof, view_eol, expected[23:0], expected[25], expected[24]));
        end
        taken++;
      end else if (view_valid !== 1'b0 && view_valid !== 1'b1) begin
        fail($sformatf("%s: pixel %0d: view_valid reads %b", phase, taken, view_valid));
      end
      held = view_valid === 1'b1 && !view_ready;
      held_word = {view_sof, view_eol, view_data};
    end else begin
      held = 1'b0;
    end
  end

  // Input side
  // A pixel is offered only while the queue has a place for it, as the compositor does.
  task automatic offer(logic sof, logic eol);
    logic [23:0] color;
    color = 24'($urandom);
    pixel_valid = 1'b1;
    pixel_color = color;
    pixel_sof = sof;
    pixel_eol = eol;
    pending.push_back({sof, eol, color});
    sent++;
  endtask

  function automatic bit has_place();
    return sent - taken < PLACES;
  endfunction

  // One cycle of the source: a pixel with this chance in percent where there is a place, then view_ready
  task automatic cycle(int send_percent, int ready_percent);
    @(negedge core_clk);
    pixel_valid = 1'b0;
    if (has_place() && $urandom_range(1, 100) <= send_percent)
      offer($urandom_range(0, 15) == 0, $urandom_range(0, 15) == 0);
    view_ready = $urandom_range(1, 100) <= ready_percent;
  endtask

  task automatic drain(string what);
    int cycles;
    @(negedge core_clk);
    pixel_valid = 1'b0;
    view_ready = 1'b1;
    cycles = 0;
    while (taken != sent || view_valid !== 1'b0) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > DRAIN_LIMIT) begin
        fail($sformatf("%s: %0d of %0d pixels left, view_valid %b", what, taken, sent, view_valid));
        return;
      end
    end
  endtask

  // Run

  initial begin
    int first;
    int start;

    // Reset
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    @(negedge core_clk);
    if (view_valid !== 1'b0)
      fail($sformatf("after reset: view_valid reads %b", view_valid));

    // One pixel a cycle with view_ready high: each leaves in the cycle after it is sent.
    phase = "line at full rate";
    view_ready = 1'b1;
    for (int pixel = 0; pixel < 960; pixel++) begin
      @(negedge core_clk);
      offer(pixel == 0, pixel == 959);
      @(posedge core_clk);
      #0.01;
      if (view_valid !== 1'b1)
        fail($sformatf("line at full rate: pixel %0d not at the head in the cycle after it was sent", pixel));
    end
    drain("line at full rate");

    // Full queue held by view_ready low, then let go one pixel at a time
    phase = "full queue let go one pixel at a time";
    @(negedge core_clk);
    view_ready = 1'b0;
    for (int pixel = 0; pixel < PLACES; pixel++) begin
      offer(pixel == 0, 1'b0);
      @(negedge core_clk);
    end
    pixel_valid = 1'b0;
    repeat (20) @(negedge core_clk);
    for (int pixel = 0; pixel < 3 * PLACES; pixel++) begin
      view_ready = 1'b1;
      if (has_place())
        offer(1'b0, pixel == 3 * PLACES - 1);
      @(negedge core_clk);
      pixel_valid = 1'b0;
      view_ready = 1'b0;
      repeat (pixel % 3) @(negedge core_clk);
    end
    drain("full queue let go one pixel at a time");

    // A burst into the full queue with view_ready high: it keeps passing one pixel a cycle.
    phase = "burst behind a full queue";
    @(negedge core_clk);
    view_ready = 1'b0;
    for (int pixel = 0; pixel < PLACES - 1; pixel++) begin
      offer(1'b0, 1'b0);
      @(negedge core_clk);
    end
    pixel_valid = 1'b0;
    view_ready = 1'b1;
    first = taken;
    start = 0;
    for (int pixel = 0; pixel < 100; pixel++) begin
      if (has_place())
        offer(1'b0, 1'b0);
      else
        pixel_valid = 1'b0;
      @(negedge core_clk);
      start++;
    end
    pixel_valid = 1'b0;
    if (taken - first != start)
      fail($sformatf("burst behind a full queue: %0d pixels taken in %0d cycles with view_ready high",
                     taken - first, start));
    drain("burst behind a full queue");

    // Random traffic at several loads
    phase = "random traffic, view_ready half the time";
    for (int round = 0; round < 4000; round++)
      cycle(70, 50);
    drain(phase);
    phase = "random traffic, view_ready mostly high";
    for (int round = 0; round < 4000; round++)
      cycle(95, 90);
    drain(phase);
    phase = "random traffic, view_ready mostly low";
    for (int round = 0; round < 4000; round++)
      cycle(40, 15);
    drain(phase);

    // A reset with pixels waiting empties the queue.
    phase = "reset with pixels waiting";
    @(negedge core_clk);
    view_ready = 1'b0;
    for (int pixel = 0; pixel < 4; pixel++) begin
      offer(1'b0, 1'b0);
      @(negedge core_clk);
    end
    pixel_valid = 1'b0;
    #(CORE_PERIOD * 0.2);
    rst_n = 1'b0;
    pending.delete();
    taken = sent;
    #(CORE_PERIOD * 0.1);
    if (view_valid !== 1'b0)
      fail($sformatf("in reset: view_valid reads %b", view_valid));
    @(negedge core_clk);
    rst_n = 1'b1;
    view_ready = 1'b1;
    repeat (3) @(negedge core_clk);
    if (view_valid !== 1'b0)
      fail($sformatf("after a reset with pixels waiting: view_valid reads %b", view_valid));
    phase = "random traffic after the second reset";
    for (int round = 0; round < 1000; round++)
      cycle(70, 50);
    drain(phase);

    if (sent == 0 || taken != sent)
      fail($sformatf("%0d pixels sent and %0d taken", sent, taken));
    $display("%s: %0d pixels passed", BENCH, taken);
    finish_run();
  end

  // Limit of the whole run
  initial begin
    #5ms;
    fail("run not finished within 5 ms of simulated time");
    finish_run();
  end

endmodule
