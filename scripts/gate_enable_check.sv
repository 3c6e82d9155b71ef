// Unknown enables of one clock gate once the resets have acted, counted for the reset check

module gate_enable_check (
    input logic enable
);

    // Sampled on the core clock whatever the gate's own clock does, since a gate behind another gate may see no
    // edge at all in the idle state that the check holds.
    always @(negedge reset_check_tb.core_clk) begin
        if (reset_check_tb.released && reset_check_tb.core_samples < reset_check_tb.WATCHED) begin
            reset_check_tb.gate_samples++;
            if ($isunknown(enable)) begin
                if (reset_check_tb.unknown_gate_enables == 0) begin
                    $display("first unknown gate enable: %m at %0t", $time);
                end
                reset_check_tb.unknown_gate_enables++;
            end
        end
    end

endmodule
