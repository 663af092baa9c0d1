module heze_sqm12(core_clk, smp_valid, dump_valid);
  input core_clk;
  wire core_clk;
  input smp_valid;
  wire smp_valid;
  output dump_valid;
  wire dump_valid;
  wire \u_core.g_channel[11].u_channel.u_taps._00007_ ;
  wire \u_core.g_channel[11].u_channel.u_taps._00008_ ;
  wire \u_core.u_stream._0001_ ;
  sky130_fd_sc_hd__nand2_1 \u_core.g_channel[11].u_channel.u_taps._03868_  (
    .A(smp_valid),
    .B(core_clk),
    .Y(\u_core.g_channel[11].u_channel.u_taps._00007_ )
  );
  sky130_fd_sc_hd__mux4_1 \u_core.g_channel[11].u_channel.u_taps._03869_  (
    .A0(smp_valid),
    .A1(\u_core.g_channel[11].u_channel.u_taps._00007_ ),
    .A2(smp_valid),
    .A3(smp_valid),
    .S0(smp_valid),
    .S1(smp_valid),
    .X(\u_core.g_channel[11].u_channel.u_taps._00008_ )
  );
  sky130_fd_sc_hd__dfrtp_1 \u_core.u_stream.dump_valid$_DFF_PN0_  (
    .CLK(core_clk),
    .D(\u_core.g_channel[11].u_channel.u_taps._00008_ ),
    .RESET_B(smp_valid),
    .Q(\u_core.u_stream._0001_ )
  );
  sky130_fd_sc_hd__dlygate4sd3_1 hold1 (.A(\u_core.u_stream._0001_ ), .X(dump_valid));
endmodule
