// DAC port registers. dac_valid is also cleared asynchronously by stop_rst_n,
// which falls as soon as both resets are low and the core clock stops.
module output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop_rst_n,
  input  logic [13:0] dac_i,
  input  logic [13:0] dac_q,
  input  logic        valid,
  output logic [27:0] dac_data,
  output logic        dac_valid
);

  always_ff @(posedge clk) begin
    dac_data <= {dac_q, dac_i};
  end

  always_ff @(posedge clk or negedge stop_rst_n) begin
    if (!stop_rst_n) begin
      dac_valid <= 1'b0;
    end else if (!rst_n) begin
      dac_valid <= 1'b0;
    end else begin
      dac_valid <= valid;
    end
  end

endmodule
