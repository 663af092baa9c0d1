// ============================================================================
// sqm_carrier_nco.sv
// Carrier phase accumulator, table and mixer
// ============================================================================

module sqm_carrier_nco #(
  // Phase and mixer on the step clock, clk[1]
  parameter bit STAGE_GATES = 1'b0
) (
  input  logic [STAGE_GATES:0] clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              step,
  input  logic [31:0]       carrier_freq,
  input  logic signed [3:0] sample_i,
  input  logic signed [3:0] sample_q,
  input  logic              data_sign,
  output logic signed [7:0] mix_i,
  output logic signed [7:0] mix_q,
  output logic signed [7:0] bin_i,
  output logic signed [7:0] bin_q
);

  // 16-phase cosine, four-bit signed; sine is the same table a quarter late
  function automatic logic signed [3:0] cosine(input logic [3:0] k);
    logic signed [3:0] value;
    case (k)
      4'd0:    value = 4'sd7;
      4'd1:    value = 4'sd6;
      4'd2:    value = 4'sd5;
      4'd3:    value = 4'sd3;
      4'd4:    value = 4'sd0;
      4'd5:    value = -4'sd3;
      4'd6:    value = -4'sd5;
      4'd7:    value = -4'sd6;
      4'd8:    value = -4'sd7;
      4'd9:    value = -4'sd6;
      4'd10:   value = -4'sd5;
      4'd11:   value = -4'sd3;
      4'd12:   value = 4'sd0;
      4'd13:   value = 4'sd3;
      4'd14:   value = 4'sd5;
      default: value = 4'sd6;
    endcase
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Phase accumulator
  // --------------------------------------------------------------------------
  logic [31:0] phase;

  // clk[0] is the channel clock. With stage gates the phase and the mixer
  // take clk[1], which passes only the edges of a step or a start, so they
  // need no hold select.
  always_ff @(posedge clk[STAGE_GATES] or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (start) begin
      phase <= '0;
    end else if (STAGE_GATES || step) begin
      phase <= phase + carrier_freq;
    end
  end

  // --------------------------------------------------------------------------
  // Table registers
  // --------------------------------------------------------------------------
  // The table is looked up every clock, a sample or more ahead of its use,
  // so the mixer starts from flops. The table is odd about k + 8, so the
  // data sign is applied by flipping the top index bit.
  logic [3:0]        index_cos;
  logic [3:0]        index_sin;
  logic [3:0]        flip;
  logic signed [3:0] cos_value;
  logic signed [3:0] sin_value;
  logic signed [3:0] bin_cos_value;
  logic signed [3:0] bin_sin_value;

  assign index_cos = phase[31:28];
  assign index_sin = phase[31:28] - 4'd4;
  assign flip      = {data_sign, 3'd0};

  always_ff @(posedge clk[0]) begin
    cos_value     <= cosine(index_cos);
    sin_value     <= cosine(index_sin);
    bin_cos_value <= cosine(index_cos ^ flip);
    bin_sin_value <= cosine(index_sin ^ flip);
  end

  // --------------------------------------------------------------------------
  // Mixer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk[STAGE_GATES]) begin
    if (STAGE_GATES || step) begin
      mix_i <= sample_i * cos_value + sample_q * sin_value;
      mix_q <= sample_q * cos_value - sample_i * sin_value;
      bin_i <= sample_i * bin_cos_value + sample_q * bin_sin_value;
      bin_q <= sample_q * bin_cos_value - sample_i * bin_sin_value;
    end
  end

endmodule
