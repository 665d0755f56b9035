// Checker for the solver's err_saturate against a copy that idle clears
module err_saturate_idle_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         abort,
  input  logic         bank,
  input  logic [15:0]  loading,
  input  logic [31:0]  trace_floor,
  input  logic [15:0]  pivot_floor,
  input  logic [15:0]  clip_level,
  input  logic [127:0] gram_rdata,
  input  logic [4:0]   coef_index,
  output logic         ok
);
  localparam logic [4:0] Idle = 5'd0;
  localparam logic [4:0] Finish = 5'd19;

  solver u_solver (
    .clk(clk), .rst_n(rst_n), .start(start), .abort(abort), .bank(bank), .loading(loading),
    .trace_floor(trace_floor), .pivot_floor(pivot_floor), .clip_level(clip_level),
    .gram_ce(), .gram_we(), .gram_addr(), .gram_wdata(), .gram_rdata(gram_rdata),
    .table_wen(), .table_waddr(), .table_wdata(), .done(), .err_trace(), .err_pivot(),
    .err_saturate(), .busy(), .solve_cycles(), .coef_index(coef_index), .coef_i(), .coef_q()
  );

  // err_saturate with the start condition of the idle branch taken as always true
  logic mutant;
  always_ff @(posedge clk) begin
    if (!rst_n) mutant <= 1'b0;
    else if (u_solver.overflow && u_solver.state != Finish) mutant <= 1'b1;
    else if (u_solver.state == Idle) mutant <= 1'b0;
  end

  // The copies may differ only in idle, and never while done is high, which
  // is the only time the adaptation controller reads err_saturate.
  assign ok = u_solver.state <= Finish && (mutant == u_solver.err_saturate || u_solver.state == Idle)
           && (!u_solver.done || mutant == u_solver.err_saturate);
endmodule
