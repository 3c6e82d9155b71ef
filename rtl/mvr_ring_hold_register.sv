// Handshake data word on a gated clock, without reset
//
// The word has no reset because the core may be sampling it when the ring
// reset strikes. A load is blocked while the ring is in reset instead.
module mvr_ring_hold_register #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             load,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);
    logic register_clk;

    mvr_clock_gate u_clock_gate (
        .enable(load),
        .scan_en(scan_en),
        .clk(clk),
        .gated_clk(register_clk)
    );

    always_ff @(posedge register_clk) begin
        q <= d;
    end
endmodule
