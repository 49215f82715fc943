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
  input  logic [39:0]       ld_shift,
  input  logic [135:0]      ld_gain,
  input  logic [6:0]        ld_seq,
  output logic              load_ready,

  output logic              inv_ready,
  output logic [36*18-1:0]  inv_re,
  output logic [36*18-1:0]  inv_im,
  output logic [47:0]       inv_q,
  output logic [39:0]       inv_u,
  output logic [7:0]        inv_exp,
  output logic [6:0]        inv_seq,
  output logic              inv_clamped,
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
  logic [35:0] result;

  logic        write_valid;
  logic [5:0]  write_slot;
  logic [35:0] write_data;
  logic [35:0] write_enable;

  logic        cell_saturated;
  logic        pivot_clamped;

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

  // GROUP SCALES
  // Layer shifts, gains and the loaded diagonal A'[l][l] are kept for the
  // exponents, since the roots overwrite the diagonal slots.
  logic signed [4:0] layer_shift [8];
  logic [16:0]       layer_gain [8];
  logic [16:0]       layer_diagonal [8];    // {A' has 17 bits, A' below its aligned top bit}
  logic              scale_clk;
  logic              diagonal_clk;

  zfw_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (ld_valid && ld_last),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    for (int layer = 0; layer < 8; layer++) begin
      layer_shift[layer] <= ld_shift[5*layer +: 5];
      layer_gain[layer] <= ld_gain[17*layer +: 17];
    end
    inv_seq <= ld_seq;
  end

  // The diagonal entries load first and in layer order, so they shift in. Any
  // A'[l][l] that a bound meets lies in [2^15, 2^17), so it is kept aligned to
  // a top bit at 16, which is implied, with a flag for the 17-bit ones.
  zfw_clock_gate u_diagonal_gate (
    .clk         (clk),
    .enable      (ld_valid && ld_index[5:3] == 3'd0),
    .test_enable (scan_en),
    .gated_clk   (diagonal_clk)
  );

  always_ff @(posedge diagonal_clk) begin
    layer_diagonal[7] <= {ld_re[16], ld_re[16] ? ld_re[15:0] : {ld_re[14:0], 1'b0}};
    for (int layer = 0; layer < 7; layer++) begin
      layer_diagonal[layer] <= layer_diagonal[layer + 1];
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
    for (int stage = 1; stage < RELEASE_DELAY; stage++) begin
      release_slot[stage] <= release_slot[stage - 1];
    end
  end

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
    .result_final (),
    .result       (result),
    .saturated    (cell_saturated)
  );

  // DIAGONAL CELL
  always_ff @(posedge clk) begin
    if (pivot_valid) begin
      root_row <= pivot_row;
    end
  end

  zfw_rsqrt u_rsqrt (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (pivot_valid),
    .pivot         (pivot),
    .pivot_clamped (pivot_clamped),
    .done          (root_done),
    .root          (root),
    .shift         (root_shift)
  );

  always_ff @(posedge clk) begin
    if (root_done) begin
      shift[root_row] <= root_shift;
    end
  end

  // CLAMP FLAG
  // Cleared with the load that takes inv_seq and read with it at the copy.
  always_ff @(posedge clk) begin
    if (ld_valid && ld_last) begin
      inv_clamped <= 1'b0;
    end else if (pivot_clamped || cell_saturated) begin
      inv_clamped <= 1'b1;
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

  // LAYER BOUNDS
  // A layer's bound is b_l = min(bitlen(floor(N_l / A'[l][l])), 17) with
  // N_l = P'[l][l] G'_l. The product ops of the diagonal issue in layer order,
  // so layer l may start once l + 1 of them have issued and its slot is no
  // longer pending. The early layers are done while the product still runs.
  logic [3:0]  diagonal_issued;
  logic [3:0]  next_layer;
  logic        multiply_start;
  logic        multiply_active;
  logic        multiply_done;

  assign multiply_start = !multiply_active && !multiply_done && !next_layer[3]
                       && diagonal_issued > next_layer && !pending[next_layer[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diagonal_issued <= 4'd0;
      next_layer <= 4'd0;
    end else if (ld_valid && ld_last) begin
      diagonal_issued <= 4'd0;
      next_layer <= 4'd0;
    end else begin
      if (issue && last && phase == 2'd3 && dest[5:3] == 3'd0) begin
        diagonal_issued <= diagonal_issued + 4'd1;
      end
      if (multiply_start) begin
        next_layer <= next_layer + 4'd1;
      end
    end
  end

  // Serial product
  // Four bits of G'_l a cycle, from the bottom: the partial sum keeps its top
  // 17 bits and the bits below leave into the low register as the gain's own
  // bits leave it. The first step is taken in the start cycle.
  logic [1:0]  multiply_step;
  logic [2:0]  multiply_layer;
  logic [2:0]  multiply_select;
  logic        multiply_clk;
  logic [16:0] multiply_high;
  logic [19:0] multiply_low;
  logic [19:0] multiply_gain;
  logic [16:0] multiply_base;
  logic [20:0] multiply_sum;

  assign multiply_select = multiply_active ? multiply_layer : next_layer[2:0];
  assign multiply_gain = multiply_active ? multiply_low : {3'd0, layer_gain[next_layer[2:0]]};
  assign multiply_base = multiply_active ? multiply_high : 17'd0;
  assign multiply_sum = 21'(multiply_base) + entry[multiply_select][16:0] * multiply_gain[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_active <= 1'b0;
      multiply_step <= 2'd0;
      multiply_done <= 1'b0;
    end else begin
      if (multiply_start) begin
        multiply_active <= 1'b1;
      end else if (multiply_step == 2'd3) begin
        multiply_active <= 1'b0;
      end
      if (multiply_active) begin
        multiply_step <= multiply_step + 2'd1;
      end
      multiply_done <= multiply_active && multiply_step == 2'd3;
    end
  end

  zfw_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_start || multiply_active),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (multiply_start) begin
      multiply_layer <= next_layer[2:0];
    end
    multiply_high <= multiply_sum[20:4];
    multiply_low <= {multiply_sum[3:0], multiply_gain[19:4]};
  end

  // Leading zeros of the product
  // The product stays in the multiplier until the bound below has read it, so
  // the next layer waits one cycle.
  logic        zeros_valid;
  logic        zeros_clk;
  logic [2:0]  zeros_layer;
  logic [33:0] product;
  logic [5:0]  zeros_count;
  logic [5:0]  leading_zeros;

  assign product = {multiply_high[13:0], multiply_low};

  always_comb begin
    leading_zeros = 6'd34;
    for (int position = 0; position < 34; position++) begin
      if (product[position]) begin
        leading_zeros = 6'(33 - position);
      end
    end
  end

  zfw_clock_gate u_zeros_gate (
    .clk         (clk),
    .enable      (multiply_done),
    .test_enable (scan_en),
    .gated_clk   (zeros_clk)
  );

  always_ff @(posedge zeros_clk) begin
    zeros_layer <= multiply_layer;
    zeros_count <= leading_zeros;
  end

  // Bound bits
  // With n = bitlen(N_l) and d = bitlen(A'[l][l]), 16 or 17 whenever N_l is not
  // zero, the quotient has n - d + 1 bits when the top d bits of N_l reach
  // A'[l][l], else n - d. Both sides are compared shifted to 17 bits.
  logic               bound_clk;
  logic               bound_valid;
  logic [2:0]         bound_layer;
  logic [4:0]         bound_bits;
  logic               bound_used;
  logic signed [4:0]  bound_shift;
  logic [16:0]        zeros_diagonal;
  logic [16:0]        product_top;
  logic               quotient_below;
  logic [5:0]         quotient_bits;

  assign zeros_diagonal = layer_diagonal[zeros_layer];
  assign product_top = 17'((product << zeros_count) >> 17);
  assign quotient_below = zeros_count > 6'd18 - 6'(zeros_diagonal[16]);
  assign quotient_bits = 6'd18 - zeros_count - 6'(zeros_diagonal[16])
                       + 6'(product_top >= {1'b1, zeros_diagonal[15:0]});

  zfw_clock_gate u_bound_gate (
    .clk         (clk),
    .enable      (zeros_valid),
    .test_enable (scan_en),
    .gated_clk   (bound_clk)
  );

  always_ff @(posedge bound_clk) begin
    bound_layer <= zeros_layer;
    bound_used <= zeros_count != 6'd34;
    bound_shift <= layer_shift[zeros_layer];
    if (quotient_below) begin
      bound_bits <= 5'd0;
    end else if (quotient_bits > 6'd17) begin
      bound_bits <= 5'd17;
    end else begin
      bound_bits <= quotient_bits[4:0];
    end
  end

  // GROUP EXPONENT
  // E is the largest floor((b_l + 2) / 2) - t_l over the layers with a bound,
  // and at least 1 - t_min - t_max, which keeps every q_l at zero or more. The
  // peak starts at -32, below any floor, for a group without a bound.
  logic              peak_clk;
  logic              peak_last;
  logic signed [5:0] layer_exponent;
  logic signed [5:0] peak_exponent;
  logic signed [4:0] shift_max;
  logic signed [4:0] shift_min;
  logic              peak_first;

  assign layer_exponent = $signed({2'd0, 4'((bound_bits + 5'd2) >> 1)}) - 6'(bound_shift);
  assign peak_first = bound_layer == 3'd0;

  zfw_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (bound_valid),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (bound_used && (peak_first || layer_exponent > peak_exponent)) begin
      peak_exponent <= layer_exponent;
    end else if (peak_first) begin
      peak_exponent <= -6'sd32;
    end
    if (peak_first || bound_shift > shift_max) begin
      shift_max <= bound_shift;
    end
    if (peak_first || bound_shift < shift_min) begin
      shift_min <= bound_shift;
    end
  end

  logic              exponent_clk;
  logic signed [6:0] exponent_floor;
  logic signed [6:0] exponent_next;
  logic signed [6:0] group_exponent;
  logic signed [6:0] round_base;      // E - 1 + t_max

  assign exponent_floor = 7'sd1 - 7'(shift_min) - 7'(shift_max);
  assign exponent_next = (7'(peak_exponent) > exponent_floor) ? 7'(peak_exponent) : exponent_floor;

  zfw_clock_gate u_exponent_gate (
    .clk         (clk),
    .enable      (peak_last),
    .test_enable (scan_en),
    .gated_clk   (exponent_clk)
  );

  always_ff @(posedge exponent_clk) begin
    group_exponent <= exponent_next;
    round_base <= exponent_next - 7'sd1 + 7'(shift_max);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zeros_valid <= 1'b0;
      bound_valid <= 1'b0;
      peak_last <= 1'b0;
    end else begin
      zeros_valid <= multiply_done;
      bound_valid <= zeros_valid;
      peak_last <= bound_valid && bound_layer == 3'd7;
    end
  end

  // ROUNDING AND OPERAND SHIFTS
  for (genvar layer = 0; layer < 8; layer++) begin : g_layer_shift
    assign inv_q[6*layer +: 6] = 6'(round_base + 7'(layer_shift[layer]));
    assign inv_u[5*layer +: 5] = 5'(shift_max - layer_shift[layer]);
  end

  assign inv_exp = 8'(group_exponent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_ready <= 1'b0;
    end else if (peak_last) begin
      inv_ready <= 1'b1;
    end else if (copy) begin
      inv_ready <= 1'b0;
    end
  end

endmodule
