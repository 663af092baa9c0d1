// ============================================================================
// sqm_metric_gate.sv
// Metric datapath clock gate and its enable
// ============================================================================

module sqm_metric_gate #(
  parameter int NUM_CHANNELS = 12,
  // The metric unit registers its bus before a write lands
  parameter bit WRITE_STAGE  = 1'b1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [NUM_CHANNELS-1:0] metric_pending,
  input  logic                    setting_write,
  output logic                    gated_clk
);

  // The unit leaves IDLE only for a pending channel, and the channel's flag
  // stays set until the unit releases it, so the flags cover every clock in
  // which the unit works. A write to a setting lands a clock after the
  // register file's select when the unit's bus has a read stage. The gate
  // is also open during reset and one clock after, so that the unit's
  // reset flops see clock edges in reset.
  logic reset_open;
  logic write_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open  <= 1'b1;
      write_stage <= 1'b0;
    end else begin
      reset_open  <= 1'b0;
      write_stage <= setting_write;
    end
  end

  sqm_clock_gate u_gate (
    .clk       (clk),
    .enable    (reset_open || metric_pending != '0 || (WRITE_STAGE ? write_stage : setting_write)),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

endmodule
