// Unit bench for clip_stage followed by dpd, against vectors from the models
module main_path_tb;

  logic        clk = 1'b0;
  int          cycles = 0;
  string       vectors;

  logic [127:0] stimulus [0:65535];
  logic [79:0]  expected [0:65535];

  // clip inputs
  logic signed [15:0] in_i = '0;
  logic signed [15:0] in_q = '0;
  logic [15:0]        clip_level = 16'hFFFF;

  // dpd control and table write port
  logic               bank = 1'b0;
  logic               bypass = 1'b1;
  logic [3:0]         table_wen = '0;
  logic [6:0]         table_waddr = '0;
  logic [63:0]        table_wdata = '0;

  logic signed [15:0] clip_i;
  logic signed [15:0] clip_q;
  logic [6:0]         clip_index;
  logic signed [13:0] dac_i;
  logic signed [13:0] dac_q;

  clip_stage u_clip (
    .clk        (clk),
    .in_i       (in_i),
    .in_q       (in_q),
    .clip_level (clip_level),
    .out_i      (clip_i),
    .out_q      (clip_q),
    .out_level  (clip_index)
  );

  dpd u_dpd (
    .clk         (clk),
    .test_mode   (1'b0),
    .in_i        (clip_i),
    .in_q        (clip_q),
    .in_level    (clip_index),
    .bank        (bank),
    .bypass      (bypass),
    .table_wen   (table_wen),
    .table_waddr (table_waddr),
    .table_wdata (table_wdata),
    .dac_i       (dac_i),
    .dac_q       (dac_q)
  );

  always #1 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic report(string what, int cycle, logic [47:0] seen, logic [47:0] wanted);
    failed++;
    if (failed <= 10) begin
      $display("ERROR cycle %0d %s %h, expected %h", cycle, what, seen, wanted);
    end
  endtask

  // check the outputs of the last edge, then drive this cycle's inputs
  initial begin
    if (!$value$plusargs("vectors=%s", vectors) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "main_path_tb needs +vectors=DIR and +cycles=N");
    end
    $readmemh({vectors, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({vectors, "/expected.hex"}, expected, 0, cycles - 1);

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      if (expected[n][33]) begin
        if ({clip_i, clip_q, 1'b0, clip_index} !== expected[n][79:40]) begin
          report("clip", n, {8'd0, clip_i, clip_q, 1'b0, clip_index}, {8'd0, expected[n][79:40]});
        end else begin
          passed++;
        end
      end
      if (expected[n][32]) begin
        if ({2'd0, dac_i, 2'd0, dac_q} !== expected[n][31:0]) begin
          report("dac", n, {16'd0, 2'd0, dac_i, 2'd0, dac_q}, {16'd0, expected[n][31:0]});
        end else begin
          passed++;
        end
      end

      {in_i, in_q, clip_level} = stimulus[n][127:80];
      bank = stimulus[n][79];
      bypass = stimulus[n][78];
      table_wen = stimulus[n][77:74];
      table_waddr = stimulus[n][70:64];
      table_wdata = stimulus[n][63:0];
    end

    $display("main_path: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "main_path bench failed");
    end
    $finish;
  end

endmodule
