module heze_sqm12(core_clk, dump_valid);
  input core_clk;
  wire core_clk;
  output dump_valid;
  wire dump_valid;
  assign dump_valid = core_clk;
endmodule
