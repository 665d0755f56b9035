`timescale 1ns / 1ps

// Top-level testbench of typhoon_dpd, checked against tests/cases
module typhoon_dpd_tb;

  localparam int LATENCY = 76;
  localparam int FIRST_ACCEPT = 130;
  localparam int HISTORY = 4096;
  localparam int LOOP_DELAY = 24;
  localparam int CASE_WORDS = 1 << 17;
  localparam int RECORDS = 64;
  localparam int SEGMENTS = 8;
  localparam int WINDOWS = 8;
  localparam int NO_SEGMENT = 255;
  localparam int APB_LIMIT = 4000;
  localparam int MAX_ERRORS = 10;
  localparam int ALIGN_SAMPLES = 32;
  localparam int ALIGN_LAGS = 56;

  // stimulus modes
  localparam int IDLE = 0;
  localparam int QUIET = 1;
  localparam int LOUD = 2;
  localparam int GAPPY = 3;
  localparam int DENSE = 4;
  localparam int ISOLATED = 5;
  localparam int LISTED = 6;

  // pclk-domain registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] RATE_CTRL = 12'h004;
  localparam logic [11:0] RATE_STATUS = 12'h008;
  localparam logic [11:0] BRIDGE_STATUS = 12'h00C;
  localparam logic [11:0] CORE_TIMEOUT = 12'h010;
  localparam logic [11:0] SWITCH_TIMEOUT = 12'h014;

  // core-domain registers
  localparam logic [11:0] CTRL = 12'h100;
  localparam logic [11:0] STATUS = 12'h104;
  localparam logic [11:0] CFR0_THRESHOLD = 12'h110;
  localparam logic [11:0] CFR1_THRESHOLD = 12'h114;
  localparam logic [11:0] CLIP_LEVEL = 12'h118;
  localparam logic [11:0] CFR0_DROPS = 12'h11C;
  localparam logic [11:0] CFR1_DROPS = 12'h120;
  localparam logic [11:0] INPUT_DROPS = 12'h124;
  localparam logic [11:0] CFR0_WINDOW = 12'h140;
  localparam logic [11:0] CFR1_WINDOW = 12'h190;
  localparam logic [11:0] FRAME_LENGTH = 12'h200;
  localparam logic [11:0] FRAME_PHASE = 12'h204;
  localparam logic [11:0] ORX_GAIN = 12'h208;
  localparam logic [11:0] ORX_OFFSET = 12'h20C;
  localparam logic [11:0] ADAPT_CTRL = 12'h210;
  localparam logic [11:0] ADAPT_STATUS = 12'h214;
  localparam logic [11:0] SOLVER_LOADING = 12'h218;
  localparam logic [11:0] TRACE_FLOOR = 12'h21C;
  localparam logic [11:0] PIVOT_FLOOR = 12'h220;
  localparam logic [11:0] REDUCE_CYCLES = 12'h224;
  localparam logic [11:0] SOLVE_CYCLES = 12'h228;
  localparam logic [11:0] SWAP_COUNT = 12'h22C;
  localparam logic [11:0] READBACK_INDEX = 12'h240;
  localparam logic [11:0] READBACK_DATA = 12'h244;

  // register fields
  localparam logic [31:0] BLOCK_ID = 32'h5444_5044;
  localparam logic [31:0] RATE_WIDEBAND = 32'h4;
  localparam logic [31:0] RATE_NARROWBAND = 32'h9;
  localparam int CORE_TIMEOUT_BIT = 0;
  localparam int SWITCH_TIMEOUT_BIT = 1;
  localparam int CORE_PENDING_BIT = 2;
  localparam int CORE_RESET_BIT = 3;
  localparam int RATE_BIT = 0;
  localparam int ACTIVE_BANK_BIT = 2;
  localparam int BYPASS_BIT = 3;
  localparam int FRAME_RUNNING_BIT = 4;
  localparam int ORX_CENTRED_BIT = 5;
  localparam logic [31:0] CAPTURE = 32'h1;
  localparam logic [31:0] ADAPT = 32'h2;
  localparam logic [31:0] ARM = 32'h4;
  localparam int BUSY_BIT = 0;
  localparam int SOLVED_BIT = 4;
  localparam int ARMED_BIT = 5;
  localparam int CAPTURED_BIT = 6;
  localparam int ERR_TRACE_BIT = 8;
  localparam int ERR_PIVOT_BIT = 9;
  localparam int ERR_SATURATE_BIT = 10;
  localparam int ERR_ABORTED_BIT = 11;
  localparam int ERR_NO_FRAME_BIT = 12;
  localparam int ERR_BUSY_BIT = 13;
  localparam int ORX_REALIGN_BIT = 14;
  localparam logic [31:0] STATE_FIELD = 32'hF;
  localparam logic [31:0] IN_CAPTURE = 32'h5;
  localparam logic [31:0] IN_REDUCE = 32'h7;
  localparam logic [31:0] IN_SOLVE = 32'h9;
  localparam logic [31:0] REDUCE_CYCLES_SPEC = 32'd58910;
  localparam logic [31:0] SOLVE_CYCLES_SPEC = 32'd16306;

  // The bench moves clk_orx to the new rate only after a switch, so the FIFO
  // may fault in between and set ORX_REALIGN.
  localparam logic [31:0] AFTER_SWITCH = 32'hFFFF & ~(32'h1 << ORX_REALIGN_BIT);
  localparam int SOURCE_TX = 0;
  localparam int SOURCE_FB = 1;
  localparam int SOURCE_GRAM = 2;
  localparam int SOURCE_COEF = 3;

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

  string test_name = "workload";
  int errors = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (at %0t)", message, $time);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) fail(message);
  endtask

  // clocks

  realtime wb_half = 0.5ns;
  realtime nb_half = 0.678ns;
  bit nb_alive = 1'b1;
  bit use_nb = 1'b0;
  bit scan_running = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) wb_half = period * 0.5ns;
  end

  initial forever begin
    #(wb_half);
    clk_wb = ~clk_wb;
  end

  initial forever begin
    #(nb_half);
    clk_nb = nb_alive ? ~clk_nb : 1'b0;
  end

  initial begin
    #3.3ns;
    forever #5ns pclk = ~pclk;
  end

  initial forever begin
    #5ns;
    scan_clk = scan_running ? ~scan_clk : 1'b0;
  end

  // The bench follows the core clock by itself: the block selects its leg
  // internally, so the bench changes legs only once the switch is seen over APB.
  wire bench_clk = use_nb ? clk_nb : clk_wb;

  int unsigned edges = 0;

  always @(posedge bench_clk) edges = edges + 1;

  // clk_orx is the core clock divided by two, 250 ps behind it
  bit orx_stalled = 1'b0;

  always @(posedge bench_clk) begin
    #0.25ns;
    if (!orx_stalled) clk_orx = ~clk_orx;
  end

  // case file

  logic [31:0] case_words [CASE_WORDS];
  logic [15:0] sine [1024];
  logic [31:0] record_tag [RECORDS];
  int record_start [RECORDS];
  int record_length [RECORDS];
  int record_count = 0;
  int list_start = -1;
  int list_length = 0;
  int list_count = 0;

  function automatic logic [31:0] indexed_tag(input logic [23:0] prefix, input int index);
    return {prefix, 8'(8'd48 + index)};
  endfunction

  task automatic load_cases();
    int position = 0;
    $readmemh({"tests/cases/", test_name, ".hex"}, case_words);
    $readmemh("tests/cases/sine.hex", sine);
    forever begin
      logic [31:0] name = case_words[position];
      int length = int'(case_words[position + 1]);
      if (name == "END.") break;
      if (record_count == RECORDS || length < 0 || position + 2 + length >= CASE_WORDS) begin
        fail("case file is not readable");
        break;
      end
      record_tag[record_count] = name;
      record_start[record_count] = position + 2;
      record_length[record_count] = length;
      record_count++;
      position += 2 + length;
    end
    if (record_count == 0) fail({"no cases for run ", test_name});
    list_start = find_record("LIST", list_length);
  endtask

  function automatic int find_record(input logic [31:0] name, output int length);
    for (int k = 0; k < record_count; k++) begin
      if (record_tag[k] == name) begin
        length = record_length[k];
        return record_start[k];
      end
    end
    length = 0;
    return -1;
  endfunction

  function automatic logic [31:0] value_of(input logic [31:0] name, input int index);
    int length;
    int start = find_record(name, length);
    if (start < 0 || index >= length) return 32'hDEAD_BEEF;
    return case_words[start + index];
  endfunction

  // expected windows and signatures per segment

  int window_count [SEGMENTS];
  int window_start [SEGMENTS][WINDOWS];
  int window_length [SEGMENTS][WINDOWS];
  bit window_cuttable [SEGMENTS][WINDOWS];
  int window_base [SEGMENTS][WINDOWS];
  int window_done [SEGMENTS][WINDOWS];
  bit signature_used [SEGMENTS];
  int signature_first [SEGMENTS];
  int signature_last [SEGMENTS];
  int signature_next [SEGMENTS];
  logic [31:0] signature_expected [SEGMENTS];
  logic [31:0] signature_value [SEGMENTS];
  bit segment_cut [SEGMENTS];
  int cut_g [SEGMENTS];

  task automatic load_expectations();
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      int length;
      int start = find_record(indexed_tag("WIN", segment), length);
      int base;
      window_count[segment] = 0;
      signature_used[segment] = 1'b0;
      segment_cut[segment] = 1'b0;
      if (start < 0) continue;
      window_count[segment] = int'(case_words[start]);
      base = start + 1 + 3 * window_count[segment];
      for (int w = 0; w < window_count[segment]; w++) begin
        window_start[segment][w] = int'(case_words[start + 1 + 3 * w]);
        window_length[segment][w] = int'(case_words[start + 2 + 3 * w]);
        window_cuttable[segment][w] = case_words[start + 3 + 3 * w][0];
        window_base[segment][w] = base;
        window_done[segment][w] = 0;
        base += window_length[segment][w];
      end
      start = find_record(indexed_tag("SIG", segment), length);
      if (start < 0) continue;
      signature_used[segment] = 1'b1;
      signature_first[segment] = int'(case_words[start]);
      signature_last[segment] = int'(case_words[start + 1]);
      signature_expected[segment] = case_words[start + 2];
      signature_next[segment] = signature_first[segment];
      signature_value[segment] = 32'h811C_9DC5;
    end
  endtask

  function automatic bit expected_output(input int segment, input int g, output logic [31:0] word);
    for (int w = 0; w < window_count[segment]; w++) begin
      if (g >= window_start[segment][w] && g < window_start[segment][w] + window_length[segment][w]) begin
        word = case_words[window_base[segment][w] + g - window_start[segment][w]];
        return 1'b1;
      end
    end
    word = '0;
    return 1'b0;
  endfunction

  task automatic check_output(input int segment, input int g, input logic [31:0] word);
    logic [31:0] expected;
    for (int w = 0; w < window_count[segment]; w++) begin
      if (g >= window_start[segment][w] && g < window_start[segment][w] + window_length[segment][w]) begin
        expected = case_words[window_base[segment][w] + g - window_start[segment][w]];
        window_done[segment][w]++;
        if (word !== expected)
          fail($sformatf("segment %0d sample %0d: DAC %07h valid %0d, model %07h valid %0d",
                         segment, g, word[27:0], word[28], expected[27:0], expected[28]));
      end
    end
    if (signature_used[segment] && g >= signature_first[segment] && g < signature_last[segment]) begin
      if (g != signature_next[segment])
        fail($sformatf("segment %0d: output of sample %0d arrived, %0d expected", segment, g, signature_next[segment]));
      signature_next[segment] = g + 1;
      signature_value[segment] = (signature_value[segment] ^ word) * 32'h0100_0193;
      if (g + 1 == signature_last[segment] && signature_value[segment] != signature_expected[segment])
        fail($sformatf("segment %0d: DAC stream over samples %0d to %0d differs from the model",
                       segment, signature_first[segment], signature_last[segment] - 1));
    end
  endtask

  task automatic check_expectations_done();
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      for (int w = 0; w < window_count[segment]; w++) begin
        if (window_cuttable[segment][w] ? window_done[segment][w] == 0
                                        : window_done[segment][w] != window_length[segment][w])
          fail($sformatf("segment %0d window at %0d: %0d of %0d outputs compared", segment,
                         window_start[segment][w], window_done[segment][w], window_length[segment][w]));
      end
      if (signature_used[segment] && signature_next[segment] != signature_last[segment])
        fail($sformatf("segment %0d: signature stopped at sample %0d of %0d", segment,
                       signature_next[segment], signature_last[segment]));
    end
  endtask

  // stimulus generator

  logic [31:0] generator_state;
  int generator_phase1;
  int generator_phase2;
  int generator_count;

  function automatic logic signed [15:0] saturate16(input int value);
    if (value > 32767) return 16'sd32767;
    if (value < -32768) return -16'sd32768;
    return 16'(value);
  endfunction

  function automatic int sine_at(input int index);
    return int'($signed(sine[index & 1023]));
  endfunction

  task automatic generator_step(input int mode, output bit valid, output logic signed [15:0] out_i,
                                output logic signed [15:0] out_q);
    logic [31:0] s = generator_state;
    int tone_i;
    int tone_q;
    int noise_i;
    int noise_q;
    int draw;
    int sign_i;
    int sign_q;
    int count;
    int i;
    int q;

    s ^= s << 13;
    s ^= s >> 17;
    s ^= s << 5;
    generator_state = s;
    generator_phase1 = (generator_phase1 + 301) & 1023;
    generator_phase2 = (generator_phase2 + 293) & 1023;
    count = generator_count;
    generator_count++;

    tone_i = (6500 * sine_at(generator_phase1 + 256) + 4500 * sine_at(generator_phase2 + 256)) >>> 15;
    tone_q = (6500 * sine_at(generator_phase1) + 4500 * sine_at(generator_phase2)) >>> 15;
    noise_i = int'(s & 32'hFFF) - 2048;
    noise_q = int'((s >> 12) & 32'hFFF) - 2048;
    draw = int'(s >> 24);
    sign_i = s[22] ? 1 : -1;
    sign_q = s[23] ? 1 : -1;

    valid = 1'b1;
    i = 0;
    q = 0;
    case (mode)
      QUIET, ISOLATED: begin
        i = (tone_i >>> 3) + (noise_i >>> 2);
        q = (tone_q >>> 3) + (noise_q >>> 2);
        if (mode == ISOLATED && count % 64 == 0) begin
          i += sign_i * 14000;
          q += sign_q * 14000;
        end
      end
      LOUD, GAPPY: begin
        i = tone_i + noise_i;
        q = tone_q + noise_q;
        if (draw < 3) begin
          i += sign_i * 12000;
          q += sign_q * 12000;
        end
        if (mode == GAPPY) valid = s[10:8] != 3'd0;
      end
      DENSE: begin
        i = tone_i + noise_i;
        q = tone_q + noise_q;
        if (draw < 16) begin
          i = sign_i * 32767;
          q = sign_q * 32767;
        end else if (draw < 96) begin
          i += sign_i * 16000;
          q += sign_q * 16000;
        end
      end
      LISTED: begin
        logic [31:0] word = list_length > 0 ? case_words[list_start + list_count % list_length] : '0;
        i = int'($signed(word[15:0]));
        q = int'($signed(word[31:16]));
        list_count++;
      end
      default: valid = 1'b0;
    endcase
    out_i = valid ? saturate16(i) : 16'sd0;
    out_q = valid ? saturate16(q) : 16'sd0;
  endtask

  // modem stream, history and output checks

  bit stream_on = 1'b0;
  bit stream_start_pending = 1'b0;
  bit cut_request = 1'b0;
  int stream_segment = NO_SEGMENT;
  int stream_g = 0;
  int stream_start_edge = 0;
  int phase_record = 0;
  int phase_total = 0;
  int phase_index = 0;
  int phase_left = 0;
  int phase_mode = IDLE;
  int pending_segment = 0;

  int unsigned accept_from = 32'hFFFF_FFFF;
  int unsigned judge_from = 32'hFFFF_FFFF;
  bit core_in_reset = 1'b1;
  bit ft_on = 1'b0;

  bit history_valid [HISTORY];
  int history_segment [HISTORY];
  int history_g [HISTORY];
  logic [255:0] history_ft [HISTORY];
  logic [31:0] junk_state = 32'h1234_5679;

  int drop_segment = NO_SEGMENT;
  int dropped = 0;
  int valid_outputs = 0;
  int unsigned first_valid_edge = 0;
  int unsigned last_valid_edge = 0;
  bit unbroken = 1'b1;
  int measured_latency = 0;
  int unsigned first_accept_edge = 0;

  task automatic start_segment(input int segment);
    pending_segment = segment;
    stream_start_pending = 1'b1;
    cut_request = 1'b0;
  endtask

  task automatic wait_segment_done();
    while (stream_on || stream_start_pending) @(negedge bench_clk);
  endtask

  task automatic wait_g(input int g);
    while (stream_start_pending || (stream_on && stream_g < g)) @(negedge bench_clk);
    check(stream_on, $sformatf("stream ended before sample %0d", g));
  endtask

  task automatic cut_stream();
    cut_request = 1'b1;
    @(negedge bench_clk);
    @(negedge bench_clk);
  endtask

  task automatic clear_history();
    for (int k = 0; k < HISTORY; k++) begin
      history_valid[k] = 1'b0;
      history_segment[k] = NO_SEGMENT;
      history_g[k] = 0;
    end
  endtask

  function automatic logic [31:0] next_junk();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 17;
    junk_state ^= junk_state << 5;
    return junk_state;
  endfunction

  task automatic load_segment(input int segment);
    int length;
    phase_record = find_record(indexed_tag("SEG", segment), length);
    if (phase_record < 0) begin
      fail($sformatf("segment %0d is not in the case file", segment));
      return;
    end
    generator_state = case_words[phase_record];
    generator_phase1 = 0;
    generator_phase2 = 0;
    generator_count = 0;
    list_count = 0;
    phase_total = int'(case_words[phase_record + 1]);
    phase_index = 0;
    phase_left = 0;
    stream_segment = segment;
    stream_g = 0;
    stream_on = 1'b1;
  endtask

  task automatic drive_cycle(input int unsigned next_edge);
    int slot = int'(next_edge % HISTORY);
    bit valid = 1'b0;
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;
    logic [31:0] junk = next_junk();
    logic [255:0] feed = {junk, ~junk, junk ^ 32'h5A5A_5A5A, junk + 32'd1, ~junk, junk, junk ^ 32'hFFFF_0000, junk};

    if (stream_start_pending) begin
      stream_start_pending = 1'b0;
      load_segment(pending_segment);
      stream_start_edge = next_edge;
    end
    if (cut_request && stream_on) begin
      stream_on = 1'b0;
      cut_request = 1'b0;
    end
    while (stream_on && phase_left == 0) begin
      if (phase_index == phase_total) begin
        stream_on = 1'b0;
      end else begin
        phase_mode = int'(case_words[phase_record + 2 + 2 * phase_index] & 32'hFF);
        phase_left = int'(case_words[phase_record + 3 + 2 * phase_index]);
        phase_index++;
      end
    end

    history_segment[slot] = NO_SEGMENT;
    history_valid[slot] = 1'b0;
    if (stream_on) begin
      generator_step(phase_mode, valid, sample_i, sample_q);
      if (!core_in_reset) history_segment[slot] = stream_segment;
      history_g[slot] = stream_g;
      history_valid[slot] = valid && !core_in_reset && next_edge >= accept_from;
      if (history_valid[slot] && first_accept_edge == 0) first_accept_edge = next_edge;
      stream_g++;
      phase_left--;
    end
    s_axis_tvalid = valid;
    s_axis_tdata = valid ? {sample_q, sample_i} : junk;
    ft_in = feed;
    history_ft[slot] = feed;
  endtask

  task automatic monitor_cycle(input int unsigned edge_now);
    int slot = int'((edge_now - (LATENCY - 1)) % HISTORY);
    bit expected_valid = history_valid[slot];
    int segment = history_segment[slot];
    int g = history_g[slot];
    bit compare = segment != NO_SEGMENT;

    if (edge_now < judge_from) return;

    if (ft_on && ft_out !== history_ft[int'((edge_now - 1) % HISTORY)])
      fail("ft_out is not ft_in two core cycles later");

    if (compare && segment == drop_segment && !segment_cut[segment] && expected_valid && dac_valid !== 1'b1) begin
      segment_cut[segment] = 1'b1;
      cut_g[segment] = g;
    end
    if (compare && segment_cut[segment] && g >= cut_g[segment]) begin
      if (expected_valid) dropped++;
      expected_valid = 1'b0;
      compare = 1'b0;
    end

    if (dac_valid !== expected_valid) begin
      fail($sformatf("dac_valid %b where the sample accepted %0d cycles earlier had valid %b",
                     dac_valid, LATENCY, expected_valid));
      return;
    end
    // The throughput figure stops at the first idle input after the first
    // output, so the idle gaps that a run plans do not lower it.
    if (valid_outputs > 0 && !expected_valid) unbroken = 1'b0;
    if (dac_valid && unbroken) begin
      if (valid_outputs == 0) begin
        first_valid_edge = edge_now;
        measured_latency = int'(edge_now + 1 - first_accept_edge);
      end
      valid_outputs++;
      last_valid_edge = edge_now;
    end
    if (compare) check_output(segment, g, {3'b000, dac_valid, dac_data});
  endtask

  // feedback amplifier

  typedef enum {ORX_AMPLIFIER, ORX_ZERO} orx_source_t;
  orx_source_t orx_source = ORX_AMPLIFIER;
  logic [31:0] amplified [HISTORY];
  int unsigned orx_gap_edge = 32'hFFFF_FFFF;

  function automatic logic [31:0] feedback_gain(input logic [31:0] sample, input logic [15:0] gain);
    longint i = longint'($signed(sample[15:0]));
    longint q = longint'($signed(sample[31:16]));
    logic signed [15:0] out_i = saturate16(int'((i * gain + 8192) >>> 14));
    logic signed [15:0] out_q = saturate16(int'((q * gain + 8192) >>> 14));
    return {out_q, out_i};
  endfunction

  function automatic logic [31:0] amplifier(input logic [27:0] word);
    longint i = longint'($signed(word[13:0]));
    longint q = longint'($signed(word[27:14]));
    longint power = i * i + q * q;
    longint gain = 131072 - (power >>> 10);
    logic signed [15:0] out_i = saturate16(int'((i * gain) >>> 15));
    logic signed [15:0] out_q = saturate16(int'((q * gain) >>> 15));
    return {out_q, out_i};
  endfunction

  always @(posedge clk_orx) begin
    automatic int unsigned newest = edges - 1;
    automatic logic [31:0] later = amplified[int'((newest - LOOP_DELAY) % HISTORY)];
    automatic logic [31:0] earlier = amplified[int'((newest - LOOP_DELAY - 1) % HISTORY)];
    if (orx_source == ORX_ZERO) begin
      later = '0;
      earlier = '0;
    end
    orx_data <= {later, earlier};
    orx_valid <= !(edges >= orx_gap_edge && edges < orx_gap_edge + 2);
  end

  always @(negedge bench_clk) begin
    drive_cycle(edges + 1);
    monitor_cycle(edges);
    amplified[int'(edges % HISTORY)] = amplifier(dac_data);
  end

  // APB

  int last_cycles = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input bit now = 1'b0);
    bit ready = 1'b0;
    int cycles = 1;
    if (!now) begin
      @(posedge pclk);
      #1ns;
    end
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
    last_cycles = cycles;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, value, unused, error);
    check(!error, $sformatf("write of %08h to %03h ended with pslverr", value, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_access(1'b0, address, '0, value, error);
    check(!error, $sformatf("read of %03h ended with pslverr", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    read_register(address, value);
    check((value & mask) == (expected & mask),
          $sformatf("register %03h reads %08h, %08h expected (mask %08h)", address, value, expected, mask));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] value = '0);
    logic [31:0] unused;
    bit error;
    apb_access(write, address, value, unused, error);
    check(error, $sformatf("%s of %03h did not end with pslverr", write ? "write" : "read", address));
  endtask

  task automatic poll_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input int tries, input string what, input int spacing = 0);
    logic [31:0] value = '0;
    for (int k = 0; k < tries; k++) begin
      read_register(address, value);
      if ((value & mask) == expected) return;
      repeat (spacing) @(posedge pclk);
    end
    fail($sformatf("%s: register %03h stays %08h", what, address, value));
  endtask

  task automatic apply_program(input int index);
    int length;
    int start = find_record(indexed_tag("PRG", index), length);
    check(start >= 0, $sformatf("program %0d is not in the case file", index));
    for (int k = 0; start >= 0 && k < length; k += 2)
      write_register(case_words[start + k][11:0], case_words[start + k + 1]);
  endtask

  task automatic readback(input int source, input int index, output logic [31:0] data [4], input int words = 1);
    write_register(READBACK_INDEX, (32'(source) << 12) | 32'(index));
    for (int k = 0; k < 4; k++) data[k] = '0;
    for (int k = 0; k < words; k++) read_register(READBACK_DATA + 12'(4 * k), data[k]);
  endtask

  // resets and rate changes

  task automatic release_core();
    @(posedge bench_clk);
    #0.25ns;
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    accept_from = edges + 1 + FIRST_ACCEPT;
    judge_from = edges + 3;
  endtask

  task automatic assert_core_reset();
    @(posedge bench_clk);
    #0.25ns;
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    accept_from = 32'hFFFF_FFFF;
    judge_from = edges + 3;
    clear_history();
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    clear_history();
    for (int k = 0; k < HISTORY; k++) amplified[k] = '0;
    #200ns;
    @(posedge pclk);
    #1ns;
    presetn = 1'b1;
    #100ns;
    release_core();
    ft_on = 1'b1;
    repeat (FIRST_ACCEPT + 20) @(posedge bench_clk);
  endtask

  // Changing legs in the bench clears the history, so no output is judged
  // across the stop of the core clock.
  task automatic follow_rate(input bit narrow);
    use_nb = narrow;
    judge_from = 32'hFFFF_FFFF;
    clear_history();
    repeat (8) @(posedge bench_clk);
    judge_from = edges + 2;
    repeat (64) @(posedge bench_clk);
    ft_on = 1'b1;
  endtask

  task automatic start_drop_watch(input int segment);
    drop_segment = segment;
    dropped = 0;
    ft_on = 1'b0;
  endtask

  task automatic end_drop_watch(input int segment, input int earliest_g);
    check(segment_cut[segment], $sformatf("no sample of segment %0d was dropped by the switch", segment));
    if (segment_cut[segment])
      check(cut_g[segment] >= earliest_g,
            $sformatf("segment %0d dropped sample %0d before the switch was requested", segment, cut_g[segment]));
    drop_segment = NO_SEGMENT;
  endtask

  // Samples keep coming for 90 cycles after the request, which the drain must
  // drop, and stop well before the 109-cycle drain can end.
  task automatic cut_after_request(input int unsigned request_edge);
    while (edges < request_edge + 90) @(negedge bench_clk);
    cut_stream();
    while (edges < request_edge + 90 + LATENCY + 8) @(negedge bench_clk);
  endtask

  task automatic switch_rate(input bit narrow, input int segment);
    int request_g = stream_g;
    int unsigned request_edge;
    start_drop_watch(segment);
    write_register(RATE_CTRL, 32'(narrow));
    request_edge = edges;
    cut_after_request(request_edge);
    poll_register(RATE_STATUS, 32'hF, narrow ? RATE_NARROWBAND : RATE_WIDEBAND, 200, "rate switch");
    end_drop_watch(segment, request_g);
    follow_rate(narrow);
    $display("switch to %s dropped %0d samples", narrow ? "narrowband" : "wideband", dropped);
    poll_register(STATUS, 32'h1 << ORX_CENTRED_BIT, 32'h1 << ORX_CENTRED_BIT, 50, "feedback FIFO centring");
    expect_register(INPUT_DROPS, 32'(dropped), 32'hFFFF);
    write_register(INPUT_DROPS, 32'h0);
    expect_register(INPUT_DROPS, 32'h0, 32'hFFFF);
    expect_register(STATUS, {31'b0, narrow}, 32'h1 << RATE_BIT);
    expect_register(STATUS, 32'h0, 32'h1 << FRAME_RUNNING_BIT);
  endtask

  task automatic pulse_presetn(output logic [31:0] id_value, output bit id_error);
    @(posedge pclk);
    #1ns;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1ns;
    presetn = 1'b1;
    apb_access(1'b0, ID, '0, id_value, id_error, 1'b1);
  endtask

  // adaptation helpers

  task automatic wait_adaptation_idle(input int tries, input string what);
    poll_register(ADAPT_STATUS, 32'h1 << BUSY_BIT, 32'h0, tries, what, 20);
  endtask

  function automatic int sample_i(input logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic int sample_q(input logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic logic [31:0] dac_as_capture(input logic [31:0] word);
    return {{2{word[27]}}, word[27:14], {2{word[13]}}, word[13:0]};
  endfunction

  // A probe writes READBACK_INDEX between two status reads. The write must be
  // refused whenever the later read still shows BUSY, and a probe that
  // straddles the end of the adaptation is not judged.
  task automatic wait_adaptation_end(input int tries, input string what, output logic [31:0] value,
                                     input bit probe = 1'b0);
    logic [31:0] unused;
    logic [31:0] after;
    bit error;
    for (int k = 0; k < tries; k++) begin
      read_register(ADAPT_STATUS, value);
      if (!value[BUSY_BIT]) return;
      if (probe) begin
        apb_access(1'b1, READBACK_INDEX, 32'(SOURCE_COEF << 12), unused, error);
        read_register(ADAPT_STATUS, after);
        if (after[BUSY_BIT])
          check(error, $sformatf("%s: READBACK_INDEX taken while BUSY (status %08h)", what, after));
      end
      repeat (20) @(posedge pclk);
    end
    fail($sformatf("%s: still busy, status %08h", what, value));
  endtask

  task automatic check_cycle_counts();
    expect_register(REDUCE_CYCLES, REDUCE_CYCLES_SPEC);
    expect_register(SOLVE_CYCLES, SOLVE_CYCLES_SPEC);
  endtask

  task automatic check_capture_and_coefficients(input bit odd_words = 1'b1);
    logic [31:0] data [4];
    int length;
    int start = find_record("CAPT", length);
    check(start >= 0 && length > 0, "no capture samples in the case file");
    for (int n = 0; start >= 0 && n < length / 2; n++) begin
      readback(SOURCE_TX, n, data);
      check(data[0] == case_words[start + 2 * n],
            $sformatf("transmit capture sample %0d is %08h, model %08h", n, data[0], case_words[start + 2 * n]));
      readback(SOURCE_FB, n, data);
      check(data[0] == case_words[start + 2 * n + 1],
            $sformatf("feedback capture sample %0d is %08h, model %08h", n, data[0], case_words[start + 2 * n + 1]));
    end
    start = find_record("COEF", length);
    check(start >= 0 && length == 40, "no coefficients in the case file");
    for (int k = 0; start >= 0 && k < length / 2; k++) begin
      if (odd_words) begin
        readback(SOURCE_COEF, k, data, 4);
      end else begin
        readback(SOURCE_COEF, k, data);
        read_register(READBACK_DATA + 12'h8, data[2]);
      end
      check(data[0] == case_words[start + 2 * k] && data[2] == case_words[start + 2 * k + 1]
            && data[1] == 0 && data[3] == 0,
            $sformatf("coefficient %0d is %08h %08h, model %08h %08h", k, data[0], data[2],
                      case_words[start + 2 * k], case_words[start + 2 * k + 1]));
    end
  endtask

  task automatic expect_swap(input int count);
    expect_register(SWAP_COUNT, 32'(count));
    expect_register(STATUS, 32'h1 << ACTIVE_BANK_BIT, (32'h1 << BYPASS_BIT) | (32'h1 << ACTIVE_BANK_BIT));
    expect_register(ADAPT_STATUS, 32'h0, (32'h1 << SOLVED_BIT) | (32'h1 << ARMED_BIT));
  endtask

  // run: workload

  task automatic run_workload();
    int frame_length = int'(value_of("VALS", 0));
    int capture_only_marker = int'(value_of("VALS", 1));
    int adapt_write = int'(value_of("VALS", 2));
    int adapt_marker = int'(value_of("VALS", 3));
    int arm_after = int'(value_of("VALS", 4));
    int swap_marker = int'(value_of("VALS", 5));
    logic [31:0] tx [256];
    logic [31:0] fb [256];
    logic [31:0] data [4];
    logic [31:0] value;
    logic [31:0] expected;
    int offset = -1;
    real best = -1.0;
    int solved_g;
    logic [31:0] reduce_cycles;
    logic [31:0] solve_cycles;

    apply_program(0);
    poll_register(STATUS, 32'h1 << ORX_CENTRED_BIT, 32'h1 << ORX_CENTRED_BIT, 50, "feedback FIFO centring");
    start_segment(0);

    // capture only, for alignment
    wait_g(200);
    write_register(ADAPT_CTRL, CAPTURE);
    poll_register(ADAPT_STATUS, (32'h1 << CAPTURED_BIT) | (32'h1 << BUSY_BIT), 32'h1 << CAPTURED_BIT, 400,
                  "capture only");
    expect_register(ADAPT_STATUS, 32'h0, (32'h1 << SOLVED_BIT) | 32'hFF00);
    expect_register(SWAP_COUNT, 32'h0);

    for (int n = 0; n < ALIGN_SAMPLES; n++) begin
      readback(SOURCE_TX, n, data);
      tx[n] = data[0];
      if (expected_output(0, capture_only_marker + n, expected))
        check(tx[n] == dac_as_capture(expected),
              $sformatf("transmit capture sample %0d is %08h, DAC word %07h", n, tx[n], expected[27:0]));
    end
    for (int n = 0; n < ALIGN_SAMPLES + ALIGN_LAGS; n++) begin
      readback(SOURCE_FB, n, data);
      fb[n] = data[0];
    end

    // feedback offset at the largest normalized correlation
    for (int lag = 0; lag < ALIGN_LAGS; lag++) begin
      real sum_i = 0.0;
      real sum_q = 0.0;
      real energy = 1.0;
      real score;
      for (int n = 0; n < ALIGN_SAMPLES; n++) begin
        real a_i = real'(sample_i(fb[n + lag]));
        real a_q = real'(sample_q(fb[n + lag]));
        real b_i = real'(sample_i(tx[n]));
        real b_q = real'(sample_q(tx[n]));
        sum_i += a_i * b_i + a_q * b_q;
        sum_q += a_q * b_i - a_i * b_q;
        energy += a_i * a_i + a_q * a_q;
      end
      score = (sum_i * sum_i + sum_q * sum_q) / energy;
      if (score > best) begin
        best = score;
        offset = lag;
      end
    end
    $display("feedback offset %0d samples", offset);
    read_register(ORX_GAIN, value);
    for (int n = 0; n < ALIGN_SAMPLES; n++)
      check(fb[n + offset] == feedback_gain(amplifier({tx[n][29:16], tx[n][13:0]}), value[15:0]),
            $sformatf("feedback sample %0d is not the amplified transmit sample %0d", n + offset, n));
    write_register(ORX_OFFSET, 32'(offset));

    // full adaptation
    check(stream_g <= adapt_write, $sformatf("alignment took until sample %0d", stream_g));
    wait_g(adapt_write);
    write_register(ADAPT_CTRL, ADAPT);
    for (int k = 0; k < 4000; k++) begin
      read_register(ADAPT_STATUS, value);
      if (value[SOLVED_BIT] || value[15:8] != 8'h00 || (k > 10 && !value[BUSY_BIT])) break;
      repeat (20) @(posedge pclk);
    end
    solved_g = stream_g;
    $display("adaptation solved at sample %0d, swap planned at %0d", solved_g, swap_marker);
    check(value[SOLVED_BIT] && value[15:8] == 8'h00, $sformatf("adaptation ended with status %08h", value));
    check(solved_g < swap_marker - 2000,
          $sformatf("solve ended at sample %0d, too late for the swap at %0d", solved_g, swap_marker));

    // arm once the marker before the planned one has passed
    if (stream_g < arm_after) wait_g(arm_after);
    check(stream_g < swap_marker - 500, "arm comes too late for the planned swap");
    write_register(ADAPT_CTRL, ARM);
    expect_register(ADAPT_STATUS, (32'h1 << SOLVED_BIT) | (32'h1 << ARMED_BIT),
                    (32'h1 << SOLVED_BIT) | (32'h1 << ARMED_BIT));
    expect_register(STATUS, 32'h1 << BYPASS_BIT, (32'h1 << BYPASS_BIT) | (32'h1 << ACTIVE_BANK_BIT));

    // read-back while the swap is pending
    read_register(REDUCE_CYCLES, reduce_cycles);
    read_register(SOLVE_CYCLES, solve_cycles);
    check_cycle_counts();
    check_capture_and_coefficients();
    wait_g(swap_marker + 200);
    expect_swap(1);
    wait_segment_done();
    repeat (LATENCY + 10) @(posedge bench_clk);

    expect_register(CFR0_DROPS, value_of("DROP", 0), 32'hFFFF);
    expect_register(CFR1_DROPS, value_of("DROP", 1), 32'hFFFF);

    $display("FIGURE latency_cycles %0d", measured_latency);
    $display("FIGURE samples_per_cycle %0.3f", real'(valid_outputs) / real'(last_valid_edge - first_valid_edge + 1));
    $display("FIGURE reduce_cycles %0d", reduce_cycles);
    $display("FIGURE solve_cycles %0d", solve_cycles);
    if (frame_length == 0 || adapt_marker == 0) fail("workload case values missing");
  endtask

  // run: rate_switch

  task automatic run_rate_switch();
    apply_program(0);
    start_segment(0);
    wait_g(int'(value_of("VALS", 0)));
    switch_rate(1'b1, 0);
    start_segment(1);
    wait_g(int'(value_of("VALS", 1)));
    switch_rate(1'b0, 1);
    start_segment(2);
    wait_segment_done();
  endtask

  // run: resets

  task automatic reset_core_mid_traffic(input int next_segment, input bit in_flight = 1'b0);
    logic [31:0] value;
    bit error;
    if (in_flight) begin
      fork
        apb_access(1'b1, CLIP_LEVEL, 32'h2222, value, error);
        begin
          @(posedge pclk);
          #12ns;
          assert_core_reset();
        end
      join
      check(last_cycles < 40, $sformatf("core write cut by rst_n took %0d pclk cycles", last_cycles));
    end else begin
      assert_core_reset();
    end
    #50ns;
    release_core();
    start_segment(next_segment);
    apb_access(1'b1, CLIP_LEVEL, 32'h1234, value, error, 1'b1);
    check(error, "a core write in the first pclk cycle after rst_n did not end with pslverr");
    expect_register(BRIDGE_STATUS, 32'h1 << CORE_RESET_BIT, 32'h1 << CORE_RESET_BIT);
    poll_register(BRIDGE_STATUS, 32'h1 << CORE_RESET_BIT, 32'h0, 50, "core flush after rst_n");
    expect_register(CLIP_LEVEL, 32'hFFFF);
    expect_register(CFR0_THRESHOLD, 32'hFFFF);
    expect_register(STATUS, 32'h1 << BYPASS_BIT, (32'h1 << BYPASS_BIT) | (32'h1 << FRAME_RUNNING_BIT));
    expect_register(BRIDGE_STATUS, 32'h0, 32'hF);
  endtask

  task automatic run_resets();
    int reset_at = int'(value_of("VALS", 0));
    int preset_at = int'(value_of("VALS", 1));
    int narrow_request = int'(value_of("VALS", 2));
    int narrow_reset_at = int'(value_of("VALS", 3));
    int preset_narrow_at = int'(value_of("VALS", 4));
    logic [31:0] value;
    bit error;
    int unsigned request_edge;

    apply_program(0);
    start_segment(0);

    // rst_n alone, mid-traffic
    wait_g(reset_at);
    reset_core_mid_traffic(1, 1'b1);

    // presetn alone, mid-traffic in wideband
    write_register(CFR0_WINDOW + 12, 32'h1234);
    wait_g(preset_at);
    pulse_presetn(value, error);
    check(!error && value == BLOCK_ID, "ID read in the first pclk cycle after presetn failed");
    expect_register(CORE_TIMEOUT, 32'd64);
    expect_register(RATE_CTRL, 32'h0);
    expect_register(RATE_STATUS, RATE_WIDEBAND, 32'hF);
    expect_register(CFR0_WINDOW + 12, 32'h1234);
    expect_register(INPUT_DROPS, 32'h0, 32'hFFFF);

    // rst_n alone in narrowband leaves the clock mux alone
    wait_g(narrow_request);
    switch_rate(1'b1, 1);
    apply_program(1);
    start_segment(2);
    wait_g(narrow_reset_at);
    reset_core_mid_traffic(3);
    expect_register(RATE_STATUS, RATE_NARROWBAND, 32'hF);
    expect_register(STATUS, 32'h1 << RATE_BIT, 32'h1 << RATE_BIT);

    // presetn alone in narrowband: back to wideband through the drain
    wait_g(preset_narrow_at);
    start_drop_watch(3);
    pulse_presetn(value, error);
    check(!error && value == BLOCK_ID, "ID read in the first pclk cycle after presetn in narrowband failed");
    request_edge = edges;
    cut_after_request(request_edge);
    poll_register(RATE_STATUS, 32'hF, RATE_WIDEBAND, 200, "return to wideband after presetn");
    end_drop_watch(3, preset_narrow_at);
    follow_rate(1'b0);
    expect_register(INPUT_DROPS, 32'(dropped), 32'hFFFF);
    expect_register(RATE_CTRL, 32'h0);
    start_segment(4);
    wait_segment_done();
  endtask

  // run: peaks

  task automatic run_peaks();
    apply_program(0);
    start_segment(0);
    wait_segment_done();
    repeat (LATENCY + 10) @(posedge bench_clk);
    check(value_of("DROP", 0) != 0, "the peaks case exhausts no generator");
    expect_register(CFR0_DROPS, value_of("DROP", 0), 32'hFFFF);
    expect_register(CFR1_DROPS, value_of("DROP", 1), 32'hFFFF);
    write_register(CFR0_DROPS, 32'h0);
    write_register(CFR1_DROPS, 32'h0);
    expect_register(CFR0_DROPS, 32'h0);
    expect_register(CFR1_DROPS, 32'h0);
  endtask

  // run: capture_errors

  task automatic run_capture_errors();
    int frame_length = int'(value_of("VALS", 0));
    int first_marker = int'(value_of("VALS", 1));
    int capture_write = int'(value_of("VALS", 2));
    int gap_write = int'(value_of("VALS", 3));
    int gap_marker = first_marker + frame_length * ((gap_write - first_marker) / frame_length + 1);
    int stall_write = int'(value_of("VALS", 4));
    logic [31:0] data [4];
    logic [31:0] expected;
    logic [31:0] value;

    apply_program(0);

    // markers stopped
    write_register(ADAPT_CTRL, ADAPT);
    expect_register(ADAPT_STATUS, 32'h1 << ERR_NO_FRAME_BIT, 32'hFFFF);
    write_register(ADAPT_STATUS, 32'h0);
    expect_register(ADAPT_STATUS, 32'h1 << ERR_NO_FRAME_BIT, 32'hFFFF);
    write_register(ADAPT_STATUS, 32'h1 << ERR_NO_FRAME_BIT);
    expect_register(ADAPT_STATUS, 32'h0, 32'hFFFF);

    write_register(FRAME_PHASE, 32'(frame_length - first_marker));
    write_register(ADAPT_CTRL, ARM);
    start_segment(0);

    // capture only, with triggers and read-back while busy
    wait_g(capture_write);
    write_register(ADAPT_CTRL, CAPTURE);
    poll_register(ADAPT_STATUS, 32'hF, 32'h5, 100, "capture state");
    expect_error(1'b1, READBACK_INDEX, 32'h5);
    expect_register(READBACK_INDEX, 32'h0);
    write_register(ADAPT_CTRL, CAPTURE);
    expect_register(ADAPT_STATUS, (32'h1 << ERR_BUSY_BIT) | 32'h1, (32'h1 << ERR_BUSY_BIT) | 32'h1);
    poll_register(ADAPT_STATUS, (32'h1 << CAPTURED_BIT) | (32'h1 << BUSY_BIT), 32'h1 << CAPTURED_BIT, 100,
                  "capture only");
    expect_register(ADAPT_STATUS, (32'h1 << ARMED_BIT) | (32'h1 << CAPTURED_BIT) | (32'h1 << ERR_BUSY_BIT),
                    32'hFFFF);
    expect_register(SWAP_COUNT, 32'h0);
    expect_register(STATUS, 32'h1 << BYPASS_BIT, 32'h1 << BYPASS_BIT);
    for (int n = 0; n < 8; n++) begin
      readback(SOURCE_TX, n, data, 4);
      void'(expected_output(0, first_marker + n, expected));
      check(data[0] == dac_as_capture(expected) && data[1] == 0 && data[2] == 0 && data[3] == 0,
            $sformatf("transmit capture sample %0d reads %08h %08h %08h %08h", n, data[0], data[1], data[2], data[3]));
    end
    write_register(ADAPT_STATUS, 32'hFF00);

    // orx_valid gap inside the feedback capture
    write_register(ORX_OFFSET, 32'd16);
    check(stream_g < gap_write, $sformatf("first capture took until sample %0d", stream_g));
    wait_g(gap_write);
    write_register(ADAPT_CTRL, CAPTURE);
    orx_gap_edge = stream_start_edge + gap_marker + LATENCY - 1 + 16 + 100;
    wait_adaptation_idle(200, "aborted capture");
    read_register(ADAPT_STATUS, value);
    check(value[ERR_ABORTED_BIT], $sformatf("orx_valid gap did not abort the capture (status %08h)", value));
    check(!value[CAPTURED_BIT] && !value[SOLVED_BIT], $sformatf("aborted capture reports %08h", value));
    orx_gap_edge = 32'hFFFF_FFFF;

    // clk_orx stalled inside the capture, so the FIFO runs dry
    write_register(ADAPT_STATUS, 32'hFF00);
    check(stream_g < stall_write, $sformatf("aborted capture took until sample %0d", stream_g));
    wait_g(stall_write);
    write_register(ADAPT_CTRL, CAPTURE);
    poll_register(ADAPT_STATUS, STATE_FIELD, IN_CAPTURE, 100, "capture before the clk_orx stall");
    expect_register(STATUS, 32'h1 << ORX_CENTRED_BIT, 32'h1 << ORX_CENTRED_BIT);
    orx_stalled = 1'b1;
    repeat (24) @(posedge bench_clk);
    orx_stalled = 1'b0;
    wait_adaptation_idle(20, "capture with clk_orx stalled");
    read_register(ADAPT_STATUS, value);
    check(value[ERR_ABORTED_BIT] && value[ORX_REALIGN_BIT] && !value[CAPTURED_BIT] && !value[SOLVED_BIT],
          $sformatf("clk_orx stall left status %08h", value));
    poll_register(STATUS, 32'h1 << ORX_CENTRED_BIT, 32'h1 << ORX_CENTRED_BIT, 50, "re-centring after the stall");
    write_register(ADAPT_STATUS, 32'hFF00);
    expect_register(ADAPT_STATUS, 32'h0, 32'hFF00);

    wait_segment_done();
    repeat (LATENCY + 10) @(posedge bench_clk);
    expect_register(SWAP_COUNT, 32'h0);
    expect_register(STATUS, 32'h1 << BYPASS_BIT, 32'h1 << BYPASS_BIT);
  endtask

  // runs: idle_capture, no_feedback and strong_feedback

  task automatic expect_trace_error();
    logic [31:0] value;
    wait_adaptation_idle(8000, "reduction and solve");
    read_register(ADAPT_STATUS, value);
    check(value[ERR_TRACE_BIT], $sformatf("capture below the trace floor gave no ERR_TRACE (status %08h)", value));
    check(value[CAPTURED_BIT] && !value[SOLVED_BIT] && value[ARMED_BIT],
          $sformatf("capture below the trace floor left status %08h", value));
    expect_register(SWAP_COUNT, 32'h0);
  endtask

  task automatic check_no_swap_after(input int frame_length);
    write_register(FRAME_PHASE, 32'(frame_length - 200));
    start_segment(1);
    wait_segment_done();
    repeat (LATENCY + 10) @(posedge bench_clk);
    expect_register(SWAP_COUNT, 32'h0);
    expect_register(STATUS, 32'h1 << BYPASS_BIT, (32'h1 << BYPASS_BIT) | (32'h1 << ACTIVE_BANK_BIT));
  endtask

  // The trace check stops the solver before it works on the Gram memory.
  task automatic check_gram_entries();
    logic [31:0] data [4];
    int length;
    int start = find_record("GRAM", length);
    check(length > 0, "no Gram entries in the case file");
    for (int k = 0; start >= 0 && k < length; k += 5) begin
      readback(SOURCE_GRAM, int'(case_words[start + k]), data, 4);
      for (int w = 0; w < 4; w++)
        check(data[w] == case_words[start + k + 1 + w],
              $sformatf("Gram entry %0d word %0d is %08h, model %08h", case_words[start + k], w, data[w],
                        case_words[start + k + 1 + w]));
    end
  endtask

  task automatic run_idle_capture();
    int frame_length = int'(value_of("VALS", 0));

    apply_program(0);
    write_register(ADAPT_CTRL, ARM);
    start_segment(0);
    wait_g(int'(value_of("VALS", 2)));
    write_register(ADAPT_CTRL, ADAPT);
    wait_segment_done();
    expect_trace_error();
    check_gram_entries();
    check_no_swap_after(frame_length);
  endtask

  task automatic run_no_feedback();
    int frame_length = int'(value_of("VALS", 0));
    orx_source = ORX_ZERO;
    apply_program(0);
    write_register(ADAPT_CTRL, ARM);
    start_segment(0);
    wait_g(int'(value_of("VALS", 2)));
    write_register(ADAPT_CTRL, ADAPT);
    wait_segment_done();
    expect_trace_error();
    check_no_swap_after(frame_length);
  endtask

  // run: strong_feedback

  task automatic run_strong_feedback();
    apply_program(0);
    write_register(ADAPT_CTRL, ARM);
    start_segment(0);
    wait_g(int'(value_of("VALS", 2)));
    write_register(ADAPT_CTRL, ADAPT);
    wait_segment_done();
    expect_trace_error();
    check_gram_entries();
  endtask

  // run: adapt_aborts

  task automatic run_adapt_aborts();
    int frame_length = int'(value_of("VALS", 0));
    int first_marker = int'(value_of("VALS", 1));
    int swap_marker = int'(value_of("VALS", 2));
    int force_gap = int'(value_of("VALS", 3));
    int release_gap = int'(value_of("VALS", 4));
    int gap = int'(value_of("VALS", 5));
    logic [31:0] value;

    apply_program(0);
    write_register(ADAPT_CTRL, ARM);
    write_register(ADAPT_CTRL, ADAPT);
    start_segment(0);

    // switch to narrowband in the reduction
    poll_register(ADAPT_STATUS, STATE_FIELD, IN_REDUCE, 400, "reduction");
    switch_rate(1'b1, 0);
    expect_register(ADAPT_STATUS, (32'h1 << ERR_ABORTED_BIT) | (32'h1 << ARMED_BIT) | (32'h1 << CAPTURED_BIT),
                    AFTER_SWITCH);
    expect_register(SWAP_COUNT, 32'h0);
    write_register(ADAPT_STATUS, 32'hFF00);

    // switch back in a capture
    write_register(FRAME_PHASE, 32'(frame_length - first_marker));
    write_register(ADAPT_CTRL, CAPTURE);
    start_segment(1);
    poll_register(ADAPT_STATUS, STATE_FIELD, IN_CAPTURE, 400, "capture in narrowband");
    switch_rate(1'b0, 1);
    expect_register(ADAPT_STATUS, (32'h1 << ERR_ABORTED_BIT) | (32'h1 << ARMED_BIT), AFTER_SWITCH);
    write_register(ADAPT_STATUS, 32'hFF00);

    // full adaptation soon after the aborted reduction
    write_register(FRAME_PHASE, 32'(frame_length - first_marker));
    write_register(ADAPT_CTRL, ADAPT);
    start_segment(2);
    wait_adaptation_end(800, "adaptation after the aborts", value, 1'b1);
    check(value[SOLVED_BIT] && value[ARMED_BIT] && value[15:8] == 8'h00,
          $sformatf("adaptation after the aborts ended with status %08h", value));
    $display("adaptation solved at sample %0d, swap planned at %0d", stream_g, swap_marker);
    check(stream_g < swap_marker - 2000, $sformatf("solve ended at sample %0d, swap planned at %0d", stream_g, swap_marker));
    check_cycle_counts();
    check_capture_and_coefficients(1'b0);
    wait_g(swap_marker + 200);
    expect_swap(1);

    // one more adaptation, for rst_n in its solve
    write_register(FRAME_PHASE, 32'(frame_length - first_marker));
    write_register(ADAPT_CTRL, ADAPT);
    check(stream_g < force_gap - 2000, $sformatf("last adaptation requested at sample %0d", stream_g));

    // FORCE_BYPASS during its reduction, set and cleared while the modem is idle
    wait_g(force_gap + 60);
    write_register(CTRL, 32'h1);
    check(stream_g < force_gap + gap - 20, "FORCE_BYPASS write outlasted the idle gap");
    expect_register(STATUS, (32'h1 << BYPASS_BIT) | (32'h1 << ACTIVE_BANK_BIT),
                    (32'h1 << BYPASS_BIT) | (32'h1 << ACTIVE_BANK_BIT));
    wait_g(release_gap + 60);
    write_register(CTRL, 32'h0);
    check(stream_g < release_gap + gap - 20, "FORCE_BYPASS clear outlasted the idle gap");
    expect_register(STATUS, 32'h1 << ACTIVE_BANK_BIT, (32'h1 << BYPASS_BIT) | (32'h1 << ACTIVE_BANK_BIT));
    expect_register(ADAPT_STATUS, IN_REDUCE, STATE_FIELD);

    // rst_n in its solve
    poll_register(ADAPT_STATUS, STATE_FIELD, IN_SOLVE, 1000, "second solve", 20);
    reset_core_mid_traffic(3);
    expect_register(ADAPT_STATUS, 32'h0);
    expect_register(SWAP_COUNT, 32'h0);
    expect_register(CTRL, 32'h0);
    expect_register(STATUS, 32'h1 << BYPASS_BIT, (32'h1 << BYPASS_BIT) | (32'h1 << ACTIVE_BANK_BIT));
    wait_segment_done();
  endtask

  // run: solver_errors

  task automatic run_solver_errors();
    int frame_length = int'(value_of("VALS", 0));
    logic [31:0] weak_gain = value_of("VALS", 1);
    int swap_marker = int'(value_of("VALS", 2));
    int marker [4];
    logic [31:0] value;

    for (int k = 0; k < 4; k++) marker[k] = int'(value_of("VALS", 3 + k));
    apply_program(0);
    write_register(ADAPT_CTRL, ADAPT);
    start_segment(0);

    // pivot floor above the loaded pivots
    wait_adaptation_end(800, "solve against a high pivot floor", value);
    $display("first solve ended at sample %0d, marker %0d", stream_g, marker[0]);
    check(value[ERR_PIVOT_BIT] && value[CAPTURED_BIT] && value[15:8] == 8'h02 && !value[SOLVED_BIT],
          $sformatf("high pivot floor gave status %08h", value));
    write_register(ADAPT_STATUS, 32'h1 << ERR_PIVOT_BIT);
    write_register(PIVOT_FLOOR, 32'h2);

    // feedback gain so low that the gains leave Q2.13
    write_register(ORX_GAIN, weak_gain);
    wait_g(marker[1] - frame_length + 100);
    check(stream_g < marker[1] - 200, $sformatf("second adaptation requested at sample %0d", stream_g));
    write_register(ADAPT_CTRL, ADAPT);
    wait_adaptation_end(800, "solve with a weak feedback gain", value);
    $display("second solve ended at sample %0d, marker %0d", stream_g, marker[1]);
    check(value[ERR_SATURATE_BIT] && value[15:8] == 8'h04 && !value[SOLVED_BIT],
          $sformatf("weak feedback gain gave status %08h", value));

    // a good solve leaves the sticky error and waits for ARM
    write_register(ORX_GAIN, 32'h4000);
    wait_g(marker[2] - frame_length + 100);
    check(stream_g < marker[2] - 200, $sformatf("third adaptation requested at sample %0d", stream_g));
    write_register(ADAPT_CTRL, ADAPT);
    wait_adaptation_end(800, "good solve after the errors", value);
    $display("third solve ended at sample %0d, marker %0d", stream_g, marker[2]);
    check(value[SOLVED_BIT] && !value[ARMED_BIT] && value[15:8] == 8'h04,
          $sformatf("good solve after the errors gave status %08h", value));
    wait_g(marker[3] - frame_length + 200);
    expect_register(SWAP_COUNT, 32'h0);
    expect_register(STATUS, 32'h1 << BYPASS_BIT, (32'h1 << BYPASS_BIT) | (32'h1 << ACTIVE_BANK_BIT));
    expect_register(ADAPT_STATUS, 32'h1 << SOLVED_BIT, 32'h1 << SOLVED_BIT);

    // a new ADAPT while the swap is pending replaces the tables
    check(stream_g < marker[3] - 200, $sformatf("fourth adaptation requested at sample %0d", stream_g));
    write_register(ADAPT_CTRL, ADAPT);
    poll_register(ADAPT_STATUS, STATE_FIELD, IN_SOLVE, 1000, "fourth solve", 20);
    expect_register(ADAPT_STATUS, 32'h0, 32'h1 << SOLVED_BIT);
    write_register(ADAPT_CTRL, ARM);
    wait_adaptation_end(800, "fourth solve", value);
    $display("fourth solve ended at sample %0d, marker %0d, swap planned at %0d", stream_g, marker[3], swap_marker);
    check(value[SOLVED_BIT] && value[ARMED_BIT] && value[15:8] == 8'h04,
          $sformatf("fourth solve gave status %08h", value));
    check(stream_g < swap_marker - 2000, $sformatf("solve ended at sample %0d, swap planned at %0d", stream_g, swap_marker));
    check_cycle_counts();
    wait_g(swap_marker + 200);
    expect_swap(1);
    check_capture_and_coefficients(1'b0);
    write_register(ADAPT_STATUS, 32'h1 << ERR_SATURATE_BIT);
    expect_register(ADAPT_STATUS, 32'h0, 32'hFF00);
    wait_segment_done();
  endtask

  // run: dead_pll

  task automatic run_dead_pll();
    int request_g = int'(value_of("VALS", 0));
    logic [31:0] late_clip = value_of("VALS", 1);
    logic [31:0] value;
    bit error;
    int unsigned request_edge;

    apply_program(0);
    start_segment(0);
    wait_g(request_g);
    start_drop_watch(0);
    write_register(RATE_CTRL, 32'h1);
    request_edge = edges;
    cut_after_request(request_edge);
    end_drop_watch(0, request_g);

    poll_register(BRIDGE_STATUS, 32'h1 << SWITCH_TIMEOUT_BIT, 32'h1 << SWITCH_TIMEOUT_BIT, 100,
                  "switch timeout", 10);
    expect_register(RATE_STATUS, 32'h2, 32'hF);

    // core accesses while the core clock is stopped
    apb_access(1'b1, CLIP_LEVEL, late_clip, value, error);
    check(error, "core write with the core clock stopped did not end with pslverr");
    check(last_cycles >= 32 && last_cycles <= 40,
          $sformatf("core access timed out after %0d pclk cycles, CORE_TIMEOUT is 32", last_cycles));
    expect_register(BRIDGE_STATUS, 32'h7, 32'hF);
    apb_access(1'b0, STATUS, '0, value, error);
    check(error && last_cycles <= 4, "core read behind an outstanding request did not end at once with pslverr");
    expect_register(ID, BLOCK_ID);

    // back to wideband, where the outstanding write lands
    write_register(RATE_CTRL, 32'h0);
    poll_register(RATE_STATUS, 32'hF, RATE_WIDEBAND, 200, "return to the running leg");
    poll_register(BRIDGE_STATUS, 32'h1 << CORE_PENDING_BIT, 32'h0, 50, "outstanding core request");
    follow_rate(1'b0);
    expect_register(CLIP_LEVEL, late_clip);
    write_register(BRIDGE_STATUS, 32'h3);
    expect_register(BRIDGE_STATUS, 32'h0, 32'hF);
    expect_register(INPUT_DROPS, 32'(dropped), 32'hFFFF);
    start_segment(1);
    wait_segment_done();
  endtask

  // run: registers

  task automatic check_field(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] reset_value,
                             input logic [31:0] low = 32'h0);
    expect_register(address, reset_value);
    write_register(address, 32'hFFFF_FFFF);
    expect_register(address, mask);
    write_register(address, low);
    expect_register(address, low);
    write_register(address, reset_value);
  endtask

  task automatic run_registers();
    logic [31:0] data [4];
    logic [11:0] unmapped [12] = '{12'h018, 12'h0FC, 12'h108, 12'h10C, 12'h128, 12'h13C,
                                   12'h184, 12'h1D4, 12'h230, 12'h254, 12'h300, 12'hFFC};
    logic [11:0] read_only [9] = '{ID, RATE_STATUS, STATUS, REDUCE_CYCLES, SOLVE_CYCLES, SWAP_COUNT,
                                   READBACK_DATA, READBACK_DATA + 12'h4, READBACK_DATA + 12'hC};
    logic [31:0] held;
    logic [31:0] after;

    // reset values
    expect_register(ID, BLOCK_ID);
    expect_register(RATE_CTRL, 32'h0);
    expect_register(RATE_STATUS, RATE_WIDEBAND);
    expect_register(BRIDGE_STATUS, 32'h0);
    expect_register(CORE_TIMEOUT, 32'd64);
    expect_register(SWITCH_TIMEOUT, 32'd1024);
    expect_register(CTRL, 32'h0);
    poll_register(STATUS, 32'h1 << ORX_CENTRED_BIT, 32'h1 << ORX_CENTRED_BIT, 50, "feedback FIFO centring");
    expect_register(STATUS, 32'h1 << BYPASS_BIT, 32'h1F);
    expect_register(CFR0_THRESHOLD, 32'hFFFF);
    expect_register(CFR1_THRESHOLD, 32'hFFFF);
    expect_register(CLIP_LEVEL, 32'hFFFF);
    expect_register(CFR0_DROPS, 32'h0);
    expect_register(CFR1_DROPS, 32'h0);
    expect_register(INPUT_DROPS, 32'h0);
    for (int k = 0; k < 17; k++) begin
      expect_register(CFR0_WINDOW + 12'(4 * k), 32'h0);
      expect_register(CFR1_WINDOW + 12'(4 * k), 32'h0);
    end
    expect_register(FRAME_LENGTH, 32'd4096);
    expect_register(FRAME_PHASE, 32'h0);
    expect_register(ORX_GAIN, 32'h4000);
    expect_register(ORX_OFFSET, 32'h0);
    expect_register(ADAPT_CTRL, 32'h0);
    expect_register(ADAPT_STATUS, 32'h0);
    expect_register(SOLVER_LOADING, 32'h10);
    expect_register(TRACE_FLOOR, 32'h1000);
    expect_register(PIVOT_FLOOR, 32'h2);
    expect_register(REDUCE_CYCLES, 32'h0);
    expect_register(SOLVE_CYCLES, 32'h0);
    expect_register(SWAP_COUNT, 32'h0);
    expect_register(READBACK_INDEX, 32'h0);
    for (int k = 0; k < 4; k++) expect_register(READBACK_DATA + 12'(4 * k), 32'h0);

    // writable fields
    check_field(CORE_TIMEOUT, 32'hFFFF, 32'd64, 32'd16);
    check_field(SWITCH_TIMEOUT, 32'hFFFF, 32'd1024);
    check_field(CTRL, 32'h1, 32'h0);
    check_field(CFR0_THRESHOLD, 32'hFFFF, 32'hFFFF);
    check_field(CFR1_THRESHOLD, 32'hFFFF, 32'hFFFF);
    check_field(CLIP_LEVEL, 32'hFFFF, 32'hFFFF);
    for (int k = 0; k < 17; k++) begin
      check_field(CFR0_WINDOW + 12'(4 * k), 32'hFFFF, 32'h0);
      check_field(CFR1_WINDOW + 12'(4 * k), 32'hFFFF, 32'h0);
    end
    check_field(FRAME_LENGTH, 32'hFFFF, 32'd4096, 32'd512);
    check_field(ORX_GAIN, 32'hFFFF, 32'h4000);
    check_field(ORX_OFFSET, 32'h3FF, 32'h0);
    check_field(SOLVER_LOADING, 32'hFFFF, 32'h10);
    check_field(TRACE_FLOOR, 32'hFFFF_FFFF, 32'h1000);
    check_field(PIVOT_FLOOR, 32'hFFFF, 32'h2);
    write_register(READBACK_INDEX, 32'hFFFF_CC13);
    expect_register(READBACK_INDEX, 32'h13);
    write_register(READBACK_INDEX, 32'h0000_3013);
    expect_register(READBACK_INDEX, 32'h3013);

    // read-only, write-clear and unmapped addresses
    foreach (read_only[k]) begin
      read_register(read_only[k], held);
      expect_error(1'b1, read_only[k], ~held);
      expect_register(read_only[k], held);
    end
    foreach (unmapped[k]) begin
      expect_error(1'b0, unmapped[k]);
      expect_error(1'b1, unmapped[k], 32'hFFFF_FFFF);
    end
    write_register(CFR0_DROPS, 32'hFFFF_FFFF);
    write_register(CFR1_DROPS, 32'hFFFF_FFFF);
    write_register(INPUT_DROPS, 32'hFFFF_FFFF);
    write_register(BRIDGE_STATUS, 32'hFFFF_FFFF);
    expect_register(BRIDGE_STATUS, 32'h0);
    expect_register(FRAME_LENGTH, 32'd4096);

    // sticky adaptation errors
    write_register(ADAPT_CTRL, CAPTURE);
    expect_register(ADAPT_STATUS, 32'h1 << ERR_NO_FRAME_BIT);
    write_register(ADAPT_STATUS, 32'h0000_00FF);
    expect_register(ADAPT_STATUS, 32'h1 << ERR_NO_FRAME_BIT);
    write_register(ADAPT_STATUS, 32'h1 << ERR_NO_FRAME_BIT);
    expect_register(ADAPT_STATUS, 32'h0);
    write_register(FRAME_PHASE, 32'd17);
    expect_register(STATUS, 32'h1 << FRAME_RUNNING_BIT, 32'h1 << FRAME_RUNNING_BIT);
    expect_register(FRAME_PHASE, 32'h0);

    // read-back word layout
    readback(SOURCE_TX, 3, data, 4);
    check(data[1] == 0 && data[2] == 0 && data[3] == 0, "transmit capture read-back has nonzero upper words");
    readback(SOURCE_FB, 200, data, 4);
    check(data[1] == 0 && data[2] == 0 && data[3] == 0, "feedback capture read-back has nonzero upper words");
    readback(SOURCE_COEF, 19, data, 4);
    check(data[1] == 0 && data[3] == 0, "coefficient read-back has nonzero odd words");
    readback(SOURCE_GRAM, 229, data, 4);
    expect_register(READBACK_INDEX, 32'h2000 | 32'd229);

    // core accesses while the core is in reset
    assert_core_reset();
    #20ns;
    expect_error(1'b0, CLIP_LEVEL);
    expect_error(1'b1, CLIP_LEVEL, 32'h1111);
    expect_register(BRIDGE_STATUS, 32'h1 << CORE_RESET_BIT, 32'hF);
    expect_register(ID, BLOCK_ID);
    release_core();
    poll_register(BRIDGE_STATUS, 32'h1 << CORE_RESET_BIT, 32'h0, 50, "core flush");
    expect_register(CLIP_LEVEL, 32'hFFFF);
    expect_register(STATUS, 32'h1 << BYPASS_BIT, 32'h1F);

    // traffic at reset values, scan clock running with test_mode low
    start_segment(0);
    wait_segment_done();
    read_register(SWAP_COUNT, after);
    check(after == 0, "swap without adaptation");
  endtask

  // watchdog and sequence

  initial begin
    automatic longint limit_ns = 400_000;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "workload" || test_name == "idle_capture" || test_name == "no_feedback"
        || test_name == "adapt_aborts" || test_name == "solver_errors" || test_name == "strong_feedback")
      limit_ns = 2_000_000;
    #(limit_ns * 1ns);
    fail($sformatf("watchdog: run %s still going after %0d ns", test_name, limit_ns));
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    load_cases();
    load_expectations();
    if (test_name == "registers") scan_running = 1'b1;
    if (test_name == "dead_pll") nb_alive = 1'b0;
    power_up();

    case (test_name)
      "workload": run_workload();
      "rate_switch": run_rate_switch();
      "resets": run_resets();
      "peaks": run_peaks();
      "capture_errors": run_capture_errors();
      "idle_capture": run_idle_capture();
      "no_feedback": run_no_feedback();
      "dead_pll": run_dead_pll();
      "registers": run_registers();
      "adapt_aborts": run_adapt_aborts();
      "solver_errors": run_solver_errors();
      "strong_feedback": run_strong_feedback();
      default: fail({"unknown run ", test_name});
    endcase

    repeat (LATENCY + 20) @(posedge bench_clk);
    check_expectations_done();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
