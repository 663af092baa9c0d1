// ============================================================================
// sqm_column_merge.sv
// OR of the read buses of one tile column
// ============================================================================

module sqm_column_merge #(
  parameter int WIDTH = 32,
  parameter int ROWS  = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] lanes,
  output logic [WIDTH-1:0]           merged
);

  always_comb begin
    merged = '0;
    for (int r = 0; r < ROWS; r++) begin
      merged = merged | lanes[r];
    end
  end

endmodule
