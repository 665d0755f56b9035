// Adaptation sequence: capture, reduction, solve and their status flags
//
// A CAPTURE or ADAPT write arms a wait for the next frame marker at the DAC
// register, which starts the capture. With ADAPT the correlator and then the
// solver follow, and the solver's outcome sets SOLVED or an error flag. The
// state also decides which unit owns the capture and Gram memories, and
// which units' clocks run.
module adapt_control (
  input  logic        clk,
  input  logic        rst_n,

  // register writes
  input  logic        capture_request,
  input  logic        adapt_request,
  input  logic        arm_request,
  input  logic [6:0]  status_clear,

  // stream events
  input  logic        frame_running,
  input  logic        output_marker,
  input  logic        draining,
  input  logic        fifo_fault,
  input  logic        swap,

  // units
  output logic        capture_start,
  output logic        capture_stop,
  input  logic        capture_done,
  input  logic        capture_failed,
  output logic        correlator_start,
  output logic        correlator_stop,
  input  logic        correlator_done,
  output logic        solver_start,
  output logic        solver_abort,
  input  logic        solver_done,
  input  logic        solver_err_trace,
  input  logic        solver_err_pivot,
  input  logic        solver_err_saturate,
  input  logic        correlator_busy,
  input  logic        solver_busy,
  input  logic        readback_pending,

  // clock gate enables
  output logic        capture_clock_on,
  output logic        correlator_clock_on,
  output logic        solver_clock_on,

  output logic        busy,
  output logic [2:0]  state,
  output logic        solved,
  output logic        armed,
  output logic [14:0] status
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WAIT_MARKER = 3'd1;
  localparam logic [2:0] CAPTURE = 3'd2;
  localparam logic [2:0] REDUCE = 3'd3;
  localparam logic [2:0] SOLVE = 3'd4;

  logic adapt_mode;
  logic request;
  logic accepted;
  logic stop_capture;
  logic capture_ended;
  logic solve_ended;
  logic solver_error;
  logic solve_passed;
  logic aborted;

  logic captured;
  logic err_trace;
  logic err_pivot;
  logic err_saturate;
  logic err_aborted;
  logic err_no_frame;
  logic err_busy;
  logic orx_realign;

  // Events
  assign busy = state != IDLE;
  assign request = capture_request || adapt_request;
  assign accepted = request && !busy && frame_running;
  assign stop_capture = draining || fifo_fault;
  assign capture_ended = state == CAPTURE && capture_done && !stop_capture && !capture_failed;
  assign solver_error = solver_err_trace || solver_err_pivot || solver_err_saturate;
  assign solve_ended = state == SOLVE && solver_done && !draining;
  assign solve_passed = solve_ended && !solver_error;
  assign aborted = (busy && draining) || fifo_fault || (state == CAPTURE && capture_failed);

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      adapt_mode <= 1'b0;
      capture_start <= 1'b0;
      capture_stop <= 1'b0;
      correlator_start <= 1'b0;
      correlator_stop <= 1'b0;
      solver_start <= 1'b0;
      solver_abort <= 1'b0;
    end else begin
      capture_start <= 1'b0;
      capture_stop <= 1'b0;
      correlator_start <= 1'b0;
      correlator_stop <= 1'b0;
      solver_start <= 1'b0;
      solver_abort <= 1'b0;

      case (state)
        IDLE: begin
          if (accepted) begin
            state <= WAIT_MARKER;
            adapt_mode <= adapt_request;
          end
        end

        WAIT_MARKER: begin
          if (stop_capture) begin
            state <= IDLE;
          end else if (output_marker) begin
            state <= CAPTURE;
            capture_start <= 1'b1;
          end
        end

        CAPTURE: begin
          if (stop_capture || capture_failed) begin
            state <= IDLE;
            capture_stop <= stop_capture;
          end else if (capture_done) begin
            state <= adapt_mode ? REDUCE : IDLE;
            correlator_start <= adapt_mode;
          end
        end

        REDUCE: begin
          if (draining) begin
            state <= IDLE;
            correlator_stop <= 1'b1;
          end else if (correlator_done) begin
            state <= SOLVE;
            solver_start <= 1'b1;
          end
        end

        SOLVE: begin
          if (draining) begin
            state <= IDLE;
            solver_abort <= 1'b1;
          end else if (solver_done) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Swap handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solved <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (solve_passed) begin
        solved <= 1'b1;
      end else if (swap || solver_start) begin
        solved <= 1'b0;
      end

      if (arm_request) begin
        armed <= 1'b1;
      end else if (swap) begin
        armed <= 1'b0;
      end
    end
  end

  // Sticky flags
  // A flag set in the same cycle as its write-one-to-clear stays set, so an
  // event is never lost to a clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= 1'b0;
      err_trace <= 1'b0;
      err_pivot <= 1'b0;
      err_saturate <= 1'b0;
      err_aborted <= 1'b0;
      err_no_frame <= 1'b0;
      err_busy <= 1'b0;
      orx_realign <= 1'b0;
    end else begin
      if (capture_ended) begin
        captured <= 1'b1;
      end else if (accepted) begin
        captured <= 1'b0;
      end

      err_trace <= (solve_ended && solver_err_trace) || (err_trace && !status_clear[0]);
      err_pivot <= (solve_ended && solver_err_pivot) || (err_pivot && !status_clear[1]);
      err_saturate <= (solve_ended && solver_err_saturate) || (err_saturate && !status_clear[2]);
      err_aborted <= aborted || (err_aborted && !status_clear[3]);
      err_no_frame <= (request && !busy && !frame_running) || (err_no_frame && !status_clear[4]);
      err_busy <= (request && busy) || (err_busy && !status_clear[5]);
      orx_realign <= fifo_fault || (orx_realign && !status_clear[6]);
    end
  end

  // Unit clocks
  // The solver's coefficient read register is on its clock, so a pending
  // read-back also runs it.
  logic solver_clock_hold;

  clock_hold u_capture_hold (
    .clk    (clk),
    .rst_n  (rst_n),
    .active (state == CAPTURE),
    .enable (capture_clock_on)
  );

  clock_hold u_correlator_hold (
    .clk    (clk),
    .rst_n  (rst_n),
    .active (state == REDUCE || correlator_busy),
    .enable (correlator_clock_on)
  );

  clock_hold u_solver_hold (
    .clk    (clk),
    .rst_n  (rst_n),
    .active (state == SOLVE || solver_busy),
    .enable (solver_clock_hold)
  );

  assign solver_clock_on = solver_clock_hold || readback_pending;

  // ADAPT_STATUS bits 14:0
  assign status = {orx_realign, err_busy, err_no_frame, err_aborted,
                   err_saturate, err_pivot, err_trace, 1'b0,
                   captured, armed, solved, state, busy};

endmodule
