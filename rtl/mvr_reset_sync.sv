// Reset synchronizer with scan test bypass

module mvr_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic sync_rst_n
);

    logic meta;
    logic sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= 1'b0;
            sync <= 1'b0;
        end else begin
            meta <= 1'b1;
            sync <= meta;
        end
    end

    // In scan test the raw reset port drives the domain, so the tester controls it directly.
    assign sync_rst_n = test_mode ? rst_n : sync;

endmodule
