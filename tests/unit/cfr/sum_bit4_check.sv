// Checker for bit 4 of the sum row in the CFR correction multiply
module sum_bit4_check (
  input  logic               clk,
  input  logic signed [15:0] a,
  input  logic [15:0]        b,
  output logic               ok
);
  logic signed [15:0] product;
  logic [31:0] total_next;

  cfr_multiply #(.A_WIDTH(16), .SHIFT(15), .OUT_WIDTH(16)) u_multiply (
    .clk     (clk),
    .a       (a),
    .b       (b),
    .offset  (16'sd0),
    .product (product)
  );

  // Bit 4 of the sum row can only move the product when the total carries from
  // bit 4 into bit 15, which needs bits 14:4 of the total all set.
  assign total_next = u_multiply.sum_next + u_multiply.carry_next;
  assign ok = u_multiply.sum_next[4] || total_next[14:4] != 11'h7FF;
endmodule
