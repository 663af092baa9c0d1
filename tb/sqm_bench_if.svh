// ============================================================================
// sqm_bench_if.svh
// Signals between the Heze-SQM bench and the dut
// ============================================================================

interface sqm_bench_if;

  // clocks and resets
  logic        core_clk    = 1'b0;
  logic        core_rst_n  = 1'b1;
  logic        pclk        = 1'b0;
  logic        presetn     = 1'b1;

  // samples
  logic        smp_valid   = 1'b0;
  logic [3:0]  smp_i       = '0;
  logic [3:0]  smp_q       = '0;

  // stream
  logic        dump_valid;
  logic [31:0] dump_data;
  logic        dump_first;
  logic        dump_last;
  logic        dump_ready  = 1'b0;

  // APB
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [3:0]  apb_pstrb   = '0;
  logic [2:0]  apb_pprot   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // test
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [23:0] scan_in     = '0;
  logic [23:0] scan_out;

endinterface
