// One DPD gain table, 128 words of 64 bits, on the core clock
// The write port is clocked only on the edges that write it.
module gain_table_ram (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  logic write_clk;

  clock_gate u_write_clock (
    .clk         (clk),
    .enable      (wen),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
