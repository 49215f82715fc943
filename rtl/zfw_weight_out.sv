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

  localparam int DEPTH = 5;
  localparam logic [2:0] CREDITS = 3'(DEPTH);    // one for each FIFO entry

  // LOAD RECORD
  // north_ready reaches only the output stage and loaded. The read pointer,
  // the credits and the bank release follow from loaded one cycle late, to
  // keep the port's input off their logic. The FIFO head, the output bank
  // and the bank flags seen outside add back the load of the last cycle, so
  // the ports keep their cycle timing.
  logic loaded;
  logic bank_release;

  assign bank_release = loaded && north_last;

  // WRITE SIDE
  // A bank is busy from its first write until its last beat has moved to the
  // output register. The expansion takes a group only when one bank is idle.
  logic       write_bank;
  logic [1:0] writing;
  logic [1:0] full;
  logic [1:0] full_shown;
  logic [7:0] bank_exp [2];
  logic [6:0] bank_seq [2];
  logic       out_bank;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      full_shown[b] = full[b] && !(bank_release && out_bank == 1'(b));
    end
  end

  assign wb_free = !((writing[0] || full_shown[0]) && (writing[1] || full_shown[1]));
  assign weight_full = full_shown;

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
          if (bank_release && out_bank == 1'(b)) begin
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
  // FIFO, so the FIFO never overflows. A credit comes back when its FIFO
  // entry is freed. The output register needs none, because a beat moves
  // into it only when it is empty or being taken.
  logic       read_bank;
  logic [6:0] read_beat;
  logic [2:0] credits_used;
  logic       read_issue;

  assign read_issue = full[read_bank] && credits_used != CREDITS;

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
      credits_used <= credits_used + 3'(read_issue) - 3'(loaded);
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
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (wb_wr_data),
    .read_data  (bank_out[0])
  );

  zfw_sram u_weight_bank_1 (
    .clk        (clk),
    .scan_en    (scan_en),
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
  // An entry stays counted in the cycle after its beat moved to the output
  // register, while the read pointer catches up. The head is then the entry
  // after the read pointer.
  logic [2:0]       fifo_write;
  logic [2:0]       fifo_read;
  logic [2:0]       write_next;
  logic [2:0]       read_next;
  logic [2:0]       fifo_head;
  logic [2:0]       fifo_count;
  logic             fifo_has_beat;
  logic [63:0]      fifo_data [DEPTH];
  logic [DEPTH-1:0] fifo_last;

  assign write_next = fifo_write == 3'(DEPTH - 1) ? 3'd0 : fifo_write + 3'd1;
  assign read_next = fifo_read == 3'(DEPTH - 1) ? 3'd0 : fifo_read + 3'd1;
  assign fifo_head = loaded ? read_next : fifo_read;

  // The pointers never hold 5 to 7. A head out of range reads entry 0, so
  // that the read is defined in every state the flops can power up in.
  logic [2:0] head_entry;

  assign head_entry = fifo_head < 3'(DEPTH) ? fifo_head : 3'd0;
  assign fifo_has_beat = fifo_count != 3'(loaded);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (fill_valid) begin
        fifo_write <= write_next;
      end
      if (loaded) begin
        fifo_read <= read_next;
      end
      fifo_count <= fifo_count + 3'(fill_valid) - 3'(loaded);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry;
    logic        entry_last;

    zfw_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fill_valid && fifo_write == 3'(e)),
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
  // Both load terms come from flops, so north_ready enters at the last gate
  // before the two clock gates and loaded.
  logic load_idle;
  logic load_busy;
  logic load;
  logic head_bank;
  logic data_clk;
  logic side_clk;
  logic valid_held;
  logic shown_last;

  assign load_idle = fifo_has_beat && !north_valid;
  assign load_busy = fifo_has_beat && north_valid;
  assign load = load_idle || (load_busy && north_ready);
  assign head_bank = out_bank ^ bank_release;

  zfw_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    north_data <= fifo_data[head_entry];
  end

  // The side outputs clear in reset, so their gate also opens then.
  zfw_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    if (!rst_n) begin
      north_last <= 1'b0;
      north_exponent <= '0;
      north_group <= '0;
    end else begin
      north_last <= fifo_last[head_entry];
      north_exponent <= bank_exp[head_bank];
      north_group <= bank_seq[head_bank];
    end
  end

  // The synchronous reset clears the flop one edge after rst_n falls, so the
  // gate drops north_valid at once and no beat is taken in reset.
  assign north_valid = valid_held & rst_n;

  // Beat 127 shown in the last cycle was taken if a beat was loaded behind
  // it or north_valid fell.
  assign ev_sent = shown_last && (loaded || !valid_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_held <= 1'b0;
      loaded <= 1'b0;
      shown_last <= 1'b0;
      out_bank <= 1'b0;
    end else begin
      valid_held <= fifo_has_beat || (valid_held && !north_ready);
      loaded <= load;
      shown_last <= north_valid && north_last;
      if (bank_release) begin
        out_bank <= ~out_bank;
      end
    end
  end

endmodule
