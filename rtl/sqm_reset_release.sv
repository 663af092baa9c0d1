// ============================================================================
// sqm_reset_release.sv
// Reset release flop of one region
// ============================================================================

module sqm_reset_release (
  input  logic clk,
  input  logic rst_n,
  output logic release_n
);

  // The flop stays out of the scan chains. In test mode rst_n is the port
  // reset, so the region follows it one clock late and holds through
  // shift, with no bypass that test_mode would reach by a second way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_n <= 1'b0;
    end else begin
      release_n <= 1'b1;
    end
  end

endmodule
