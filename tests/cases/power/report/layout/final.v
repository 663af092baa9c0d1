/* Hand-written final netlist of the power test's report: a clock root, a
   gate clone with a leaf buffer, a channel gate and a buffer on a data net */
module heze_sqm12(core_clk, pclk, scan_en, d);
  input core_clk;
  input pclk;
  input scan_en;
  input d;
  wire clock_root_clock;
  wire clock_gate_clone_0_clock;
  wire clock_leaf_0_clock;
  wire \u_core.g_channel[0].u_channel.gated_clk ;
  wire \u_core.g_channel[0].u_channel.u_taps._0001_ ;
  wire net1;
  wire net2;
 sky130_fd_sc_hd__clkbuf_16 clock_root (.A(core_clk),
    .X(clock_root_clock));
 sky130_fd_sc_hd__sdlclkp_4 clock_gate_clone_0 (.CLK(clock_root_clock),
    .GATE(d),
    .GCLK(clock_gate_clone_0_clock),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdlclkp_4 \u_core.g_channel[0].u_channel.u_gate.u_cell  (.CLK(clock_root_clock),
    .GATE(d),
    .GCLK(\u_core.g_channel[0].u_channel.gated_clk ),
    .SCE(scan_en));
 sky130_fd_sc_hd__clkbuf_16 clock_leaf_0 (.A(clock_gate_clone_0_clock),
    .X(clock_leaf_0_clock));
 sky130_fd_sc_hd__sdfxtp_1 \u_core.g_channel[0].u_channel.u_taps.sum_i[0]$_DFF_P_  (.D(\u_core.g_channel[0].u_channel.u_taps._0001_ ),
    .Q(net1),
    .SCD(d),
    .SCE(scan_en),
    .CLK(clock_leaf_0_clock));
 sky130_fd_sc_hd__sdfxtp_1 \u_core.g_channel[0].u_channel.u_taps.dump_i[0]$_DFF_P_  (.D(net1),
    .Q(net2),
    .SCD(d),
    .SCE(scan_en),
    .CLK(\u_core.g_channel[0].u_channel.gated_clk ));
 sky130_fd_sc_hd__xor2_1 \u_core.g_channel[0].u_channel.u_taps._0001_  (.A(net1),
    .B(d),
    .X(\u_core.g_channel[0].u_channel.u_taps._0001_ ));
 sky130_fd_sc_hd__clkbuf_4 rebuffer1 (.A(net2),
    .X(net1));
 sky130_sram_2kbyte_1rw1r_32x512_8 \u_core.g_channel[0].u_channel.u_sram.u_macro  (.clk0(clock_leaf_0_clock),
    .clk1(\u_core.g_channel[0].u_channel.gated_clk ));
 sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_1 ();
endmodule
