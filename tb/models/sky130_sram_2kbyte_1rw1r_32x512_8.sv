// ============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.sv
// Bench model of the 512x32 one-read one-read/write SRAM
// ============================================================================

`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  localparam realtime READ_DELAY = 3.0;
  localparam realtime HOLD_DELAY = 1.0;
  localparam realtime SAME_EDGE  = 2.0;

  logic [31:0] mem [0:511];

  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [8:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [8:0]  addr1_reg;
  realtime     edge0_time;
  realtime     edge1_time;

  // power-up content
  initial begin
    csb0_reg = 1'b1;
    csb1_reg = 1'b1;
    edge0_time = -100.0;
    edge1_time = -100.0;
    for (int a = 0; a < 512; a++)
      mem[a] = $urandom;
  end

  // port 0 input registers
  always @(posedge clk0) begin
    csb0_reg   = csb0;
    web0_reg   = web0;
    wmask0_reg = wmask0;
    addr0_reg  = addr0;
    din0_reg   = din0;
    edge0_time = $realtime;
    if (collision())
      $error("SRAM %m: port 0 writes and port 1 reads address %0d in one cycle", addr0_reg);
    dout0 <= #(HOLD_DELAY) 'x;
  end

  // port 1 input registers
  always @(posedge clk1) begin
    csb1_reg   = csb1;
    addr1_reg  = addr1;
    edge1_time = $realtime;
    if (collision())
      $error("SRAM %m: port 0 writes and port 1 reads address %0d in one cycle", addr1_reg);
    dout1 <= #(HOLD_DELAY) 'x;
  end

  // Both ports must have been clocked at this edge for a collision to count, because a
  // gated port keeps its last registered request without acting on it.
  function automatic bit collision();
    realtime separation;
    separation = edge0_time - edge1_time;
    if (separation < 0.0)
      separation = -separation;
    return separation < SAME_EDGE && csb0_reg === 1'b0 && web0_reg === 1'b0 &&
           csb1_reg === 1'b0 && addr0_reg === addr1_reg;
  endfunction

  // port 0 write or read
  always @(negedge clk0) begin
    if (csb0_reg === 1'b0 && web0_reg === 1'b0) begin
      for (int b = 0; b < 4; b++)
        if (wmask0_reg[b])
          mem[addr0_reg][8*b +: 8] = din0_reg[8*b +: 8];
    end else if (csb0_reg === 1'b0 && web0_reg === 1'b1) begin
      dout0 <= #(READ_DELAY) mem[addr0_reg];
    end
  end

  // port 1 read
  always @(negedge clk1) begin
    if (csb1_reg === 1'b0)
      dout1 <= #(READ_DELAY) mem[addr1_reg];
  end

endmodule
