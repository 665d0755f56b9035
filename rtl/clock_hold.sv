// Enable of a unit's clock gate: open while the unit is active, in reset, or
// within HOLD cycles after either, so whatever runs on after the unit's work
// has ended (at most a 64-edge division in the solver) finishes before the
// clock stops
module clock_hold #(
  parameter int HOLD = 80
) (
  input  logic clk,
  input  logic rst_n,
  input  logic active,
  output logic enable
);

  localparam int WIDTH = $clog2(HOLD + 1);

  logic [WIDTH-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n || active) begin
      count <= WIDTH'(HOLD);
    end else if (count != '0) begin
      count <= count - 1'b1;
    end
  end

  assign enable = active || !rst_n || count != '0;

endmodule
