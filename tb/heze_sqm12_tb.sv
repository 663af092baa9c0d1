// ============================================================================
// heze_sqm12_tb.sv
// Self-checking top-level testbench of Heze-SQM-12
// ============================================================================

`timescale 1ns/1ps

`define SQM_TB_TOP          heze_sqm12_tb
`define SQM_TB_DESIGN       heze_sqm12
`define SQM_TB_LATER_CHECKS 1'b1
`define SQM_TB_PROBE_CORE   dut.u_core

// ============================================================================
// Timing of the read stage and reset release
// ============================================================================

// The release flops take the synchronizer's output one clock later, so the
// regions leave reset at the third core clock edge after core_rst_n rises.
`define SQM_TB_RELEASE_EDGES 3

// The channels register the register bus and each column its read data, so
// the register file answers two clocks later than the 2 of heze_sqm.
`define SQM_TB_RESPONSE_CLOCKS 4

// The enable's write lands one core clock later and its response two, so the
// transfer ends one clock more after the first scrub write than the 10 of
// heze_sqm.
`define SQM_TB_ENABLE_SCRUB_EDGES 11

// A header waits one clock for the channel's copy of the select and one for
// the stream to take the record number, so a ratio or bin header chosen just
// before a dump was raised reaches the port two clocks later than in
// heze_sqm (12).
`define SQM_TB_PRIORITY_MARGIN 14

// In the reenable run channel 2's epoch must end early in channel 1's bin
// record. The bin record waits for channel 1's dump, whose 24 words take 4
// clocks each in place of 2 (48 clocks more), and channel 1's ratio record,
// ready by the end of the longer dump, now goes first (11 clocks). Channel 2
// therefore starts 8 chips (64 clocks at 0.5 chip a sample and a sample every
// fourth clock) ahead of the 890 of heze_sqm.
`define SQM_TB_BEHIND_BIN_CHIP 882

// A dump record takes 101 clocks in place of 50, so every channel's dump and ratio
// records take 12 x (101 + 12) = 1,356 clocks of the shortest epoch (4,092). Four bin
// records bring the stream to 83%.
`define SQM_TB_SHORT_BIN_CHANNELS 4

`include "sqm_tb_top.svh"
