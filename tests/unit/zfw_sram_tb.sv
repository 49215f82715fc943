`timescale 1ns/1ps
// Unit testbench for the SRAM wrapper and the clock gate of its macro.
module zfw_sram_tb;

  localparam real OUTPUT_DELAY = 0.1;       // inputs change this long after the rising edge, as from flops
  localparam real GLITCH_START = 0.2;
  localparam real GLITCH_END = 0.3;         // before the falling edge, while the clock is high
  localparam int RANDOM_CYCLES = 6000;
  localparam int SCAN_CYCLES = 1500;

  // CLOCK
  real  half_period = 0.5086;
  logic clk = 1'b0;
  always #(half_period) clk = ~clk;

  // DUT AND REFERENCE
  // The reference macro is clocked directly, so it sees every edge.
  logic        scan_en;
  logic        enable;
  logic        write;
  logic [6:0]  address;
  logic [63:0] write_data;
  logic [63:0] read_data;
  logic [63:0] reference_data;

  zfw_sram dut (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  fakeram7_128x64 u_reference (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (reference_data)
  );

  // MACRO CLOCK EDGES
  int macro_edges = 0;

  always @(posedge dut.u_macro.clk) begin
    macro_edges++;
  end

  // CHECKS OF EACH CYCLE
  // Inputs are stable at the falling edge until the next rising edge, so
  // the edges expected at that rising edge are decided here, and the edges
  // seen since the last falling edge are judged.
  int   errors = 0;
  int   cycle = 0;
  int   edges_before = 0;
  bit   edge_expected = 1'b0;
  bit   comparing = 1'b0;
  int   enabled_cycles = 0;
  int   idle_cycles = 0;
  int   scan_cycles = 0;
  int   reads_compared = 0;
  int   extra_edges = 0;
  int   missing_edges = 0;
  bit   last_read = 1'b0;
  logic enable_sampled;
  logic scan_sampled;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  always @(negedge clk) begin
    int seen;

    seen = macro_edges - edges_before;
    edges_before = macro_edges;
    if (cycle > 0 && seen != int'(edge_expected)) begin
      if (seen > int'(edge_expected)) begin
        extra_edges++;
      end else begin
        missing_edges++;
      end
      fail($sformatf("%0d macro clock edges, expected %0d (enable %0d, scan_en %0d)", seen, edge_expected,
                     enable_sampled, scan_sampled));
    end

    if (comparing && read_data !== reference_data) begin
      fail($sformatf("read_data %h, reference %h", read_data, reference_data));
    end
    if (comparing && last_read) begin
      reads_compared++;
    end

    enable_sampled = enable;
    scan_sampled = scan_en;
    edge_expected = enable || scan_en;
    last_read = enable && !write;
    if (scan_en) begin
      scan_cycles++;
    end else if (enable) begin
      enabled_cycles++;
    end else begin
      idle_cycles++;
    end
    cycle++;
  end

  // DRIVERS
  // One call is one cycle. A glitch pulses the enable while the clock is
  // high, where the gate must hold its latched value.
  task automatic drive(input bit access, input bit is_write, input logic [6:0] word, input bit glitch);
    @(posedge clk);
    #(OUTPUT_DELAY);
    enable = access;
    write = access ? is_write : 1'($urandom);
    address = access ? word : 7'($urandom);
    write_data = {$urandom, $urandom};
    if (glitch) begin
      #(GLITCH_START - OUTPUT_DELAY);
      enable = !access;
      #(GLITCH_END - GLITCH_START);
      enable = access;
    end
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      drive(1'b0, 1'b0, 7'd0, 1'b0);
    end
  endtask

  task automatic random_traffic(input int count, input int idle_percent, input int glitch_percent);
    bit access;
    bit is_write;
    for (int index = 0; index < count; index++) begin
      access = ($urandom % 100) >= idle_percent;
      is_write = 1'($urandom);
      drive(access, is_write, 7'($urandom), ($urandom % 100) < glitch_percent);
    end
  endtask

  // Runs of back-to-back accesses on few addresses, each run followed by an
  // idle gap, so that a read right after a write of its own word and reads
  // across idle cycles both occur.
  task automatic bursts(input int count);
    int length;
    logic [6:0] base;
    for (int burst = 0; burst < count; burst++) begin
      length = 1 + $urandom % 16;
      base = 7'($urandom);
      for (int beat = 0; beat < length; beat++) begin
        drive(1'b1, 1'($urandom), base + 7'($urandom % 4), 1'b0);
      end
      idle($urandom % 12);
    end
  endtask

  // SEQUENCE
  initial begin
    scan_en = 1'b0;
    enable = 1'b0;
    write = 1'b0;
    address = '0;
    write_data = '0;
    enable_sampled = 1'b0;
    scan_sampled = 1'b0;
    idle(4);

    // fill, so that no read returns an unwritten word
    for (int word = 0; word < 128; word++) begin
      drive(1'b1, 1'b1, 7'(word), 1'b0);
    end
    drive(1'b1, 1'b0, 7'd0, 1'b0);
    comparing = 1'b1;

    // functional traffic
    random_traffic(RANDOM_CYCLES, 40, 0);
    random_traffic(RANDOM_CYCLES / 2, 0, 0);
    bursts(300);
    random_traffic(RANDOM_CYCLES / 2, 90, 0);
    idle(200);
    random_traffic(RANDOM_CYCLES / 2, 50, 30);

    // scan shift, where every cycle clocks the macro
    drive(1'b0, 1'b0, 7'd0, 1'b0);
    scan_en = 1'b1;
    random_traffic(SCAN_CYCLES, 70, 0);
    idle(100);
    @(posedge clk);
    #(OUTPUT_DELAY);
    scan_en = 1'b0;
    random_traffic(RANDOM_CYCLES / 4, 50, 0);
    idle(4);
    @(negedge clk);
    @(negedge clk);

    // VERDICT
    $display("%0d enabled, %0d idle and %0d scan cycles, %0d reads compared, %0d macro clock edges",
             enabled_cycles, idle_cycles, scan_cycles, reads_compared, macro_edges);
    $display("%0d cycles with an edge too many, %0d with an edge missing", extra_edges, missing_edges);
    if (enabled_cycles < 5000 || idle_cycles < 5000 || scan_cycles < SCAN_CYCLES || reads_compared < 2000) begin
      fail("a phase did not exercise what it should");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
