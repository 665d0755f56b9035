// Core reset: synchronizer release followed by a 128-cycle pipeline flush.
// stop_rst_n comes from a second synchronizer on mux_clear_n, which stops the
// core clock at once when both resets are low. It clears dac_valid
// asynchronously, since no core edge comes to clear it.
module reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic mux_clear_n,
  output logic core_rst_n,
  output logic core_in_reset,
  output logic stop_rst_n
);

  logic       synced_rst_n;
  logic [6:0] flush_count;

  reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (synced_rst_n)
  );

  reset_sync u_stop_sync (
    .clk         (clk),
    .async_rst_n (mux_clear_n),
    .sync_rst_n  (stop_rst_n)
  );

  // Flush count
  always_ff @(posedge clk) begin
    if (!synced_rst_n) begin
      flush_count <= 7'd0;
    end else if (!core_rst_n) begin
      flush_count <= flush_count + 7'd1;
    end
  end

  // Release after the last flush cycle
  always_ff @(posedge clk) begin
    if (!synced_rst_n) begin
      core_rst_n    <= 1'b0;
      core_in_reset <= 1'b1;
    end else if (flush_count == 7'd127) begin
      core_rst_n    <= 1'b1;
      core_in_reset <= 1'b0;
    end
  end

endmodule
