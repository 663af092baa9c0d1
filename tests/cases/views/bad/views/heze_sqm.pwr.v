// ============================================================================
// heze_sqm.pwr.v
// Netlist with supplies that lacks VPWR
// ============================================================================

module heze_sqm (core_clk, pclk, d, q, spare, VGND);
 input core_clk;
 input pclk;
 input [1:0] d;
 output q;
 input spare;
 inout VGND;

 wire n1;

 sky130_fd_sc_hd__and2_1 u_and (.VGND(VGND), .A(d[0]), .B(d[1]), .X(n1));
 sky130_fd_sc_hd__dfxtp_1 u_flop (.VGND(VGND), .CLK(core_clk), .D(n1), .Q(q));
 sky130_fd_sc_hd__dfxtp_1 u_apb_flop (.VGND(VGND), .CLK(pclk), .D(n1), .Q());
endmodule
