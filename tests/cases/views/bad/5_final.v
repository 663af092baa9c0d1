// ============================================================================
// 5_final.v
// Small final netlist of the bad view case
// ============================================================================

module heze_sqm (core_clk, pclk, d, q, spare);
 input core_clk;
 input pclk;
 input [1:0] d;
 output q;
 input spare;

 wire n1;

 sky130_fd_sc_hd__and2_1 u_and (.A(d[0]), .B(d[1]), .X(n1));
 sky130_fd_sc_hd__dfxtp_1 u_flop (.CLK(core_clk), .D(n1), .Q(q));
 sky130_fd_sc_hd__dfxtp_1 u_apb_flop (.CLK(pclk), .D(n1), .Q());
endmodule
