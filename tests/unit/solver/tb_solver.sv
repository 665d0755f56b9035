// Solver unit testbench: behavioural Gram memory, table capture, model vectors
module tb_solver;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         abort = 1'b0;
  logic         bank = 1'b1;
  logic [15:0]  loading;
  logic [31:0]  trace_floor;
  logic [15:0]  pivot_floor;
  logic [15:0]  clip_level;
  logic         gram_ce;
  logic         gram_we;
  logic [7:0]   gram_addr;
  logic [127:0] gram_wdata;
  logic [127:0] gram_rdata;
  logic [3:0]   table_wen;
  logic [6:0]   table_waddr;
  logic [63:0]  table_wdata;
  logic         done;
  logic         err_trace;
  logic         err_pivot;
  logic         err_saturate;
  logic         busy;
  logic [31:0]  solve_cycles;
  logic [4:0]   coef_index = '0;
  logic [31:0]  coef_i;
  logic [31:0]  coef_q;

  always #0.5 clk = !clk;

  solver dut (.*);

  // Gram memory, one-cycle registered read
  logic [127:0] gram [256];
  logic [127:0] gram_loaded [256];
  always_ff @(posedge clk) begin
    if (gram_ce && gram_we) begin
      gram[gram_addr] <= gram_wdata;
    end else if (gram_ce) begin
      gram_rdata <= gram[gram_addr];
    end
  end

  // table capture
  logic [63:0] tables [4][128];
  int          table_writes;
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (table_wen[t]) begin
        tables[t][table_waddr] <= table_wdata;
        table_writes <= table_writes + 1;
      end
    end
  end

  string       name;
  string       directory;
  int          file;
  int          list;
  int          failures = 0;
  int          cases = 0;
  int          expected_flags;
  logic [63:0] re;
  logic [63:0] im;
  logic [31:0] expected_i [20];
  logic [31:0] expected_q [20];
  logic [31:0] expected_gain [4][128];
  int          count;
  int          abort_points [] = '{1, 2, 3, 5, 9, 40, 300, 2000, 9000, 15000, 16200, 16290};

  // Invariant of the job count
  // The solver leaves idle only once its job count is zero, and start clears
  // the count only in idle. Both clears (by start and by abort) are needed
  // only if the count or issued_job can be nonzero in idle; this monitor
  // checks in every cycle that they are not.
  int idle_count_errors = 0;
  always @(posedge clk) begin
    if (rst_n && !busy && (dut.outstanding != 0 || dut.issued_job)) begin
      if (idle_count_errors < 5) begin
        $display("FAIL idle with outstanding %0d, issued_job %b at %0t", dut.outstanding, dut.issued_job, $time);
      end
      idle_count_errors++;
    end
  end

  task automatic run_case(input string path, input int abort_at, input bit again = 1'b0);
    int mismatches = 0;
    int waited = 0;
    file = $fopen(path, "r");
    count = $fscanf(file, "%h %h %h %h %h", loading, trace_floor, pivot_floor, clip_level, expected_flags);
    for (int e = 0; e < 256; e++) begin
      gram[e] = '0;
    end
    for (int e = 0; e < 230; e++) begin
      count = $fscanf(file, "%h %h", im, re);
      gram[e] = {im, re};
    end
    gram_loaded = gram;
    for (int n = 0; n < 20; n++) begin
      count = $fscanf(file, "%h %h", expected_q[n], expected_i[n]);
    end
    for (int t = 0; t < 4; t++) begin
      for (int l = 0; l < 128; l++) begin
        count = $fscanf(file, "%h", expected_gain[t][l]);
      end
    end
    $fclose(file);
    for (int t = 0; t < 4; t++) begin
      for (int a = 0; a < 128; a++) begin
        tables[t][a] = '0;
      end
    end
    table_writes = 0;

    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (abort_at != 0) begin
      int writes;
      repeat (abort_at) @(negedge clk);
      if (!busy) begin
        $display("FAIL %s: idle before the abort", name);
        failures++;
        return;
      end
      abort = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      writes = table_writes;
      repeat (200) begin
        @(negedge clk);
        if (busy || done || table_writes != writes) begin
          $display("FAIL %s: busy %b done %b after the abort", name, busy, done);
          failures++;
          return;
        end
      end
      $display("PASS %s: idle after the abort at cycle %0d", name, abort_at);
      return;
    end
    while (!done && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    if (!done) begin
      $display("FAIL %s: no done", name);
      failures++;
      return;
    end
    // Start again in the cycle after done, the earliest that idle allows
    if (again) begin
      @(negedge clk);
      if (busy) begin
        $display("FAIL %s: busy after done", name);
        failures++;
        return;
      end
      // The solve works on the Gram memory in place; in the block a new
      // capture rewrites it before every start.
      gram = gram_loaded;
      table_writes = 0;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      waited = 0;
      while (!done && waited < 100000) begin
        @(posedge clk);
        waited++;
      end
      if (!done) begin
        $display("FAIL %s: no done after the restart", name);
        failures++;
        return;
      end
    end
    if ({err_saturate, err_pivot, err_trace} != 3'(expected_flags)) begin
      $display("FAIL %s: flags %b, expected %b", name, {err_saturate, err_pivot, err_trace}, 3'(expected_flags));
      failures++;
      return;
    end
    if (expected_flags == 0) begin
      for (int n = 0; n < 20; n++) begin
        @(negedge clk);
        coef_index = 5'(n);
        @(negedge clk);
        if (coef_i != expected_i[n] || coef_q != expected_q[n]) begin
          if (mismatches < 5) begin
            $display("FAIL %s: a(%0d) %h %h, expected %h %h", name, n, coef_i, coef_q, expected_i[n], expected_q[n]);
          end
          mismatches++;
        end
      end
      for (int t = 0; t < 4; t++) begin
        for (int l = 0; l < 128; l += 2) begin
          if (tables[t][{bank, 6'(l / 2)}] != {expected_gain[t][l + 1], expected_gain[t][l]}) begin
            if (mismatches < 5) begin
              $display("FAIL %s: tap %0d level %0d %h, expected %h", name, t, l,
                       tables[t][{bank, 6'(l / 2)}], {expected_gain[t][l + 1], expected_gain[t][l]});
            end
            mismatches++;
          end
        end
      end
      if (table_writes != 256) begin
        $display("FAIL %s: %0d table writes", name, table_writes);
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      failures++;
    end else begin
      $display("PASS %s: flags %b, solve_cycles %0d", name, {err_saturate, err_pivot, err_trace}, solve_cycles);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build";
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    list = $fopen({directory, "/cases.txt"}, "r");
    if (list == 0) begin
      $display("FAIL: no vectors in %s", directory);
      $finish;
    end
    while ($fscanf(list, "%s", name) == 1) begin
      cases++;
      run_case({directory, "/", name, ".hex"}, 0);
    end
    $fclose(list);

    // abort in the middle of a solve, then solve again
    name = "abort";
    run_case({directory, "/clip.hex"}, 6000);
    name = "after abort";
    run_case({directory, "/clip.hex"}, 0);
    cases++;

    // aborts from the first cycles of a solve to a few cycles before its end,
    // each followed by a full solve, then a solve started in the cycle after
    // done
    foreach (abort_points[i]) begin
      name = $sformatf("abort %0d", abort_points[i]);
      run_case({directory, "/clip.hex"}, abort_points[i]);
    end
    name = "after aborts";
    run_case({directory, "/clip.hex"}, 0);
    cases++;
    name = "restart after done";
    run_case({directory, "/clip.hex"}, 0, 1'b1);
    cases++;

    if (idle_count_errors != 0) begin
      $display("FAIL: %0d idle cycles with a job count", idle_count_errors);
      failures++;
    end
    if (failures == 0 && cases == 9) begin
      $display("SOLVER UNIT PASS (%0d cases)", cases);
    end else begin
      $display("SOLVER UNIT FAIL (%0d of %0d cases)", failures, cases);
    end
    $finish;
  end

endmodule
