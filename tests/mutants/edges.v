// ============================================================================
// edges.v
// Flop views that load at a free clock edge
// ============================================================================

// A clock net reads 1 in a step where that clock has a rising edge. The flop
// then loads D, and otherwise holds.
(* techmap_celltype = "$dff" *)
module edge_dff (CLK, D, Q);
  parameter WIDTH        = 1;
  parameter CLK_POLARITY = 1;

  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(CLK ? D : Q), .Q(Q));
endmodule

// The asynchronous load holds the output at AD in every step it is active,
// edge or not.
(* techmap_celltype = "$aldff" *)
module edge_aldff (CLK, ALOAD, AD, D, Q);
  parameter WIDTH          = 1;
  parameter CLK_POLARITY   = 1;
  parameter ALOAD_POLARITY = 1;

  input              CLK;
  input              ALOAD;
  input  [WIDTH-1:0] AD;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;

  wire             load = ALOAD_POLARITY ? ALOAD : !ALOAD;
  wire [WIDTH-1:0] held;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(load ? AD : (CLK ? D : held)), .Q(held));

  assign Q = load ? AD : held;
endmodule
