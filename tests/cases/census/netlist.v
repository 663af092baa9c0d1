/* Hand-written netlist of the register census test: one channel with its
   gates, a clone of its channel gate and its SRAM, a metric register and an
   APB register */
module heze_sqm12(core_clk, pclk, scan_en, d);
  input core_clk;
  input pclk;
  input scan_en;
  input d;
  wire \u_core.g_channel[0].u_channel.gate_open ;
  wire \u_core.g_channel[0].u_channel.gated_clk ;
  wire \u_core.g_channel[0].u_channel.u_taps.leaf_clk ;
  wire \u_core.g_channel[0].u_channel.u_taps.dump_clk ;
  wire \u_core.g_channel[0].u_channel.u_shape.port1_clk ;
  wire \u_core.g_channel[0].u_channel.u_taps.sum_i[0] ;
  wire \u_core.g_channel[0].u_channel.u_taps.sum_i[1] ;
  wire \u_core.g_channel[0].u_channel.u_taps.dump_i[0] ;
  wire \u_core.g_channel[0].u_channel.u_regs.carrier_freq[0] ;
  wire \u_core.g_channel[0].u_channel.u_regs.enable ;
  wire \u_core.g_channel[0].u_channel.u_carrier.phase[0] ;
  wire \u_core.g_channel[0].u_channel.latched ;
  wire \u_core.u_metric.epoch[0] ;
  wire \u_core.u_apb_bridge.held_error ;
  wire net9;
  wire clock_gate_clone_0_clock;
  sky130_fd_sc_hd__sdlclkp_1 \u_core.g_channel[0].u_channel.u_gate.u_cell  (
    .CLK(core_clk),
    .GATE(\u_core.g_channel[0].u_channel.gate_open ),
    .GCLK(\u_core.g_channel[0].u_channel.gated_clk ),
    .SCE(scan_en)
  );
  sky130_fd_sc_hd__sdlclkp_1 \u_core.g_channel[0].u_channel.u_taps.u_dump_gate.u_cell  (
    .CLK(core_clk),
    .GATE(d),
    .GCLK(\u_core.g_channel[0].u_channel.u_taps.dump_clk ),
    .SCE(scan_en)
  );
  sky130_fd_sc_hd__sdlclkp_1 \u_core.g_channel[0].u_channel.u_shape.u_port1_gate.u_cell  (
    .CLK(core_clk),
    .GATE(d),
    .GCLK(\u_core.g_channel[0].u_channel.u_shape.port1_clk ),
    .SCE(scan_en)
  );
  sky130_fd_sc_hd__buf_2 enable_buffer (.A(\u_core.g_channel[0].u_channel.gate_open ),
    .X(net9));
  sky130_fd_sc_hd__sdlclkp_4 clock_gate_clone_0 (.CLK(core_clk),
    .GATE(net9),
    .GCLK(clock_gate_clone_0_clock),
    .SCE(scan_en));
  sky130_fd_sc_hd__clkbuf_4 clock_leaf_0 (.A(\u_core.g_channel[0].u_channel.gated_clk ),
    .X(\u_core.g_channel[0].u_channel.u_taps.leaf_clk ));
  sky130_fd_sc_hd__dfxtp_1 \u_core.g_channel[0].u_channel.u_taps.sum_i[0]$_DFF_P_  (
    .CLK(\u_core.g_channel[0].u_channel.u_taps.leaf_clk ),
    .D(d),
    .Q(\u_core.g_channel[0].u_channel.u_taps.sum_i[0] )
  );
  sky130_fd_sc_hd__dfxtp_1 \u_core.g_channel[0].u_channel.u_taps.sum_i[1]$_DFF_P_  (
    .CLK(\u_core.g_channel[0].u_channel.u_taps.leaf_clk ),
    .D(d),
    .Q(\u_core.g_channel[0].u_channel.u_taps.sum_i[1] )
  );
  sky130_fd_sc_hd__dfxtp_1 \u_core.g_channel[0].u_channel.u_taps.dump_i[0]$_DFF_P_  (
    .CLK(\u_core.g_channel[0].u_channel.u_taps.dump_clk ),
    .D(d),
    .Q(\u_core.g_channel[0].u_channel.u_taps.dump_i[0] )
  );
  sky130_fd_sc_hd__dfrtp_1 \u_core.g_channel[0].u_channel.u_regs.carrier_freq[0]$_DFFE_PN0P_  (
    .CLK(core_clk),
    .D(d),
    .Q(\u_core.g_channel[0].u_channel.u_regs.carrier_freq[0] ),
    .RESET_B(d)
  );
  sky130_fd_sc_hd__dfrtp_1 \u_core.g_channel[0].u_channel.u_regs.enable$_DFFE_PN0P_  (
    .CLK(core_clk),
    .D(d),
    .Q(\u_core.g_channel[0].u_channel.u_regs.enable ),
    .RESET_B(d)
  );
  sky130_fd_sc_hd__edfxtp_1 \u_core.g_channel[0].u_channel.u_carrier.phase[0]$_DFFE_PP_  (
    .CLK(\u_core.g_channel[0].u_channel.gated_clk ),
    .D(d),
    .DE(d),
    .Q(\u_core.g_channel[0].u_channel.u_carrier.phase[0] )
  );
  sky130_fd_sc_hd__dlxtp_1 \u_core.g_channel[0].u_channel.latched$_DLATCH_P_  (
    .D(d),
    .GATE(core_clk),
    .Q(\u_core.g_channel[0].u_channel.latched )
  );
  sky130_fd_sc_hd__sdfrtp_1 \u_core.u_metric.epoch[0]$_DFFE_PN0P_  (.D(d),
    .Q(\u_core.u_metric.epoch[0] ),
    .RESET_B(d),
    .SCD(d),
    .SCE(scan_en),
    .CLK(core_clk));
  sky130_fd_sc_hd__dfxtp_1 \u_core.u_apb_bridge.held_error$_DFFE_PP_  (
    .CLK(pclk),
    .D(d),
    .Q(\u_core.u_apb_bridge.held_error )
  );
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_core.g_channel[0].u_channel.u_sram.u_macro  (
    .din0({ d , d }),
    .clk0(\u_core.g_channel[0].u_channel.gated_clk ),
    .clk1(\u_core.g_channel[0].u_channel.u_shape.port1_clk )
  );
endmodule
