// Replaces every plain flip-flop by a wire, for proofs over a pipeline
(* techmap_celltype = "$dff" *)
module register_wire #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1
) (
  input              CLK,
  input  [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);
  assign Q = D;
endmodule
