module zfw_tb_axi_monitor (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        rst_n,            // internal AXI reset, from the reset model
  input  logic        awvalid,
  input  logic        awready,
  input  logic        wvalid,
  input  logic        wready,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [1:0]  bresp,
  input  logic        arvalid,
  input  logic        arready,
  input  logic        rvalid,
  input  logic        rready,
  input  logic [1:0]  rresp,
  input  logic [31:0] rdata,
  output int          errors,
  output int          writes,
  output int          reads
);

  logic       armed = 1'b0;
  logic       reset_seen = 1'b0;
  logic       write_taken = 1'b0;
  logic       write_ready_next = 1'b0;   // ready follows both valids by one AXI cycle
  logic       read_taken = 1'b0;
  logic       b_waiting = 1'b0;
  logic       r_waiting = 1'b0;
  logic [1:0] last_bresp = 2'b00;
  logic [1:0] last_rresp = 2'b00;
  logic [31:0] last_rdata = '0;

  initial begin
    errors = 0;
    writes = 0;
    reads = 0;
  end

  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL %t: AXI %s", $realtime, what);
  endfunction

  // SAMPLE POINT
  // The core falling edge in the second half of each AXI cycle: inputs were
  // driven half an AXI cycle ago and the next AXI edge is half a core cycle away.
  always @(negedge core_clk) begin
    if (axi_clk == 1'b0) begin
      if (armed) begin
        logic expect_bvalid;
        logic expect_rvalid;
        logic expect_write;
        logic expect_read;

        expect_write = write_ready_next && rst_n;
        expect_read = !rvalid && rst_n;
        expect_bvalid = rst_n && (write_taken || b_waiting);
        expect_rvalid = rst_n && (read_taken || r_waiting);

        if (awready !== expect_write || wready !== expect_write) begin
          fail($sformatf("awready %b wready %b, expected both %b (awvalid %b wvalid %b bvalid %b reset %b)",
                         awready, wready, expect_write, awvalid, wvalid, bvalid, !rst_n));
        end
        if (arready !== expect_read) begin
          fail($sformatf("arready %b, expected %b (rvalid %b reset %b)", arready, expect_read, rvalid, !rst_n));
        end
        if (bvalid !== expect_bvalid) begin
          fail($sformatf("bvalid %b, expected %b", bvalid, expect_bvalid));
        end
        if (rvalid !== expect_rvalid) begin
          fail($sformatf("rvalid %b, expected %b", rvalid, expect_rvalid));
        end
        if (bvalid === 1'b1 && b_waiting && bresp !== last_bresp) begin
          fail($sformatf("bresp changed from %b to %b while waiting for bready", last_bresp, bresp));
        end
        if (rvalid === 1'b1 && r_waiting && (rresp !== last_rresp || rdata !== last_rdata)) begin
          fail($sformatf("read response changed from %b %h to %b %h while waiting for rready",
                         last_rresp, last_rdata, rresp, rdata));
        end
        if (bvalid === 1'b1 && bresp !== 2'b00 && bresp !== 2'b10) begin
          fail($sformatf("bresp %b", bresp));
        end
        if (rvalid === 1'b1 && rresp !== 2'b00 && rresp !== 2'b10) begin
          fail($sformatf("rresp %b", rresp));
        end
      end

      write_ready_next <= rst_n && awvalid && wvalid && !awready && !bvalid;
      write_taken <= awvalid && awready && wvalid && wready;
      read_taken <= arvalid && arready;
      b_waiting <= bvalid && !bready;
      r_waiting <= rvalid && !rready;
      last_bresp <= bresp;
      last_rresp <= rresp;
      last_rdata <= rdata;
      if (awvalid && awready && wvalid && wready) begin
        writes <= writes + 1;
      end
      if (arvalid && arready) begin
        reads <= reads + 1;
      end

      // Judge nothing until the first reset has been released.
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
      if (reset_seen && rst_n) begin
        armed <= 1'b1;
      end
    end
  end

endmodule
