// Four-tap memory-polynomial predistorter in direct form. The sample and its
// table index run down a delay line, and tap m reads its own gain table at the
// index of x(n-m) in the bank given with x(n), so the four reads of a cycle all
// belong to one output sample. The four complex products are summed, rounded
// and saturated to the 14-bit DAC word.
module dpd (
  input  logic               clk,
  input  logic               test_mode,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic [6:0]         in_level,
  input  logic               bank,
  input  logic               bypass,

  input  logic [3:0]         table_wen,
  input  logic [6:0]         table_waddr,
  input  logic [63:0]        table_wdata,

  output logic signed [13:0] dac_i,
  output logic signed [13:0] dac_q
);

  // sample and index delay lines
  // The taps need a, a + b and b - a of x = a + jb, so the two sums are formed
  // once at the head of the line and b is not delayed any further.
  logic signed [15:0] sample_i [1:6];
  logic signed [15:0] sample_q;
  logic signed [16:0] sample_sum [2:6];
  logic signed [16:0] sample_difference [2:6];
  logic [6:0]         level [0:3];
  logic               level_low [1:4];
  logic               bypass_delay;

  assign level[0] = in_level;

  always_ff @(posedge clk) begin
    sample_i[1] <= in_i;
    sample_q <= in_q;
    sample_sum[2] <= 17'(sample_i[1]) + 17'(sample_q);
    sample_difference[2] <= 17'(sample_q) - 17'(sample_i[1]);
    for (int k = 2; k <= 6; k++) begin
      sample_i[k] <= sample_i[k - 1];
    end
    for (int k = 3; k <= 6; k++) begin
      sample_sum[k] <= sample_sum[k - 1];
      sample_difference[k] <= sample_difference[k - 1];
    end
    for (int k = 1; k <= 3; k++) begin
      level[k] <= level[k - 1];
    end
    for (int k = 1; k <= 4; k++) begin
      level_low[k] <= level[k - 1][0];
    end
    bypass_delay <= bypass;
  end

  // gain tables
  logic [63:0] table_word [0:3];

  gain_table_ram u_gain_table_0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (1'b1),
    .raddr     ({bank, level[0][6:1]}),
    .rdata     (table_word[0]),
    .wen       (table_wen[0]),
    .waddr     (table_waddr),
    .wdata     (table_wdata)
  );

  gain_table_ram u_gain_table_1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (1'b1),
    .raddr     ({bank, level[1][6:1]}),
    .rdata     (table_word[1]),
    .wen       (table_wen[1]),
    .waddr     (table_waddr),
    .wdata     (table_wdata)
  );

  gain_table_ram u_gain_table_2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (1'b1),
    .raddr     ({bank, level[2][6:1]}),
    .rdata     (table_word[2]),
    .wen       (table_wen[2]),
    .waddr     (table_waddr),
    .wdata     (table_wdata)
  );

  gain_table_ram u_gain_table_3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (1'b1),
    .raddr     ({bank, level[3][6:1]}),
    .rdata     (table_word[3]),
    .wen       (table_wen[3]),
    .waddr     (table_waddr),
    .wdata     (table_wdata)
  );

  // taps, bypass gain 8192 + 0j on tap 0 only
  logic [1:0][34:0] k1_rows [0:3];
  logic [1:0][34:0] k2_rows [0:3];
  logic [1:0][34:0] k3_rows [0:3];

  for (genvar m = 0; m < 4; m++) begin : g_tap
    dpd_tap #(
      .BYPASS_GAIN ((m == 0) ? 32'd8192 : 32'd0)
    ) u_tap (
      .clk               (clk),
      .table_word        (table_word[m]),
      .half_select       (level_low[m + 1]),
      .bypass            (bypass_delay),
      .sample_i          (sample_i[m + 3]),
      .sample_sum        (sample_sum[m + 3]),
      .sample_difference (sample_difference[m + 3]),
      .k1_rows           (k1_rows[m]),
      .k2_rows           (k2_rows[m]),
      .k3_rows           (k3_rows[m])
    );
  end

  // sum of the four taps in carry-save form
  // Re = k1 - k2 takes k2 as its two inverted rows plus two, and both sums
  // carry the rounding constant 2^14.
  localparam logic [34:0] I_CONSTANT = 35'd16384 + 35'd8;
  localparam logic [34:0] Q_CONSTANT = 35'd16384;

  logic [16:0][34:0] i_rows;
  logic [16:0][34:0] q_rows;
  logic [1:0][34:0]  i_total_next;
  logic [1:0][34:0]  q_total_next;
  logic [1:0][34:0]  i_total;
  logic [1:0][34:0]  q_total;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      i_rows[4 * m] = k1_rows[m][0];
      i_rows[4 * m + 1] = k1_rows[m][1];
      i_rows[4 * m + 2] = ~k2_rows[m][0];
      i_rows[4 * m + 3] = ~k2_rows[m][1];
      q_rows[4 * m] = k1_rows[m][0];
      q_rows[4 * m + 1] = k1_rows[m][1];
      q_rows[4 * m + 2] = k3_rows[m][0];
      q_rows[4 * m + 3] = k3_rows[m][1];
    end
    i_rows[16] = I_CONSTANT;
    q_rows[16] = Q_CONSTANT;
  end

  carry_save_compressor #(.ROWS(17), .WIDTH(35)) u_i_total (
    .rows  (i_rows),
    .sum   (i_total_next[0]),
    .carry (i_total_next[1])
  );

  carry_save_compressor #(.ROWS(17), .WIDTH(35)) u_q_total (
    .rows  (q_rows),
    .sum   (q_total_next[0]),
    .carry (q_total_next[1])
  );

  always_ff @(posedge clk) begin
    i_total <= i_total_next;
    q_total <= q_total_next;
  end

  // carry-propagate add, drop 15 fraction bits
  logic signed [19:0] i_whole;
  logic signed [19:0] q_whole;
  logic [14:0]        i_fraction_unused;
  logic [14:0]        q_fraction_unused;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;

  assign {i_whole, i_fraction_unused} = i_total[0] + i_total[1];
  assign {q_whole, q_fraction_unused} = q_total[0] + q_total[1];

  always_ff @(posedge clk) begin
    sum_i <= i_whole;
    sum_q <= q_whole;
  end

  // saturate to 14 bits
  always_ff @(posedge clk) begin
    if (sum_i > 20'sd8191) begin
      dac_i <= 14'sd8191;
    end else if (sum_i < -20'sd8192) begin
      dac_i <= {1'b1, 13'd0};
    end else begin
      dac_i <= sum_i[13:0];
    end
    if (sum_q > 20'sd8191) begin
      dac_q <= 14'sd8191;
    end else if (sum_q < -20'sd8192) begin
      dac_q <= {1'b1, 13'd0};
    end else begin
      dac_q <= sum_q[13:0];
    end
  end

endmodule
