// 256 x 128 Gram memory, one-cycle registered read
// The memory's clock runs only on the edges that access it.
module gram_ram (
  input          clk,
  input          test_mode,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [127:0] wdata,
  output [127:0] rdata
);

  logic macro_clk;

  clock_gate u_macro_clock (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
