// Ingress framing: keeps this carrier's groups and writes their beats into an estimate bank.
module zfw_ingress #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] cap_data,
  input  logic        cap_valid,
  input  logic        cap_start,
  input  logic [1:0]  cap_carrier,

  input  logic        cfg_enable,
  input  logic [1:0]  cfg_carrier,
  input  logic [31:0] cfg_noise_var,

  input  logic        free_valid,
  input  logic [1:0]  free_bank,
  output logic        alloc,

  output logic        fill_done,
  output logic [1:0]  fill_bank,
  output logic [6:0]  fill_seq,
  output logic [31:0] fill_nv,

  output logic        wr_en,
  output logic [1:0]  wr_bank,
  output logic [6:0]  wr_addr,
  output logic [63:0] wr_data,

  output logic        ev_start,
  output logic        ev_no_bank,
  output logic        ev_aborted,
  output logic        ev_late,
  output logic        ev_ignored
);

  localparam int INTERVAL = (LANES == 1) ? 2048 : 1152;
  localparam logic [10:0] DEADLINE = 11'(INTERVAL - 1);

  logic        filling;
  logic        discarding;
  logic        spare;        // bank kept from a dropped group
  logic [1:0]  tag;          // carrier of the current group
  logic [10:0] timer;        // cycles left before the group is late

  // DECODE
  logic start;
  logic beat;
  logic late;
  logic reuse;
  logic has_bank;
  logic accept;
  logic ignore;

  assign start = cap_valid & cap_start & cfg_enable & (cap_carrier == cfg_carrier);
  assign beat = cap_valid & ~cap_start & (cap_carrier == tag);
  assign late = filling & (timer == 11'd0);
  assign reuse = filling | spare;
  assign has_bank = reuse | free_valid;
  assign accept = filling & ~late & beat;
  assign ignore = ~filling & ~discarding & cap_valid & ~cap_start & cfg_enable & (cap_carrier == cfg_carrier);

  // FRAMING STATE
  // A start in the cycle that makes the group late counts as late, not
  // aborted, and then takes the dropped group's bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      discarding <= 1'b0;
      spare <= 1'b0;
    end else if (start) begin
      filling <= has_bank;
      discarding <= ~has_bank;
      spare <= 1'b0;
    end else if (late) begin
      filling <= 1'b0;
      discarding <= 1'b1;
      spare <= 1'b1;
    end else if (accept & (wr_addr == 7'd126)) begin
      filling <= 1'b0;
    end
  end

  // SEQUENCE NUMBER
  // Resets to all ones, so the first start after a core reset gets zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_seq <= 7'h7f;
    end else if (start) begin
      fill_seq <= fill_seq + 7'd1;
    end
  end

  // GROUP SAMPLES
  always_ff @(posedge clk) begin
    if (start) begin
      tag <= cap_carrier;
      fill_nv <= cfg_noise_var;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      timer <= DEADLINE;
    end else if (filling) begin
      timer <= timer - 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start & ~reuse & free_valid) begin
      wr_bank <= free_bank;
    end
  end

  assign fill_bank = wr_bank;

  // BANK WRITE PORT
  always_ff @(posedge clk) begin
    if (start) begin
      wr_addr <= 7'd0;
    end else if (accept) begin
      wr_addr <= wr_addr + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= cap_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      alloc <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      wr_en <= (start & has_bank) | accept;
      alloc <= start & ~reuse & free_valid;
      fill_done <= accept & (wr_addr == 7'd126);
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_start <= 1'b0;
      ev_no_bank <= 1'b0;
      ev_aborted <= 1'b0;
      ev_late <= 1'b0;
      ev_ignored <= 1'b0;
    end else begin
      ev_start <= start;
      ev_no_bank <= start & ~has_bank;
      ev_aborted <= start & filling & ~late;
      ev_late <= late;
      ev_ignored <= ignore;
    end
  end

endmodule
