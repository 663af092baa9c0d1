// ============================================================================
// sqm_tb_top.svh
// Top module of the Heze-SQM testbenches
// ============================================================================

// The including file defines SQM_TB_TOP (bench top), SQM_TB_DESIGN (level under test)
// and SQM_TB_LATER_CHECKS (1 where the checks added after release 1.0 are made). It also
// gives the level's timing: SQM_TB_RELEASE_EDGES (core clock edges from the rise of
// core_rst_n to the release of the core's registers), SQM_TB_RESPONSE_CLOCKS,
// SQM_TB_ENABLE_SCRUB_EDGES, SQM_TB_PRIORITY_MARGIN and SQM_TB_BEHIND_BIN_CHIP, and the
// bin records that the stream has room for in the shortest epoch (SQM_TB_SHORT_BIN_CHANNELS).

`include "sqm_bench_if.svh"
`include "sqm_tb_pkg.svh"

module `SQM_TB_TOP;

  import sqm_tb_pkg::*;

  localparam realtime PCLK_PERIOD = 20.0;

  sqm_bench_if bench_if ();
  sqm_tests    bench;
  realtime     core_period;

  `SQM_TB_DESIGN dut (
    .core_clk    (bench_if.core_clk),
    .core_rst_n  (bench_if.core_rst_n),
    .smp_valid   (bench_if.smp_valid),
    .smp_i       (bench_if.smp_i),
    .smp_q       (bench_if.smp_q),
    .dump_valid  (bench_if.dump_valid),
    .dump_data   (bench_if.dump_data),
    .dump_first  (bench_if.dump_first),
    .dump_last   (bench_if.dump_last),
    .dump_ready  (bench_if.dump_ready),
    .pclk        (bench_if.pclk),
    .presetn     (bench_if.presetn),
    .apb_psel    (bench_if.apb_psel),
    .apb_penable (bench_if.apb_penable),
    .apb_pwrite  (bench_if.apb_pwrite),
    .apb_paddr   (bench_if.apb_paddr),
    .apb_pwdata  (bench_if.apb_pwdata),
    .apb_pstrb   (bench_if.apb_pstrb),
    .apb_pprot   (bench_if.apb_pprot),
    .apb_prdata  (bench_if.apb_prdata),
    .apb_pready  (bench_if.apb_pready),
    .apb_pslverr (bench_if.apb_pslverr),
    .test_mode   (bench_if.test_mode),
    .scan_en     (bench_if.scan_en),
    .scan_in     (bench_if.scan_in),
    .scan_out    (bench_if.scan_out)
  );

  // The bench object exists before the first clock edge, because the edge processes call it.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 9.615;
    bench = new(bench_if);
    bench.core_period = core_period;
    bench.later_checks = `SQM_TB_LATER_CHECKS;
    fork
      forever #(core_period / 2.0) bench_if.core_clk = ~bench_if.core_clk;
      begin
        #(7.3);
        forever #(PCLK_PERIOD / 2.0) bench_if.pclk = ~bench_if.pclk;
      end
    join_none
    bench.run();
  end

  // The bench computes the next sample and ready values and this block applies them, which
  // keeps nonblocking writes out of class code, where Verilator forks a process for each.
  always @(posedge bench_if.core_clk) begin
    bench.core_edge();
    bench_if.smp_valid  <= bench.drive_valid;
    bench_if.smp_i      <= bench.drive_i;
    bench_if.smp_q      <= bench.drive_q;
    bench_if.dump_ready <= bench.drive_ready;
  end

  always @(posedge bench_if.pclk)
    bench.pclk_edge();

`ifdef SQM_TB_PROBES
`include "sqm_tb_probes.svh"
`endif

endmodule
