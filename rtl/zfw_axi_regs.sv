// AXI4-Lite slave and register map, in the AXI clock domain.
module zfw_axi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,    // bits 1:0 are not decoded
  input  logic [2:0]  s_axi_awprot,    // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,    // bits 1:0 are not decoded
  input  logic [2:0]  s_axi_arprot,    // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        cfg_enable,
  output logic [1:0]  cfg_carrier,
  output logic [31:0] cfg_noise_var,

  input  logic [1:0]  lanes,
  input  logic        core_in_reset,
  input  logic [11:0] bank_state,
  input  logic [1:0]  weight_full,
  input  logic [15:0] groups_started,
  input  logic [15:0] groups_sent,
  input  logic [15:0] drop_no_bank,
  input  logic [15:0] drop_aborted,
  input  logic [15:0] drop_late,
  input  logic [15:0] beats_ignored,
  input  logic [15:0] groups_clamped,

  output logic        clear_request,
  input  logic        group_error
);

  localparam logic [31:0] ID_VALUE = 32'h5a465701;
  localparam logic [9:0]  LAST_INDEX = 10'd12;
  localparam logic [9:0]  ERRORS_INDEX = 10'd12;

  // WRITE HANDSHAKE
  // Ready is a flop, raised the cycle after both valids are seen, because an
  // input-to-output path would use the whole AXI period between the budgets.
  logic write_ready;
  logic write_pending;
  logic write_fire;
  logic write_error;
  logic [9:0] write_index;

  assign write_index = s_axi_awaddr[11:2];
  assign write_fire = write_ready & s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid & s_axi_wvalid & ~write_ready & ~write_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_error <= 1'b0;
    end else if (write_fire) begin
      write_pending <= 1'b1;
      write_error <= (write_index > LAST_INDEX);
    end else if (s_axi_bready) begin
      write_pending <= 1'b0;
    end
  end

  // Every handshake output is forced low from the first cycle of reset.
  assign s_axi_awready = write_ready & rst_n;
  assign s_axi_wready = write_ready & rst_n;
  assign s_axi_bvalid = write_pending & rst_n;
  assign s_axi_bresp = {write_error, 1'b0};

  // GROUP ERROR CLEAR
  // A write of 1 to bit 0 of ERRORS loads the request for one AXI cycle; the
  // core side clears the flag on the first core edge that sees it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_request <= 1'b0;
    end else begin
      clear_request <= write_fire & (write_index == ERRORS_INDEX) & s_axi_wstrb[0] & s_axi_wdata[0];
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
    end else if (write_fire && write_index == 10'd1 && s_axi_wstrb[0]) begin
      cfg_enable <= s_axi_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_carrier <= 2'd0;
    end else if (write_fire && write_index == 10'd2 && s_axi_wstrb[0]) begin
      cfg_carrier <= s_axi_wdata[1:0];
    end
  end

  // Each noise variance byte has its own gate. The gate also opens during
  // reset, since the clear is synchronous.
  for (genvar b = 0; b < 4; b++) begin : g_noise_byte
    logic byte_write;
    logic byte_clk;
    logic [7:0] value;

    assign byte_write = (write_fire & (write_index == 10'd3) & s_axi_wstrb[b]) | ~rst_n;

    zfw_clock_gate u_gate (
      .clk         (clk),
      .enable      (byte_write),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      if (!rst_n) begin
        value <= 8'd0;
      end else begin
        value <= s_axi_wdata[8*b +: 8];
      end
    end

    assign cfg_noise_var[8*b +: 8] = value;
  end

  // READ HANDSHAKE
  logic read_pending;
  logic read_fire;
  logic read_error;
  logic read_clk;
  logic [9:0] read_index;
  logic [31:0] read_value;

  assign read_index = s_axi_araddr[11:2];
  assign read_fire = s_axi_arvalid & ~read_pending;

  always_comb begin
    case (read_index)
      10'd0: read_value = ID_VALUE;
      10'd1: read_value = {31'd0, cfg_enable};
      10'd2: read_value = {30'd0, cfg_carrier};
      10'd3: read_value = cfg_noise_var;
      10'd4: read_value = {6'd0, weight_full, 4'd0, bank_state, 3'd0, core_in_reset, 2'd0, lanes};
      10'd5: read_value = {16'd0, groups_started};
      10'd6: read_value = {16'd0, groups_sent};
      10'd7: read_value = {16'd0, drop_no_bank};
      10'd8: read_value = {16'd0, drop_aborted};
      10'd9: read_value = {16'd0, drop_late};
      10'd10: read_value = {16'd0, beats_ignored};
      10'd11: read_value = {16'd0, groups_clamped};
      10'd12: read_value = {31'd0, group_error};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_error <= 1'b0;
    end else if (read_fire) begin
      read_pending <= 1'b1;
      read_error <= (read_index > LAST_INDEX);
    end else if (s_axi_rready) begin
      read_pending <= 1'b0;
    end
  end

  zfw_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_fire),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    s_axi_rdata <= read_value;
  end

  assign s_axi_arready = ~read_pending & rst_n;
  assign s_axi_rvalid = read_pending & rst_n;
  assign s_axi_rresp = {read_error, 1'b0};

endmodule
