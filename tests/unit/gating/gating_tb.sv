`timescale 1ns / 1ps

// Gated typhoon_dpd against a copy with every clock gate held open
module gating_tb;

  localparam int LOOP_DELAY = 24;
  localparam int HISTORY = 4096;
  localparam int HOLD = 80;
  localparam int GATES = 10;
  localparam int FRAME = 3000;
  localparam int MARKER_AHEAD = 200;
  localparam int APB_LIMIT = 4000;
  localparam int MAX_ERRORS = 20;

  // stimulus modes
  localparam int IDLE = 0;
  localparam int LOUD = 1;
  localparam int GAPPY = 2;

  // adaptation states
  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_CAPTURE = 3'd2;
  localparam logic [2:0] S_REDUCE = 3'd3;
  localparam logic [2:0] S_SOLVE = 3'd4;

  // registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] RATE_CTRL = 12'h004;
  localparam logic [11:0] RATE_STATUS = 12'h008;
  localparam logic [11:0] BRIDGE_STATUS = 12'h00C;
  localparam logic [11:0] STATUS = 12'h104;
  localparam logic [11:0] INPUT_DROPS = 12'h124;
  localparam logic [11:0] FRAME_LENGTH = 12'h200;
  localparam logic [11:0] FRAME_PHASE = 12'h204;
  localparam logic [11:0] ORX_OFFSET = 12'h20C;
  localparam logic [11:0] ADAPT_CTRL = 12'h210;
  localparam logic [11:0] ADAPT_STATUS = 12'h214;
  localparam logic [11:0] REDUCE_CYCLES = 12'h224;
  localparam logic [11:0] SOLVE_CYCLES = 12'h228;
  localparam logic [11:0] SWAP_COUNT = 12'h22C;
  localparam logic [11:0] READBACK_INDEX = 12'h240;
  localparam logic [11:0] READBACK_DATA = 12'h244;

  localparam logic [31:0] CAPTURE = 32'h1;
  localparam logic [31:0] ADAPT = 32'h2;
  localparam logic [31:0] ARM = 32'h4;
  localparam int SOLVED_BIT = 4;
  localparam int ORX_CENTRED_BIT = 5;
  localparam logic [31:0] RATE_WIDEBAND = 32'h4;
  localparam logic [31:0] RATE_NARROWBAND = 32'h9;
  localparam int SOURCE_TX = 0;
  localparam int SOURCE_FB = 1;
  localparam int SOURCE_GRAM = 2;
  localparam int SOURCE_COEF = 3;

  // shared inputs
  logic         clk_wb = 1'b0;
  logic         clk_nb = 1'b0;
  logic         rst_n = 1'b0;
  logic [31:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic [255:0] ft_in = '0;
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
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_clk = 1'b0;
  logic [15:0]  scan_in = '0;

  // outputs of each copy
  logic [255:0] gated_ft_out, free_ft_out;
  logic [27:0]  gated_dac_data, free_dac_data;
  logic         gated_dac_valid, free_dac_valid;
  logic [31:0]  gated_prdata, free_prdata;
  logic         gated_pready, free_pready;
  logic         gated_pslverr, free_pslverr;
  logic [15:0]  gated_scan_out, free_scan_out;

  typhoon_dpd gated (
    .clk_wb, .clk_nb, .rst_n, .s_axis_tdata, .s_axis_tvalid, .ft_in,
    .ft_out      (gated_ft_out),
    .dac_data    (gated_dac_data),
    .dac_valid   (gated_dac_valid),
    .clk_orx, .orx_data, .orx_valid, .pclk, .presetn,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata  (gated_prdata),
    .apb_pready  (gated_pready),
    .apb_pslverr (gated_pslverr),
    .test_mode, .scan_en, .scan_clk, .scan_in,
    .scan_out    (gated_scan_out)
  );

  typhoon_dpd free (
    .clk_wb, .clk_nb, .rst_n, .s_axis_tdata, .s_axis_tvalid, .ft_in,
    .ft_out      (free_ft_out),
    .dac_data    (free_dac_data),
    .dac_valid   (free_dac_valid),
    .clk_orx, .orx_data, .orx_valid, .pclk, .presetn,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata  (free_prdata),
    .apb_pready  (free_pready),
    .apb_pslverr (free_pslverr),
    .test_mode, .scan_en, .scan_clk, .scan_in,
    .scan_out    (free_scan_out)
  );

  // Reference gates
  // Only the gates' test enables are forced, so the reference keeps the
  // gated design's clock structure with every unit and memory clock running.
  initial begin
    force free.u_capture_clock.test_enable = 1'b1;
    force free.u_correlator_clock.test_enable = 1'b1;
    force free.u_solver_clock.test_enable = 1'b1;
    force free.u_capture.u_tx_ram.u_macro_clock.test_enable = 1'b1;
    force free.u_capture.u_fb_ram.u_macro_clock.test_enable = 1'b1;
    force free.u_gram.u_macro_clock.test_enable = 1'b1;
    force free.u_dpd.u_gain_table_0.u_write_clock.test_enable = 1'b1;
    force free.u_dpd.u_gain_table_1.u_write_clock.test_enable = 1'b1;
    force free.u_dpd.u_gain_table_2.u_write_clock.test_enable = 1'b1;
    force free.u_dpd.u_gain_table_3.u_write_clock.test_enable = 1'b1;
  end

  // bookkeeping
  string step_name = "power-up";
  int errors = 0;
  int mismatches = 0;
  bit stop_on_error = 1'b0;
  bit ports_only = 1'b0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("PASS gating");
      $finish;
    end else begin
      $fatal(1, "FAIL gating: %0d errors, %0d port mismatches", errors, mismatches);
    end
  endtask

  task automatic fail(input string message);
    $display("FAIL [%s] %s (core cycle %0d, %0t)", step_name, message, core_edges, $time);
    errors++;
    if (errors >= MAX_ERRORS || stop_on_error) begin
      $display("FAIL gating: stopped after %0d errors", errors);
      finish_run();
    end
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) fail(message);
  endtask

  // clocks
  bit orx_stalled = 1'b0;

  initial forever #0.5ns clk_wb = ~clk_wb;
  initial forever #0.678ns clk_nb = ~clk_nb;

  initial begin
    #3.3ns;
    forever #5ns pclk = ~pclk;
  end

  // The bench follows the core clock that the gated copy selects, so the
  // stimulus and clk_orx move with every rate switch.
  wire core_clk = gated.core_clk;

  int unsigned core_edges = 0;
  int unsigned free_core_edges = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge free.core_clk) free_core_edges++;

  always @(posedge core_clk) begin
    #0.25ns;
    if (!orx_stalled) clk_orx = ~clk_orx;
  end

  // Port comparison
  // Core outputs are compared at the falling core edge and APB outputs at
  // the falling pclk edge, away from the edges that change them.
  task automatic mismatch(input string what, input string seen);
    mismatches++;
    if (mismatches <= 10) fail({what, " differs: ", seen});
  endtask

  always @(negedge core_clk) begin
    if ({gated_dac_valid, gated_dac_data} !== {free_dac_valid, free_dac_data})
      mismatch("dac_valid/dac_data", $sformatf("gated %b %07h, free %b %07h", gated_dac_valid, gated_dac_data,
                                               free_dac_valid, free_dac_data));
    if (gated_ft_out !== free_ft_out)
      mismatch("ft_out", $sformatf("gated %064h, free %064h", gated_ft_out, free_ft_out));
    if (gated_scan_out !== free_scan_out)
      mismatch("scan_out", $sformatf("gated %04h, free %04h", gated_scan_out, free_scan_out));
  end

  always @(negedge pclk) begin
    if ({gated_pready, gated_pslverr, gated_prdata} !== {free_pready, free_pslverr, free_prdata})
      mismatch("apb_pready/apb_pslverr/apb_prdata",
               $sformatf("gated %b %b %08h, free %b %b %08h", gated_pready, gated_pslverr, gated_prdata,
                         free_pready, free_pslverr, free_prdata));
  end

  // Gated clock edges
  string gate_name [GATES] = '{"capture", "correlator", "solver", "tx memory", "fb memory", "Gram memory",
                               "table 0 write", "table 1 write", "table 2 write", "table 3 write"};
  wire [GATES-1:0] gated_clocks = {
    gated.u_dpd.u_gain_table_3.write_clk, gated.u_dpd.u_gain_table_2.write_clk,
    gated.u_dpd.u_gain_table_1.write_clk, gated.u_dpd.u_gain_table_0.write_clk,
    gated.u_gram.macro_clk, gated.u_capture.u_fb_ram.macro_clk, gated.u_capture.u_tx_ram.macro_clk,
    gated.solver_clk, gated.correlator_clk, gated.capture_clk};
  wire [GATES-1:0] free_clocks = {
    free.u_dpd.u_gain_table_3.write_clk, free.u_dpd.u_gain_table_2.write_clk,
    free.u_dpd.u_gain_table_1.write_clk, free.u_dpd.u_gain_table_0.write_clk,
    free.u_gram.macro_clk, free.u_capture.u_fb_ram.macro_clk, free.u_capture.u_tx_ram.macro_clk,
    free.solver_clk, free.correlator_clk, free.capture_clk};

  int unsigned gated_edges [GATES];
  int unsigned free_edges [GATES];
  int closed_windows = 0;

  for (genvar k = 0; k < GATES; k++) begin : g_count
    always @(posedge gated_clocks[k]) gated_edges[k]++;
    always @(posedge free_clocks[k]) free_edges[k]++;
  end

  // Unit control state
  // After the hold a stopped unit must be in the state that the free-running
  // copy has reached. Data registers that follow their inputs are left out,
  // and so is the solver's cycle count, which runs in idle.
  `define CAPTURE_STATE(copy) {copy.u_capture.tx_write, copy.u_capture.fb_waiting, copy.u_capture.fb_write, \
    copy.u_capture.done, copy.u_capture.failed}
  `define CORRELATOR_STATE(copy) {copy.u_correlator.issuing, copy.u_correlator.busy, copy.u_correlator.done, \
    copy.u_correlator.gram_we, copy.u_correlator.valid_delay}
  `define SOLVER_STATE(copy) {copy.u_solver.state, copy.u_solver.done, copy.u_solver.stopping, \
    copy.u_solver.outstanding, copy.u_solver.issued_job, copy.u_solver.direct_pending, copy.u_solver.requested, \
    copy.u_solver.captured, copy.u_solver.direct_valid, copy.u_solver.result_valid, copy.u_solver.err_trace, \
    copy.u_solver.err_pivot, copy.u_solver.err_saturate}
  `define DIVIDER_STATE(copy) {copy.u_solver.u_divider.running, copy.u_solver.u_divider.normalize, \
    copy.u_solver.u_divider.select, copy.u_solver.u_divider.count, copy.u_solver.u_divider.done}

  wire [4:0]  gated_capture_state = `CAPTURE_STATE(gated);
  wire [4:0]  free_capture_state = `CAPTURE_STATE(free);
  wire [32:0] gated_correlator_state = `CORRELATOR_STATE(gated);
  wire [32:0] free_correlator_state = `CORRELATOR_STATE(free);
  wire [23:0] gated_solver_state = `SOLVER_STATE(gated);
  wire [23:0] free_solver_state = `SOLVER_STATE(free);
  wire [9:0]  gated_divider_state = `DIVIDER_STATE(gated);
  wire [9:0]  free_divider_state = `DIVIDER_STATE(free);

  task automatic compare_unit_state();
    check(gated_capture_state === free_capture_state,
          $sformatf("stopped capture state %b, free-running %b", gated_capture_state, free_capture_state));
    check(gated_correlator_state === free_correlator_state,
          $sformatf("stopped correlator state %h, free-running %h", gated_correlator_state, free_correlator_state));
    check(gated_solver_state === free_solver_state,
          $sformatf("stopped solver state %h, free-running %h", gated_solver_state, free_solver_state));
    check(gated_divider_state === free_divider_state,
          $sformatf("stopped divider state %b, free-running %b", gated_divider_state, free_divider_state));
  endtask

  // Every gate must be closed in the gated copy and open in the reference
  // for a whole idle window. The window starts after the hold of the last
  // activity, and no register access runs in it.
  task automatic expect_closed(input int cycles);
    int unsigned gated_before [GATES];
    int unsigned free_before [GATES];
    int unsigned start;
    int waited = 0;
    while (gated.adapt_busy && waited < 200_000) begin
      @(negedge core_clk);
      waited++;
    end
    check(!gated.adapt_busy, "adaptation still busy before an idle window");
    repeat (HOLD + 8) @(negedge core_clk);
    gated_before = gated_edges;
    free_before = free_edges;
    start = core_edges;
    repeat (cycles) @(negedge core_clk);
    for (int k = 0; k < GATES; k++) begin
      check(gated_edges[k] == gated_before[k],
            $sformatf("%s clock of the gated copy ran %0d edges in %0d idle cycles", gate_name[k],
                      gated_edges[k] - gated_before[k], cycles));
      check(free_edges[k] - free_before[k] == core_edges - start,
            $sformatf("%s clock of the reference ran %0d edges in %0d cycles, so its gate is not held open",
                      gate_name[k], free_edges[k] - free_before[k], core_edges - start));
    end
    if (!ports_only) compare_unit_state();
    closed_windows++;
  endtask

  // stimulus generator, as in the top-level bench
  logic [15:0] sine [1024];
  logic [31:0] generator_state = 32'h6A7E_0001;
  int generator_phase1 = 0;
  int generator_phase2 = 0;
  int stream_mode = IDLE;
  logic [31:0] junk_state = 32'h1234_5679;

  function automatic logic signed [15:0] saturate16(input int value);
    if (value > 32767) return 16'sd32767;
    if (value < -32768) return -16'sd32768;
    return 16'(value);
  endfunction

  function automatic int sine_at(input int index);
    return int'($signed(sine[index & 1023]));
  endfunction

  function automatic logic [31:0] next_junk();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 17;
    junk_state ^= junk_state << 5;
    return junk_state;
  endfunction

  task automatic drive_cycle();
    logic [31:0] s = generator_state;
    logic [31:0] junk = next_junk();
    int i;
    int q;
    bit valid;

    s ^= s << 13;
    s ^= s >> 17;
    s ^= s << 5;
    generator_state = s;
    generator_phase1 = (generator_phase1 + 301) & 1023;
    generator_phase2 = (generator_phase2 + 293) & 1023;
    i = ((6500 * sine_at(generator_phase1 + 256) + 4500 * sine_at(generator_phase2 + 256)) >>> 15)
        + int'(s & 32'hFFF) - 2048;
    q = ((6500 * sine_at(generator_phase1) + 4500 * sine_at(generator_phase2)) >>> 15)
        + int'((s >> 12) & 32'hFFF) - 2048;
    if (s[31:24] < 3) begin
      i += s[22] ? 12000 : -12000;
      q += s[23] ? 12000 : -12000;
    end
    valid = stream_mode == LOUD || (stream_mode == GAPPY && s[10:8] != 3'd0);
    s_axis_tvalid = valid;
    s_axis_tdata = valid ? {saturate16(q), saturate16(i)} : junk;
    ft_in = {junk, ~junk, junk ^ 32'h5A5A_5A5A, junk + 32'd1, ~junk, junk, junk ^ 32'hFFFF_0000, junk};
  endtask

  // Feedback amplifier
  // A compressive amplifier on the DAC word, 24 core cycles later, two
  // samples per clk_orx edge.
  logic [31:0] amplified [HISTORY];
  int unsigned orx_gap_edge = 32'hFFFF_FFFF;
  bit orx_zero = 1'b0;

  function automatic logic [31:0] amplifier(input logic [27:0] word);
    longint i = longint'($signed(word[13:0]));
    longint q = longint'($signed(word[27:14]));
    longint gain = 131072 - ((i * i + q * q) >>> 10);
    return {saturate16(int'((q * gain) >>> 15)), saturate16(int'((i * gain) >>> 15))};
  endfunction

  always @(posedge clk_orx) begin
    automatic int unsigned newest = core_edges - 1;
    orx_data <= orx_zero ? '0 : {amplified[int'((newest - LOOP_DELAY) % HISTORY)],
                                 amplified[int'((newest - LOOP_DELAY - 1) % HISTORY)]};
    orx_valid <= !(core_edges >= orx_gap_edge && core_edges < orx_gap_edge + 2);
  end

  always @(negedge core_clk) begin
    drive_cycle();
    amplified[int'(core_edges % HISTORY)] = amplifier(gated_dac_data);
  end

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input bit now = 1'b0);
    int cycles = 0;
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
    forever begin
      #8ns;
      rdata = gated_prdata;
      error = gated_pslverr;
      if (gated_pready) break;
      @(posedge pclk);
      #1ns;
      if (++cycles > APB_LIMIT) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    @(posedge pclk);
    #1ns;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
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

  task automatic poll_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input int tries, input string what);
    logic [31:0] value = '0;
    for (int k = 0; k < tries; k++) begin
      read_register(address, value);
      if ((value & mask) == expected) return;
      repeat (4) @(posedge pclk);
    end
    fail($sformatf("%s: register %03h stays %08h", what, address, value));
  endtask

  // The values read go through the port comparison. These reads only make
  // sure that software-visible state is sampled while the units are stopped.
  task automatic read_status_registers();
    logic [31:0] value;
    read_register(REDUCE_CYCLES, value);
    read_register(SOLVE_CYCLES, value);
    read_register(ADAPT_STATUS, value);
    read_register(STATUS, value);
    read_register(SWAP_COUNT, value);
  endtask

  task automatic readback(input int source, input int index, input int words = 4);
    logic [31:0] value;
    write_register(READBACK_INDEX, (32'(source) << 12) | 32'(index));
    for (int k = 0; k < words; k++) read_register(READBACK_DATA + 12'(4 * k), value);
  endtask

  task automatic readback_all_sources();
    readback(SOURCE_TX, 0, 1);
    readback(SOURCE_TX, 255, 1);
    readback(SOURCE_FB, 37, 1);
    readback(SOURCE_FB, 250, 1);
    readback(SOURCE_GRAM, 0);
    readback(SOURCE_GRAM, 229);
    readback(SOURCE_GRAM, 210);
    readback(SOURCE_COEF, 0);
    readback(SOURCE_COEF, 19);
  endtask

  // Adaptation helpers, timed from the gated copy's own state
  int unsigned busy_fall_edge = 0;
  int unsigned last_readback_edge = 0;
  int unsigned release_edge = 0;
  int unsigned request_edge = 0;
  int readbacks_in_hold = 0;
  logic [2:0] state_at_drain = S_IDLE;
  logic [2:0] state_at_reset = S_IDLE;
  bit division_at_drain = 1'b0;
  int drain_divider_count = 0;
  int drains = 0;
  int resets = 0;
  int capture_failures = 0;
  int fifo_faults_in_capture = 0;
  int divisions_after_done = 0;
  int unsigned solve_start_edge = 0;
  int division_offset = 0;
  int narrow_drain_latency = 0;
  bit was_busy = 1'b0;
  bit was_solving = 1'b0;

  always @(posedge core_clk) begin
    if (was_busy && !gated.adapt_busy) busy_fall_edge = core_edges;
    was_busy = gated.adapt_busy;
    if (gated.reg_access && gated.reg_write && gated.reg_addr == READBACK_INDEX && !gated.adapt_busy) begin
      last_readback_edge = core_edges;
      if (gated.u_adapt_control.u_solver_hold.count != 0 && !gated.solver_busy) readbacks_in_hold++;
    end
    if (gated.adapt_request) request_edge = core_edges;
    if (gated.capture_failed) capture_failures++;
    if (gated.fifo_fault && gated.adapt_state == S_CAPTURE) fifo_faults_in_capture++;
    if (gated.solver_done && gated.u_solver.u_divider.running) divisions_after_done++;
    if (gated.adapt_state == S_SOLVE && !was_solving) begin
      solve_start_edge = core_edges;
      division_offset = 0;
    end
    was_solving = gated.adapt_state == S_SOLVE;
    if (gated.u_solver.divide_start && was_solving && division_offset == 0)
      division_offset = int'(core_edges - solve_start_edge);
  end

  always @(posedge gated.core_rst_n) release_edge = core_edges;

  int unsigned switch_edge = 0;

  always @(posedge gated.draining) begin
    state_at_drain = gated.adapt_state;
    division_at_drain = gated.u_solver.u_divider.running;
    drain_divider_count = int'(gated.u_solver.u_divider.count);
    drains++;
    if (gated.rate_select) narrow_drain_latency = int'(core_edges - switch_edge);
    $display("[%s] drain %0d cycles after the RATE_CTRL access began, state %0d, divider count %0d",
             step_name, core_edges - switch_edge, state_at_drain, gated.u_solver.u_divider.count);
  end

  always @(negedge gated.core_rst_n) begin
    state_at_reset = gated.adapt_state;
    resets++;
  end

  task automatic wait_state(input logic [2:0] state, input int limit, input string what);
    int waited = 0;
    while (gated.adapt_state != state && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    check(gated.adapt_state == state, {"never reached ", what});
  endtask

  task automatic wait_idle(input int limit, input string what);
    int waited = 0;
    while (gated.adapt_busy && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    check(!gated.adapt_busy, {"still busy after ", what});
  endtask

  task automatic request(input logic [31:0] kind);
    write_register(FRAME_PHASE, 32'(FRAME - MARKER_AHEAD));
    write_register(ADAPT_CTRL, kind);
  endtask

  task automatic clear_status();
    write_register(ADAPT_STATUS, 32'hFF00);
  endtask

  // A READBACK_INDEX write during the last state is refused. The next one
  // starts as soon as the unit reports done, so it lands just after BUSY
  // falls, inside the hold of the solver's clock.
  task automatic readback_at_busy_fall(input int source, input int index);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, READBACK_INDEX, (32'(source) << 12) | 32'(index), unused, error);
    check(error && gated.adapt_busy, "READBACK_INDEX taken while BUSY");
    while (gated.adapt_busy && !gated.capture_done && !gated.solver_done) @(negedge core_clk);
    apb_access(1'b1, READBACK_INDEX, (32'(source) << 12) | 32'(index), unused, error);
    check(!error, "READBACK_INDEX refused after the adaptation ended");
    $display("[%s] READBACK_INDEX taken %0d cycles after BUSY fell", step_name,
             int'(last_readback_edge - busy_fall_edge));
    for (int k = 0; k < 4; k++) read_register(READBACK_DATA + 12'(4 * k), unused);
  endtask

  // rate switches
  task automatic switch_rate(input bit narrow);
    logic [31:0] unused;
    bit error;
    @(posedge pclk);
    #1ns;
    switch_edge = core_edges;
    apb_access(1'b1, RATE_CTRL, 32'(narrow), unused, error, 1'b1);
    check(!error, "RATE_CTRL write ended with pslverr");
    poll_register(RATE_STATUS, 32'hF, narrow ? RATE_NARROWBAND : RATE_WIDEBAND, 400, "rate switch");
    poll_register(STATUS, 32'h1 << ORX_CENTRED_BIT, 32'h1 << ORX_CENTRED_BIT, 100, "feedback FIFO centring");
    write_register(INPUT_DROPS, 32'h0);
  endtask

  task automatic abort_by_switch(input logic [2:0] state, input int delay, input bit narrow, input string what);
    int drains_before = drains;
    wait_state(state, 200_000, what);
    repeat (delay) @(negedge core_clk);
    switch_rate(narrow);
    check(drains == drains_before + 1 && state_at_drain == state,
          $sformatf("drain began in state %0d, not in %s", state_at_drain, what));
    read_status_registers();
    clear_status();
  endtask

  task automatic expect_error_finish(input int bit_index, input string what);
    logic [31:0] value;
    request(ADAPT);
    wait_state(S_SOLVE, 70_000, {"solve for ", what});
    wait_idle(20_000, what);
    read_register(ADAPT_STATUS, value);
    check(value[bit_index] && !value[SOLVED_BIT], $sformatf("%s ended with status %08h", what, value));
    read_status_registers();
    clear_status();
  endtask

  // resets
  task automatic apply_settings();
    write_register(FRAME_LENGTH, 32'(FRAME));
    write_register(ORX_OFFSET, 32'd44);
    write_register(12'h110, 32'h38A4);
    write_register(12'h114, 32'h36B0);
    write_register(12'h118, 32'h39D0);
  endtask

  // An ADAPT write is repeated from the first pclk cycle after the release,
  // so the first one taken lands as soon as the bridge lets it through.
  task automatic pulse_core_reset(input logic [2:0] state, input string what);
    logic [31:0] unused;
    bit error = 1'b1;
    int refused = 0;
    int resets_before = resets;
    @(posedge core_clk);
    #0.25ns;
    rst_n = 1'b0;
    #50ns;
    @(posedge core_clk);
    #0.25ns;
    rst_n = 1'b1;
    while (error && refused < 100) begin
      apb_access(1'b1, ADAPT_CTRL, ADAPT, unused, error);
      if (error) refused++;
    end
    check(!error, "ADAPT after rst_n never taken");
    $display("[%s] ADAPT after rst_n refused %0d times, taken %0d core cycles after the core left reset",
             step_name, refused, int'(request_edge - release_edge));
    check(resets == resets_before + 1 && state_at_reset == state,
          $sformatf("rst_n met state %0d, not %s", state_at_reset, what));
    read_status_registers();
    clear_status();
    apply_settings();
  endtask

  // run
  initial begin
    #2ms;
    fail("watchdog");
    finish_run();
  end

  initial begin
    logic [31:0] value;
    bit error;
    int offset;

    stop_on_error = $test$plusargs("stop_on_error");
    ports_only = $test$plusargs("ports_only");
    $readmemh("tests/cases/sine.hex", sine);
    check(sine[256] == 16'h7FFF, "sine table not read");

    // power-up
    #200ns;
    @(posedge pclk);
    #1ns;
    presetn = 1'b1;
    #100ns;
    @(posedge clk_wb);
    #0.25ns;
    rst_n = 1'b1;
    check(free.test_mode === 1'b0 && free.u_capture_clock.test_enable === 1'b1
          && free.u_gram.u_macro_clock.test_enable === 1'b1,
          "reference gates are not held open by their test enables alone");
    poll_register(BRIDGE_STATUS, 32'h8, 32'h0, 50, "core flush");
    apply_settings();
    stream_mode = LOUD;
    poll_register(STATUS, 32'h1 << ORX_CENTRED_BIT, 32'h1 << ORX_CENTRED_BIT, 100, "feedback FIFO centring");

    step_name = "idle after power-up";
    expect_closed(400);
    read_status_registers();
    readback_all_sources();
    expect_closed(300);

    step_name = "capture only";
    request(CAPTURE);
    wait_state(S_CAPTURE, 10_000, "capture");
    readback_at_busy_fall(SOURCE_TX, 3);
    readback(SOURCE_FB, 60, 1);
    expect_closed(300);
    read_status_registers();

    step_name = "drain in capture";
    write_register(ORX_OFFSET, 32'd600);
    request(ADAPT);
    abort_by_switch(S_CAPTURE, 300, 1'b1, "capture");
    write_register(ORX_OFFSET, 32'd44);
    expect_closed(300);

    step_name = "missing feedback in capture";
    request(CAPTURE);
    wait_state(S_CAPTURE, 10_000, "capture");
    orx_gap_edge = core_edges + 120;
    wait_idle(2000, "the capture");
    orx_gap_edge = 32'hFFFF_FFFF;
    check(capture_failures > 0, "the orx_valid gap did not fail the capture");
    read_status_registers();
    clear_status();
    expect_closed(300);

    step_name = "FIFO fault in capture";
    request(CAPTURE);
    wait_state(S_CAPTURE, 10_000, "capture");
    repeat (100) @(negedge core_clk);
    orx_stalled = 1'b1;
    repeat (24) @(negedge core_clk);
    orx_stalled = 1'b0;
    wait_idle(2000, "the capture");
    check(fifo_faults_in_capture > 0, "the clk_orx stall gave no FIFO fault in the capture");
    poll_register(STATUS, 32'h1 << ORX_CENTRED_BIT, 32'h1 << ORX_CENTRED_BIT, 100, "re-centring");
    read_status_registers();
    clear_status();
    expect_closed(300);

    step_name = "drain in reduction";
    stream_mode = GAPPY;
    request(ADAPT);
    abort_by_switch(S_REDUCE, 2000, 1'b0, "reduction");
    stream_mode = LOUD;
    expect_closed(300);
    readback_all_sources();

    step_name = "rst_n in capture";
    request(ADAPT);
    wait_state(S_CAPTURE, 10_000, "capture");
    repeat (100) @(negedge core_clk);
    pulse_core_reset(S_CAPTURE, "capture");
    expect_closed(300);
    read_status_registers();

    step_name = "rst_n in reduction";
    stream_mode = GAPPY;
    request(ADAPT);
    wait_state(S_REDUCE, 10_000, "reduction");
    repeat (1500) @(negedge core_clk);
    pulse_core_reset(S_REDUCE, "reduction");
    stream_mode = LOUD;
    expect_closed(300);

    step_name = "full adaptation";
    write_register(ADAPT_CTRL, ARM);
    request(ADAPT);
    wait_state(S_REDUCE, 10_000, "reduction");
    repeat (500) @(negedge core_clk);
    apb_access(1'b1, READBACK_INDEX, 32'(SOURCE_GRAM << 12), value, error);
    check(error, "READBACK_INDEX taken during the reduction");
    read_register(REDUCE_CYCLES, value);
    wait_state(S_SOLVE, 70_000, "solve");
    read_register(SOLVE_CYCLES, value);
    repeat (12_000) @(negedge core_clk);
    readback_at_busy_fall(SOURCE_COEF, 7);
    read_register(ADAPT_STATUS, value);
    check(value[SOLVED_BIT] && value[15:8] == 8'h00, $sformatf("adaptation ended with status %08h", value));
    readback_all_sources();
    expect_closed(300);
    read_status_registers();
    poll_register(SWAP_COUNT, 32'hFFFF, 32'h1, 200, "swap");
    expect_closed(300);

    // The drain is timed from the previous good solve, whose first division
    // starts at the same cycle of the solve, so that it meets that division
    // with most of its 64 edges still to run. The divider keeps running
    // after the abort, and the hold must let it finish.
    step_name = "drain in solve";
    check(division_offset > 0 && narrow_drain_latency > 0, "no division or drain timing measured");
    offset = division_offset;
    request(ADAPT);
    wait_state(S_SOLVE, 70_000, "solve");
    value = core_edges;
    while (int'(core_edges - value) + narrow_drain_latency < offset + 4) @(negedge core_clk);
    switch_rate(1'b1);
    check(state_at_drain == S_SOLVE && division_at_drain && drain_divider_count >= 20,
          $sformatf("the drain met state %0d and divider count %0d, not an early division", state_at_drain,
                    drain_divider_count));
    read_status_registers();
    clear_status();
    expect_closed(300);
    readback(SOURCE_COEF, 3);
    readback(SOURCE_GRAM, 100);
    switch_rate(1'b0);
    expect_closed(300);

    step_name = "pivot error";
    write_register(12'h220, 32'h0100);
    expect_error_finish(9, "high pivot floor");
    write_register(12'h220, 32'h0002);
    expect_closed(300);

    step_name = "saturate error";
    write_register(12'h208, 32'h0800);
    expect_error_finish(10, "weak feedback gain");
    write_register(12'h208, 32'h4000);
    expect_closed(300);

    step_name = "trace error";
    orx_zero = 1'b1;
    expect_error_finish(8, "zero feedback");
    orx_zero = 1'b0;
    expect_closed(300);
    readback(SOURCE_GRAM, 0);
    readback(SOURCE_GRAM, 229);

    step_name = "rst_n in solve";
    request(ADAPT);
    wait_state(S_SOLVE, 70_000, "solve");
    repeat (6000) @(negedge core_clk);
    pulse_core_reset(S_SOLVE, "solve");
    expect_closed(300);

    step_name = "presetn in reduction";
    write_register(ADAPT_CTRL, ARM);
    request(ADAPT);
    wait_state(S_REDUCE, 10_000, "reduction");
    repeat (1000) @(negedge core_clk);
    @(posedge pclk);
    #1ns;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1ns;
    presetn = 1'b1;
    apb_access(1'b0, ID, '0, value, error, 1'b1);
    check(gated.adapt_state == S_REDUCE, "presetn stopped the reduction");
    wait_state(S_SOLVE, 70_000, "solve after presetn");
    repeat (12_000) @(negedge core_clk);
    readback_at_busy_fall(SOURCE_GRAM, 12);
    read_register(ADAPT_STATUS, value);
    check(value[SOLVED_BIT], $sformatf("adaptation after presetn ended with status %08h", value));
    readback(SOURCE_COEF, 19);
    readback(SOURCE_FB, 100, 1);
    poll_register(SWAP_COUNT, 32'hFFFF, 32'h1, 200, "swap after presetn");
    expect_closed(500);
    read_status_registers();

    // summary
    step_name = "end";
    repeat (100) @(negedge core_clk);
    check(core_edges == free_core_edges, $sformatf("core clocks differ: %0d and %0d edges", core_edges,
                                                   free_core_edges));
    check(readbacks_in_hold > 0, "no read-back landed inside the solver's hold");
    for (int k = 0; k < GATES; k++)
      check(gated_edges[k] > 0, $sformatf("%s clock of the gated copy never ran", gate_name[k]));
    $display("gating: %0d core cycles, %0d idle windows, %0d drains, %0d core resets, %0d read-backs in the hold",
             core_edges, closed_windows, drains, resets, readbacks_in_hold);
    $display("gating: %0d solver finishes left a division running", divisions_after_done);
    for (int k = 0; k < GATES; k++)
      $display("gating: %s clock ran %0d of %0d edges", gate_name[k], gated_edges[k], free_edges[k]);
    finish_run();
  end

endmodule
