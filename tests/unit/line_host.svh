// Line hand-off of the benches that drive a core control
// The bench answers "buffer in use" on the core clock without a synchronizer, the fastest hand-off that the core
// control allows.

  task automatic hand_off(logic first, logic again);
    int cycles;
    @(negedge core_clk);
    line_first = first;
    line_repeat = again;
    line_request = 1'b1;
    cycles = 0;
    while (buffer_in_use !== 1'b1) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > HAND_OFF_LIMIT) begin
        fail("line not accepted");
        line_request = 1'b0;
        return;
      end
    end
    line_request = 1'b0;
    cycles = 0;
    while (buffer_in_use !== 1'b0) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > HAND_OFF_LIMIT) begin
        fail("buffer in use held after the line");
        return;
      end
    end
  endtask
