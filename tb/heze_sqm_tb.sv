// ============================================================================
// heze_sqm_tb.sv
// Self-checking top-level testbench of Heze-SQM
// ============================================================================

`timescale 1ns/1ps

// Release 1.0 keeps its bench as signed off, without the checks added since.
`define SQM_TB_TOP          heze_sqm_tb
`define SQM_TB_DESIGN       heze_sqm
`define SQM_TB_LATER_CHECKS 1'b0

// Timing of the release. The response takes the acknowledge one pclk stage after the request
// takes its fall, which puts two core clocks more between the enable's first scrub write and
// the end of its transfer.
`define SQM_TB_RELEASE_EDGES      2
`define SQM_TB_RESPONSE_CLOCKS    2
`define SQM_TB_ENABLE_SCRUB_EDGES 10
`define SQM_TB_PRIORITY_MARGIN    12
`define SQM_TB_BEHIND_BIN_CHIP    890

// Every channel's dump and ratio records take 9 x (50 + 10) = 540 clocks of the
// shortest epoch (4,092), which leaves room for six bin records (88% in all).
`define SQM_TB_SHORT_BIN_CHANNELS 6

`include "sqm_tb_top.svh"
