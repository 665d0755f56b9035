`timescale 1ns / 1ps

// Directed whole-block bench for the CFR output saturation and the reset with both resets low
module block_tb;

  localparam int LATENCY = 76;
  localparam int FIRST_ACCEPT = 130;
  localparam int HISTORY = 4096;
  localparam int APB_LIMIT = 4000;
  localparam int MAX_ERRORS = 10;
  localparam int SETTLE_CYCLES = 4;
  localparam realtime HOLD = 2us;
  localparam realtime MAX_STAGGER = 500ns;

  localparam logic [11:0] CFR0_THRESHOLD = 12'h110;
  localparam logic [11:0] CFR1_THRESHOLD = 12'h114;
  localparam logic [11:0] CLIP_LEVEL = 12'h118;
  localparam logic [11:0] CFR0_WINDOW = 12'h140;
  localparam logic [11:0] STATUS = 12'h104;
  localparam logic [11:0] SWAP_COUNT = 12'h22C;
  localparam int BYPASS_BIT = 3;

  // The pulse of c = 32767 + 32767j under a window of 0xFFFF is 65533 in I
  // and Q, so sample -32768 + 0j before the peak must saturate to -32768 in
  // both, and the peak gives -32766. The bypass rounds them to -8192 (0x2000)
  // and -8191 (0x2001) in 14 bits.
  localparam logic [31:0] BELOW_PEAK = 32'h0000_8000;
  localparam logic [31:0] PEAK = 32'h7FFF_7FFF;
  localparam logic [27:0] BELOW_PEAK_WORD = {14'h2000, 14'h2000};
  localparam logic [27:0] PEAK_WORD = {14'h2001, 14'h2001};

  // ports
  logic         clk_wb = 1'b0;
  logic         clk_nb = 1'b0;
  logic         rst_n = 1'b0;
  logic [31:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic [255:0] ft_in = '0;
  logic [255:0] ft_out;
  logic [27:0]  dac_data;
  logic         dac_valid;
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
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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

  // run bookkeeping
  string test_name = "";
  int errors = 0;
  int checked_words = 0;

  task automatic fail(input string message);
    $display("BLOCK FAIL: %s (at %0t)", message, $time);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("BLOCK FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) fail(message);
  endtask

  // clocks
  // The bench stays in wideband, so clk_wb is the core clock whenever it runs.
  initial forever #0.5ns clk_wb = ~clk_wb;
  initial forever #0.678ns clk_nb = ~clk_nb;

  initial begin
    #3.3ns;
    forever #5ns pclk = ~pclk;
  end

  always @(posedge clk_wb) begin
    #0.25ns;
    clk_orx = ~clk_orx;
  end

  int unsigned edges = 0;

  always @(posedge clk_wb) edges = edges + 1;

  // stimulus and expected words
  // Slot n holds the transfer offered at clk_wb edge n and whether the core
  // takes it, and the DAC shows it from edge n + LATENCY - 1 on.
  bit          expected_valid [HISTORY];
  logic [27:0] expected_word [HISTORY];
  bit          streaming = 1'b0;
  bit          core_held = 1'b1;
  int unsigned accept_from = 32'hFFFF_FFFF;
  int unsigned judge_from = 32'hFFFF_FFFF;
  int unsigned listed_edge = 32'hFFFF_FFFF;
  logic [31:0] listed_words [2];

  function automatic logic [13:0] bypass14(input logic signed [15:0] value);
    int rounded = (int'(value) + 2) >>> 2;
    if (rounded > 8191) return 14'sd8191;
    return 14'(rounded);
  endfunction

  task automatic drive_cycle(input int unsigned next_edge);
    int slot = int'(next_edge % HISTORY);
    bit valid = 1'b0;
    logic [31:0] word = $urandom();

    if (next_edge >= listed_edge && next_edge < listed_edge + 2) begin
      valid = 1'b1;
      word = listed_words[next_edge - listed_edge];
    end else if (streaming) begin
      valid = ($urandom_range(0, 9) < 8);
    end
    s_axis_tvalid = valid;
    s_axis_tdata = word;
    ft_in = {8{~word}};
    expected_valid[slot] = valid && !core_held && next_edge >= accept_from;
    expected_word[slot] = {bypass14(word[31:16]), bypass14(word[15:0])};
  endtask

  task automatic monitor_cycle(input int unsigned edge_now);
    int slot = int'((edge_now - (LATENCY - 1)) % HISTORY);
    if (edge_now < judge_from) return;
    if (dac_valid !== expected_valid[slot]) begin
      fail($sformatf("dac_valid %b where the transfer %0d edges earlier had valid %b",
                     dac_valid, LATENCY, expected_valid[slot]));
    end else if (dac_valid && listed_edge == 32'hFFFF_FFFF) begin
      check(dac_data === expected_word[slot],
            $sformatf("dac_data %07h, %07h expected", dac_data, expected_word[slot]));
      checked_words++;
    end
  endtask

  always @(negedge clk_wb) begin
    drive_cycle(edges + 1);
    monitor_cycle(edges);
  end

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    bit ready = 1'b0;
    int cycles = 1;
    @(posedge pclk);
    #1ns;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1ns;
    apb_penable = 1'b1;
    rdata = '0;
    error = 1'b0;
    while (!ready) begin
      #8ns;
      ready = apb_pready;
      rdata = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
      #1ns;
      cycles++;
      if (cycles > APB_LIMIT) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, value, unused, error);
    check(!error, $sformatf("write of %08h to %03h ended with pslverr", value, address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    bit error;
    apb_access(1'b0, address, '0, value, error);
    check(!error && (value & mask) == (expected & mask),
          $sformatf("register %03h reads %08h, %08h expected (mask %08h)", address, value, expected, mask));
  endtask

  // resets
  task automatic release_resets();
    int high = 0;
    @(posedge pclk);
    #1ns;
    presetn = 1'b1;
    repeat (100) begin
      @(negedge clk_wb);
      if (dac_valid !== 1'b0) high++;
    end
    check(high == 0, $sformatf("dac_valid high in %0d cycles between the presetn and rst_n releases", high));
    @(posedge clk_wb);
    #0.25ns;
    rst_n = 1'b1;
    core_held = 1'b0;
    accept_from = edges + 1 + FIRST_ACCEPT;
    judge_from = edges + 3;
  endtask

  // Every clk_wb cycle from SETTLE_CYCLES after both resets are low until
  // the end of the hold, dac_valid must read low. The other outputs are only
  // reported, from two pclk cycles on, since nothing resets ft_out and the
  // bridge clears on a pclk edge.
  task automatic hold_both_low(input string what);
    realtime hold_end = $realtime + HOLD;
    realtime watch_from = $realtime + 20ns;
    int high = 0;
    logic [255:0] ft_start;
    logic [27:0] dac_start;
    bit watching = 1'b0;
    bit dac_moved = 1'b0;
    bit ft_moved = 1'b0;
    bit pready_high = 1'b0;
    bit pslverr_high = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge clk_wb);
    while ($realtime < hold_end) begin
      @(negedge clk_wb);
      if (dac_valid !== 1'b0) high++;
      if ($realtime >= watch_from) begin
        if (!watching) begin
          watching = 1'b1;
          ft_start = ft_out;
          dac_start = dac_data;
        end
        if (ft_out !== ft_start) ft_moved = 1'b1;
        if (dac_data !== dac_start) dac_moved = 1'b1;
        if (apb_pready !== 1'b0) pready_high = 1'b1;
        if (apb_pslverr !== 1'b0) pslverr_high = 1'b1;
      end
    end
    check(high == 0, $sformatf("%s: dac_valid high in %0d clk_wb cycles with both resets low", what, high));
    $display("%s: both resets low for %0.1f us, dac_valid high in %0d cycles, dac_data %s, ft_out %s, apb_pready %s, apb_pslverr %s",
             what, HOLD / 1us, high, dac_moved ? "moved" : "held", ft_moved ? "moved" : "held",
             pready_high ? "seen high" : "low", pslverr_high ? "seen high" : "low");
  endtask

  task automatic stop_judging();
    judge_from = 32'hFFFF_FFFF;
    core_held = 1'b1;
    accept_from = 32'hFFFF_FFFF;
  endtask

  task automatic both_low_mid_traffic(input realtime stagger);
    string what = stagger == 0 ? "together" : $sformatf("presetn %0t ahead", stagger);
    @(posedge clk_wb);
    #0.25ns;
    if (stagger > 0) begin
      presetn = 1'b0;
      #(stagger);
      @(posedge clk_wb);
      #0.25ns;
    end
    stop_judging();
    presetn = 1'b0;
    rst_n = 1'b0;
    hold_both_low(what);
    release_resets();
    wait_judged(what);
  endtask

  // After a release, samples must come out again with the full latency
  task automatic wait_judged(input string what);
    int words_before = checked_words;
    streaming = 1'b1;
    while (edges < accept_from + LATENCY + 300) @(posedge clk_wb);
    check(checked_words - words_before >= 200,
          $sformatf("%s: only %0d words reached the DAC after the release", what, checked_words - words_before));
  endtask

  // run: power_up
  task automatic run_power_up();
    hold_both_low("power-up");
    release_resets();
    wait_judged("power-up");
  endtask

  // run: resets
  task automatic run_resets();
    realtime stagger = real'($urandom_range(1, 500)) * 1ns;
    run_power_up();
    both_low_mid_traffic(0);
    both_low_mid_traffic(stagger);
    both_low_mid_traffic(MAX_STAGGER);
    $display("words checked %0d", checked_words);
  endtask

  // run: cfr_wrap
  task automatic run_cfr_wrap();
    int unsigned edge_n;
    int high = 0;

    hold_both_low("power-up");
    release_resets();
    repeat (FIRST_ACCEPT + 20) @(posedge clk_wb);

    write_register(CFR0_THRESHOLD, 32'h0);
    for (int k = 0; k < 17; k++) write_register(CFR0_WINDOW + 12'(4 * k), 32'hFFFF);
    expect_register(CFR1_THRESHOLD, 32'hFFFF);
    expect_register(CLIP_LEVEL, 32'hFFFF);
    expect_register(STATUS, 32'h1 << BYPASS_BIT, 32'h1 << BYPASS_BIT);
    expect_register(SWAP_COUNT, 32'h0, 32'hFFFF);

    listed_words[0] = BELOW_PEAK;
    listed_words[1] = PEAK;
    @(negedge clk_wb);
    edge_n = edges + 10;
    listed_edge = edge_n;
    while (edges < edge_n + LATENCY + 40) begin
      @(negedge clk_wb);
      if (edges == edge_n + LATENCY - 1 || edges == edge_n + LATENCY) begin
        int index = int'(edges - (edge_n + LATENCY - 1));
        logic [27:0] expected = index == 0 ? BELOW_PEAK_WORD : PEAK_WORD;
        check(dac_valid === 1'b1 && dac_data === expected,
              $sformatf("DAC word at edge n+%0d: valid %b, I %0d Q %0d, expected I %0d Q %0d", LATENCY + index,
                        dac_valid, $signed(dac_data[13:0]), $signed(dac_data[27:14]),
                        $signed(expected[13:0]), $signed(expected[27:14])));
        $display("DAC word at edge n+%0d: I %0d Q %0d", LATENCY + index,
                 $signed(dac_data[13:0]), $signed(dac_data[27:14]));
      end else if (dac_valid !== 1'b0) begin
        high++;
      end
    end
    check(high == 0, $sformatf("dac_valid high in %0d cycles around the two transfers", high));
  endtask

  // watchdog and sequence
  initial begin
    #200us;
    fail($sformatf("watchdog: run %s still going", test_name));
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BLOCK FAIL: no +test given");
      $finish;
    end
    case (test_name)
      "power_up": run_power_up();
      "resets": run_resets();
      "cfr_wrap": run_cfr_wrap();
      default: fail({"unknown run ", test_name});
    endcase
    if (errors == 0) $display("BLOCK PASS %s", test_name);
    else $display("BLOCK FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
