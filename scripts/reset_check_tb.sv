// Four-state reset check of mvr: every control output is known once the three resets have acted

`timescale 1ns / 10ps

// The lane count of the design under check, 4 unless the build gives another
`ifndef MVR_LANES
`define MVR_LANES 4
`endif

module reset_check_tb;

    localparam real CORE_PERIOD = 8.695;
    localparam real VID_PERIOD  = 13.468;
    localparam real RING_PERIOD = 40.0;
    localparam int  LANES       = `MVR_LANES;
    localparam int  HELD        = 4;
    localparam int  WATCHED     = 64;

    logic core_clk = 1'b0;
    logic vid_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic vid_rst_n = 1'b1;
    logic ring_rst_n = 1'b1;

    wire [LANES-1:0]    view_valid;
    wire [24*LANES-1:0] view_data;
    wire [LANES-1:0]    view_sof;
    wire [LANES-1:0]    view_eol;
    wire [LANES-1:0]    view_reverse;
    wire                ring_out_valid;
    wire [33:0]         ring_out_data;
    wire [7:0]          scan_out;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(VID_PERIOD / 2) vid_clk = ~vid_clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    // Idle inputs: no pixel, no beat, no lane ready, operation mode
    mvr dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .vid_clk        (vid_clk),
        .vid_rst_n      (vid_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .layer_valid    (1'b0),
        .layer_sof      (1'b0),
        .layer_eol      (1'b0),
        .layer_data     (64'd0),
        .view_valid     (view_valid),
        .view_ready     ({LANES{1'b0}}),
        .view_data      (view_data),
        .view_sof       (view_sof),
        .view_eol       (view_eol),
        .view_reverse   (view_reverse),
        .ring_in_valid  (1'b0),
        .ring_in_data   (34'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // Reset: asserted before the first clock edge, so that it falls and acts at once, held for HELD cycles of the
    // slowest clock, which is more for the others, then released apart from every clock edge
    bit released = 1'b0;
    initial begin
        #1;
        core_rst_n = 1'b0;
        vid_rst_n  = 1'b0;
        ring_rst_n = 1'b0;
        #(HELD * RING_PERIOD + RING_PERIOD / 3);
        core_rst_n = 1'b1;
        vid_rst_n  = 1'b1;
        ring_rst_n = 1'b1;
        released   = 1'b1;
    end

    // Samples a quarter period after each edge of the output's own clock
    int core_samples = 0;
    int ring_samples = 0;
    int unknown_valid [LANES];
    int unknown_sof [LANES];
    int unknown_eol [LANES];
    int unknown_reverse [LANES];
    int unknown_ring_valid = 0;
    int unknown_ring_write = 0;
    int unknown_ring_acknowledge = 0;

    always @(posedge core_clk) begin
        if (released && core_samples < WATCHED) begin
            #(CORE_PERIOD / 4);
            core_samples++;
            for (int lane = 0; lane < LANES; lane++) begin
                unknown_valid[lane] += $isunknown(view_valid[lane]);
                unknown_sof[lane] += $isunknown(view_sof[lane]);
                unknown_eol[lane] += $isunknown(view_eol[lane]);
                unknown_reverse[lane] += $isunknown(view_reverse[lane]);
            end
        end
    end

    always @(posedge ring_clk) begin
        if (released && ring_samples < WATCHED) begin
            #(RING_PERIOD / 4);
            ring_samples++;
            unknown_ring_valid += $isunknown(ring_out_valid);
            unknown_ring_write += $isunknown(ring_out_data[33]);
            unknown_ring_acknowledge += $isunknown(ring_out_data[32]);
        end
    end

    // Clock gate enables, counted by a checker bound into every gate
    int gate_samples = 0;
    int unknown_gate_enables = 0;

    bind mvr_clock_gate gate_enable_check u_enable_check (
        .enable (enable)
    );

    function automatic int report(string name, int samples, int unknown);
        $display("%s: %0d samples, %0d x or z", name, samples, unknown);
        return unknown != 0;
    endfunction

    initial begin
        automatic int failed = 0;
        wait (core_samples == WATCHED && ring_samples == WATCHED);
        $display("outputs checked after the release, at each edge of their own clock");
        for (int lane = 0; lane < LANES; lane++) begin
            failed += report($sformatf("view_valid[%0d]", lane), core_samples, unknown_valid[lane]);
            failed += report($sformatf("view_sof[%0d]", lane), core_samples, unknown_sof[lane]);
            failed += report($sformatf("view_eol[%0d]", lane), core_samples, unknown_eol[lane]);
            failed += report($sformatf("view_reverse[%0d]", lane), core_samples, unknown_reverse[lane]);
        end
        failed += report("ring_out_valid", ring_samples, unknown_ring_valid);
        failed += report("ring_out_data[33]", ring_samples, unknown_ring_write);
        failed += report("ring_out_data[32]", ring_samples, unknown_ring_acknowledge);
        $display("clock gate enables checked after the release, on each falling edge of the core clock");
        failed += report("gate enables", gate_samples, unknown_gate_enables);
        if (gate_samples == 0) begin
            $error("RESET FAIL: no clock gate enable was sampled");
        end else if (failed != 0) begin
            $error("RESET FAIL: %0d of the checked outputs and gate enables x or z after the reset", failed);
        end else begin
            $display("RESET PASS: %0d outputs and %0d gate enable samples known after the reset", 4 * LANES + 3,
                     gate_samples);
        end
        $finish;
    end

    initial begin
        #(HELD * RING_PERIOD + (WATCHED + 8) * RING_PERIOD);
        $fatal(1, "RESET FAIL: time-out");
    end

endmodule
