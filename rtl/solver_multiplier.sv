// Signed 32x32 multiplier of the solver in carry-save form. The first stage
// reduces each group of eight Baugh-Wooley partial products to two rows, the
// second reduces the eight group rows and the sign constant to a sum and a carry
// row. The product is sum + carry modulo 2^72 and is never resolved here,
// because the accumulators add both rows in carry-save form anyway.
module solver_multiplier (
  input  logic               clk,
  input  logic signed [31:0] a,
  input  logic signed [31:0] b,
  output logic [71:0]        sum,
  output logic [71:0]        carry
);

  // The inverted sign bits of the partial products leave this constant to add,
  // 2^32 - 2^63 taken modulo 2^72.
  localparam logic [71:0] SIGN_CONSTANT = 72'hFF_8000_0001_0000_0000;

  logic signed [31:0] a_reg;
  logic signed [31:0] b_reg;
  logic [7:0][39:0]   group_rows [4];
  logic [39:0]        group_sum_next [4];
  logic [39:0]        group_carry_next [4];
  logic [39:0]        group_sum [4];
  logic [39:0]        group_carry [4];
  logic [8:0][71:0]   final_rows;
  logic [71:0]        sum_next;
  logic [71:0]        carry_next;
  logic [65:0]        sum_low;
  logic [66:0]        carry_low;

  // operands
  always_ff @(posedge clk) begin
    a_reg <= a;
    b_reg <= b;
  end

  // partial products, eight per group
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int j = 0; j < 8; j++) begin
        if (8 * g + j == 31) begin
          group_rows[g][j] = 40'({a_reg[31] & b_reg[31], ~(a_reg[30:0] & {31{b_reg[31]}})}) << j;
        end else begin
          group_rows[g][j] = 40'({~(a_reg[31] & b_reg[8 * g + j]), a_reg[30:0] & {31{b_reg[8 * g + j]}}}) << j;
        end
      end
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    carry_save_compressor #(.ROWS(8), .WIDTH(40)) u_group (
      .rows  (group_rows[g]),
      .sum   (group_sum_next[g]),
      .carry (group_carry_next[g])
    );
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      group_sum[g]   <= group_sum_next[g];
      group_carry[g] <= group_carry_next[g];
    end
  end

  // group rows and the sign constant
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      final_rows[2 * g]     = 72'(group_sum[g]) << (8 * g);
      final_rows[2 * g + 1] = 72'(group_carry[g]) << (8 * g);
    end
    final_rows[8] = SIGN_CONSTANT;
  end

  carry_save_compressor #(.ROWS(9), .WIDTH(72)) u_final (
    .rows  (final_rows),
    .sum   (sum_next),
    .carry (carry_next)
  );

  // product rows
  // Above bit 65 only the sign constant's ones reach the compressor, so
  // sum_next[71:66] is always ones and carry_next[71:67] always zeros. Those
  // bits are tied and not registered: synthesis drops such registers, and in
  // the RTL they would start undefined and differ from the netlist.
  always_ff @(posedge clk) begin
    sum_low   <= sum_next[65:0];
    carry_low <= carry_next[66:0];
  end

  assign sum   = {6'h3f, sum_low};
  assign carry = {5'h00, carry_low};

endmodule
