// One table SRAM whose address bit 3 comes, through logic, from a flip-flop with a live asynchronous reset.
// The SRAM input check must name address_reg[3] and no other flip-flop.

module sram_case (clk, rst_n, d, q);
 input clk;
 input rst_n;
 input [7:0] d;
 output [15:0] q;

 wire low;
 wire high;
 wire high_buffered;
 wire enable;
 wire gated;
 wire [7:0] address;
 wire [7:0] address_q;

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_buf_1 high_buffer (.A(high), .X(high_buffered));

 sg13g2_sdfrbpq_1 \address_reg[0]  (.Q(address_q[0]), .CLK(clk), .RESET_B(high_buffered), .SCD(low), .D(d[0]), .SCE(low));
 sg13g2_sdfrbpq_1 \address_reg[1]  (.Q(address_q[1]), .CLK(clk), .RESET_B(high_buffered), .SCD(low), .D(d[1]), .SCE(low));
 sg13g2_sdfrbpq_1 \address_reg[2]  (.Q(address_q[2]), .CLK(clk), .RESET_B(high_buffered), .SCD(low), .D(d[2]), .SCE(low));
 sg13g2_sdfrbpq_1 \address_reg[3]  (.Q(address_q[3]), .CLK(clk), .RESET_B(rst_n), .SCD(low), .D(d[3]), .SCE(low));
 sg13g2_sdfrbpq_1 \address_reg[4]  (.Q(address_q[4]), .CLK(clk), .RESET_B(high_buffered), .SCD(low), .D(d[4]), .SCE(low));
 sg13g2_sdfrbpq_1 \address_reg[5]  (.Q(address_q[5]), .CLK(clk), .RESET_B(high_buffered), .SCD(low), .D(d[5]), .SCE(low));
 sg13g2_sdfrbpq_1 \address_reg[6]  (.Q(address_q[6]), .CLK(clk), .RESET_B(high_buffered), .SCD(low), .D(d[6]), .SCE(low));
 sg13g2_sdfrbpq_1 \address_reg[7]  (.Q(address_q[7]), .CLK(clk), .RESET_B(high_buffered), .SCD(low), .D(d[7]), .SCE(low));
 sg13g2_sdfrbpq_1 enable_reg (.Q(enable), .CLK(clk), .RESET_B(high), .SCD(low), .D(d[0]), .SCE(low));

 sg13g2_nand2_1 address_gate (.A(address_q[3]), .B(enable), .Y(gated));
 sg13g2_inv_1 address_invert (.A(gated), .Y(address[3]));
 assign address[0] = address_q[0];
 assign address[1] = address_q[1];
 assign address[2] = address_q[2];
 assign address[4] = address_q[4];
 assign address[5] = address_q[5];
 assign address[6] = address_q[6];
 assign address[7] = address_q[7];

 RM_IHPSG13_2P_256x16_c2_bm_bist table (.A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(enable),
    .A_REN(enable),
    .A_ADDR(address),
    .A_DIN({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .A_DLY(high),
    .A_DOUT(q),
    .A_BM({high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high}),
    .A_BIST_CLK(low),
    .A_BIST_EN(low),
    .A_BIST_MEN(low),
    .A_BIST_WEN(low),
    .A_BIST_REN(low),
    .A_BIST_ADDR({low, low, low, low, low, low, low, low}),
    .A_BIST_DIN({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .A_BIST_BM({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .B_CLK(clk),
    .B_MEN(enable),
    .B_WEN(low),
    .B_REN(enable),
    .B_ADDR(address),
    .B_DIN({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .B_DLY(high),
    .B_DOUT(),
    .B_BM({high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high}),
    .B_BIST_CLK(low),
    .B_BIST_EN(low),
    .B_BIST_MEN(low),
    .B_BIST_WEN(low),
    .B_BIST_REN(low),
    .B_BIST_ADDR({low, low, low, low, low, low, low, low}),
    .B_BIST_DIN({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .B_BIST_BM({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}));
endmodule
