// Unit bench of a window's valid map
`timescale 1ns/1ps

module valid_map_tb;

  localparam string BENCH = "valid_map";
  localparam int SLOTS = 256;
  localparam int RANDOM_CYCLES = 6000;

`include "unit_checks.svh"

  // Device under test

  logic       rst_n = 1'b1;
  logic       set_enable = 1'b0;
  logic [7:0] set_address = 8'd0;
  logic       clear_enable = 1'b0;
  logic [7:0] clear_address = 8'd0;
  logic [7:0] sample_address = 8'd0;
  logic       sample;
  logic       occupied;

  mvr_lane_valid_map dut (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .set_enable(set_enable),
    .set_address(set_address),
    .clear_enable(clear_enable),
    .clear_address(clear_address),
    .sample_address(sample_address),
    .sample(sample),
    .occupied(occupied)
  );

  // Model

  logic [SLOTS-1:0] expected = '0;

  // One clock edge with a set and a clear, or either alone; the model follows.
  task automatic step(logic do_set, int set_slot, logic do_clear, int clear_slot);
    @(negedge core_clk);
    set_enable = do_set;
    set_address = 8'(set_slot);
    clear_enable = do_clear;
    clear_address = 8'(clear_slot);
    @(posedge core_clk);
    if (do_clear)
      expected[clear_slot] = 1'b0;
    if (do_set)
      expected[set_slot] = 1'b1;
    @(negedge core_clk);
    set_enable = 1'b0;
    clear_enable = 1'b0;
  endtask

  // Every slot read through the sample port, and the occupied flag, between two edges
  task automatic check_all(string what);
    int wrong;
    wrong = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      sample_address = 8'(slot);
      #0.01;
      if (sample !== expected[slot]) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("%s: slot %0d reads %b, expected %b", what, slot, sample, expected[slot]));
      end
    end
    if (wrong > 3)
      fail($sformatf("%s: %0d slots read wrong in all", what, wrong));
    if (occupied !== (|expected))
      fail($sformatf("%s: occupied reads %b with %0d slots set", what, occupied, $countones(expected)));
  endtask

  task automatic check_slot(int slot, string what);
    sample_address = 8'(slot);
    #0.01;
    if (sample !== expected[slot])
      fail($sformatf("%s: slot %0d reads %b, expected %b", what, slot, sample, expected[slot]));
    if (occupied !== (|expected))
      fail($sformatf("%s: occupied reads %b with %0d slots set", what, occupied, $countones(expected)));
  endtask

  // Random traffic: sets and clears on any two different slots, often in one row
  task automatic random_traffic(int cycles, string what);
    int set_slot;
    int clear_slot;
    logic do_set;
    logic do_clear;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      do_set = $urandom_range(0, 2) != 0;
      do_clear = $urandom_range(0, 2) != 0;
      set_slot = $urandom_range(0, SLOTS - 1);
      if ($urandom_range(0, 1))
        clear_slot = (set_slot & 8'hF0) | $urandom_range(0, 15);
      else
        clear_slot = $urandom_range(0, SLOTS - 1);
      if (do_set && do_clear && clear_slot == set_slot)
        clear_slot = set_slot ^ 1;
      step(do_set, set_slot, do_clear, clear_slot);
      check_slot($urandom_range(0, SLOTS - 1), what);
      check_slot(set_slot, what);
      check_slot(clear_slot, what);
      if (cycle % 500 == 499)
        check_all($sformatf("%s, cycle %0d", what, cycle + 1));
    end
  endtask

  // Run

  initial begin
    // Reset
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    check_all("after reset");

    // Each slot alone
    for (int slot = 0; slot < SLOTS; slot++) begin
      step(1'b1, slot, 1'b0, 0);
      check_all($sformatf("slot %0d set alone", slot));
      step(1'b0, 0, 1'b1, slot);
      check_all($sformatf("slot %0d cleared alone", slot));
    end

    // Every slot of one row, then the row emptied while the next fills
    for (int row = 0; row < 16; row++) begin
      for (int column = 0; column < 16; column++)
        step(1'b1, 16 * row + column, 1'b0, 0);
      check_all($sformatf("row %0d filled", row));
      for (int column = 0; column < 16; column++)
        step(1'b1, 16 * ((row + 1) % 16) + column, 1'b1, 16 * row + column);
      check_all($sformatf("row %0d emptied while row %0d filled", row, (row + 1) % 16));
      for (int column = 0; column < 16; column++)
        step(1'b0, 0, 1'b1, 16 * ((row + 1) % 16) + column);
    end
    check_all("after the rows");

    // A set slot set again and an empty slot cleared again, in one edge
    step(1'b1, 8'h35, 1'b0, 0);
    step(1'b1, 8'h35, 1'b1, 8'h36);
    check_all("set again and cleared again");
    step(1'b0, 0, 1'b1, 8'h35);

    // A set and a clear in one row, on neighbouring slots
    step(1'b1, 8'hA4, 1'b0, 0);
    step(1'b1, 8'hA5, 1'b1, 8'hA4);
    check_all("set and clear in one row");
    step(1'b1, 8'hA4, 1'b1, 8'hA5);
    check_all("set and clear in one row, swapped");
    step(1'b0, 0, 1'b1, 8'hA4);
    check_all("row emptied");

    // Random traffic
    random_traffic(RANDOM_CYCLES, "random traffic");
    check_all("after random traffic");

    // A reset empties a map with slots in every row
    for (int row = 0; row < 16; row++)
      step(1'b1, 16 * row + $urandom_range(0, 15), 1'b0, 0);
    check_all("a slot in every row");
    @(negedge core_clk);
    #(CORE_PERIOD * 0.2);
    rst_n = 1'b0;
    expected = '0;
    #(CORE_PERIOD * 0.1);
    check_all("in reset");
    @(negedge core_clk);
    rst_n = 1'b1;
    check_all("after the second reset");

    finish_run();
  end

  // Limit of the whole run
  initial begin
    #5ms;
    fail("run not finished within 5 ms of simulated time");
    finish_run();
  end

endmodule
