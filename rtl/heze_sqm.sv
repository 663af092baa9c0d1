// ============================================================================
// heze_sqm.sv
// Heze-SQM signal-quality monitor, top level
// ============================================================================

module heze_sqm #(
  parameter int NUM_CHANNELS = 9
) (
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Samples, west edge
  input  logic        smp_valid,
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,

  // Record stream, north edge
  output logic        dump_valid,
  output logic [31:0] dump_data,
  output logic        dump_first,
  output logic        dump_last,
  input  logic        dump_ready,

  // APB4, south edge
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0] scan_out
);

  // ===========================================================================
  // Signals
  // ===========================================================================

  // Resets
  logic                          core_rst_sync_n;
  logic                          apb_rst_sync_n;
  logic                          core_alive;

  // Sample broadcast
  logic                          sample_valid;
  logic [3:0]                    sample_i;
  logic [3:0]                    sample_q;
  logic [15:0]                   sample_skip;

  // Register access
  logic                          access;
  logic                          access_write;
  logic [11:2]                   access_addr;
  logic [31:0]                   access_wdata;
  logic [3:0]                    access_wstrb;
  logic                          response_valid;
  logic [31:0]                   response_rdata;
  logic                          response_error;

  // Metric settings
  logic                          metric_enable;
  logic [3:0]                    prompt_tap;
  logic [23:0]                   min_prompt;
  logic [4:0]                    pair_enable;
  logic [4:0][3:0]               pair_early;
  logic [4:0][3:0]               pair_late;
  logic [4:0][15:0]              diff_expect;
  logic [4:0][15:0]              diff_thresh;
  logic [4:0][15:0]              sum_expect;
  logic [4:0][15:0]              sum_thresh;

  // Channel register bus
  logic [NUM_CHANNELS-1:0]       reg_sel;
  logic                          reg_write;
  logic [3:0]                    reg_word;
  logic [31:0]                   reg_wdata;
  logic [3:0]                    reg_wstrb;
  logic [NUM_CHANNELS-1:0][31:0] reg_rdata;

  // Dump records
  logic [NUM_CHANNELS-1:0]       dump_pending;
  logic [NUM_CHANNELS-1:0][15:0] dump_epoch;
  logic [4:0]                    dump_word;
  logic [NUM_CHANNELS-1:0][31:0] dump_sum;
  logic [NUM_CHANNELS-1:0]       dump_sent;

  // Metric reads
  logic [NUM_CHANNELS-1:0]       metric_pending;
  logic [3:0]                    metric_tap;
  logic [NUM_CHANNELS-1:0][23:0] metric_sum;
  logic [NUM_CHANNELS-1:0]       metric_taken;

  // Ratio record
  logic                          ratio_pending;
  logic [2:0]                    ratio_word;
  logic [31:0]                   ratio_data;
  logic                          ratio_done;

  // Bin records
  logic [NUM_CHANNELS-1:0]       bin_pending;
  logic [NUM_CHANNELS-1:0][15:0] bin_interval;
  logic [NUM_CHANNELS-1:0]       bin_valid;
  logic [NUM_CHANNELS-1:0][31:0] bin_data;
  logic [NUM_CHANNELS-1:0]       bin_ready;

  // ===========================================================================
  // Reset synchronizers
  // ===========================================================================

  sqm_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  sqm_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_sync_n)
  );

  // Core reset as seen from pclk, for the pslverr window
  sqm_reset_sync u_core_alive_sync (
    .clk        (pclk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_alive)
  );

  // ===========================================================================
  // Sample input
  // ===========================================================================

  sqm_sample_in u_sample_in (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .port_valid  (smp_valid),
    .port_i      (smp_i),
    .port_q      (smp_q),
    .smp_valid   (sample_valid),
    .smp_i       (sample_i),
    .smp_q       (sample_q),
    .sample_skip (sample_skip)
  );

  // ===========================================================================
  // APB bridge and register file
  // ===========================================================================

  sqm_apb_bridge u_apb_bridge (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_sync_n),
    .core_alive     (core_alive),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr[11:2]),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .access         (access),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .response_valid (response_valid),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  sqm_regfile #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_regfile (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .access         (access),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .response_valid (response_valid),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .sample_skip    (sample_skip),
    .metric_enable  (metric_enable),
    .prompt_tap     (prompt_tap),
    .min_prompt     (min_prompt),
    .pair_enable    (pair_enable),
    .pair_early     (pair_early),
    .pair_late      (pair_late),
    .diff_expect    (diff_expect),
    .diff_thresh    (diff_thresh),
    .sum_expect     (sum_expect),
    .sum_thresh     (sum_thresh),
    .reg_sel        (reg_sel),
    .reg_write      (reg_write),
    .reg_word       (reg_word),
    .reg_wdata      (reg_wdata),
    .reg_wstrb      (reg_wstrb),
    .reg_rdata      (reg_rdata)
  );

  // ===========================================================================
  // Channels
  // ===========================================================================

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    sqm_channel #(
      .CHANNEL (c)
    ) u_channel (
      .clk            (core_clk),
      .rst_n          (core_rst_sync_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .smp_valid      (sample_valid),
      .smp_i          (sample_i),
      .smp_q          (sample_q),
      .prompt_tap     (prompt_tap),
      .metric_enable  (metric_enable),
      .reg_sel        (reg_sel[c]),
      .reg_write      (reg_write),
      .reg_word       (reg_word),
      .reg_wdata      (reg_wdata),
      .reg_wstrb      (reg_wstrb),
      .reg_rdata      (reg_rdata[c]),
      .dump_pending   (dump_pending[c]),
      .dump_epoch     (dump_epoch[c]),
      .dump_word      (dump_word),
      .dump_data      (dump_sum[c]),
      .dump_sent      (dump_sent[c]),
      .metric_pending (metric_pending[c]),
      .metric_tap     (metric_tap),
      .metric_sum     (metric_sum[c]),
      .metric_taken   (metric_taken[c]),
      .bin_pending    (bin_pending[c]),
      .bin_interval   (bin_interval[c]),
      .bin_valid      (bin_valid[c]),
      .bin_data       (bin_data[c]),
      .bin_ready      (bin_ready[c])
    );
  end

  // ===========================================================================
  // Metric unit
  // ===========================================================================

  sqm_metric #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_metric (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .metric_enable  (metric_enable),
    .prompt_tap     (prompt_tap),
    .min_prompt     (min_prompt),
    .pair_enable    (pair_enable),
    .pair_early     (pair_early),
    .pair_late      (pair_late),
    .diff_expect    (diff_expect),
    .diff_thresh    (diff_thresh),
    .sum_expect     (sum_expect),
    .sum_thresh     (sum_thresh),
    .metric_pending (metric_pending),
    .metric_tap     (metric_tap),
    .metric_sum     (metric_sum),
    .dump_epoch     (dump_epoch),
    .metric_taken   (metric_taken),
    .ratio_pending  (ratio_pending),
    .ratio_word     (ratio_word),
    .ratio_data     (ratio_data),
    .ratio_done     (ratio_done)
  );

  // ===========================================================================
  // Record stream
  // ===========================================================================

  sqm_stream #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_stream (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .dump_pending  (dump_pending),
    .dump_epoch    (dump_epoch),
    .dump_word     (dump_word),
    .dump_data     (dump_sum),
    .dump_sent     (dump_sent),
    .ratio_pending (ratio_pending),
    .ratio_word    (ratio_word),
    .ratio_data    (ratio_data),
    .ratio_done    (ratio_done),
    .bin_pending   (bin_pending),
    .bin_interval  (bin_interval),
    .bin_valid     (bin_valid),
    .bin_data      (bin_data),
    .bin_ready     (bin_ready),
    .out_valid     (dump_valid),
    .out_data      (dump_data),
    .out_first     (dump_first),
    .out_last      (dump_last),
    .out_ready     (dump_ready)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
