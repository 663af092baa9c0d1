// ============================================================================
// heze_sqm_tb.sv
// Self-checking top-level testbench of Heze-SQM
// ============================================================================

`timescale 1ns/1ps

// Release 1.0 keeps its bench as signed off, without the checks added since.
`define SQM_TB_TOP          heze_sqm_tb
`define SQM_TB_DESIGN       heze_sqm
`define SQM_TB_LATER_CHECKS 1'b0

`include "sqm_tb_top.svh"
