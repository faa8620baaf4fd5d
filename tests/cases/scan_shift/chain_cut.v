// Two scan chains of four flops; the second is cut after its second flop.
module scan_case (core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire low;
 wire q0, q1, q2, q3;
 wire r0, r1, r2, r3;
 wire scan_out0_buffered;

 sg13g2_slgcp_1 u_gate (.GCLK(gated_clk), .GATE(low), .CLK(core_clk), .SCE(test_mode));
 sg13g2_tielo u_low (.L_LO(low));

 // CHAIN 0
 sg13g2_sdfrbpq_1 a0 (.Q(q0), .CLK(gated_clk), .RESET_B(core_rst_n), .SCD(scan_in[0]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 a1 (.Q(q1), .CLK(gated_clk), .RESET_B(core_rst_n), .SCD(q0), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 a2 (.Q(q2), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(q1), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 a3 (.Q(q3), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(q2), .D(low), .SCE(scan_en));
 sg13g2_buf_2 u_out0 (.X(scan_out0_buffered), .A(q3));
 assign scan_out[0] = scan_out0_buffered;

 // CHAIN 1
 sg13g2_sdfrbpq_1 b0 (.Q(r0), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(scan_in[1]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 b1 (.Q(r1), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(r0), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 b2 (.Q(r2), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(low), .D(r1), .SCE(scan_en));
 sg13g2_sdfrbpq_1 b3 (.Q(r3), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(r2), .D(low), .SCE(scan_en));
 assign scan_out[1] = r3;
endmodule
