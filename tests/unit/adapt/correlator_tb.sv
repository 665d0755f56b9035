// Capture and correlator bench against model/correlator.py vectors
module correlator_tb;

  localparam int SAMPLES = 256;
  localparam int ENTRIES = 230;
  localparam int MAX_LENGTH = 2048;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic [13:0]  tx_i = '0;
  logic [13:0]  tx_q = '0;
  logic [15:0]  fb_i = '0;
  logic [15:0]  fb_q = '0;
  logic         fb_valid = 1'b1;
  logic         capture_start = 1'b0;
  logic [9:0]   offset = '0;
  logic         capture_stop = 1'b0;
  logic         capture_done;
  logic         capture_failed;

  logic         bench_read = 1'b0;
  logic [7:0]   bench_address = '0;
  logic         tx_rd_en;
  logic [7:0]   tx_rd_addr;
  logic [31:0]  tx_rd_data;
  logic         fb_rd_en;
  logic [7:0]   fb_rd_addr;
  logic [31:0]  fb_rd_data;

  logic         correlator_start = 1'b0;
  logic         correlator_stop = 1'b0;
  logic         correlator_done;
  logic         correlator_busy;
  logic [31:0]  reduce_cycles;
  logic         correlator_tx_en;
  logic [7:0]   correlator_tx_addr;
  logic         correlator_fb_en;
  logic [7:0]   correlator_fb_addr;
  logic         gram_ce;
  logic         gram_we;
  logic [7:0]   gram_addr;
  logic [127:0] gram_wdata;
  logic [127:0] gram_rdata;

  logic [27:0]  tx_stream [MAX_LENGTH];
  logic [31:0]  fb_stream [MAX_LENGTH];
  logic [127:0] expected [ENTRIES];
  string        vectors;
  int           length;
  int           start_index;
  int           expected_cycles;
  int           errors = 0;
  int           writes = 0;
  int           done_pulses = 0;
  int           failed_pulses = 0;
  logic         checking = 1'b1;

  always #0.5 clk = ~clk;

  capture u_capture (
    .clk        (clk),
    .ram_clk    (clk),
    .test_mode  (1'b0),
    .rst_n      (rst_n),
    .tx_i       (tx_i),
    .tx_q       (tx_q),
    .fb_i       (fb_i),
    .fb_q       (fb_q),
    .fb_valid   (fb_valid),
    .start      (capture_start),
    .offset     (offset),
    .stop       (capture_stop),
    .done       (capture_done),
    .failed     (capture_failed),
    .tx_rd_en   (bench_read || correlator_tx_en),
    .tx_rd_addr (bench_read ? bench_address : correlator_tx_addr),
    .tx_rd_data (tx_rd_data),
    .fb_rd_en   (bench_read || correlator_fb_en),
    .fb_rd_addr (bench_read ? bench_address : correlator_fb_addr),
    .fb_rd_data (fb_rd_data)
  );

  correlator u_correlator (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (correlator_start),
    .stop          (correlator_stop),
    .done          (correlator_done),
    .busy          (correlator_busy),
    .reduce_cycles (reduce_cycles),
    .fb_rd_en      (correlator_fb_en),
    .fb_rd_addr    (correlator_fb_addr),
    .fb_rd_data    (fb_rd_data),
    .tx_rd_en      (correlator_tx_en),
    .tx_rd_addr    (correlator_tx_addr),
    .tx_rd_data    (tx_rd_data),
    .gram_ce       (gram_ce),
    .gram_we       (gram_we),
    .gram_addr     (gram_addr),
    .gram_wdata    (gram_wdata)
  );

  gram_ram u_gram (
    .clk       (clk),
    .test_mode (1'b0),
    .ce        (bench_read || gram_ce),
    .we        (gram_we),
    .addr      (bench_read ? bench_address : gram_addr),
    .wdata     (gram_wdata),
    .rdata     (gram_rdata)
  );

  // write and pulse monitor
  always @(posedge clk) begin
    if (gram_we) begin
      writes <= writes + 1;
      if (!checking) begin
        errors <= errors + 1;
        $display("FAIL Gram write to %0d after stop", gram_addr);
      end else if (gram_addr != 8'(writes) || gram_wdata !== expected[writes]) begin
        errors <= errors + 1;
        $display("FAIL entry %0d at address %0d: %h, expected %h", writes, gram_addr, gram_wdata, expected[writes]);
      end
    end
    done_pulses <= done_pulses + int'(capture_done);
    failed_pulses <= failed_pulses + int'(capture_failed);
  end

  task automatic check(logic condition, string message);
    if (!condition) begin
      errors++;
      $display("FAIL %s", message);
    end
  endtask

  // Inputs change at the falling edge, away from the edge that samples them.
  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  // Drives the stream from index 0 with the capture start at start_index.
  // A negative invalid_index leaves fb_valid high throughout.
  task automatic play(int invalid_index, int stop_index);
    for (int k = 0; k < length; k++) begin
      @(negedge clk);
      tx_i = tx_stream[k][13:0];
      tx_q = tx_stream[k][27:14];
      fb_i = fb_stream[k][15:0];
      fb_q = fb_stream[k][31:16];
      fb_valid = k != invalid_index;
      capture_start = k == start_index;
      capture_stop = k == stop_index;
    end
    @(negedge clk);
    capture_start = 1'b0;
    capture_stop = 1'b0;
    fb_valid = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  task automatic read_back(int memory, int index, output logic [127:0] word);
    @(negedge clk);
    bench_read = 1'b1;
    bench_address = 8'(index);
    @(negedge clk);
    bench_read = 1'b0;
    case (memory)
      0: word = 128'(tx_rd_data);
      1: word = 128'(fb_rd_data);
      default: word = gram_rdata;
    endcase
  endtask

  initial begin
    logic [127:0] word;
    int           limit;

    if (!$value$plusargs("vectors=%s", vectors) || !$value$plusargs("length=%d", length)
        || !$value$plusargs("start=%d", start_index) || !$value$plusargs("offset=%d", offset)
        || !$value$plusargs("reduce=%d", expected_cycles)) begin
      $fatal(1, "correlator_tb: missing plusargs");
    end
    $readmemh({vectors, "/tx.hex"}, tx_stream, 0, length - 1);
    $readmemh({vectors, "/fb.hex"}, fb_stream, 0, length - 1);
    $readmemh({vectors, "/gram.hex"}, expected);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // capture
    play(-1, -1);
    check(done_pulses == 1 && failed_pulses == 0, "capture did not complete once");
    for (int n = 0; n < SAMPLES; n++) begin
      logic [31:0] tx_word;
      tx_word = {{2{tx_stream[start_index + n][27]}}, tx_stream[start_index + n][27:14],
                 {2{tx_stream[start_index + n][13]}}, tx_stream[start_index + n][13:0]};
      read_back(0, n, word);
      check(word[31:0] === tx_word, $sformatf("transmit capture word %0d", n));
      read_back(1, n, word);
      check(word[31:0] === fb_stream[start_index + offset + n], $sformatf("feedback capture word %0d", n));
    end

    // reduction
    pulse(correlator_start);
    limit = 0;
    while (!correlator_done && limit < 70000) begin
      @(negedge clk);
      limit++;
    end
    check(correlator_done, "correlator done missing");
    check(writes == ENTRIES, $sformatf("%0d Gram writes, expected %0d", writes, ENTRIES));
    check(reduce_cycles == 32'(expected_cycles),
          $sformatf("reduce_cycles %0d, expected %0d", reduce_cycles, expected_cycles));
    check(!correlator_busy, "correlator still busy");
    for (int e = 0; e < ENTRIES; e++) begin
      read_back(2, e, word);
      check(word === expected[e], $sformatf("Gram memory entry %0d", e));
    end

    // invalid feedback sample inside the capture
    done_pulses = 0;
    failed_pulses = 0;
    play(start_index + int'(offset) + 100, -1);
    check(done_pulses == 0 && failed_pulses == 1, "invalid feedback sample not failed");

    // stop during the capture
    done_pulses = 0;
    failed_pulses = 0;
    play(-1, start_index + 20);
    check(done_pulses == 0 && failed_pulses == 1, "stopped capture not failed");

    // stop during the reduction, then a full reduction again
    // The failed captures above wrote the same stream again, so the memories
    // still hold the first capture and the entries repeat.
    writes = 0;
    pulse(correlator_start);
    repeat (1000) @(negedge clk);
    checking = 1'b0;
    pulse(correlator_stop);
    check(!correlator_busy, "correlator busy after stop");
    check(writes == 3, $sformatf("%0d Gram writes before the stop, expected 3", writes));
    repeat (100) @(negedge clk);
    check(!correlator_done, "correlator done after stop");

    writes = 0;
    checking = 1'b1;
    pulse(correlator_start);
    limit = 0;
    while (!correlator_done && limit < 70000) begin
      @(negedge clk);
      limit++;
    end
    check(writes == ENTRIES && reduce_cycles == 32'(expected_cycles), "second reduction");

    if (errors == 0) begin
      $display("PASS correlator_tb %s: %0d entries, reduce_cycles %0d", vectors, ENTRIES, reduce_cycles);
      $finish;
    end else begin
      $fatal(1, "correlator_tb: %0d errors", errors);
    end
  end

endmodule
