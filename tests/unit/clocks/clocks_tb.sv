// Rate switch, reset and APB bridge bench for the clock and reset units
module clocks_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] RateCtrl = 12'h004;
  localparam logic [11:0] RateStatus = 12'h008;
  localparam logic [11:0] BridgeStatus = 12'h00C;
  localparam logic [11:0] CoreTimeout = 12'h010;
  localparam logic [11:0] SwitchTimeout = 12'h014;

  // Ports of the block
  logic        clk_wb = 1'b0;
  logic        clk_nb = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Internal nets
  logic        core_clk;
  logic        mux_clear_n;
  logic        stop_rst_n;
  logic        pclk_rst_n;
  logic        select;
  logic        wb_on;
  logic        nb_on;
  logic        narrowband_request;
  logic [15:0] switch_timeout_cycles;
  logic        rate;
  logic        switching;
  logic        wb_leg_on;
  logic        nb_leg_on;
  logic        switch_timeout_event;
  logic        drain_request;
  logic        draining;
  logic        drained;
  logic        core_rate;
  logic        core_rst_n;
  logic        core_in_reset;
  logic        core_request;
  logic        core_write;
  logic [11:0] core_address;
  logic [31:0] core_wdata;
  logic        core_acknowledge;
  logic [31:0] core_rdata;
  logic        core_error;
  logic        reg_access;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  bit          nb_running = 1'b1;
  int          errors = 0;

  // Clocks
  always #0.5 clk_wb = ~clk_wb;
  always #5.0 pclk = ~pclk;
  always #5.0 scan_clk = ~scan_clk;

  always begin
    #0.67815;
    if (nb_running) begin
      clk_nb = ~clk_nb;
    end
  end

  // Units under test
  assign mux_clear_n = presetn | rst_n;

  clock_mux u_clock_mux (
    .clk_wb      (clk_wb),
    .clk_nb      (clk_nb),
    .scan_clk    (scan_clk),
    .select      (select),
    .test_mode   (test_mode),
    .mux_clear_n (mux_clear_n),
    .core_clk    (core_clk),
    .wb_on       (wb_on),
    .nb_on       (nb_on)
  );

  reset_sync u_pclk_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (pclk_rst_n)
  );

  rate_control u_rate_control (
    .pclk                  (pclk),
    .rst_n                 (pclk_rst_n),
    .mux_clear_n           (mux_clear_n),
    .narrowband_request    (narrowband_request),
    .switch_timeout_cycles (switch_timeout_cycles),
    .rate                  (rate),
    .switching             (switching),
    .wb_leg_on             (wb_leg_on),
    .nb_leg_on             (nb_leg_on),
    .switch_timeout_event  (switch_timeout_event),
    .select                (select),
    .wb_on                 (wb_on),
    .nb_on                 (nb_on),
    .drain_request         (drain_request),
    .drained               (drained)
  );

  apb_bridge u_apb_bridge (
    .pclk                  (pclk),
    .rst_n                 (pclk_rst_n),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .narrowband_request    (narrowband_request),
    .switch_timeout_cycles (switch_timeout_cycles),
    .rate                  (rate),
    .switching             (switching),
    .wb_leg_on             (wb_leg_on),
    .nb_leg_on             (nb_leg_on),
    .switch_timeout_event  (switch_timeout_event),
    .core_in_reset         (core_in_reset),
    .core_request          (core_request),
    .core_write            (core_write),
    .core_address          (core_address),
    .core_wdata            (core_wdata),
    .core_acknowledge      (core_acknowledge),
    .core_rdata            (core_rdata),
    .core_error            (core_error)
  );

  reset_control u_reset_control (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .mux_clear_n   (mux_clear_n),
    .core_rst_n    (core_rst_n),
    .core_in_reset (core_in_reset),
    .stop_rst_n    (stop_rst_n)
  );

  drain_control u_drain_control (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .drain_request (drain_request),
    .select        (select),
    .draining      (draining),
    .drained       (drained),
    .rate          (core_rate)
  );

  core_handshake u_core_handshake (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .request         (core_request),
    .request_write   (core_write),
    .request_address (core_address),
    .request_wdata   (core_wdata),
    .acknowledge     (core_acknowledge),
    .response_rdata  (core_rdata),
    .response_error  (core_error),
    .reg_access      (reg_access),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

  core_register_stub u_core_register_stub (
    .clk        (core_clk),
    .reg_access (reg_access),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error)
  );

  clock_phase_monitor u_core_clk_monitor (
    .clk (core_clk)
  );

  // Checks
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL at %0.3f ns: %s", $realtime, what);
    end
  endtask

  // Drain length
  int drain_cycles = 0;

  always @(posedge core_clk) begin
    if (!draining) begin
      drain_cycles <= 0;
    end else if (!drained) begin
      drain_cycles <= drain_cycles + 1;
    end
  end

  always @(posedge drained) begin
    check(drain_cycles == 109, $sformatf("drained after %0d zero-input cycles, expected 109", drain_cycles));
  end

  // First accepting edge after rst_n
  int  edges_since_release = -1;
  int  first_accepting_edge = -1;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      edges_since_release <= -1;
    end else if (edges_since_release < 1000) begin
      edges_since_release <= edges_since_release + 1;
      if (core_rst_n && first_accepting_edge < 0) begin
        first_accepting_edge <= edges_since_release + 1;
      end
    end
  end

  // APB master
  // Inputs are driven and outputs sampled on the falling pclk edge, away from the bridge's edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int wait_cycles);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;

    @(negedge pclk);
    apb_penable = 1'b1;
    wait_cycles = 0;
    while (!apb_pready && wait_cycles < 5000) begin
      @(negedge pclk);
      wait_cycles++;
    end
    check(apb_pready, $sformatf("APB access to 0x%03h never ended", address));
    rdata = apb_prdata;
    error = apb_pslverr;

    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error);
    logic [31:0] rdata;
    bit          error;
    int          wait_cycles;
    apb_access(1'b1, address, wdata, rdata, error, wait_cycles);
    check(error == expect_error, $sformatf("write 0x%03h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    bit          error;
    int          wait_cycles;
    apb_access(1'b0, address, 32'd0, rdata, error, wait_cycles);
    check(!error && rdata == expected,
          $sformatf("read 0x%03h: 0x%08h pslverr %0d, expected 0x%08h", address, rdata, error, expected));
  endtask

  task automatic wait_rate_status(input logic [31:0] expected, input int limit);
    logic [31:0] rdata;
    bit          error;
    int          wait_cycles;
    int          polls;
    polls = 0;
    do begin
      apb_access(1'b0, RateStatus, 32'd0, rdata, error, wait_cycles);
      polls++;
    end while (rdata != expected && polls < limit);
    check(rdata == expected, $sformatf("RATE_STATUS 0x%h, expected 0x%h", rdata, expected));
  endtask

  task automatic switch_rate(input bit narrowband);
    apb_write(RateCtrl, {31'd0, narrowband}, 1'b0);
    wait_rate_status(narrowband ? 32'h9 : 32'h4, 100);
    check(core_rate == narrowband, "core view of the rate not updated");
  endtask

  // Asserts a reset 100 ps after a clk_nb rise, the case of the runt pulse
  task automatic nb_aligned_delay();
    @(posedge clk_nb);
    #0.1;
  endtask

  // Scenario
  initial begin
    logic [31:0] rdata;
    bit          error;
    int          wait_cycles;

    // Power-up
    #40;
    presetn = 1'b1;
    #30;
    rst_n = 1'b1;
    #400;
    wait_rate_status(32'h4, 20);
    apb_read_check(12'h000, 32'h5444_5044);
    apb_read_check(CoreTimeout, 32'd64);
    apb_read_check(SwitchTimeout, 32'd1024);
    check(first_accepting_edge == 130, $sformatf("first accepting edge %0d after power-up", first_accepting_edge));

    // Map and access rules
    apb_write(12'h000, 32'd1, 1'b1);
    apb_write(RateStatus, 32'd1, 1'b1);
    apb_write(12'h018, 32'd1, 1'b1);
    apb_write(12'h0FC, 32'd1, 1'b1);
    apb_write(12'h100, 32'h1111_0001, 1'b0);
    apb_read_check(12'h100, 32'h1111_0001);
    apb_write(12'h200, 32'd1, 1'b1);

    // Wideband, narrowband and back
    switch_rate(1'b1);
    apb_write(12'h104, 32'h2222_0002, 1'b0);
    apb_read_check(12'h104, 32'h2222_0002);
    switch_rate(1'b0);
    apb_read_check(12'h100, 32'h1111_0001);
    switch_rate(1'b1);

    // rst_n alone in narrowband
    nb_aligned_delay();
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    apb_access(1'b0, 12'h100, 32'd0, rdata, error, wait_cycles);
    check(error && wait_cycles == 0, $sformatf("core read in reset: pslverr %0d after %0d waits", error, wait_cycles));
    apb_read_check(BridgeStatus, 32'h8);
    check(nb_on && !wb_on, "mux left narrowband during rst_n");
    #200;
    first_accepting_edge = -1;
    rst_n = 1'b1;
    #300;
    check(first_accepting_edge == 130, $sformatf("first accepting edge %0d after rst_n", first_accepting_edge));
    apb_read_check(BridgeStatus, 32'h0);
    apb_write(12'h108, 32'h3333_0003, 1'b0);
    apb_read_check(12'h108, 32'h3333_0003);
    apb_read_check(RateStatus, 32'h9);

    // presetn alone in narrowband
    nb_aligned_delay();
    presetn = 1'b0;
    repeat (20) begin
      @(posedge core_clk);
      check(nb_on && !wb_on, "mux left narrowband during presetn");
    end
    #100;
    presetn = 1'b1;
    apb_read_check(RateCtrl, 32'd0);
    wait_rate_status(32'h4, 100);
    apb_read_check(12'h108, 32'h3333_0003);

    // Both resets in narrowband
    switch_rate(1'b1);
    nb_aligned_delay();
    presetn = 1'b0;
    rst_n = 1'b0;
    #20;
    check(!nb_on && !wb_on, "a leg still on while both resets are low");
    #100;
    presetn = 1'b1;
    #50;
    rst_n = 1'b1;
    wait_rate_status(32'h4, 100);
    #300;
    apb_write(12'h100, 32'h4444_0004, 1'b0);
    apb_read_check(12'h100, 32'h4444_0004);

    // Switch to a stopped PLL
    nb_running = 1'b0;
    apb_write(SwitchTimeout, 32'd300, 1'b0);
    apb_write(RateCtrl, 32'd1, 1'b0);
    repeat (100) @(posedge pclk);
    apb_read_check(RateStatus, 32'h2);
    apb_read_check(BridgeStatus, 32'h0);
    apb_access(1'b1, 12'h10C, 32'h5555_0005, rdata, error, wait_cycles);
    check(error && wait_cycles >= 60 && wait_cycles <= 70,
          $sformatf("core write to a stopped clock: pslverr %0d after %0d waits", error, wait_cycles));
    apb_access(1'b0, 12'h100, 32'd0, rdata, error, wait_cycles);
    check(error && wait_cycles == 0, $sformatf("core read while pending: pslverr %0d after %0d waits", error, wait_cycles));
    repeat (200) @(posedge pclk);
    apb_read_check(BridgeStatus, 32'h7);
    apb_read_check(RateStatus, 32'h2);
    switch_rate(1'b0);
    repeat (10) @(posedge pclk);
    apb_read_check(BridgeStatus, 32'h3);
    apb_write(BridgeStatus, 32'h3, 1'b0);
    apb_read_check(BridgeStatus, 32'h0);
    apb_read_check(12'h10C, 32'h5555_0005);
    apb_read_check(12'h100, 32'h4444_0004);

    // PLL back, narrowband and wideband again
    nb_running = 1'b1;
    switch_rate(1'b1);
    switch_rate(1'b0);

    // Verdict
    #50;
    check(u_core_clk_monitor.report() == 0, "core_clk has a phase under 500 ps");
    check(u_core_clk_monitor.high_phases > 1000, "core_clk ran too little to judge");
    if (errors != 0) begin
      $fatal(1, "clocks_tb: %0d checks failed", errors);
    end
    $display("clocks_tb: all checks passed");
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $fatal(1, "clocks_tb: watchdog expired");
  end

endmodule
