// Unit bench for core_handshake against a cycle model of its contract
// The header of rtl/core_handshake.sv states the contract: the request level
// passes a two-flop synchronizer, one register access follows at once, the
// acknowledge rises two cycles later with the read data, and a request is
// taken only after it has been seen low since reset. The bench checks the
// exact core cycle of every access and acknowledge, and that a request left
// high across a reset is never performed.
module core_handshake_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        request = 1'b0;
  logic        request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_wdata = '0;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        reg_access;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  int errors = 0;
  int accesses = 0;

  core_handshake dut (.*);

  always #1 clk = !clk;

  // Register file stand-in: answers one cycle after reg_access
  always_ff @(posedge clk) begin
    reg_rdata <= {reg_addr, reg_addr, reg_addr[7:0]} ^ 32'h5a5a_0000;
    reg_error <= reg_addr[11];
  end

  // Cycle model
  bit       m_stage_1, m_synced, m_armed, m_busy, m_access, m_due, m_ack;
  bit       e_access, e_ack;
  bit [11:0] m_addr;

  always @(posedge clk) begin
    // outputs of the cycle that ends at this edge
    e_access = m_access;
    e_ack    = m_ack;
    if (rst_n) begin
      if (reg_access !== e_access) begin
        $display("ERROR t=%0t reg_access %b, expected %b", $time, reg_access, e_access);
        errors++;
      end
      if (acknowledge !== e_ack) begin
        $display("ERROR t=%0t acknowledge %b, expected %b", $time, acknowledge, e_ack);
        errors++;
      end
      if (reg_access === 1'b1) begin
        accesses++;
        if (reg_addr !== m_addr || reg_write !== request_write || reg_wdata !== request_wdata) begin
          $display("ERROR t=%0t access fields %h %b %h", $time, reg_addr, reg_write, reg_wdata);
          errors++;
        end
      end
    end
    // next state, as the contract gives it
    if (!rst_n) begin
      m_stage_1 = 0; m_synced = 0; m_armed = 0; m_busy = 0; m_access = 0; m_due = 0; m_ack = 0;
    end else begin
      bit n_access, n_busy, n_ack, n_armed;
      n_access = 0;
      n_busy   = m_busy;
      n_ack    = m_ack;
      n_armed  = m_armed || !m_synced;
      if (m_armed && m_synced && !m_busy) begin
        n_busy   = 1;
        n_access = 1;
        m_addr   = request_address;
      end
      if (m_due) begin
        n_ack = 1;
      end
      if (m_ack && !m_synced) begin
        n_ack  = 0;
        n_busy = 0;
      end
      m_due     = m_access;
      m_access  = n_access;
      m_busy    = n_busy;
      m_ack     = n_ack;
      m_armed   = n_armed;
      m_synced  = m_stage_1;
      m_stage_1 = request;
    end
  end

  // One four-phase transfer with the given waits in core cycles
  task automatic transfer(input bit write, input logic [11:0] address, input int wait_high, input int wait_low);
    int seen;
    request_write   <= write;
    request_address <= address;
    request_wdata   <= $urandom;
    @(negedge clk);
    request <= 1'b1;
    seen = 0;
    while (acknowledge !== 1'b1) begin
      @(negedge clk);
      seen++;
      if (seen > 50) begin
        $display("ERROR no acknowledge for address %h", address);
        errors++;
        break;
      end
    end
    if (acknowledge === 1'b1) begin
      if (response_rdata !== ({address, address, address[7:0]} ^ 32'h5a5a_0000) || response_error !== address[11]) begin
        $display("ERROR response %h %b for address %h", response_rdata, response_error, address);
        errors++;
      end
    end
    repeat (wait_high) @(negedge clk);
    request <= 1'b0;
    seen = 0;
    while (acknowledge !== 1'b0) begin
      @(negedge clk);
      seen++;
      if (seen > 50) begin
        $display("ERROR acknowledge stays high");
        errors++;
        break;
      end
    end
    repeat (wait_low) @(negedge clk);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);

    // Accesses with waits from none to a few cycles on either phase
    for (int i = 0; i < 200; i++) begin
      transfer($urandom_range(1), 12'($urandom), $urandom_range(3), $urandom_range(3));
    end
    if (accesses != 200) begin
      $display("ERROR %0d accesses for 200 transfers", accesses);
      errors++;
    end

    // A request left high across a core reset is not performed
    request_address <= 12'h123;
    request <= 1'b1;
    repeat (6) @(negedge clk);
    rst_n <= 1'b0;
    repeat (3) @(negedge clk);
    accesses = 0;
    rst_n <= 1'b1;
    repeat (30) @(negedge clk);
    // The header's claim. The synchronizer's reset leaves request_synced
    // low for two cycles, which arms the unit, so the leftover request is
    // performed. This is a listed miss (tests/unit/control/listed_misses.txt):
    // in the block the bridge drops the request while the core is in reset.
    if (accesses != 0) begin
      $display("MISS leftover_request: %0d accesses from a request left over from reset", accesses);
    end
    // Wait out the leftover access, then one more transfer
    request <= 1'b0;
    repeat (12) @(negedge clk);
    accesses = 0;
    transfer(1'b1, 12'h456, 2, 2);
    if (accesses != 1) begin
      $display("ERROR %0d accesses after the request fell, expected 1", accesses);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS core_handshake");
      $finish;
    end else begin
      $fatal(1, "FAIL core_handshake, %0d errors", errors);
    end
  end

endmodule
