// Two-stage signed by unsigned 16-bit multiply with optional round half up,
// less an optional integer, floor((a b + 2^(SHIFT-1)) / 2^SHIFT) - offset.
// The first stage reduces the 16 partial products, the offset row and one
// constant row with 3:2 compressors to a sum and a carry row, and the second
// stage adds the two. The sign of a is handled as in Baugh-Wooley, by inverting
// the top bit of every partial product and adding a constant.
module cfr_multiply #(
  parameter int A_WIDTH = 16,
  parameter int SHIFT = 0,
  parameter int OUT_WIDTH = A_WIDTH + 17 - SHIFT
) (
  input  logic                        clk,
  input  logic signed [A_WIDTH-1:0]   a,
  input  logic [15:0]                 b,
  input  logic signed [15:0]          offset,
  output logic signed [OUT_WIDTH-1:0] product
);

  // a b takes A_WIDTH + 16 bits, and the offset row, up to 2^(15 + SHIFT) in
  // size, with the rounding constant one more.
  localparam int WIDTH = A_WIDTH + 17;
  localparam int ROWS = 18;
  localparam logic [WIDTH-1:0] HALF = SHIFT > 0 ? WIDTH'(1) << (SHIFT - 1) : '0;
  localparam logic [WIDTH-1:0] CONSTANT = HALF + (WIDTH'(1) << SHIFT) - (WIDTH'(16'hFFFF) << (A_WIDTH - 1));

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           sum_next;
  logic [WIDTH-1:0]           carry_next;
  logic [WIDTH-1:0]           sum_row;
  logic [WIDTH-1:0]           carry_row;
  logic [WIDTH-1:0]           total;

  // partial products, constant and offset rows
  // The offset is subtracted as its complement plus one, and the one is
  // part of the constant.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      rows[j] = WIDTH'({~(a[A_WIDTH-1] & b[j]), a[A_WIDTH-2:0] & {(A_WIDTH - 1){b[j]}}}) << j;
    end
    rows[16] = CONSTANT;
    rows[17] = WIDTH'(~offset) << SHIFT;
  end

  carry_save_compressor #(.ROWS(ROWS), .WIDTH(WIDTH)) u_compressor (
    .rows  (rows),
    .sum   (sum_next),
    .carry (carry_next)
  );

  always_ff @(posedge clk) begin
    sum_row <= sum_next;
    carry_row <= carry_next;
  end

  // carry-propagate add and round
  assign total = sum_row + carry_row;

  always_ff @(posedge clk) begin
    product <= OUT_WIDTH'($signed(total) >>> SHIFT);
  end

endmodule
