// Unit bench for adapt_control with stand-ins for capture, correlator and solver
module adapt_control_tb;

  localparam int CAPTURE_CYCLES = 300;
  localparam int REDUCE_CYCLES = 500;
  localparam int SOLVE_CYCLES = 400;

  // Status bits
  localparam int BUSY = 0;
  localparam int SOLVED = 4;
  localparam int ARMED = 5;
  localparam int CAPTURED = 6;
  localparam int ERR_TRACE = 8;
  localparam int ERR_PIVOT = 9;
  localparam int ERR_ABORTED = 11;
  localparam int ERR_NO_FRAME = 12;
  localparam int ERR_BUSY = 13;
  localparam int ORX_REALIGN = 14;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        capture_request = 1'b0;
  logic        adapt_request = 1'b0;
  logic        arm_request = 1'b0;
  logic [6:0]  status_clear = 7'd0;
  logic        frame_running = 1'b0;
  logic        output_marker = 1'b0;
  logic        draining = 1'b0;
  logic        fifo_fault = 1'b0;
  logic        swap = 1'b0;
  logic        capture_start;
  logic        capture_stop;
  logic        capture_done = 1'b0;
  logic        capture_failed = 1'b0;
  logic        correlator_start;
  logic        correlator_stop;
  logic        correlator_done = 1'b0;
  logic        solver_start;
  logic        solver_abort;
  logic        solver_done = 1'b0;
  logic        solver_err_trace = 1'b0;
  logic        solver_err_pivot = 1'b0;
  logic        solver_err_saturate = 1'b0;
  logic        correlator_busy;
  logic        solver_busy;
  logic        readback_pending = 1'b0;
  logic        capture_clock_on;
  logic        correlator_clock_on;
  logic        solver_clock_on;
  logic        busy;
  logic [2:0]  state;
  logic        solved;
  logic        armed;
  logic [14:0] status;

  int          errors = 0;
  int          capture_left = 0;
  int          reduce_left = 0;
  int          solve_left = 0;
  int          correlator_starts = 0;
  int          solver_starts = 0;
  bit          pivot_error = 1'b0;

  adapt_control dut (.*);

  always #1 clk = !clk;

  assign correlator_busy = reduce_left > 0;
  assign solver_busy = solve_left > 0;

  // Clock enables
  // Each enable must follow its unit's activity, reset and a hold of exactly
  // HOLD cycles after both, which the bench counts on its own.
  localparam int HOLD = 80;

  int capture_hold = 0;
  int correlator_hold = 0;
  int solver_hold = 0;
  int enable_errors = 0;
  int closed_cycles = 0;
  bit capture_active;
  bit correlator_active;
  bit solver_active;

  assign capture_active = state == 3'd2;
  assign correlator_active = state == 3'd3 || correlator_busy;
  assign solver_active = state == 3'd4 || solver_busy;

  always @(posedge clk) begin
    capture_hold <= (!rst_n || capture_active) ? HOLD : (capture_hold > 0 ? capture_hold - 1 : 0);
    correlator_hold <= (!rst_n || correlator_active) ? HOLD : (correlator_hold > 0 ? correlator_hold - 1 : 0);
    solver_hold <= (!rst_n || solver_active) ? HOLD : (solver_hold > 0 ? solver_hold - 1 : 0);
  end

  always @(negedge clk) begin
    if (capture_clock_on !== (capture_active || !rst_n || capture_hold > 0)
        || correlator_clock_on !== (correlator_active || !rst_n || correlator_hold > 0)
        || solver_clock_on !== (solver_active || !rst_n || solver_hold > 0 || readback_pending)) begin
      enable_errors++;
      if (enable_errors <= 5)
        $display("ERROR t=%0t clock enables %b%b%b, state %0d", $time, capture_clock_on, correlator_clock_on,
                 solver_clock_on, state);
    end
    if (!capture_clock_on && !correlator_clock_on && !solver_clock_on) closed_cycles++;
  end

  // Stand-ins
  always @(posedge clk) begin
    capture_done <= 1'b0;
    correlator_done <= 1'b0;
    solver_done <= 1'b0;
    solver_err_pivot <= 1'b0;

    if (capture_start) begin
      capture_left <= CAPTURE_CYCLES;
    end else if (capture_stop) begin
      capture_left <= 0;
    end else if (capture_left == 1) begin
      capture_done <= 1'b1;
      capture_left <= 0;
    end else if (capture_left > 1) begin
      capture_left <= capture_left - 1;
    end

    if (correlator_start) begin
      reduce_left <= REDUCE_CYCLES;
      correlator_starts <= correlator_starts + 1;
    end else if (correlator_stop) begin
      reduce_left <= 0;
    end else if (reduce_left == 1) begin
      correlator_done <= 1'b1;
      reduce_left <= 0;
    end else if (reduce_left > 1) begin
      reduce_left <= reduce_left - 1;
    end

    if (solver_start) begin
      solve_left <= SOLVE_CYCLES;
      solver_starts <= solver_starts + 1;
    end else if (solver_abort) begin
      solve_left <= 0;
    end else if (solve_left == 1) begin
      solver_done <= 1'b1;
      solver_err_pivot <= pivot_error;
      solve_left <= 0;
    end else if (solve_left > 1) begin
      solve_left <= solve_left - 1;
    end
  end

  task automatic step(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic check(input bit condition, input string label);
    if (!condition) begin
      $display("ERROR t=%0t %s: state %0d status %h", $time, label, state, status);
      errors++;
    end
  endtask

  task automatic request(input bit adapt);
    capture_request <= !adapt;
    adapt_request <= adapt;
    step(1);
    capture_request <= 1'b0;
    adapt_request <= 1'b0;
  endtask

  task automatic marker;
    output_marker <= 1'b1;
    step(1);
    output_marker <= 1'b0;
  endtask

  task automatic clear_all;
    status_clear <= 7'h7F;
    step(1);
    status_clear <= 7'd0;
  endtask

  task automatic wait_idle(input int limit);
    int waited = 0;
    while (busy && waited < limit) begin
      step(1);
      waited++;
    end
    check(!busy, "still busy");
  endtask

  initial begin
    step(3);
    rst_n <= 1'b1;
    step(1);
    check(status == 15'd0, "reset status");

    // No frame
    request(1'b1);
    step(1);
    check(!busy && status[ERR_NO_FRAME], "ERR_NO_FRAME");
    clear_all();
    step(1);
    check(status == 15'd0, "flags cleared");

    // Full adaptation
    frame_running <= 1'b1;
    request(1'b1);
    check(state == 3'd1, "wait for marker");
    step(20);
    check(!capture_start, "capture before the marker");
    marker();
    check(capture_start && state == 3'd2, "capture start after the marker");
    request(1'b0);
    step(1);
    check(status[ERR_BUSY] && state == 3'd2, "ERR_BUSY while capturing");
    step(CAPTURE_CYCLES);
    check(state == 3'd3 && status[CAPTURED], "reduce after capture");
    step(REDUCE_CYCLES + 2);
    check(state == 3'd4, "solve after reduce");
    wait_idle(SOLVE_CYCLES + 10);
    check(solved && !status[ERR_PIVOT], "SOLVED");

    // Arm and swap
    arm_request <= 1'b1;
    step(1);
    arm_request <= 1'b0;
    step(1);
    check(armed && solved, "ARMED");
    swap <= 1'b1;
    step(1);
    swap <= 1'b0;
    step(1);
    check(!armed && !solved, "swap clears SOLVED and ARMED");
    clear_all();

    // Capture only
    request(1'b0);
    step(3);
    marker();
    wait_idle(CAPTURE_CYCLES + 10);
    check(status[CAPTURED] && correlator_starts == 1, "capture only");

    // Rate switch during a capture
    request(1'b1);
    marker();
    step(50);
    draining <= 1'b1;
    step(1);
    check(!busy && capture_stop && status[ERR_ABORTED], "drain aborts the capture");
    step(5);
    draining <= 1'b0;
    clear_all();

    // Rate switch during the reduction
    request(1'b1);
    marker();
    step(CAPTURE_CYCLES + 50);
    check(state == 3'd3, "reducing");
    draining <= 1'b1;
    step(1);
    draining <= 1'b0;
    check(!busy && correlator_stop && status[ERR_ABORTED], "drain stops the reduction");
    step(REDUCE_CYCLES);
    check(solver_starts == 1, "no solve after an aborted reduction");
    clear_all();

    // FIFO fault while waiting for the marker
    request(1'b1);
    step(5);
    fifo_fault <= 1'b1;
    step(1);
    fifo_fault <= 1'b0;
    step(1);
    check(!busy && status[ORX_REALIGN] && status[ERR_ABORTED], "FIFO fault");
    clear_all();

    // Missing feedback sample
    request(1'b0);
    marker();
    step(20);
    capture_failed <= 1'b1;
    step(1);
    capture_failed <= 1'b0;
    step(1);
    check(!busy && status[ERR_ABORTED] && !status[CAPTURED], "failed capture");
    clear_all();

    // Solver error
    pivot_error = 1'b1;
    request(1'b1);
    marker();
    wait_idle(CAPTURE_CYCLES + REDUCE_CYCLES + SOLVE_CYCLES + 20);
    check(status[ERR_PIVOT] && !solved, "ERR_PIVOT without SOLVED");
    pivot_error = 1'b0;
    clear_all();

    // A new ADAPT clears SOLVED when its solve starts
    request(1'b1);
    marker();
    wait_idle(CAPTURE_CYCLES + REDUCE_CYCLES + SOLVE_CYCLES + 20);
    check(solved, "SOLVED again");
    request(1'b1);
    marker();
    step(CAPTURE_CYCLES + 10);
    check(solved && state == 3'd3, "SOLVED kept through the reduction");
    step(REDUCE_CYCLES);
    check(!solved && state == 3'd4, "SOLVED cleared by the solve");

    // Rate switch during the solve
    draining <= 1'b1;
    step(1);
    draining <= 1'b0;
    check(!busy && solver_abort && status[ERR_ABORTED] && !solved, "drain aborts the solve");

    // Solver clock for a read-back only
    step(HOLD + 5);
    check(!solver_clock_on, "solver clock stopped in idle");
    readback_pending <= 1'b1;
    step(4);
    check(solver_clock_on, "solver clock runs for a read-back");
    readback_pending <= 1'b0;
    step(1);
    check(!solver_clock_on, "solver clock stops after the read-back");

    // Clear of a flag in the cycle it is set
    step(10);
    clear_all();
    request(1'b1);
    request(1'b1);
    status_clear <= 7'h20;
    request(1'b1);
    status_clear <= 7'd0;
    step(1);
    check(status[ERR_BUSY], "set wins over clear");
    check(enable_errors == 0, $sformatf("%0d cycles with a wrong clock enable", enable_errors));
    check(closed_cycles > 200, $sformatf("all unit clocks stopped for only %0d cycles", closed_cycles));

    if (errors == 0) begin
      $display("PASS adapt_control");
      $finish;
    end else begin
      $fatal(1, "FAIL adapt_control, %0d errors", errors);
    end
  end

endmodule
