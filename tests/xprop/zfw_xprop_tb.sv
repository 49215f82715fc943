`timescale 1ns/1ps
// Four-state testbench that checks that no control output or gate enable of zfw is unknown once the resets have acted.
module zfw_xprop_tb;

  localparam int RESET_CYCLES = 8;          // the specification's minimum, in cycles of each clock
  localparam int RESET_EFFECT = 3;          // edges from the pin falling to the synchronous clear
  localparam int IDLE_CYCLES = 200;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int ERROR_LIMIT = 20;
  localparam logic [11:0] LAST_REGISTER = 12'h028;
  localparam logic [11:0] UNMAPPED = 12'hFFC;
  localparam logic [31:0] ID_VALUE = 32'h5A46_5701;

  // DUT
  logic        core_clk;
  logic        axi_clk;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic [63:0] west_data;
  logic        west_valid;
  logic        west_start;
  logic [1:0]  west_carrier;
  logic [63:0] east_data;
  logic        east_valid;
  logic        east_start;
  logic [1:0]  east_carrier;
  logic [63:0] north_data;
  logic        north_valid;
  logic        north_ready;
  logic        north_last;
  logic [7:0]  north_exponent;
  logic [6:0]  north_group;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  zfw dut (.*);

  // CLOCKS
  // One process makes both clocks, so every AXI rising edge falls in the
  // same time step as a core rising edge.
  real half_period = 1.01726 / 2.0;

  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(half_period);
      core_clk = ~core_clk;
      if (core_clk) begin
        axi_clk = ~axi_clk;
      end
    end
  end

  // EDGE COUNTS
  // Counted from the reset pins falling at time zero.
  int core_edges = 0;
  int axi_edges = 0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge axi_clk) begin
    axi_edges <= axi_edges + 1;
  end

  // CHECKS
  // Outputs are judged at the core falling edge, half a cycle away from
  // every edge of either clock.
  int errors = 0;
  int core_checks = 0;
  int axi_checks = 0;
  int north_beats = 0;
  int read_beats = 0;
  int groups_out = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("XPROP ERROR in core cycle %0d: %s", core_edges, message);
    end
  endfunction

  function automatic void expect_known(string name, logic [63:0] value, int width, bit unknown);
    string bits;
    if (unknown) begin
      bits = $sformatf("%b", value);
      fail($sformatf("%s is %s", name, bits.substr(64 - width, 63)));
    end
  endfunction

  `define EXPECT_KNOWN(signal) expect_known(`"signal`", 64'(signal), $bits(signal), $isunknown(signal))

  always @(negedge core_clk) begin
    if (core_edges >= RESET_EFFECT) begin
      core_checks++;
      `EXPECT_KNOWN(north_valid);
      `EXPECT_KNOWN(north_last);
      `EXPECT_KNOWN(east_valid);
      `EXPECT_KNOWN(east_start);
      `EXPECT_KNOWN(scan_out);
      if (east_valid === 1'b1) begin
        `EXPECT_KNOWN(east_data);
        `EXPECT_KNOWN(east_carrier);
      end
      if (north_valid === 1'b1) begin
        north_beats++;
        `EXPECT_KNOWN(north_data);
        `EXPECT_KNOWN(north_exponent);
        `EXPECT_KNOWN(north_group);
      end
    end
    if (axi_edges >= RESET_EFFECT) begin
      axi_checks++;
      `EXPECT_KNOWN(s_axi_awready);
      `EXPECT_KNOWN(s_axi_wready);
      `EXPECT_KNOWN(s_axi_bvalid);
      `EXPECT_KNOWN(s_axi_bresp);
      `EXPECT_KNOWN(s_axi_arready);
      `EXPECT_KNOWN(s_axi_rvalid);
      `EXPECT_KNOWN(s_axi_rresp);
      if (s_axi_rvalid === 1'b1) begin
        `EXPECT_KNOWN(s_axi_rdata);
      end
    end
  end

  // SRAM AND CLOCK GATE ENABLES
  // Every zfw_sram and zfw_clock_gate instance carries a bound checker,
  // which samples its enable at each rising edge of its own clock. Each
  // AXI rising edge is also a core rising edge.
  bit enables_armed = 1'b0;
  int sram_enables = 0;
  int gate_enables = 0;
  int enable_checks = 0;

  always @(negedge core_clk) begin
    enables_armed = core_edges >= RESET_EFFECT && axi_edges >= RESET_EFFECT;
  end

  // NORTH SIDE
  // Ready drops one cycle in four during traffic, so the skid buffer holds
  // beats as well as passing them.
  bit traffic = 1'b0;

  always @(negedge core_clk) begin
    north_ready <= !traffic || (core_edges % 4 != 1);
  end

  always @(posedge core_clk) begin
    if (north_valid === 1'b1 && north_ready === 1'b1 && north_last === 1'b1) begin
      groups_out <= groups_out + 1;
    end
  end

  // WEST SIDE
  logic [63:0] pattern = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] next_pattern(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    return x;
  endfunction

  task automatic west_beat(bit valid, bit start, logic [1:0] carrier);
    @(negedge core_clk);
    pattern = next_pattern(pattern);
    west_valid = valid;
    west_start = start;
    west_carrier = carrier;
    west_data = valid ? pattern : 64'd0;
  endtask

  task automatic west_group(logic [1:0] carrier);
    for (int beat = 0; beat < 128; beat++) begin
      west_beat(1'b1, beat == 0, carrier);
    end
    west_beat(1'b0, 1'b0, 2'd0);
  endtask

  // AXI MASTER
  // Handshakes are judged on the values before the AXI edge, and inputs
  // change at the following core falling edge.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    @(negedge core_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    @(negedge core_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (s_axi_bvalid !== 1'b1);
    response = s_axi_bresp;
    @(negedge core_clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge core_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (s_axi_arready !== 1'b1);
    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    response = s_axi_rresp;
    read_beats++;
    @(negedge core_clk);
    s_axi_rready = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
  endtask

  task automatic read_every_register();
    logic [31:0] data;
    logic [1:0] response;
    for (int address = 0; address <= LAST_REGISTER; address += 4) begin
      axi_read(12'(address), data, response);
      if (address == 0 && data !== ID_VALUE) begin
        fail($sformatf("ID reads %h", data));
      end
    end
    axi_read(UNMAPPED, data, response);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  // WATCHDOG
  string phase = "reset";

  initial begin
    wait_cycles(WATCHDOG_CYCLES);
    $fatal(1, "XPROP FAIL: watchdog after %0d core cycles in %s, %0d groups out", WATCHDOG_CYCLES, phase,
           groups_out);
  end

  // SEQUENCE
  initial begin
    // Every input is known from time zero, and both resets fall there.
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    west_data = '0;
    west_valid = 1'b0;
    west_start = 1'b0;
    west_carrier = '0;
    north_ready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // RESETS
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge axi_clk);
        @(negedge core_clk);
        axi_rst_n = 1'b1;
      end
    join

    // IDLE
    phase = "idle";
    wait_cycles(IDLE_CYCLES);
    read_every_register();

    // TRAFFIC
    // One group of this carrier between beats of another carrier, and a
    // stray beat without a start, which is ignored and counted.
    phase = "traffic";
    traffic = 1'b1;
    write_register(12'h008, 32'd1);
    write_register(12'h00C, 32'h0200_0000);
    write_register(12'h004, 32'd1);
    for (int beat = 0; beat < 4; beat++) begin
      west_beat(1'b1, beat == 0, 2'd2);
    end
    west_beat(1'b1, 1'b0, 2'd1);
    west_beat(1'b0, 1'b0, 2'd0);
    west_group(2'd1);
    read_every_register();

    phase = "the wait for the group";
    while (groups_out == 0) begin
      wait_cycles(1);
    end
    wait_cycles(20);
    phase = "the last accesses";
    read_every_register();
    write_register(12'h000, 32'd0);
    write_register(UNMAPPED, 32'd0);
    traffic = 1'b0;
    wait_cycles(20);

    // VERDICT
    // Checks that saw no valid beat would pass by default, so the counts
    // must show that north and the read channel carried data.
    $display("XPROP core_cycles %0d axi_cycles %0d north_beats %0d reads %0d groups %0d",
             core_checks, axi_checks, north_beats, read_beats, groups_out);
    $display("XPROP enables of %0d SRAMs and %0d clock gates, %0d samples", sram_enables, gate_enables,
             enable_checks);
    if (north_beats < 128 || read_beats < 3 * 12) begin
      fail("too few valid beats were checked");
    end
    if (sram_enables != 6 || gate_enables == 0 || enable_checks < core_checks * sram_enables) begin
      fail("the enable checkers are not all in place");
    end
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $fatal(1, "XPROP FAIL: %0d unknown values", errors);
    end
    $finish;
  end

endmodule

// Enable checker bound into the SRAM wrapper and the clock gate wrapper.
module zfw_xprop_enable_check #(
  parameter bit SRAM = 1'b0
) (
  input logic clk,
  input logic enable
);

  string owner;

  // the instance it is bound into
  initial begin
    owner = $sformatf("%m");
    owner = owner.substr(0, owner.len() - 16);
    if (SRAM) begin
      zfw_xprop_tb.sram_enables++;
    end else begin
      zfw_xprop_tb.gate_enables++;
    end
  end

  always @(posedge clk) begin
    if (zfw_xprop_tb.enables_armed) begin
      zfw_xprop_tb.enable_checks++;
      if ($isunknown(enable)) begin
        zfw_xprop_tb.fail($sformatf("enable of %s is %b", owner, enable));
      end
    end
  end

endmodule

bind zfw_sram zfw_xprop_enable_check #(.SRAM(1'b1)) u_enable_check (.clk(clk), .enable(enable));
bind zfw_clock_gate zfw_xprop_enable_check #(.SRAM(1'b0)) u_enable_check (.clk(clk), .enable(enable));
