// Scan flush of the stitched netlist: one pattern through all eight chains, all clocks at 25 MHz

`timescale 1ns / 10ps

module scan_shift_tb;

    localparam int  CHAINS = 8;
    localparam real PERIOD = 40.0;
    localparam int  TAIL   = 300;

    logic              clock = 1'b0;
    logic [CHAINS-1:0] scan_in = 'x;
    wire  [CHAINS-1:0] scan_out;

    int length [CHAINS];
    bit invert [CHAINS];
    int first_known [CHAINS];
    int wrong [CHAINS];
    int compared [CHAINS];

    always #(PERIOD / 2) clock = ~clock;

    mvr dut (
        .core_clk       (clock),
        .core_rst_n     (1'b1),
        .vid_clk        (clock),
        .vid_rst_n      (1'b1),
        .ring_clk       (clock),
        .ring_rst_n     (1'b1),
        .layer_valid    (1'b0),
        .layer_sof      (1'b0),
        .layer_eol      (1'b0),
        .layer_data     (64'd0),
        .view_valid     (),
        .view_ready     (4'd0),
        .view_data      (),
        .view_sof       (),
        .view_eol       (),
        .view_reverse   (),
        .ring_in_valid  (1'b0),
        .ring_in_data   (34'd0),
        .ring_out_valid (),
        .ring_out_data  (),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Runs of ones and zeros that grow by one bit each, so that no shift of the pattern matches it
    function automatic bit pattern(int index, int chain);
        automatic int run = 1 + chain % 3;
        automatic bit value = chain[0];
        while (index >= run) begin
            index -= run;
            run++;
            value = ~value;
        end
        return value;
    endfunction

    initial begin
        automatic int longest = 0;
        automatic int failed = 0;
        int given_length;
        int given_invert;

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
                !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert)) begin
                $fatal(1, "SCAN FAIL: no length or inversion given for chain %0d", chain);
            end
            length[chain] = given_length;
            invert[chain] = given_invert[0];
            if (length[chain] < 1) begin
                $fatal(1, "SCAN FAIL: chain %0d has no flip-flop", chain);
            end
            longest = length[chain] > longest ? length[chain] : longest;
            first_known[chain] = -1;
        end

        // Edge k shifts in bit k, after which the last flip-flop holds bit k - length + 1.
        for (int edge_index = 0; edge_index < longest + TAIL; edge_index++) begin
            @(negedge clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern(edge_index, chain);
            end
            @(posedge clock);
            #(PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic int shifted = edge_index - length[chain] + 1;
                if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
                    first_known[chain] = edge_index + 1;
                end
                if (shifted >= 0) begin
                    compared[chain]++;
                    if (scan_out[chain] !== (pattern(shifted, chain) ^ invert[chain])) begin
                        wrong[chain]++;
                    end
                end
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: length %0d, first known value after %s, %0d of %0d bits wrong", chain, length[chain],
                     first_known[chain] < 0 ? "no edge" : $sformatf("%0d edges", first_known[chain]), wrong[chain],
                     compared[chain]);
            if (wrong[chain] != 0 || first_known[chain] != length[chain]) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("SCAN PASS: %0d chains", CHAINS);
        end
        $finish;
    end

endmodule
