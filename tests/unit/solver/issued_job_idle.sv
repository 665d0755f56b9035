// Checker for the solver's job count against a copy that start never clears
module issued_job_idle (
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
  localparam logic [4:0] Trace = 5'd1;
  localparam logic [4:0] TraceCheck = 5'd2;
  localparam logic [4:0] Common = 5'd3;
  localparam logic [4:0] Scale = 5'd4;
  localparam logic [4:0] Coefficient = 5'd17;
  localparam logic [4:0] Finish = 5'd19;
  localparam logic [4:0] LastIndex = 5'd19;

  solver u_solver (
    .clk(clk), .rst_n(rst_n), .start(start), .abort(abort), .bank(bank), .loading(loading),
    .trace_floor(trace_floor), .pivot_floor(pivot_floor), .clip_level(clip_level),
    .gram_ce(), .gram_we(), .gram_addr(), .gram_wdata(), .gram_rdata(gram_rdata),
    .table_wen(), .table_waddr(), .table_wdata(), .done(), .err_trace(), .err_pivot(),
    .err_saturate(), .busy(), .solve_cycles(), .coef_index(coef_index), .coef_i(), .coef_q()
  );

  // job count with the start condition of its clear taken as false
  logic [7:0] mutant_outstanding;
  logic       mutant_issued_job;
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      mutant_outstanding <= '0;
      mutant_issued_job  <= 1'b0;
    end else begin
      mutant_outstanding <= mutant_outstanding + 8'(mutant_issued_job) + 8'(u_solver.direct_valid)
                          - 8'(u_solver.result_valid);
      mutant_issued_job  <= u_solver.issue && u_solver.issue_last;
    end
  end

  // The invariants hold only once a reset has been seen, so they are checked from then on.
  logic reset_seen;
  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
  end

  // jobs in the lane pipeline
  logic [4:0] state;
  logic [5:0] stages;
  logic       bus_job [1:2];
  logic [7:0] jobs;
  logic       lane_free;
  logic       direct_state;
  assign state      = u_solver.state;
  assign stages     = u_solver.u_lane_i.valid_stage;
  assign bus_job[1] = u_solver.bus_valid[1] && u_solver.bus_last[1];
  assign bus_job[2] = u_solver.bus_valid[2] && u_solver.bus_last[2];
  assign jobs = 8'(bus_job[1]) + 8'(bus_job[2]) + 8'(stages[0]) + 8'(stages[1]) + 8'(stages[2])
              + 8'(stages[3]) + 8'(stages[4]) + 8'(stages[5]) + 8'(u_solver.result_valid);
  assign lane_free = !u_solver.current_valid && !u_solver.issued_job && !bus_job[1] && !bus_job[2]
                   && stages[2:0] == 3'd0;
  assign direct_state = state == Scale || state == Coefficient;

  // Direct reads from request to writeback, youngest first. While reads go on,
  // each writeback stalls one read, so reads come in runs of seven and the
  // window holds a single run. Without that, a read could land just after an
  // overflowing result with no other job in flight, and reach idle as a job.
  logic [6:0] window;
  assign window = {u_solver.result_valid, stages[5], stages[4], stages[3], u_solver.direct_valid,
                   u_solver.captured, u_solver.requested};

  function automatic logic one_run(input logic [6:0] bits);
    int runs = 0;
    for (int n = 0; n < 7; n++) begin
      if (bits[n] && (n == 0 || !bits[n-1])) runs++;
    end
    return runs <= 1;
  endfunction

  function automatic logic one_edge(input logic [6:0] bits);
    int edges = 0;
    for (int n = 1; n < 7; n++) begin
      if (bits[n] != bits[n-1]) edges++;
    end
    return edges <= 1;
  endfunction

  // the destinations that write the memory, as result_memory decodes them
  function automatic logic memory_tag(input logic [11:0] tag);
    return tag[11:9] == 3'd0 || tag[11:9] == 3'd1 || tag[11:9] == 3'd2 || tag[11:9] == 3'd6;
  endfunction

  // A read with the last index ends the reads of its state, so the state moves
  // on only once the read pipeline has drained.
  logic drained [3];
  assign drained[0] = !u_solver.direct_pending;
  assign drained[1] = drained[0] && !u_solver.requested;
  assign drained[2] = drained[1] && !u_solver.captured;

  logic equal;
  logic clear;
  logic count;
  logic control;
  logic quiet;
  logic direct;
  logic reads;
  logic order;
  logic tags;
  logic rhythm;

  assign equal = mutant_outstanding == u_solver.outstanding && mutant_issued_job == u_solver.issued_job;

  // in idle the clear by start changes nothing, now or in the next cycle
  assign clear = !(state == Idle)
              || (u_solver.outstanding == 8'd0 && !u_solver.issued_job && !u_solver.direct_valid
                  && !u_solver.result_valid && !(u_solver.issue && u_solver.issue_last));

  assign count = u_solver.outstanding == jobs
              && u_solver.issued_job == (u_solver.bus_valid[0] && u_solver.bus_last[0]);

  assign control = state <= Finish
                && (!u_solver.current_valid || u_solver.issuing)
                && (!u_solver.stopping || state == Finish);

  // no lane jobs while the direct path runs, and no jobs at all before it
  assign quiet = (!(state <= Scale || state == Coefficient) || lane_free)
              && (!(state <= Common) || (u_solver.outstanding == 8'd0 && !u_solver.direct_valid));

  // A direct job outside its states is the one read just before an overflow.
  assign direct = !u_solver.direct_valid
               || (lane_free && (direct_state || (state == Finish && stages[3])));

  // read pipeline by state
  assign reads = (!(state == Idle) || (!u_solver.direct_pending && !u_solver.requested))
              && (!(state == TraceCheck) || drained[2])
              && (!(state == Finish) || drained[0])
              && (!(state > Scale && state != Coefficient && state != Finish) || drained[2]);

  assign order = (!(state == Trace)
                  || ((!(u_solver.requested && u_solver.requested_last) || drained[0])
                      && (!(u_solver.captured && u_solver.captured_last) || drained[1])
                      && !u_solver.length_valid
                      && (!u_solver.larger_valid || (!u_solver.requested && !u_solver.captured))))
              && (!(state == TraceCheck) || (!u_solver.length_valid && !u_solver.larger_valid))
              && (!(state == Common)
                  || ((!(u_solver.requested && u_solver.requested_index == LastIndex) || drained[0])
                      && (!(u_solver.captured && u_solver.captured_index == LastIndex) || drained[1])
                      && (!(u_solver.length_valid && u_solver.length_index == LastIndex) || drained[2])
                      && (!(u_solver.larger_valid && u_solver.larger_index == LastIndex) || drained[2])
                      && (!(u_solver.candidate_valid && u_solver.candidate_index == LastIndex) || drained[2])));

  assign tags = (!u_solver.requested || memory_tag(u_solver.requested_tag))
             && (!u_solver.captured || memory_tag(u_solver.captured_tag))
             && (!u_solver.direct_valid || memory_tag(u_solver.direct_tag))
             && (!direct_state
                 || ((!stages[3] || memory_tag(u_solver.u_lane_i.tag_stage[3]))
                     && (!stages[4] || memory_tag(u_solver.u_lane_i.tag_stage[4]))
                     && (!stages[5] || memory_tag(u_solver.u_lane_i.out_tag))
                     && (!u_solver.result_valid || u_solver.result_memory)));

  assign rhythm = !direct_state || (one_run(window) && (!u_solver.direct_pending || one_edge(window)));

  assign ok = !reset_seen
           || (equal && clear && count && control && quiet && direct && reads && order && tags && rhythm);
endmodule
