// Register word clocked only when it loads
module mvr_ring_register #(
    parameter int WIDTH = 8,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             load,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);
    logic register_clk;
    logic gate_enable;

    // The gate also opens while the reset is asserted, so that the reset is
    // seen at a clock edge even when it never falls within the simulation.
    assign gate_enable = load | ~rst_n;

    mvr_clock_gate u_clock_gate (
        .enable(gate_enable),
        .scan_en(scan_en),
        .clk(clk),
        .gated_clk(register_clk)
    );

    always_ff @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
            q <= RESET_VALUE;
        end else begin
            q <= d;
        end
    end
endmodule
