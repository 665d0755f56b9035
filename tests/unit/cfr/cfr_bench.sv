// Unit testbench for cfr_stage, driven by vectors from run_cfr.py.
module cfr_bench #(
  parameter int GENERATORS = 2
);

  localparam int FLUSH_CYCLES = 128;
  localparam int MAX_SAMPLES = 8192;

  logic               clk;
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic [15:0]        threshold;
  logic [16:0][15:0]  window;
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;
  logic               peak_dropped;

  logic [15:0] settings [19];
  logic [67:0] vectors [MAX_SAMPLES];
  string       settings_file;
  string       vector_file;
  int          count;
  int          errors;

  cfr_stage #(
    .GENERATORS (GENERATORS)
  ) dut (
    .clk          (clk),
    .in_i         (in_i),
    .in_q         (in_q),
    .threshold    (threshold),
    .window       (window),
    .out_i        (out_i),
    .out_q        (out_q),
    .peak_dropped (peak_dropped)
  );

  task automatic tick();
    #1 clk = 1'b1;
    #1 clk = 1'b0;
  endtask

  initial begin
    clk = 1'b0;
    errors = 0;
    if (!$value$plusargs("settings=%s", settings_file) || !$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "usage: +settings=FILE +vectors=FILE");
    end
    $readmemh(settings_file, settings);
    $readmemh(vector_file, vectors);
    threshold = settings[0];
    for (int k = 0; k < 17; k++) begin
      window[k] = settings[k + 1];
    end
    count = int'(settings[18]);
    if (count < 30 || count > MAX_SAMPLES) begin
      $fatal(1, "bad sample count %0d", count);
    end

    // flush from the random power-up state
    in_i = '0;
    in_q = '0;
    for (int n = 0; n < FLUSH_CYCLES; n++) begin
      tick();
    end

    // stream and compare
    for (int n = 0; n < count; n++) begin
      in_i = vectors[n][67:52];
      in_q = vectors[n][51:36];
      tick();
      if (n >= 9 && peak_dropped !== vectors[n - 9][0]) begin
        errors++;
        if (errors <= 10) begin
          $display("sample %0d: peak_dropped %0d, expected %0d", n - 9, peak_dropped, vectors[n - 9][0]);
        end
      end
      if (n >= 28 && (out_i !== vectors[n - 28][35:20] || out_q !== vectors[n - 28][19:4])) begin
        errors++;
        if (errors <= 10) begin
          $display("sample %0d: out %0d %0d, expected %0d %0d", n - 28, out_i, out_q,
                   signed'(vectors[n - 28][35:20]), signed'(vectors[n - 28][19:4]));
        end
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL %s: %0d mismatches", vector_file, errors);
    end
    $display("PASS %s: %0d samples", vector_file, count - 28);
    $finish;
  end

endmodule
