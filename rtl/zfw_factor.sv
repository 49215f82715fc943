// Factor unit running Cholesky, triangular inverse and inverse product in place in a 36-entry register file.
module zfw_factor (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              ld_valid,
  input  logic [5:0]        ld_index,
  input  logic [17:0]       ld_re,
  input  logic [17:0]       ld_im,
  input  logic              ld_last,
  input  logic [4:0]        ld_exp,
  input  logic [6:0]        ld_seq,
  output logic              load_ready,

  output logic              inv_ready,
  output logic [36*18-1:0]  inv_re,
  output logic [36*18-1:0]  inv_im,
  output logic [4:0]        inv_q,
  output logic [7:0]        inv_exp,
  output logic [6:0]        inv_seq,
  input  logic              copy
);

  localparam int RELEASE_DELAY = 2;   // op latency of 10 less the cell's 8

  logic        offer;
  logic        issue;
  logic [1:0]  phase;
  logic [2:0]  row;
  logic        diagonal;
  logic        init;
  logic        first;
  logic        last;
  logic        final_op;
  logic [5:0]  dest;
  logic [5:0]  source_a;
  logic [5:0]  source_b;
  logic        use_a;
  logic        use_b;
  logic        use_y;

  logic [35:0] entry [36];            // {Q, I}
  logic [3:0]  shift [8];             // s_i
  logic [35:0] pending;
  logic [4:0]  exponent;              // e of the loaded group

  logic [2:0]  scale_row;
  logic        pivot_valid;
  logic [17:0] pivot;
  logic [2:0]  pivot_row;
  logic [2:0]  root_row;
  logic        root_done;
  logic [16:0] root;
  logic [3:0]  root_shift;

  logic        result_valid;
  logic [5:0]  result_slot;
  logic        result_final;
  logic [35:0] result;

  logic        write_valid;
  logic [5:0]  write_slot;
  logic [35:0] write_data;
  logic [35:0] write_enable;

  // LOAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_ready <= 1'b1;
    end else if (ld_valid) begin
      load_ready <= 1'b0;
    end else if (copy) begin
      load_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ld_valid && ld_last) begin
      exponent <= ld_exp;
      inv_seq <= ld_seq;
    end
  end

  // SEQUENCER
  zfw_factor_sequencer u_sequencer (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (ld_valid && ld_last),
    .issue    (issue),
    .offer    (offer),
    .phase    (phase),
    .row      (row),
    .diagonal (diagonal),
    .init     (init),
    .first    (first),
    .last     (last),
    .final_op (final_op),
    .dest     (dest),
    .source_a (source_a),
    .source_b (source_b),
    .use_a    (use_a),
    .use_b    (use_b),
    .use_y    (use_y)
  );

  // SCOREBOARD
  // An op's destination turns pending when its last term issues. Only the op's
  // own terms issue before that, and the inverse's terms read their own
  // destination. The cell writes a result two cycles before it may be read,
  // so the release is delayed to keep the specified op latency.
  logic                     release_valid [RELEASE_DELAY];
  logic [5:0]               release_slot [RELEASE_DELAY];
  logic                     release_final [RELEASE_DELAY];
  logic                     finished;
  logic [35:0]              set_mask;
  logic [35:0]              release_mask;
  logic [35:0]              root_mask;

  assign issue = offer
              && !(use_a && |(pending & (36'd1 << source_a)))
              && !(use_b && |(pending & (36'd1 << source_b)))
              && !(use_y && pending[row]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < RELEASE_DELAY; stage++) begin
        release_valid[stage] <= 1'b0;
      end
    end else begin
      release_valid[0] <= result_valid;
      for (int stage = 1; stage < RELEASE_DELAY; stage++) begin
        release_valid[stage] <= release_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    release_slot[0] <= result_slot;
    release_final[0] <= result_final;
    for (int stage = 1; stage < RELEASE_DELAY; stage++) begin
      release_slot[stage] <= release_slot[stage - 1];
      release_final[stage] <= release_final[stage - 1];
    end
  end

  assign finished = release_valid[RELEASE_DELAY - 1] && release_final[RELEASE_DELAY - 1];

  assign set_mask = (issue && last) ? (36'd1 << dest) : 36'd0;
  assign release_mask = release_valid[RELEASE_DELAY - 1] ? (36'd1 << release_slot[RELEASE_DELAY - 1]) : 36'd0;
  assign root_mask = root_done ? (36'd1 << root_row) : 36'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 36'd0;
    end else begin
      pending <= (pending & ~release_mask & ~root_mask) | set_mask;
    end
  end

  // INTERNAL CELL
  // Slot numbers above 35 never occur. The reads are written as AND-OR
  // selects, which give zero for them, so that no read runs past the array.
  logic [35:0] read_a;
  logic [35:0] read_b;

  always_comb begin
    read_a = 36'd0;
    read_b = 36'd0;
    for (int slot = 0; slot < 36; slot++) begin
      read_a = read_a | (entry[slot] & {36{source_a == 6'(slot)}});
      read_b = read_b | (entry[slot] & {36{source_b == 6'(slot)}});
    end
  end

  zfw_factor_cell u_cell (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue        (issue),
    .phase        (phase),
    .diagonal     (diagonal),
    .init         (init),
    .first        (first),
    .last         (last),
    .final_op     (final_op),
    .row          (row),
    .dest         (dest),
    .read_a       (read_a),
    .read_b       (read_b),
    .scale_row    (scale_row),
    .scale_root   (entry[scale_row][16:0]),
    .scale_shift  (shift[scale_row]),
    .pivot_valid  (pivot_valid),
    .pivot        (pivot),
    .pivot_row    (pivot_row),
    .result_valid (result_valid),
    .result_slot  (result_slot),
    .result_final (result_final),
    .result       (result)
  );

  // DIAGONAL CELL
  always_ff @(posedge clk) begin
    if (pivot_valid) begin
      root_row <= pivot_row;
    end
  end

  zfw_rsqrt u_rsqrt (
    .clk   (clk),
    .rst_n (rst_n),
    .start (pivot_valid),
    .pivot (pivot),
    .done  (root_done),
    .root  (root),
    .shift (root_shift)
  );

  always_ff @(posedge clk) begin
    if (root_done) begin
      shift[root_row] <= root_shift;
    end
  end

  // REGISTER FILE
  // Loads, results and roots never meet in one cycle. A root is written while
  // the op after its pivot waits for it, and loads arrive only while idle.
  always_comb begin
    if (ld_valid) begin
      write_slot = ld_index;
      write_data = {ld_im, ld_re};
    end else if (root_done) begin
      write_slot = {3'd0, root_row};
      write_data = {19'd0, root};
    end else begin
      write_slot = result_slot;
      write_data = result;
    end
  end

  assign write_valid = ld_valid || root_done || result_valid;

  for (genvar slot = 0; slot < 36; slot++) begin : g_entry
    logic        entry_clk;
    logic [35:0] stored;

    assign write_enable[slot] = write_valid && (write_slot == 6'(slot));

    zfw_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[slot] = stored;

    assign inv_re[18*slot +: 18] = entry[slot][17:0];
    assign inv_im[18*slot +: 18] = entry[slot][35:18];
  end

  // INVERSE EXPONENTS
  // The inverse is complete in the cycle after the last release. q and E take
  // two more cycles, the bit length of the largest diagonal entry and then the
  // sums. The diagonal of P is non-negative, so the bit length of its largest
  // entry is that of the OR of all eight.
  logic        complete;
  logic        peak_valid;
  logic [16:0] diagonal_or;
  logic [4:0]  diagonal_bits;
  logic [4:0]  peak_bits;
  logic [6:0]  q_sum;
  logic [4:0]  q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
      peak_valid <= 1'b0;
    end else begin
      complete <= finished;
      peak_valid <= complete;
    end
  end

  always_comb begin
    diagonal_or = 17'd0;
    for (int slot = 0; slot < 8; slot++) begin
      diagonal_or = diagonal_or | entry[slot][16:0];
    end
    diagonal_bits = 5'd0;
    for (int position = 0; position < 17; position++) begin
      if (diagonal_or[position]) begin
        diagonal_bits = 5'(position + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      peak_bits <= diagonal_bits;
    end
  end

  assign q_sum = {2'd0, peak_bits} + {2'd0, exponent} + 7'd28;
  assign q = 5'((q_sum >> 1) - 7'd15);

  always_ff @(posedge clk) begin
    if (peak_valid) begin
      inv_q <= q;
      inv_exp <= 8'({3'd0, q} + 8'd3 - {3'd0, exponent});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_ready <= 1'b0;
    end else if (peak_valid) begin
      inv_ready <= 1'b1;
    end else if (copy) begin
      inv_ready <= 1'b0;
    end
  end

endmodule
