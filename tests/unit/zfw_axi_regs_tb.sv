`timescale 1ns/1ps
// Unit testbench for the AXI4-Lite register block and its reset synchronizer.
module zfw_axi_regs_tb;

  localparam logic [31:0] ID_VALUE = 32'h5a465701;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [9:0]  LAST_INDEX = 10'd12;
  localparam logic [9:0]  ERRORS_INDEX = 10'd12;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic        raw_rst_n;
  logic        rst_n;
  logic        scan_en;

  logic [11:0] awaddr;
  logic [2:0]  awprot;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [11:0] araddr;
  logic [2:0]  arprot;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;

  logic        cfg_enable;
  logic [1:0]  cfg_carrier;
  logic [31:0] cfg_noise_var;

  logic [1:0]  lanes;
  logic        core_in_reset;
  logic [11:0] bank_state;
  logic [1:0]  weight_full;
  logic [15:0] counter [7];
  logic        clear_request;
  logic        group_error;

  zfw_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (raw_rst_n),
    .rst_n_out (rst_n)
  );

  zfw_axi_regs u_axi_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s_axi_awaddr   (awaddr),
    .s_axi_awprot   (awprot),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (wstrb),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_bresp    (bresp),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_araddr   (araddr),
    .s_axi_arprot   (arprot),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .cfg_enable     (cfg_enable),
    .cfg_carrier    (cfg_carrier),
    .cfg_noise_var  (cfg_noise_var),
    .lanes          (lanes),
    .core_in_reset  (core_in_reset),
    .bank_state     (bank_state),
    .weight_full    (weight_full),
    .groups_started (counter[0]),
    .groups_sent    (counter[1]),
    .drop_no_bank   (counter[2]),
    .drop_aborted   (counter[3]),
    .drop_late      (counter[4]),
    .beats_ignored  (counter[5]),
    .groups_clamped (counter[6]),
    .clear_request  (clear_request),
    .group_error    (group_error)
  );

  // BENCH STATE
  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Register model
  logic        model_enable;
  logic [1:0]  model_carrier;
  logic [31:0] model_noise_var;

  // Write channel. The master may present the next address and data while
  // a response is still waiting.
  bit          write_busy = 0;        // address and data not yet taken
  int          aw_wait;
  int          w_wait;
  int          b_delay;
  int          b_wait;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [1:0]  b_expect [$];
  int          writes_done = 0;
  longint      write_edge;

  // Read channel
  bit          read_busy = 0;
  bit          read_with_write = 0;   // raise arvalid in the cycle that awready is seen
  int          ar_wait;
  int          r_delay;
  int          r_wait;
  logic [11:0] read_addr;
  logic [33:0] r_expect [$];          // response and data
  logic [31:0] read_got;
  logic [1:0]  read_got_resp;
  int          reads_done = 0;
  longint      read_edge;

  // Last cycle's outputs, for the hold checks
  logic        last_bvalid = 1'b0;
  logic        last_bready = 1'b0;
  logic [1:0]  last_bresp;
  logic        last_rvalid = 1'b0;
  logic        last_rready = 1'b0;
  logic [31:0] last_rdata;
  logic [1:0]  last_rresp;

  int          slverr_reads = 0;
  int          slverr_writes = 0;
  int          same_edge = 0;

  // Group error clear. The request must be high for exactly the AXI cycle
  // after the handshake of a write of 1 to ERRORS bit 0, with wstrb[0] high.
  logic        clear_expect = 1'b0;
  bit          last_write_clears = 0;
  int          clear_pulses = 0;
  int          clears_dropped = 0;    // clears whose response a reset dropped
  int          clears_with_read = 0;  // a read of ERRORS on the edge of a clear

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    case (addr[11:2])
      10'd0: return ID_VALUE;
      10'd1: return {31'd0, model_enable};
      10'd2: return {30'd0, model_carrier};
      10'd3: return model_noise_var;
      10'd4: return {6'd0, weight_full, 4'd0, bank_state, 3'd0, core_in_reset, 2'd0, lanes};
      10'd5: return {16'd0, counter[0]};
      10'd6: return {16'd0, counter[1]};
      10'd7: return {16'd0, counter[2]};
      10'd8: return {16'd0, counter[3]};
      10'd9: return {16'd0, counter[4]};
      10'd10: return {16'd0, counter[5]};
      10'd11: return {16'd0, counter[6]};
      10'd12: return {31'd0, group_error};
      default: return 32'd0;
    endcase
  endfunction

  task automatic model_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    if (addr[11:2] == 10'd1 && strb[0]) begin
      model_enable = data[0];
    end
    if (addr[11:2] == 10'd2 && strb[0]) begin
      model_carrier = data[1:0];
    end
    if (addr[11:2] == 10'd3) begin
      for (int b = 0; b < 4; b++) begin
        if (strb[b]) begin
          model_noise_var[8*b +: 8] = data[8*b +: 8];
        end
      end
    end
  endtask

  task automatic model_reset();
    model_enable = 1'b0;
    model_carrier = 2'd0;
    model_noise_var = 32'd0;
  endtask

  // MONITOR
  // Nothing is judged before the synchronized reset has acted for one edge.
  int reset_edges = 0;

  task automatic check_outputs();
    if (reset_edges < 2) begin
      reset_edges += int'(rst_n === 1'b0);
      return;
    end
    if (awready !== wready) begin
      fail("awready and wready differ");
    end
    if (awready === 1'b1 && !(awvalid && wvalid)) begin
      fail("write ready without both valids");
    end
    if (awready === 1'b1 && bvalid === 1'b1) begin
      fail("write ready while a response is pending");
    end
    if (arready !== ~rvalid && rst_n) begin
      fail("arready is not the inverse of rvalid");
    end
    if (rst_n !== 1'b1) begin
      if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0) begin
        fail("a handshake output is high in reset");
      end
    end else begin
      if (last_bvalid && !last_bready && (bvalid !== 1'b1 || bresp !== last_bresp)) begin
        fail("write response dropped or changed before bready");
      end
      if (last_rvalid && !last_rready && (rvalid !== 1'b1 || rdata !== last_rdata || rresp !== last_rresp)) begin
        fail("read data dropped or changed before rready");
      end
    end
    if (clear_request !== clear_expect) begin
      fail($sformatf("clear_request is %b, expected %b", clear_request, clear_expect));
    end
    clear_pulses += int'(clear_request === 1'b1);
    if (cfg_enable !== model_enable || cfg_carrier !== model_carrier || cfg_noise_var !== model_noise_var) begin
      fail($sformatf("configuration %b/%0d/%h, expected %b/%0d/%h", cfg_enable, cfg_carrier, cfg_noise_var,
                     model_enable, model_carrier, model_noise_var));
    end
  endtask

  // ONE CYCLE
  // At each falling edge: check, collect responses, then drive the channels.
  // A handshake takes place at the next rising edge when valid and ready are
  // both high here, so the model acts now: reads before writes.
  task automatic step();
    bit read_fires;
    bit write_fires;
    @(negedge clk);
    cycle++;
    check_outputs();

    // Responses taken at the last edge
    if (last_bvalid && last_bready) begin
      if (b_expect.size() == 0) begin
        fail("write response with no write taken");
      end else if (last_bresp !== b_expect[0]) begin
        fail($sformatf("write answered %b, expected %b", last_bresp, b_expect[0]));
      end
      if (b_expect.size() > 0) begin
        void'(b_expect.pop_front());
      end
      writes_done++;
    end
    if (last_rvalid && last_rready) begin
      if (r_expect.size() == 0) begin
        fail("read data with no read taken");
      end else if ({last_rresp, last_rdata} !== r_expect[0]) begin
        fail($sformatf("read gave %h/%b, expected %h/%b", last_rdata, last_rresp, r_expect[0][31:0], r_expect[0][33:32]));
      end
      if (r_expect.size() > 0) begin
        void'(r_expect.pop_front());
      end
      read_got = last_rdata;
      read_got_resp = last_rresp;
      reads_done++;
    end

    // Responses that a reset cancels
    if (rst_n === 1'b0) begin
      clears_dropped += int'(b_expect.size() > 0 && last_write_clears);
      b_expect = {};
      r_expect = {};
    end

    // Status inputs change every cycle
    lanes = 2'($urandom());
    core_in_reset = 1'($urandom());
    bank_state = 12'($urandom());
    weight_full = 2'($urandom());
    for (int i = 0; i < 7; i++) begin
      counter[i] = 16'($urandom());
    end
    group_error = 1'($urandom());

    // Write channel
    bready = 1'b0;
    if (write_busy) begin
      if (aw_wait > 0) aw_wait--;
      if (w_wait > 0) w_wait--;
      awvalid = (aw_wait == 0);
      wvalid = (w_wait == 0);
      awaddr = write_addr;
      wdata = write_data;
      wstrb = write_strb;
    end else begin
      awvalid = 1'b0;
      wvalid = 1'b0;
      awaddr = 12'($urandom());
      wdata = $urandom();
      wstrb = 4'($urandom());
    end
    if (b_expect.size() > 0 && bvalid) begin
      if (b_wait > 0) begin
        b_wait--;
      end else begin
        bready = 1'b1;
      end
    end

    // Read channel
    rready = 1'b0;
    if (read_busy) begin
      if (read_with_write) begin
        arvalid = awready;
      end else begin
        if (ar_wait > 0) ar_wait--;
        arvalid = (ar_wait == 0);
      end
      araddr = read_addr;
    end else begin
      arvalid = 1'b0;
      araddr = 12'($urandom());
    end
    if (r_expect.size() > 0 && rvalid) begin
      if (r_wait > 0) begin
        r_wait--;
      end else begin
        rready = 1'b1;
      end
    end
    awprot = 3'($urandom());
    arprot = 3'($urandom());

    // Handshakes at the coming edge
    read_fires = read_busy && arvalid && arready;
    write_fires = write_busy && awvalid && wvalid && awready;
    if (arready !== 1'b1 && arvalid && rst_n === 1'b1 && !rvalid) begin
      fail("arready low with no read pending");
    end
    if (read_fires) begin
      logic [1:0] resp;
      resp = (read_addr[11:2] > LAST_INDEX) ? SLVERR : OKAY;
      r_expect.push_back({resp, model_read(read_addr)});
      slverr_reads += int'(resp == SLVERR);
      read_busy = 0;
      read_with_write = 0;
      r_wait = r_delay;
      read_edge = cycle;
    end
    if (write_fires) begin
      logic [1:0] resp;
      resp = (write_addr[11:2] > LAST_INDEX) ? SLVERR : OKAY;
      model_write(write_addr, write_data, write_strb);
      b_expect.push_back(resp);
      slverr_writes += int'(resp == SLVERR);
      write_busy = 0;
      b_wait = b_delay;
      write_edge = cycle;
    end
    clear_expect = write_fires && write_addr[11:2] == ERRORS_INDEX && write_strb[0] && write_data[0];
    if (write_fires) begin
      last_write_clears = clear_expect;
    end
    if (read_fires && write_fires) begin
      same_edge++;
      clears_with_read += int'(clear_expect && read_addr[11:2] == ERRORS_INDEX);
    end
    if (rst_n !== 1'b1) begin
      model_reset();
    end

    last_bvalid = bvalid;
    last_bready = bready;
    last_bresp = bresp;
    last_rvalid = rvalid;
    last_rready = rready;
    last_rdata = rdata;
    last_rresp = rresp;
  endtask

  // CHANNEL TASKS
  task automatic start_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input int aw_delay, input int w_delay, input int b_delay_in);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    aw_wait = aw_delay;
    w_wait = w_delay;
    b_delay = b_delay_in;
    write_busy = 1;
  endtask

  task automatic start_read(input logic [11:0] addr, input int ar_delay, input int r_delay_in);
    read_addr = addr;
    ar_wait = ar_delay;
    r_delay = r_delay_in;
    read_busy = 1;
  endtask

  task automatic finish_all();
    for (int i = 0; i < 100 && (write_busy || read_busy || b_expect.size() > 0 || r_expect.size() > 0); i++) begin
      step();
    end
    if (write_busy || read_busy || b_expect.size() > 0 || r_expect.size() > 0) begin
      fail("a transfer did not finish");
      write_busy = 0;
      read_busy = 0;
      b_expect = {};
      r_expect = {};
    end
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    start_write(addr, data, strb, 0, 0, 0);
    finish_all();
  endtask

  task automatic read(input logic [11:0] addr);
    start_read(addr, 0, 0);
    finish_all();
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [1:0] resp);
    read(addr);
    if (read_got !== value || read_got_resp !== resp) begin
      fail($sformatf("read of %h gave %h/%b, expected %h/%b", addr, read_got, read_got_resp, value, resp));
    end
  endtask

  task automatic raw_reset(input int cycles);
    raw_rst_n = 1'b0;
    write_busy = 0;
    read_busy = 0;
    read_with_write = 0;
    for (int i = 0; i < cycles; i++) begin
      step();
    end
    raw_rst_n = 1'b1;
  endtask

  // DIRECTED CASES
  task automatic directed();
    int edges;

    // Reset values
    raw_reset(8);
    for (int i = 0; i < 4; i++) begin
      step();
    end
    expect_read(12'h000, ID_VALUE, OKAY);
    expect_read(12'h004, 32'd0, OKAY);
    expect_read(12'h008, 32'd0, OKAY);
    expect_read(12'h00c, 32'd0, OKAY);

    // Register writes with byte strobes
    write(12'h004, 32'hffff_ffff, 4'b0001);
    expect_read(12'h004, 32'd1, OKAY);
    write(12'h004, 32'h0000_0000, 4'b1110);
    expect_read(12'h004, 32'd1, OKAY);
    write(12'h008, 32'h0000_0002, 4'b1111);
    expect_read(12'h008, 32'd2, OKAY);
    write(12'h00c, 32'h1122_3344, 4'b1111);
    write(12'h00c, 32'haabb_ccdd, 4'b0101);
    expect_read(12'h00c, 32'h11bb_33dd, OKAY);
    write(12'h00c, 32'h5566_7788, 4'b1010);
    expect_read(12'h00c, 32'h55bb_77dd, OKAY);
    write(12'h00c, 32'h0000_0000, 4'b0000);
    expect_read(12'h00c, 32'h55bb_77dd, OKAY);

    // Low address bits are not decoded
    expect_read(12'h00f, 32'h55bb_77dd, OKAY);
    write(12'h00b, 32'h0000_0001, 4'b0001);
    expect_read(12'h008, 32'd1, OKAY);

    // Read-only registers ignore writes with OKAY
    write(12'h000, 32'h0, 4'b1111);
    expect_read(12'h000, ID_VALUE, OKAY);
    write(12'h014, 32'h0, 4'b1111);

    // Unmapped offsets answer SLVERR and read zero
    expect_read(12'h034, 32'd0, SLVERR);
    expect_read(12'hffc, 32'd0, SLVERR);
    expect_read(12'h400, 32'd0, SLVERR);
    write(12'h034, 32'hffff_ffff, 4'b1111);
    write(12'h80c, 32'hffff_ffff, 4'b1111);
    expect_read(12'h00c, 32'h55bb_77dd, OKAY);

    // GROUPS_CLAMPED is read-only
    write(12'h02c, 32'hffff_ffff, 4'b1111);
    read(12'h02c);
    if (read_got_resp !== OKAY || read_got[31:16] !== 16'd0) begin
      fail($sformatf("GROUPS_CLAMPED read gave %h/%b", read_got, read_got_resp));
    end

    // Status and counters are read live
    for (int i = 4; i <= 11; i++) begin
      read(12'(4 * i));
    end

    // A read and a write of one register on the same edge: the read sees the old value
    start_write(12'h00c, 32'hcafe_f00d, 4'b1111, 0, 0, 2);
    start_read(12'h00c, 0, 0);
    read_with_write = 1;
    finish_all();
    if (read_edge != write_edge) begin
      fail("the read and the write did not meet on one edge");
    end
    if (read_got !== 32'h55bb_77dd) begin
      fail($sformatf("the read on the write's edge returned %h, not the old value", read_got));
    end
    expect_read(12'h00c, 32'hcafe_f00d, OKAY);
    start_write(12'h004, 32'h0, 4'b0001, 0, 0, 0);
    start_read(12'h004, 0, 0);
    read_with_write = 1;
    finish_all();
    if (read_got !== 32'd1 || read_edge != write_edge) begin
      fail("CONTROL read on the write's edge did not return the old value");
    end

    // Address before data, data before address, and slow responses
    start_write(12'h008, 32'h3, 4'b0001, 0, 5, 7);
    finish_all();
    start_write(12'h004, 32'h1, 4'b0001, 6, 0, 0);
    start_read(12'h008, 2, 9);
    finish_all();
    expect_read(12'h004, 32'd1, OKAY);

    // Edges between a write's handshake and its response
    start_write(12'h00c, 32'h0101_0101, 4'b1111, 0, 0, 0);
    edges = 0;
    while (write_busy) begin
      step();
      edges++;
    end
    if (edges > 2) begin
      fail("write handshake took more than one cycle after both valids");
    end
    finish_all();

    // Reset in the middle of a transfer, and an access in the first cycle after it
    write(12'h004, 32'h1, 4'b0001);
    write(12'h008, 32'h2, 4'b0001);
    start_write(12'h00c, 32'hffff_ffff, 4'b1111, 0, 0, 20);
    start_read(12'h000, 0, 20);
    for (int i = 0; i < 4; i++) begin
      step();
    end
    raw_reset(8);
    edges = 0;
    while (rst_n !== 1'b1) begin
      step();
      edges++;
    end
    if (edges > 4) begin
      fail("reset released later than four edges after the pin");
    end
    start_read(12'h00c, 0, 0);
    step();
    if (read_busy) begin
      fail("read not accepted in the first cycle after reset");
    end
    finish_all();
    if (read_got !== 32'd0) begin
      fail("NOISE_VAR did not return to zero after reset");
    end
    expect_read(12'h004, 32'd0, OKAY);
    expect_read(12'h008, 32'd0, OKAY);
    start_write(12'h008, 32'h3, 4'b0001, 0, 0, 0);
    finish_all();
    expect_read(12'h008, 32'd3, OKAY);

    // A transfer held while the reset is released is then accepted
    raw_rst_n = 1'b0;
    for (int i = 0; i < 8; i++) begin
      step();
    end
    start_read(12'h000, 0, 0);
    start_write(12'h004, 32'h1, 4'b0001, 0, 0, 0);
    raw_rst_n = 1'b1;
    finish_all();
    expect_read(12'h004, 32'd1, OKAY);

    // Valids held high while the reset takes effect, at every offset to the
    // write handshake: nothing is accepted in reset
    for (int offset = 0; offset < 4; offset++) begin
      start_write(12'h00c, 32'h7777_0000 + 32'(offset), 4'b1111, 0, 0, 0);
      start_read(12'h00c, 0, 0);
      for (int i = 0; i < offset; i++) begin
        step();
      end
      raw_rst_n = 1'b0;
      for (int i = 0; i < 8; i++) begin
        step();
      end
      raw_rst_n = 1'b1;
      finish_all();
    end
  endtask

  // GROUP ERROR CLEAR
  task automatic expect_clears(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               input int expected);
    int count_before;
    count_before = clear_pulses;
    write(addr, data, strb);
    step();
    if (clear_pulses - count_before != expected) begin
      fail($sformatf("a write of %h with wstrb %b to %h gave %0d AXI cycles of clear request, expected %0d", data,
                     strb, addr, clear_pulses - count_before, expected));
    end
  endtask

  task automatic errors_directed();
    int count_before;
    int edges;

    // OKAY at 0x030 on both channels, SLVERR from 0x034 on, whatever the
    // upper index bits
    for (int i = 0; i < 4; i++) begin
      read(12'h030);
      if (read_got_resp !== OKAY || read_got[31:1] !== 31'd0) begin
        fail($sformatf("ERRORS read gave %h/%b", read_got, read_got_resp));
      end
    end
    expect_read(12'h034, 32'd0, SLVERR);
    expect_read(12'h038, 32'd0, SLVERR);

    // which writes clear
    expect_clears(12'h030, 32'h0000_0001, 4'b0001, 1);
    expect_clears(12'h030, 32'hffff_ffff, 4'b1111, 1);
    expect_clears(12'h033, 32'h0000_0001, 4'b0001, 1);
    expect_clears(12'h030, 32'h0000_0000, 4'b1111, 0);
    expect_clears(12'h030, 32'hffff_fffe, 4'b1111, 0);
    expect_clears(12'h030, 32'hffff_ffff, 4'b1110, 0);
    expect_clears(12'h030, 32'hffff_ffff, 4'b0000, 0);
    expect_clears(12'h034, 32'hffff_ffff, 4'b1111, 0);
    expect_clears(12'h02c, 32'hffff_ffff, 4'b1111, 0);
    expect_clears(12'h004, 32'h0000_0001, 4'b0001, 0);
    expect_clears(12'h430, 32'hffff_ffff, 4'b1111, 0);
    expect_clears(12'h830, 32'hffff_ffff, 4'b1111, 0);
    expect_clears(12'hc30, 32'hffff_ffff, 4'b1111, 0);
    expect_read(12'h004, 32'd1, OKAY);
    expect_read(12'h430, 32'd0, SLVERR);
    expect_read(12'hc30, 32'd0, SLVERR);

    // back-to-back clears, each response taken at once
    count_before = clear_pulses;
    start_write(12'h030, 32'd1, 4'b0001, 0, 0, 0);
    while (write_busy) begin
      step();
    end
    edges = int'(write_edge);
    start_write(12'h030, 32'd1, 4'b0001, 0, 0, 0);
    finish_all();
    step();
    if (int'(write_edge) - edges != 3 || clear_pulses - count_before != 2) begin
      fail($sformatf("back-to-back clears %0d cycles apart gave %0d cycles of request, expected 3 and 2",
                     int'(write_edge) - edges, clear_pulses - count_before));
    end

    // a read and a clear of ERRORS on one edge
    for (int i = 0; i < 4; i++) begin
      start_write(12'h030, 32'd1, 4'b0001, 0, 0, 1);
      start_read(12'h030, 0, 0);
      read_with_write = 1;
      finish_all();
      if (read_edge != write_edge) begin
        fail("the read and the clear of ERRORS did not meet on one edge");
      end
    end

    // an SLVERR response held by a low ready, with 0x030 waiting behind it
    start_read(12'h034, 0, 6);
    while (read_busy) begin
      step();
    end
    start_read(12'h030, 0, 0);
    for (int i = 0; i < 4; i++) begin
      step();
      if (rvalid !== 1'b1 || rresp !== SLVERR || arvalid !== 1'b1) begin
        fail($sformatf("rvalid %b rresp %b with a read of 0x030 waiting behind an SLVERR response", rvalid, rresp));
      end
    end
    finish_all();
    start_write(12'h034, 32'hffff_ffff, 4'b1111, 0, 0, 6);
    while (write_busy) begin
      step();
    end
    start_write(12'h030, 32'd1, 4'b0001, 0, 0, 0);
    for (int i = 0; i < 4; i++) begin
      step();
      if (bvalid !== 1'b1 || bresp !== SLVERR || awvalid !== 1'b1) begin
        fail($sformatf("bvalid %b bresp %b with a clear waiting behind an SLVERR response", bvalid, bresp));
      end
    end
    finish_all();

    // the reset pin falls in each cycle of a clear; the master drops its
    // valids two cycles later
    count_before = clears_dropped;
    for (int offset = 0; offset < 6; offset++) begin
      start_write(12'h030, 32'd1, 4'b0001, 0, 0, 2);
      for (int i = 0; i < offset; i++) begin
        step();
      end
      raw_rst_n = 1'b0;
      for (int i = 0; i < 8; i++) begin
        step();
        if (i == 1) begin
          write_busy = 0;
        end
      end
      raw_rst_n = 1'b1;
      finish_all();
      for (int i = 0; i < 4; i++) begin
        step();
      end
    end
    if (clears_dropped == count_before) begin
      fail("no clear met the edge at which the AXI reset takes effect");
    end
  endtask

  // RANDOM TRAFFIC
  task automatic random_traffic(input int transfers);
    int started = 0;
    while (started < transfers) begin
      logic [11:0] addr;
      addr = ($urandom_range(0, 7) == 0) ? 12'($urandom()) : 12'($urandom_range(0, 55));
      if (!write_busy && $urandom_range(0, 3) == 0) begin
        start_write(addr, $urandom(), 4'($urandom()), $urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 3));
        started++;
      end
      addr = ($urandom_range(0, 7) == 0) ? 12'($urandom()) : 12'($urandom_range(0, 55));
      if (!read_busy && $urandom_range(0, 3) == 0) begin
        start_read(addr, $urandom_range(0, 3), $urandom_range(0, 3));
        read_with_write = ($urandom_range(0, 3) == 0) && write_busy;
        started++;
      end
      if ($urandom_range(0, 999) == 0) begin
        raw_reset($urandom_range(8, 12));
      end else begin
        step();
      end
    end
    finish_all();
  endtask

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    raw_rst_n = 1'b0;
    scan_en = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
    awaddr = 12'd0;
    araddr = 12'd0;
    wdata = 32'd0;
    wstrb = 4'd0;
    awprot = 3'd0;
    arprot = 3'd0;
    model_reset();

    directed();
    errors_directed();
    $display("directed cases done at cycle %0d, %0d errors", cycle, errors);
    random_traffic(20000);

    $display("seed %0d: %0d writes, %0d reads, %0d SLVERR writes, %0d SLVERR reads, %0d on one edge",
             seed, writes_done, reads_done, slverr_writes, slverr_reads, same_edge);
    $display("%0d cycles of clear request, %0d clears with a read of ERRORS on their edge, %0d clears whose response a reset dropped",
             clear_pulses, clears_with_read, clears_dropped);
    if (same_edge < 10 || slverr_reads < 10 || slverr_writes < 10 || clear_pulses < 100 || clears_with_read < 4 ||
        clears_dropped < 1) begin
      fail("the random traffic missed a case");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "testbench failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "testbench timed out");
  end

endmodule
