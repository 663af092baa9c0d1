// ============================================================================
// heze_sqm12.sv
// Heze-SQM-12 twelve-channel top level
// ============================================================================

module heze_sqm12 (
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
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  heze_sqm #(
    .NUM_CHANNELS  (12),
    .READ_STAGE    (1'b1),
    .RESET_RELEASE (1'b1),
    .STAGE_GATES   (1'b1)
  ) u_core (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .dump_valid  (dump_valid),
    .dump_data   (dump_data),
    .dump_first  (dump_first),
    .dump_last   (dump_last),
    .dump_ready  (dump_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
