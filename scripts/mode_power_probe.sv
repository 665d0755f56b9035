// Second top module for the mode power run: dumps the design's signals and
// prints the time of every 100th valid input sample with the leg in use.
// It only reads the bench and the design by hierarchical reference.
module mode_power_probe;

  string path;
  int    valid_count = 0;
  bit    prev_nb = 1'b0;

  initial begin
    if (!$value$plusargs("power_vcd=%s", path)) begin
      $fatal(1, "mode_power_probe: no +power_vcd=FILE");
    end
    $dumpfile(path);
    $dumpvars(0, typhoon_dpd_tb.dut);
  end

  always @(posedge typhoon_dpd_tb.dut.core_clk) begin
    if (typhoon_dpd_tb.dut.nb_on != prev_nb) begin
      prev_nb = typhoon_dpd_tb.dut.nb_on;
      valid_count = 0;
      $display("POWER leg %s at %0d ns", prev_nb ? "narrowband" : "wideband", $time);
    end
    if (typhoon_dpd_tb.dut.s_axis_tvalid) begin
      if (valid_count % 100 == 0) begin
        $display("POWER sample %0d %s at %0d ns", valid_count, prev_nb ? "narrowband" : "wideband", $time);
      end
      valid_count++;
    end
  end

endmodule
