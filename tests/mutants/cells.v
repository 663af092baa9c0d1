// ============================================================================
// cells.v
// Proof views of the SRAM macro and clock gate
// ============================================================================

// The macro stays a box, so its pins become ports of the miter.
(* blackbox *)
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);
endmodule

// In the edge model a clock net marks an edge. The kit's latch holds the
// enable that stood before the rising edge, which is the enable of the step.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  assign GCLK = CLK & (GATE | SCE);
endmodule
