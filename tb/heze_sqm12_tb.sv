// ============================================================================
// heze_sqm12_tb.sv
// Self-checking top-level testbench of Heze-SQM-12
// ============================================================================

`timescale 1ns/1ps

`define SQM_TB_TOP          heze_sqm12_tb
`define SQM_TB_DESIGN       heze_sqm12
`define SQM_TB_LATER_CHECKS 1'b1

`include "sqm_tb_top.svh"
