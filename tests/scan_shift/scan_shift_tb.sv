`timescale 1ns / 1ps

// All sixteen scan chains shifting a random pattern at once
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 65536;
  localparam int RESET_CYCLES = 4;

  // ports
  logic         clk_wb = 1'b0;
  logic         clk_nb = 1'b0;
  logic         rst_n = 1'b0;
  logic [31:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic [255:0] ft_in = '0;
  wire  [255:0] ft_out;
  wire  [27:0]  dac_data;
  wire          dac_valid;
  logic         clk_orx = 1'b0;
  logic [63:0]  orx_data = '0;
  logic         orx_valid = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  typhoon_dpd dut (
    .clk_wb        (clk_wb),
    .clk_nb        (clk_nb),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .ft_in         (ft_in),
    .ft_out        (ft_out),
    .dac_data      (dac_data),
    .dac_valid     (dac_valid),
    .clk_orx       (clk_orx),
    .orx_data      (orx_data),
    .orx_valid     (orx_valid),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_clk      (scan_clk),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // traced chains
  int lengths [CHAINS];
  int parities [CHAINS];
  int extra_bits;
  int pattern_bits;
  int cycles;
  string lengths_file;
  string parities_file;

  bit       sent [CHAINS][MAX_CYCLES];
  bit [31:0] state [CHAINS];
  int       compared [CHAINS];
  int       mismatches [CHAINS];
  int       unknown [CHAINS];
  int       longest;
  bit       expected;
  logic     seen;
  int       failures;
  string    sense;

  // xorshift32, one stream per chain
  function automatic bit [31:0] next_state(input bit [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file) || !$value$plusargs("parities=%s", parities_file)
        || !$value$plusargs("extra=%d", extra_bits)) begin
      $display("scan_shift: FAIL");
      $finish(0);
    end
    $readmemh(lengths_file, lengths);
    $readmemh(parities_file, parities);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] > longest) longest = lengths[chain];
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end
    pattern_bits = longest + extra_bits;
    cycles = pattern_bits + longest;
    if (longest < 1 || cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL");
      $finish(0);
    end
    $display("scan_shift: pattern of %0d bits, %0d shift cycles", pattern_bits, cycles);

    // Each cycle samples scan_out, then drives scan_in, 2.5 ns before the
    // scan clock rises. The bit out of a chain of length L in cycle n
    // entered it in cycle n - L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain] && cycle < lengths[chain] + pattern_bits) begin
          expected = sent[chain][cycle - lengths[chain]] ^ parities[chain][0];
          seen = scan_out[chain];
          compared[chain]++;
          if (seen !== 1'b0 && seen !== 1'b1) begin
            if (unknown[chain] == 0)
              $display("scan_shift: chain %0d first unknown at pattern bit %0d (cycle %0d), expected %b, saw %b",
                       chain, cycle - lengths[chain], cycle, expected, seen);
            unknown[chain]++;
          end else if (seen !== expected) begin
            if (mismatches[chain] == 0)
              $display("scan_shift: chain %0d first mismatch at pattern bit %0d (cycle %0d), expected %b, saw %b",
                       chain, cycle - lengths[chain], cycle, expected, seen);
            mismatches[chain]++;
          end
        end
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][31];
        scan_in[chain] = state[chain][31];
      end
      #2.5 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        presetn = 1'b1;
      end
    end

    // Verdict
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sense = parities[chain][0] ? "inverting" : "non-inverting";
      $display("scan_shift: chain %0d length %0d %s, compared %0d, mismatches %0d, unknown %0d",
               chain, lengths[chain], sense, compared[chain], mismatches[chain], unknown[chain]);
      if (compared[chain] != pattern_bits || mismatches[chain] != 0 || unknown[chain] != 0)
        failures++;
    end
    if (failures == 0)
      $display("scan_shift: PASS");
    else
      $display("scan_shift: FAIL");
    $finish(0);
  end

endmodule
