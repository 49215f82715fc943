// Weight bank ping-pong and the north weight stream.
module zfw_weight_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wb_wr_en,
  input  logic [6:0]  wb_wr_addr,
  input  logic [63:0] wb_wr_data,
  input  logic        wb_done,
  input  logic [7:0]  wb_exp,
  input  logic [6:0]  wb_seq,
  output logic        wb_free,

  output logic [63:0] north_data,
  output logic        north_valid,
  input  logic        north_ready,
  output logic        north_last,
  output logic [7:0]  north_exponent,
  output logic [6:0]  north_group,

  output logic [1:0]  weight_full,
  output logic        ev_sent
);

  localparam int DEPTH = 4;
  localparam logic [2:0] CREDITS = 3'(DEPTH + 1);    // FIFO and output register

  // WRITE SIDE
  // A bank is busy from its first write until its last beat has moved to the
  // output register. The expansion takes a group only when one bank is idle.
  logic       write_bank;
  logic [1:0] writing;
  logic [1:0] full;
  logic [7:0] bank_exp [2];
  logic [6:0] bank_seq [2];
  logic       out_bank;
  logic       drain;

  assign wb_free = !((writing[0] || full[0]) && (writing[1] || full[1]));
  assign weight_full = full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      writing <= '0;
      full <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (wb_done && write_bank == 1'(b)) begin
          writing[b] <= 1'b0;
          full[b] <= 1'b1;
        end else begin
          if (wb_wr_en && write_bank == 1'(b)) begin
            writing[b] <= 1'b1;
          end
          if (drain && out_bank == 1'(b)) begin
            full[b] <= 1'b0;
          end
        end
      end
      if (wb_done) begin
        write_bank <= ~write_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_done) begin
      bank_exp[write_bank] <= wb_exp;
      bank_seq[write_bank] <= wb_seq;
    end
  end

  // READ SIDE
  // Reads are issued against credits for every slot from the SRAM to the
  // output register, so the FIFO never overflows and north_ready only
  // returns a credit.
  logic       read_bank;
  logic [6:0] read_beat;
  logic [2:0] credits_used;
  logic       read_issue;
  logic       transfer;

  assign read_issue = full[read_bank] && credits_used != CREDITS;
  assign transfer = north_valid && north_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      read_beat <= '0;
      credits_used <= '0;
    end else begin
      if (read_issue) begin
        read_beat <= read_beat + 7'd1;
      end
      if (read_issue && read_beat == 7'd127) begin
        read_bank <= ~read_bank;
      end
      credits_used <= credits_used + 3'(read_issue) - 3'(transfer);
    end
  end

  // WEIGHT BANKS
  logic [1:0]  bank_write;
  logic [1:0]  bank_read;
  logic [1:0]  bank_enable;
  logic [6:0]  bank_address [2];
  logic [63:0] bank_out [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = wb_wr_en && write_bank == 1'(b);
      bank_read[b] = read_issue && read_bank == 1'(b);
      bank_enable[b] = bank_write[b] || bank_read[b];
      bank_address[b] = bank_write[b] ? wb_wr_addr : read_beat;
    end
  end

  zfw_sram u_weight_bank_0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (wb_wr_data),
    .read_data  (bank_out[0])
  );

  zfw_sram u_weight_bank_1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (wb_wr_data),
    .read_data  (bank_out[1])
  );

  // READ REGISTERS
  logic        pipe_valid;
  logic        pipe_bank;
  logic        pipe_last;
  logic        fill_valid;
  logic        fill_bank;
  logic        fill_last;
  logic [63:0] read_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      pipe_valid <= read_issue;
      fill_valid <= pipe_valid;
    end
  end

  always_ff @(posedge clk) begin
    pipe_bank <= read_bank;
    pipe_last <= read_beat == 7'd127;
    fill_bank <= pipe_bank;
    fill_last <= pipe_last;
  end

  for (genvar b = 0; b < 2; b++) begin : g_read
    logic        read_clk;
    logic [63:0] held;

    zfw_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (pipe_valid && pipe_bank == 1'(b)),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      held <= bank_out[b];
    end

    assign read_data[b] = held;
  end

  // SKID FIFO
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic        fifo_empty;
  logic [63:0] fifo_data [DEPTH];
  logic [DEPTH-1:0] fifo_last;
  logic        out_load;

  assign fifo_empty = fifo_write == fifo_read;
  assign out_load = !fifo_empty && (!north_valid || north_ready);
  assign drain = out_load && fifo_last[fifo_read[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
    end else begin
      if (fill_valid) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (out_load) begin
        fifo_read <= fifo_read + 3'd1;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry;
    logic        entry_last;

    zfw_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fill_valid && fifo_write[1:0] == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= read_data[fill_bank];
      entry_last <= fill_last;
    end

    assign fifo_data[e] = entry;
    assign fifo_last[e] = entry_last;
  end

  // NORTH OUTPUT
  // north_ready reaches only the load enables below and the credit and
  // pointer updates, all one or two gates from a flop.
  logic data_clk;

  zfw_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    north_data <= fifo_data[fifo_read[1:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
      north_last <= 1'b0;
      north_exponent <= '0;
      north_group <= '0;
      out_bank <= 1'b0;
      ev_sent <= 1'b0;
    end else begin
      north_valid <= !fifo_empty || (north_valid && !north_ready);
      ev_sent <= transfer && north_last;
      if (out_load) begin
        north_last <= fifo_last[fifo_read[1:0]];
        north_exponent <= bank_exp[out_bank];
        north_group <= bank_seq[out_bank];
      end
      if (drain) begin
        out_bank <= ~out_bank;
      end
    end
  end

endmodule
