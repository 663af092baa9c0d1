// ============================================================================
// sqm_sample_in.sv
// West input register and sample spacing check
// ============================================================================

module sqm_sample_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        port_valid,
  input  logic [3:0]  port_i,
  input  logic [3:0]  port_q,

  output logic        smp_valid,
  output logic [3:0]  smp_i,
  output logic [3:0]  smp_q,

  output logic [15:0] sample_skip
);

  logic [1:0] holdoff;
  logic       spacing_ok;
  logic       early;

  assign spacing_ok = holdoff == 2'd0;

  // ---------------------------------------------------------------------------
  // Input register, edge 0
  // ---------------------------------------------------------------------------

  // No logic may follow these flops, because the broadcast crosses the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_i     <= '0;
      smp_q     <= '0;
    end else begin
      smp_valid <= port_valid && spacing_ok;
      smp_i     <= port_i;
      smp_q     <= port_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Four-clock spacing
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= 2'd0;
    end else if (port_valid && spacing_ok) begin
      holdoff <= 2'd3;
    end else if (!spacing_ok) begin
      holdoff <= holdoff - 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // SAMPLE_SKIP counter
  // ---------------------------------------------------------------------------

  // The skip is registered once before the count to keep the 16-bit
  // increment off the port's input budget.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early       <= 1'b0;
      sample_skip <= '0;
    end else begin
      early <= port_valid && !spacing_ok;
      if (early && sample_skip != 16'hFFFF) begin
        sample_skip <= sample_skip + 16'd1;
      end
    end
  end

endmodule
