// ============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.sv
// Bench model of the 512x32 one-read one-read/write SRAM
// ============================================================================

`timescale 1ns/1ps

// Port-0 accesses of every macro, recorded while a bench asks for them
package sram_port_log;

  localparam int MACROS = 16;

  typedef struct packed {
    logic        write;
    logic [8:0]  addr;
    logic [31:0] data;
  } access_t;

  bit        recording = 1'b0;
  int        macros    = 0;
  string     name          [MACROS];
  realtime   access_time   [MACROS][$];
  access_t   access        [MACROS][$];

  function automatic int attach(string path);
    if (macros == MACROS)
      return -1;
    name[macros] = path;
    macros++;
    return macros - 1;
  endfunction

  function automatic void start();
    for (int m = 0; m < MACROS; m++) begin
      access_time[m].delete();
      access[m].delete();
    end
    recording = 1'b1;
  endfunction

  function automatic void stop();
    recording = 1'b0;
  endfunction

  function automatic void record(int macro, logic web, logic [8:0] addr, logic [31:0] data);
    if (macro < 0 || macro >= MACROS)
      return;
    access_time[macro].push_back($realtime);
    access[macro].push_back({!web, addr, data});
  endfunction

endpackage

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

  localparam realtime SAME_EDGE = 2.0;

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
  int          log_index;

  // power-up content
  initial begin
    csb0_reg = 1'b1;
    csb1_reg = 1'b1;
    edge0_time = -100.0;
    edge1_time = -100.0;
    log_index  = sram_port_log::attach($sformatf("%m"));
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
    if (sram_port_log::recording && csb0_reg === 1'b0)
      sram_port_log::record(log_index, web0_reg, addr0_reg, din0_reg);
  end

  // port 1 input registers
  always @(posedge clk1) begin
    csb1_reg   = csb1;
    addr1_reg  = addr1;
    edge1_time = $realtime;
    if (collision())
      $error("SRAM %m: port 0 writes and port 1 reads address %0d in one cycle", addr1_reg);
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

  // The design registers read data only at the rising edge after the read, so each clocked
  // cycle drives its read word, or unknown data, from its falling edge on. Output delays of a
  // few ns in every macro had doubled the testbench's run time at twelve channels.

  // port 0 write or read
  always @(negedge clk0) begin
    if (csb0_reg === 1'b0 && web0_reg === 1'b0) begin
      for (int b = 0; b < 4; b++)
        if (wmask0_reg[b])
          mem[addr0_reg][8*b +: 8] = din0_reg[8*b +: 8];
      dout0 <= 'x;
    end else if (csb0_reg === 1'b0 && web0_reg === 1'b1) begin
      dout0 <= mem[addr0_reg];
    end else begin
      dout0 <= 'x;
    end
  end

  // port 1 read
  always @(negedge clk1) begin
    if (csb1_reg === 1'b0)
      dout1 <= mem[addr1_reg];
    else
      dout1 <= 'x;
  end

endmodule
