// Transmit and feedback capture into two 256-word memories.
// The transmit side stores the DAC words from the start cycle on, the feedback
// side the FIFO output from offset cycles later. Inputs are registered first,
// so every memory write lands one cycle after its sample. The logic runs on
// the capture's gated clock and the memories on the core clock, since the
// correlator and the read-back read them while the capture is stopped.
module capture (
  input  logic        clk,
  input  logic        ram_clk,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic [13:0] tx_i,
  input  logic [13:0] tx_q,
  input  logic [15:0] fb_i,
  input  logic [15:0] fb_q,
  input  logic        fb_valid,
  input  logic        start,
  input  logic [9:0]  offset,
  input  logic        stop,
  output logic        done,
  output logic        failed,

  // read ports
  input  logic        tx_rd_en,
  input  logic [7:0]  tx_rd_addr,
  output logic [31:0] tx_rd_data,
  input  logic        fb_rd_en,
  input  logic [7:0]  fb_rd_addr,
  output logic [31:0] fb_rd_data
);

  logic        busy;
  logic        begin_capture;
  logic        begin_feedback;
  logic        tx_write;
  logic [7:0]  tx_address;
  logic [31:0] tx_word;
  logic        fb_waiting;
  logic [9:0]  fb_delay;
  logic        fb_write;
  logic [7:0]  fb_address;
  logic [31:0] fb_word;
  logic        fb_word_valid;
  logic        fb_missing;
  logic        fb_complete;

  assign busy = tx_write || fb_waiting || fb_write;
  assign begin_capture = start && !busy && !stop;
  assign begin_feedback = (begin_capture && offset == 10'd0) || (fb_waiting && fb_delay == 10'd0);
  assign fb_missing = fb_write && !fb_word_valid;
  assign fb_complete = fb_write && fb_address == 8'd255;

  // input registers
  always_ff @(posedge clk) begin
    tx_word <= {{2{tx_q[13]}}, tx_q, {2{tx_i[13]}}, tx_i};
    fb_word <= {fb_q, fb_i};
    fb_word_valid <= fb_valid;
  end

  // transmit side
  always_ff @(posedge clk) begin
    if (!rst_n || stop || fb_missing) begin
      tx_write <= 1'b0;
    end else if (begin_capture) begin
      tx_write <= 1'b1;
    end else if (tx_address == 8'd255) begin
      tx_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_capture) begin
      tx_address <= 8'd0;
    end else if (tx_write) begin
      tx_address <= tx_address + 8'd1;
    end
  end

  // feedback side
  always_ff @(posedge clk) begin
    if (!rst_n || stop || fb_missing) begin
      fb_waiting <= 1'b0;
      fb_write <= 1'b0;
    end else begin
      if (begin_capture && offset != 10'd0) begin
        fb_waiting <= 1'b1;
      end else if (begin_feedback) begin
        fb_waiting <= 1'b0;
      end
      if (begin_feedback) begin
        fb_write <= 1'b1;
      end else if (fb_complete) begin
        fb_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_capture) begin
      fb_delay <= offset - 10'd1;
    end else if (fb_waiting) begin
      fb_delay <= fb_delay - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_feedback) begin
      fb_address <= 8'd0;
    end else if (fb_write) begin
      fb_address <= fb_address + 8'd1;
    end
  end

  // outcome
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      failed <= 1'b0;
    end else begin
      done <= fb_complete && fb_word_valid && !stop;
      failed <= fb_missing || (busy && stop);
    end
  end

  // memories
  capture_ram u_tx_ram (
    .clk       (ram_clk),
    .test_mode (test_mode),
    .ce        (tx_write || tx_rd_en),
    .we        (tx_write),
    .addr      (tx_write ? tx_address : tx_rd_addr),
    .wdata     (tx_word),
    .rdata     (tx_rd_data)
  );

  capture_ram u_fb_ram (
    .clk       (ram_clk),
    .test_mode (test_mode),
    .ce        (fb_write || fb_rd_en),
    .we        (fb_write),
    .addr      (fb_write ? fb_address : fb_rd_addr),
    .wdata     (fb_word),
    .rdata     (fb_rd_data)
  );

endmodule
