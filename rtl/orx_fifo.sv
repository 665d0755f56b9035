// Feedback FIFO from clk_orx to the core clock, with the feedback gain.
// Every clk_orx edge writes one entry of two samples and the valid flag, and
// the core reads one sample a cycle, the earlier sample of an entry first.
// After reset, a recentre request or a fault, reading waits until the fill is
// eight samples, which holds the fill, and so the loop delay, constant.
module orx_fifo (
  // write side
  input  logic        clk_orx,
  input  logic        orx_rst_n,
  input  logic [63:0] orx_data,
  input  logic        orx_valid,

  // read side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        recentre,
  input  logic [15:0] gain,
  output logic [15:0] fb_i,
  output logic [15:0] fb_q,
  output logic        fb_valid,
  output logic        centred,
  output logic        fault
);

  localparam logic [5:0] CENTRE = 6'd8;
  localparam logic [5:0] FILL_LOW = 6'd2;
  localparam logic [5:0] FILL_HIGH = 6'd20;

  typedef enum logic [1:0] {
    ALIGN,
    FILL,
    RUN
  } state_t;

  logic [63:0] orx_word;
  logic        orx_word_valid;
  logic [64:0] entries [16];
  logic [4:0]  write_pointer;
  logic [4:0]  write_gray;
  logic [4:0]  write_pointer_next;

  logic [4:0]  gray_sync;
  logic [4:0]  write_count_next;
  logic [4:0]  write_count;
  logic [5:0]  read_pointer;
  logic [5:0]  fill;
  state_t      state;
  logic        reading;
  logic [64:0] entry;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        sample_valid;

  logic signed [17:0] scaled_i;
  logic signed [17:0] scaled_q;
  logic        [1:0]  valid_delay;

  // port registers
  always_ff @(posedge clk_orx) begin
    orx_word <= orx_data;
    orx_word_valid <= orx_valid;
  end

  // write side
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge clk_orx) begin
    entries[write_pointer[3:0]] <= {orx_word_valid, orx_word};
  end

  always_ff @(posedge clk_orx) begin
    if (!orx_rst_n) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // pointer synchronizers
  for (genvar b = 0; b < 5; b++) begin : g_sync
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[b]),
      .q     (gray_sync[b])
    );
  end

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      write_count_next[b] = ^(gray_sync >> b);
    end
  end

  always_ff @(posedge clk) begin
    write_count <= write_count_next;
  end

  // fill and centring
  assign fill = {write_count, 1'b0} - read_pointer;
  assign reading = state == RUN && fill >= FILL_LOW && fill <= FILL_HIGH;

  // The fill only rises in steps of two samples while reading waits, so it
  // passes exactly through the centre. Any other value means the write side
  // jumped, for example out of its own reset, and the alignment starts over.
  always_ff @(posedge clk) begin
    if (!rst_n || recentre) begin
      state <= ALIGN;
      fault <= 1'b0;
    end else begin
      fault <= 1'b0;
      case (state)
        ALIGN: begin
          state <= FILL;
        end
        FILL: begin
          if (fill == CENTRE) begin
            state <= RUN;
          end else if (fill > CENTRE) begin
            state <= ALIGN;
          end
        end
        default: begin
          if (!reading) begin
            state <= ALIGN;
            fault <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == ALIGN) begin
      read_pointer <= {write_count, 1'b0};
    end else if (reading) begin
      read_pointer <= read_pointer + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centred <= 1'b0;
    end else begin
      centred <= state == RUN && !recentre;
    end
  end

  // read
  // The entry is read across clock domains without a synchronizer. Its
  // pointer needed three core cycles to get here, so the data has settled as
  // long as the crossing path is held to one core period.
  assign entry = entries[read_pointer[4:1]];

  always_ff @(posedge clk) begin
    sample_i <= read_pointer[0] ? entry[47:32] : entry[15:0];
    sample_q <= read_pointer[0] ? entry[63:48] : entry[31:16];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      valid_delay <= 2'd0;
      fb_valid <= 1'b0;
    end else begin
      sample_valid <= reading && entry[64];
      valid_delay <= {valid_delay[0], sample_valid};
      fb_valid <= valid_delay[1];
    end
  end

  // feedback gain
  // The multiply rounds half up at bit 14 in its second stage, and the
  // stage after it saturates.
  cfr_multiply #(.A_WIDTH(16), .SHIFT(14), .OUT_WIDTH(18)) u_gain_i (
    .clk     (clk),
    .a       (sample_i),
    .b       (gain),
    .offset  (16'sd0),
    .product (scaled_i)
  );

  cfr_multiply #(.A_WIDTH(16), .SHIFT(14), .OUT_WIDTH(18)) u_gain_q (
    .clk     (clk),
    .a       (sample_q),
    .b       (gain),
    .offset  (16'sd0),
    .product (scaled_q)
  );

  always_ff @(posedge clk) begin
    fb_i <= saturate(scaled_i);
    fb_q <= saturate(scaled_q);
  end

  function automatic logic [15:0] saturate(logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
