// Correlator basis with the original and a mutated recip_sqrt side by side
module recip_sqrt_pair_check #(
  parameter int PAIR = 10
) (
  input  logic               clk,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               allowed,
  output logic               level_ok,
  output logic               ok
);

  // A sample within BOUND and a level below LEVEL keep every product of the
  // basis below 2^14, so all higher orders round to zero.
  localparam int BOUND = 1 << (16 - PAIR);
  localparam int LEVEL = 1 << (PAIR - 2);

  logic signed [15:0]      sample_i;
  logic signed [15:0]      sample_q;
  logic        [15:0]      magnitude;
  logic        [4:0][15:0] basis_i;
  logic        [4:0][15:0] basis_q;
  logic signed [15:0]      mutant_sample_i;
  logic signed [15:0]      mutant_sample_q;
  logic        [15:0]      mutant_magnitude;
  logic        [4:0][15:0] mutant_basis_i;
  logic        [4:0][15:0] mutant_basis_q;
  logic signed [31:0]      square_i;
  logic signed [31:0]      square_q;
  logic        [32:0]      power;

  // original
  correlator_magnitude u_magnitude (
    .clk       (clk),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_i     (sample_i),
    .out_q     (sample_q),
    .magnitude (magnitude)
  );

  correlator_basis u_basis (
    .clk       (clk),
    .in_i      (sample_i),
    .in_q      (sample_q),
    .magnitude (magnitude),
    .basis_i   (basis_i),
    .basis_q   (basis_q)
  );

  // mutant
  correlator_magnitude_mutant u_mutant_magnitude (
    .clk       (clk),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_i     (mutant_sample_i),
    .out_q     (mutant_sample_q),
    .magnitude (mutant_magnitude)
  );

  correlator_basis u_mutant_basis (
    .clk       (clk),
    .in_i      (mutant_sample_i),
    .in_q      (mutant_sample_q),
    .magnitude (mutant_magnitude),
    .basis_i   (mutant_basis_i),
    .basis_q   (mutant_basis_q)
  );

  // input range
  // The pair can only be the top set pair of a power below 4^(16 - PAIR).
  // The bound on each component follows from the power, and stating it as
  // well saves the solver from working it out through the squares.
  assign square_i = in_i * in_i;
  assign square_q = in_q * in_q;
  assign power = 33'(unsigned'(square_i)) + 33'(unsigned'(square_q));
  assign allowed = power < (33'd1 << (32 - 2 * PAIR))
                && in_i >= -BOUND && in_i < BOUND && in_q >= -BOUND && in_q < BOUND;

  // properties
  assign level_ok = magnitude < LEVEL && mutant_magnitude < LEVEL;
  assign ok = basis_i == mutant_basis_i && basis_q == mutant_basis_q;

endmodule

// Root unit with the original and the mutated first_set side by side
module recip_sqrt_pair_root_check #(
  parameter int PAIR = 10
) (
  input  logic        clk,
  input  logic [31:0] p,
  output logic        allowed,
  output logic        ok
);

  logic [15:0] mant;
  logic [3:0]  half_shift;
  logic [15:0] mutant_mant;
  logic [3:0]  mutant_half_shift;

  recip_sqrt u_recip_sqrt (
    .clk        (clk),
    .p          (p),
    .mant       (mant),
    .half_shift (half_shift)
  );

  recip_sqrt_mutant u_mutant_recip_sqrt (
    .clk        (clk),
    .p          (p),
    .mant       (mutant_mant),
    .half_shift (mutant_half_shift)
  );

  assign allowed = p >= (33'd1 << (32 - 2 * PAIR));
  assign ok = mant == mutant_mant && half_shift == mutant_half_shift;

endmodule
