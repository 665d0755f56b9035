// Typhoon-DPD top level: crest-factor reduction, clip and memory-polynomial
// predistortion of one transmit chain, with on-line adaptation.
module typhoon_dpd #(
  parameter int GENERATORS = 1
) (
  // PLL clocks and reset
  input  logic         clk_wb,
  input  logic         clk_nb,
  input  logic         rst_n,

  // modem AXI4-Stream, valid only
  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,

  // neighbour feed-through
  input  logic [255:0] ft_in,
  output logic [255:0] ft_out,

  // DAC
  output logic [27:0]  dac_data,
  output logic         dac_valid,

  // observation receiver feedback
  input  logic         clk_orx,
  input  logic [63:0]  orx_data,
  input  logic         orx_valid,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_clk,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clocks and resets
  logic         core_clk;
  logic         pclk_muxed;
  logic         orx_clk_muxed;
  logic         mux_clear_n;
  logic         apb_rst_n;
  logic         orx_rst_n;
  logic         core_rst_n;
  logic         core_in_reset;
  logic         stop_rst_n;

  // Rate switch
  logic         rate_select;
  logic         wb_on;
  logic         nb_on;
  logic         narrowband_request;
  logic [15:0]  switch_timeout_cycles;
  logic         rate;
  logic         rate_core;
  logic         switching;
  logic         wb_leg_on;
  logic         nb_leg_on;
  logic         switch_timeout_event;
  logic         drain_request;
  logic         draining;
  logic         drained;

  // Register access
  logic         core_request;
  logic         core_write;
  logic [11:0]  core_address;
  logic [31:0]  core_wdata;
  logic         core_acknowledge;
  logic [31:0]  core_rdata;
  logic         core_error;
  logic         reg_access;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_error;

  // Settings
  logic         force_bypass;
  logic [15:0]  cfr0_threshold;
  logic [15:0]  cfr1_threshold;
  logic [15:0]  clip_level;
  logic [16:0][15:0] cfr0_window;
  logic [16:0][15:0] cfr1_window;
  logic [15:0]  frame_length;
  logic         phase_write;
  logic [15:0]  phase;
  logic [15:0]  orx_gain;
  logic [9:0]   orx_offset;
  logic [15:0]  solver_loading;
  logic [31:0]  trace_floor;
  logic [15:0]  pivot_floor;

  // Main path
  logic         accept;
  logic         input_drop;
  logic [15:0]  input_i;
  logic [15:0]  input_q;
  logic         sample_valid;
  logic [15:0]  cfr0_i;
  logic [15:0]  cfr0_q;
  logic         cfr0_peak_dropped;
  logic [15:0]  cfr1_i;
  logic [15:0]  cfr1_q;
  logic         cfr1_peak_dropped;
  logic [15:0]  clip_i;
  logic [15:0]  clip_q;
  logic [6:0]   clip_index;
  logic [13:0]  dpd_i;
  logic [13:0]  dpd_q;

  // Frame markers and banks
  logic         frame_marker;
  logic         frame_running;
  logic         bank_marker;
  logic         output_valid;
  logic         output_marker;
  logic         active_bank;
  logic         dpd_bypass;
  logic         swap;
  logic [15:0]  swap_count;
  logic [3:0]   table_wen;
  logic         shadow_bank;
  logic [6:0]   table_waddr;
  logic [63:0]  table_wdata;

  // Feedback
  logic [15:0]  fb_i;
  logic [15:0]  fb_q;
  logic         fb_valid;
  logic         orx_centred;
  logic         fifo_fault;

  // Adaptation
  logic         capture_request;
  logic         adapt_request;
  logic         arm_request;
  logic [6:0]   status_clear;
  logic         adapt_busy;
  logic [2:0]   adapt_state;
  logic         solved;
  logic         armed;
  logic [14:0]  adapt_status;
  logic         capture_start;
  logic         capture_stop;
  logic         capture_done;
  logic         capture_failed;
  logic         correlator_start;
  logic         correlator_stop;
  logic         correlator_done;
  logic         correlator_busy;
  logic [31:0]  reduce_cycles;
  logic         capture_clock_on;
  logic         correlator_clock_on;
  logic         solver_clock_on;
  logic         capture_clk;
  logic         correlator_clk;
  logic         solver_clk;
  logic         solver_start;
  logic         solver_abort;
  logic         solver_done;
  logic         solver_busy;
  logic         solver_err_trace;
  logic         solver_err_pivot;
  logic         solver_err_saturate;
  logic [31:0]  solve_cycles;

  // Adaptation memories
  logic         readback_enable;
  logic [7:0]   readback_address;
  logic [4:0]   coefficient_index;
  logic [31:0]  coefficient_i;
  logic [31:0]  coefficient_q;
  logic         correlator_tx_enable;
  logic [7:0]   correlator_tx_address;
  logic         correlator_fb_enable;
  logic [7:0]   correlator_fb_address;
  logic         correlator_gram_enable;
  logic         correlator_gram_write;
  logic [7:0]   correlator_gram_address;
  logic [127:0] correlator_gram_wdata;
  logic         solver_gram_enable;
  logic         solver_gram_write;
  logic [7:0]   solver_gram_address;
  logic [127:0] solver_gram_wdata;
  logic         tx_read_enable;
  logic [7:0]   tx_read_address;
  logic [31:0]  tx_read_data;
  logic         fb_read_enable;
  logic [7:0]   fb_read_address;
  logic [31:0]  fb_read_data;
  logic         gram_enable;
  logic         gram_write;
  logic [7:0]   gram_address;
  logic [127:0] gram_wdata;
  logic [127:0] gram_rdata;

  // Clocks
  clock_mux u_clock_mux (
    .clk_wb      (clk_wb),
    .clk_nb      (clk_nb),
    .scan_clk    (scan_clk),
    .select      (rate_select),
    .test_mode   (test_mode),
    .mux_clear_n (mux_clear_n),
    .core_clk    (core_clk),
    .wb_on       (wb_on),
    .nb_on       (nb_on)
  );

  test_clock_mux u_pclk_mux (
    .clk       (pclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (pclk_muxed)
  );

  test_clock_mux u_orx_clk_mux (
    .clk       (clk_orx),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (orx_clk_muxed)
  );

  // Resets
  // The mux legs are cleared only when presetn and rst_n are both low, so
  // either reset alone leaves the running leg alone.
  // The same clear drops dac_valid at once, through reset_control's
  // stop_rst_n, since the core clock stops with it.
  assign mux_clear_n = presetn || rst_n;

  reset_control u_reset_control (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .mux_clear_n   (mux_clear_n),
    .core_rst_n    (core_rst_n),
    .core_in_reset (core_in_reset),
    .stop_rst_n    (stop_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk         (pclk_muxed),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_rst_n)
  );

  reset_sync u_orx_reset_sync (
    .clk         (orx_clk_muxed),
    .async_rst_n (rst_n),
    .sync_rst_n  (orx_rst_n)
  );

  // APB and rate control
  apb_bridge u_apb_bridge (
    .pclk                  (pclk_muxed),
    .rst_n                 (apb_rst_n),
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

  rate_control u_rate_control (
    .pclk                  (pclk_muxed),
    .rst_n                 (apb_rst_n),
    .mux_clear_n           (mux_clear_n),
    .narrowband_request    (narrowband_request),
    .switch_timeout_cycles (switch_timeout_cycles),
    .rate                  (rate),
    .switching             (switching),
    .wb_leg_on             (wb_leg_on),
    .nb_leg_on             (nb_leg_on),
    .switch_timeout_event  (switch_timeout_event),
    .select                (rate_select),
    .wb_on                 (wb_on),
    .nb_on                 (nb_on),
    .drain_request         (drain_request),
    .drained               (drained)
  );

  drain_control u_drain_control (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .drain_request (drain_request),
    .select        (rate_select),
    .draining      (draining),
    .drained       (drained),
    .rate          (rate_core)
  );

  // Core registers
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

  core_registers u_core_registers (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .reg_access        (reg_access),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr[11:2]),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .force_bypass      (force_bypass),
    .cfr0_threshold    (cfr0_threshold),
    .cfr1_threshold    (cfr1_threshold),
    .clip_level        (clip_level),
    .cfr0_window       (cfr0_window),
    .cfr1_window       (cfr1_window),
    .frame_length      (frame_length),
    .phase_write       (phase_write),
    .phase             (phase),
    .orx_gain          (orx_gain),
    .orx_offset        (orx_offset),
    .capture_request   (capture_request),
    .adapt_request     (adapt_request),
    .arm_request       (arm_request),
    .status_clear      (status_clear),
    .solver_loading    (solver_loading),
    .trace_floor       (trace_floor),
    .pivot_floor       (pivot_floor),
    .rate              (rate_core),
    .draining          (draining),
    .active_bank       (active_bank),
    .bypass            (dpd_bypass),
    .frame_running     (frame_running),
    .orx_centred       (orx_centred),
    .cfr0_peak_dropped (cfr0_peak_dropped),
    .cfr1_peak_dropped (cfr1_peak_dropped),
    .input_drop        (input_drop),
    .adapt_busy        (adapt_busy),
    .adapt_status      (adapt_status),
    .reduce_cycles     (reduce_cycles),
    .solve_cycles      (solve_cycles),
    .swap_count        (swap_count),
    .readback_enable   (readback_enable),
    .readback_address  (readback_address),
    .coefficient_index (coefficient_index),
    .capture_tx_data   (tx_read_data),
    .capture_fb_data   (fb_read_data),
    .gram_rdata        (gram_rdata),
    .coefficient_i     (coefficient_i),
    .coefficient_q     (coefficient_q)
  );

  // Main path
  assign accept = core_rst_n && !draining;
  assign input_drop = s_axis_tvalid && !accept;

  input_stage u_input_stage (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .accept        (accept),
    .sample_i      (input_i),
    .sample_q      (input_q),
    .sample_valid  (sample_valid)
  );

  cfr_stage #(
    .GENERATORS (GENERATORS)
  ) u_cfr_0 (
    .clk          (core_clk),
    .in_i         (input_i),
    .in_q         (input_q),
    .threshold    (cfr0_threshold),
    .window       (cfr0_window),
    .out_i        (cfr0_i),
    .out_q        (cfr0_q),
    .peak_dropped (cfr0_peak_dropped)
  );

  cfr_stage #(
    .GENERATORS (GENERATORS)
  ) u_cfr_1 (
    .clk          (core_clk),
    .in_i         (cfr0_i),
    .in_q         (cfr0_q),
    .threshold    (cfr1_threshold),
    .window       (cfr1_window),
    .out_i        (cfr1_i),
    .out_q        (cfr1_q),
    .peak_dropped (cfr1_peak_dropped)
  );

  clip_stage u_clip (
    .clk        (core_clk),
    .in_i       (cfr1_i),
    .in_q       (cfr1_q),
    .clip_level (clip_level),
    .out_i      (clip_i),
    .out_q      (clip_q),
    .out_level  (clip_index)
  );

  dpd u_dpd (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .in_i        (clip_i),
    .in_q        (clip_q),
    .in_level    (clip_index),
    .bank        (active_bank),
    .bypass      (dpd_bypass),
    .table_wen   (table_wen),
    .table_waddr (table_waddr),
    .table_wdata (table_wdata),
    .dac_i       (dpd_i),
    .dac_q       (dpd_q)
  );

  output_stage u_output_stage (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .stop_rst_n (stop_rst_n),
    .dac_i      (dpd_i),
    .dac_q      (dpd_q),
    .valid      (output_valid),
    .dac_data   (dac_data),
    .dac_valid  (dac_valid)
  );

  feedthrough u_feedthrough (
    .clk    (core_clk),
    .ft_in  (ft_in),
    .ft_out (ft_out)
  );

  // Frame markers and banks
  frame_counter u_frame_counter (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .sample_valid (sample_valid),
    .frame_length (frame_length),
    .phase_write  (phase_write),
    .phase        (phase),
    .stop         (draining),
    .marker       (frame_marker),
    .running      (frame_running)
  );

  sideband_delay u_sideband (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .valid         (sample_valid),
    .marker        (frame_marker),
    .bank_marker   (bank_marker),
    .output_valid  (output_valid),
    .output_marker (output_marker)
  );

  bank_control u_bank_control (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .solved       (solved),
    .armed        (armed),
    .marker       (bank_marker),
    .force_bypass (force_bypass),
    .bank         (active_bank),
    .bypass       (dpd_bypass),
    .swap         (swap),
    .swap_count   (swap_count)
  );

  assign shadow_bank = !active_bank;

  // Feedback
  orx_fifo u_orx_fifo (
    .clk_orx   (orx_clk_muxed),
    .orx_rst_n (orx_rst_n),
    .orx_data  (orx_data),
    .orx_valid (orx_valid),
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .recentre  (draining),
    .gain      (orx_gain),
    .fb_i      (fb_i),
    .fb_q      (fb_q),
    .fb_valid  (fb_valid),
    .centred   (orx_centred),
    .fault     (fifo_fault)
  );

  // Adaptation
  adapt_control u_adapt_control (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .capture_request     (capture_request),
    .adapt_request       (adapt_request),
    .arm_request         (arm_request),
    .status_clear        (status_clear),
    .frame_running       (frame_running),
    .output_marker       (output_marker),
    .draining            (draining),
    .fifo_fault          (fifo_fault),
    .swap                (swap),
    .capture_start       (capture_start),
    .capture_stop        (capture_stop),
    .capture_done        (capture_done),
    .capture_failed      (capture_failed),
    .correlator_start    (correlator_start),
    .correlator_stop     (correlator_stop),
    .correlator_done     (correlator_done),
    .solver_start        (solver_start),
    .solver_abort        (solver_abort),
    .solver_done         (solver_done),
    .solver_err_trace    (solver_err_trace),
    .solver_err_pivot    (solver_err_pivot),
    .solver_err_saturate (solver_err_saturate),
    .correlator_busy     (correlator_busy),
    .solver_busy         (solver_busy),
    .readback_pending    (readback_enable),
    .capture_clock_on    (capture_clock_on),
    .correlator_clock_on (correlator_clock_on),
    .solver_clock_on     (solver_clock_on),
    .busy                (adapt_busy),
    .state               (adapt_state),
    .solved              (solved),
    .armed               (armed),
    .status              (adapt_status)
  );

  // Unit clocks
  // Each adaptation unit runs only while adapt_control gives it work.
  clock_gate u_capture_clock (
    .clk         (core_clk),
    .enable      (capture_clock_on),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  clock_gate u_correlator_clock (
    .clk         (core_clk),
    .enable      (correlator_clock_on),
    .test_enable (test_mode),
    .gated_clk   (correlator_clk)
  );

  clock_gate u_solver_clock (
    .clk         (core_clk),
    .enable      (solver_clock_on),
    .test_enable (test_mode),
    .gated_clk   (solver_clk)
  );

  capture u_capture (
    .clk        (capture_clk),
    .ram_clk    (core_clk),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n),
    .tx_i       (dac_data[13:0]),
    .tx_q       (dac_data[27:14]),
    .fb_i       (fb_i),
    .fb_q       (fb_q),
    .fb_valid   (fb_valid),
    .start      (capture_start),
    .offset     (orx_offset),
    .stop       (capture_stop),
    .done       (capture_done),
    .failed     (capture_failed),
    .tx_rd_en   (tx_read_enable),
    .tx_rd_addr (tx_read_address),
    .tx_rd_data (tx_read_data),
    .fb_rd_en   (fb_read_enable),
    .fb_rd_addr (fb_read_address),
    .fb_rd_data (fb_read_data)
  );

  correlator u_correlator (
    .clk           (correlator_clk),
    .rst_n         (core_rst_n),
    .start         (correlator_start),
    .stop          (correlator_stop),
    .done          (correlator_done),
    .busy          (correlator_busy),
    .reduce_cycles (reduce_cycles),
    .fb_rd_en      (correlator_fb_enable),
    .fb_rd_addr    (correlator_fb_address),
    .fb_rd_data    (fb_read_data),
    .tx_rd_en      (correlator_tx_enable),
    .tx_rd_addr    (correlator_tx_address),
    .tx_rd_data    (tx_read_data),
    .gram_ce       (correlator_gram_enable),
    .gram_we       (correlator_gram_write),
    .gram_addr     (correlator_gram_address),
    .gram_wdata    (correlator_gram_wdata)
  );

  solver u_solver (
    .clk          (solver_clk),
    .rst_n        (core_rst_n),
    .start        (solver_start),
    .abort        (solver_abort),
    .bank         (shadow_bank),
    .loading      (solver_loading),
    .trace_floor  (trace_floor),
    .pivot_floor  (pivot_floor),
    .clip_level   (clip_level),
    .done         (solver_done),
    .err_trace    (solver_err_trace),
    .err_pivot    (solver_err_pivot),
    .err_saturate (solver_err_saturate),
    .busy         (solver_busy),
    .solve_cycles (solve_cycles),
    .gram_ce      (solver_gram_enable),
    .gram_we      (solver_gram_write),
    .gram_addr    (solver_gram_address),
    .gram_wdata   (solver_gram_wdata),
    .gram_rdata   (gram_rdata),
    .table_wen    (table_wen),
    .table_waddr  (table_waddr),
    .table_wdata  (table_wdata),
    .coef_index   (coefficient_index),
    .coef_i       (coefficient_i),
    .coef_q       (coefficient_q)
  );

  adapt_memory_mux u_memory_mux (
    .state                   (adapt_state),
    .readback_enable         (readback_enable),
    .readback_address        (readback_address),
    .correlator_tx_enable    (correlator_tx_enable),
    .correlator_tx_address   (correlator_tx_address),
    .correlator_fb_enable    (correlator_fb_enable),
    .correlator_fb_address   (correlator_fb_address),
    .correlator_gram_enable  (correlator_gram_enable),
    .correlator_gram_write   (correlator_gram_write),
    .correlator_gram_address (correlator_gram_address),
    .correlator_gram_wdata   (correlator_gram_wdata),
    .solver_gram_enable      (solver_gram_enable),
    .solver_gram_write       (solver_gram_write),
    .solver_gram_address     (solver_gram_address),
    .solver_gram_wdata       (solver_gram_wdata),
    .tx_read_enable          (tx_read_enable),
    .tx_read_address         (tx_read_address),
    .fb_read_enable          (fb_read_enable),
    .fb_read_address         (fb_read_address),
    .gram_enable             (gram_enable),
    .gram_write              (gram_write),
    .gram_address            (gram_address),
    .gram_wdata              (gram_wdata)
  );

  gram_ram u_gram (
    .clk       (core_clk),
    .test_mode (test_mode),
    .ce        (gram_enable),
    .we        (gram_write),
    .addr      (gram_address),
    .wdata     (gram_wdata),
    .rdata     (gram_rdata)
  );

  // Scan chains are stitched in the flow.
  assign scan_out = 16'd0;

endmodule
