// Checks and clocks of the unit benches. A bench declares BENCH, its name, before it includes this file.

  localparam real CORE_PERIOD = 8.695;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 5.3;
  localparam int MAX_FAILURES = 20;

  // Checks

  int failures = 0;

  task automatic finish_run();
    if (failures == 0)
      $display("UNIT PASS %s", BENCH);
    else
      $display("UNIT FAIL %s: %0d failed checks", BENCH, failures);
    $finish;
  endtask

  function automatic void fail(string message);
    failures++;
    $error("%s: %s", BENCH, message);
  endfunction

  always @(failures)
    if (failures >= MAX_FAILURES) begin
      $display("%s: stopped after %0d failed checks", BENCH, failures);
      finish_run();
    end

  // Clocks

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end
