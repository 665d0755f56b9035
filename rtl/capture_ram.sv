// 256 x 32 capture memory, one-cycle registered read
// The memory's clock runs only on the edges that access it.
module capture_ram (
  input         clk,
  input         test_mode,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [31:0] wdata,
  output [31:0] rdata
);

  logic macro_clk;

  clock_gate u_macro_clock (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
