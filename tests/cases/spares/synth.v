// The spare check case before layout: the table's ports on the core clock, and r3 to r5 behind a clock gate

module spare_case(clk, rst_n, scan_en);
  input clk;
  input rst_n;
  input scan_en;
  wire gated_clk;
  wire enable;
  wire ident_4;
  wire ident_other;
  wire r5_d;
  wire test_clk;
  wire [5:0] q;

  sg13g2_slgcp_1 u_gate (
    .GCLK(gated_clk),
    .CLK(clk),
    .GATE(enable),
    .SCE(scan_en)
  );
  sg13g2_dfrbpq_1 r0 (
    .Q(q[0]),
    .CLK(clk),
    .D(q[5]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 r1 (
    .Q(q[1]),
    .CLK(clk),
    .D(q[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 r2 (
    .Q(enable),
    .CLK(clk),
    .D(q[1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 r3 (
    .Q(q[3]),
    .CLK(gated_clk),
    .D(q[1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 r4 (
    .Q(q[4]),
    .CLK(gated_clk),
    .D(q[3]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 r5 (
    .Q(q[5]),
    .CLK(gated_clk),
    .D(r5_d),
    .RESET_B(rst_n)
  );
  sg13g2_inv_1 r5_data (
    .Y(r5_d),
    .A(q[4])
  );
  RM_IHPSG13_2P_256x16_c2_bm_bist u_table (
    .A_CLK(clk),
    .B_CLK(clk),
    .A_BIST_CLK(test_clk),
    .B_BIST_CLK(test_clk)
  );
  sg13g2_tielo test_clock_tie (
    .L_LO(test_clk)
  );
  sg13g2_tiehi \u_ring.u_revision.u_value_0  (
    .L_HI(ident_4)
  );
  sg13g2_tielo \u_ring.u_revision.u_other_0  (
    .L_LO(ident_other)
  );
  sg13g2_inv_1 ident_load (
    .A(ident_4)
  );
endmodule
