// Weight expansion W = Ainv * conj(H) over LANES complex MAC lanes.
module zfw_expansion #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              held_valid,
  input  logic [1:0]        held_bank,
  input  logic [6:0]        held_seq,         // equal to inv_seq, which is taken with the copy
  output logic              exp_take,
  output logic              exp_release,
  output logic [1:0]        exp_release_bank,

  output logic              exp_rd_en,
  output logic [1:0]        exp_rd_bank,
  output logic [6:0]        exp_rd_addr,
  input  logic [63:0]       exp_rd_data,

  input  logic              inv_ready,
  input  logic [36*18-1:0]  inv_re,
  input  logic [36*18-1:0]  inv_im,
  input  logic [47:0]       inv_q,
  input  logic [39:0]       inv_u,
  input  logic [7:0]        inv_exp,
  input  logic [6:0]        inv_seq,
  input  logic              inv_clamped,
  output logic              copy,

  input  logic              wb_free,
  output logic              wb_wr_en,
  output logic [6:0]        wb_wr_addr,
  output logic [63:0]       wb_wr_data,
  output logic              wb_done,
  output logic [7:0]        wb_exp,
  output logic [6:0]        wb_seq,
  output logic              wb_clamped
);

  localparam int ROUNDS = (8 + LANES - 1) / LANES;
  localparam logic [2:0] LAST_ROUND = 3'(ROUNDS - 1);

  // MAC SEQUENCER
  // Every cycle with mac_issue set, all lanes take one term j = mac_index of
  // layer mac_round * LANES + lane for antenna mac_antenna. Antennas use the
  // two estimate sets in turn.
  logic       mac_issue;
  logic       mac_set;
  logic [2:0] mac_round;
  logic [2:0] mac_index;
  logic [4:0] mac_antenna;
  logic       round_end;
  logic       antenna_end;
  logic       group_end;
  logic       group_end_next;
  logic       set_next;
  logic [1:0] set_ready;
  logic [1:0] set_ready_next;
  logic [1:0] set_claimed;
  logic       land_valid;
  logic       land_set;
  logic [1:0] land_word;

  assign round_end = mac_issue && mac_index == 3'd7;
  assign antenna_end = round_end && mac_round == LAST_ROUND;
  assign group_end = antenna_end && mac_antenna == 5'd31;
  assign group_end_next = mac_issue && mac_index == 3'd6 && mac_round == LAST_ROUND && mac_antenna == 5'd31;
  assign set_next = mac_set ^ antenna_end;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      set_ready_next[s] = set_ready[s];
      if (antenna_end && mac_set == 1'(s)) begin
        set_ready_next[s] = 1'b0;
      end
      if (land_valid && land_word == 2'd0 && land_set == 1'(s)) begin
        set_ready_next[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_issue <= 1'b0;
      mac_set <= 1'b0;
      mac_round <= '0;
      mac_index <= '0;
      mac_antenna <= '0;
      set_ready <= '0;
    end else begin
      mac_issue <= set_ready_next[set_next];
      mac_set <= set_next;
      set_ready <= set_ready_next;
      if (mac_issue) begin
        mac_index <= mac_index + 3'd1;
      end
      if (round_end) begin
        mac_round <= antenna_end ? 3'd0 : mac_round + 3'd1;
      end
      if (antenna_end) begin
        mac_antenna <= mac_antenna + 5'd1;
      end
    end
  end

  // READ SEQUENCER
  // Each antenna is one block of four reads into the set that the MAC
  // sequencer freed last. A group is taken when its inverse is ready, a
  // weight bank is free and the previous group has issued all its reads.
  // That last condition comes long after the previous group's first weight
  // write, so its weight bank already shows as busy in wb_free and no claim
  // is kept here.
  logic       read_active;
  logic       read_set;
  logic [1:0] read_word;
  logic [4:0] read_antenna;
  logic       read_out_set;
  logic       block_free;
  logic       take;
  logic       block_start;
  logic       read_next;
  logic       last_read;

  assign block_free = !set_claimed[read_set] || (antenna_end && mac_set == read_set);
  assign take = !read_active && held_valid && inv_ready && wb_free && block_free;
  assign block_start = take || (read_active && read_word == 2'd0 && block_free);
  assign read_next = block_start || read_word != 2'd0;
  assign last_read = exp_rd_en && exp_rd_addr == 7'd127;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_set <= 1'b0;
      read_word <= '0;
      read_antenna <= '0;
      set_claimed <= '0;
      exp_rd_en <= 1'b0;
      exp_take <= 1'b0;
      exp_release <= 1'b0;
    end else begin
      exp_rd_en <= read_next;
      exp_take <= take;
      exp_release <= last_read;
      if (take) begin
        read_active <= 1'b1;
      end else if (read_next && read_word == 2'd3 && read_antenna == 5'd31) begin
        read_active <= 1'b0;
      end
      if (read_next) begin
        read_word <= read_word + 2'd1;
      end
      if (read_next && read_word == 2'd3) begin
        read_antenna <= read_antenna + 5'd1;
        read_set <= ~read_set;
      end
      for (int s = 0; s < 2; s++) begin
        if (block_start && read_set == 1'(s)) begin
          set_claimed[s] <= 1'b1;
        end else if (antenna_end && mac_set == 1'(s)) begin
          set_claimed[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      exp_rd_bank <= held_bank;
    end
    if (read_next) begin
      exp_rd_addr <= {read_antenna, read_word};
      read_out_set <= read_set;
    end
    if (last_read) begin
      exp_release_bank <= exp_rd_bank;
    end
  end

  // ESTIMATE SETS
  // Read data is valid two cycles after its address and is registered here.
  logic        pipe_valid;
  logic        pipe_set;
  logic [1:0]  pipe_word;
  logic [63:0] estimate_word [2][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      pipe_valid <= exp_rd_en;
      land_valid <= pipe_valid;
    end
  end

  always_ff @(posedge clk) begin
    pipe_set <= read_out_set;
    pipe_word <= exp_rd_addr[1:0];
    land_set <= pipe_set;
    land_word <= pipe_word;
  end

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar w = 0; w < 4; w++) begin : g_word
      logic        word_clk;
      logic [63:0] word;

      zfw_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (land_valid && land_set == 1'(s) && land_word == 2'(w)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= exp_rd_data;
      end

      assign estimate_word[s][w] = word;
    end
  end

  // COEFFICIENT STORE
  // The copy may only land once the previous group's last MAC has read the
  // store, so it waits in copy_pending after an early take. The operand
  // shifts are read at issue like the coefficients, so they change with them,
  // and the estimate sets hold unshifted words, so an early read needs no u.
  logic              store_clk;
  logic              store_busy;
  logic              store_busy_next;
  logic              copy_request;
  logic              copy_next;
  logic              copy_pending;
  logic [36*18-1:0]  store_re;
  logic [36*18-1:0]  store_im;
  logic [47:0]       store_q;
  logic [39:0]       store_u;
  logic [7:0]        store_exp;
  logic [6:0]        store_seq;
  logic              store_clamped;

  assign copy_request = take || copy_pending;
  assign store_busy_next = copy || (store_busy && !group_end);
  assign copy_next = copy_request && (!store_busy_next || group_end_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy <= 1'b0;
      copy_pending <= 1'b0;
      store_busy <= 1'b0;
    end else begin
      copy <= copy_next;
      copy_pending <= copy_request && !copy_next;
      store_busy <= store_busy_next;
    end
  end

  zfw_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_re <= inv_re;
    store_im <= inv_im;
    store_q <= inv_q;
    store_u <= inv_u;
    store_exp <= inv_exp;
    store_seq <= inv_seq;
    store_clamped <= inv_clamped;
  end

  // OPERAND STAGE
  logic        operand_clk;
  logic        operand_valid;
  logic        operand_first;
  logic        shifted_valid;
  logic        shifted_first;
  logic        product_valid;
  logic        product_first;
  logic [63:0] select_word;
  logic [31:0] select_value;
  logic [15:0] operand_re;
  logic [15:0] operand_im;
  logic [4:0]  operand_shift;

  assign select_word = estimate_word[mac_set][mac_index[2:1]];
  assign select_value = mac_index[0] ? select_word[63:32] : select_word[31:0];

  zfw_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (mac_issue),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_re <= select_value[15:0];
    operand_im <= select_value[31:16];
    operand_shift <= store_u[5*mac_index +: 5];
  end

  // SHIFTED STAGE
  // The estimate c + jd of layer j is shifted left by u_j, exactly, along with
  // c + d and c - d for the lanes' three products. The shifted c stays within
  // 20 bits, and the sum and difference within 21, because a layer with a
  // large u_j has small estimates.
  logic        shifted_clk;
  logic [19:0] estimate_re;
  logic [20:0] estimate_sum;
  logic [20:0] estimate_difference;

  zfw_clock_gate u_shifted_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (shifted_clk)
  );

  always_ff @(posedge shifted_clk) begin
    estimate_re <= 20'($signed(operand_re)) << operand_shift;
    estimate_sum <= (21'($signed(operand_re)) + 21'($signed(operand_im))) << operand_shift;
    estimate_difference <= (21'($signed(operand_re)) - 21'($signed(operand_im))) << operand_shift;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      shifted_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= mac_issue;
      shifted_valid <= operand_valid;
      product_valid <= shifted_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_first <= mac_index == 3'd0;
    shifted_first <= operand_first;
    product_first <= shifted_first;
  end

  // LANES
  logic [40:0] acc_re [LANES];
  logic [40:0] acc_im [LANES];

  for (genvar x = 0; x < LANES; x++) begin : g_lane
    zfw_expansion_lane #(
      .LANES (LANES),
      .LANE  (x)
    ) u_lane (
      .clk                 (clk),
      .scan_en             (scan_en),
      .issue               (mac_issue),
      .round               (mac_round),
      .index               (mac_index),
      .coef_re             (store_re),
      .coef_im             (store_im),
      .operand_valid       (operand_valid),
      .shifted_valid       (shifted_valid),
      .estimate_re         (estimate_re),
      .estimate_sum        (estimate_sum),
      .estimate_difference (estimate_difference),
      .product_valid       (product_valid),
      .product_first       (product_first),
      .acc_re              (acc_re[x]),
      .acc_im              (acc_im[x])
    );
  end

  // ROUND TAG
  // Taken at each round's last issue and held for eight cycles, which covers
  // the drain below, so each lane's q, E and seq stay with the group after the
  // next copy.
  logic       done_issue;
  logic       done_shifted;
  logic       done_product;
  logic       done_acc;
  logic [2:0] tag_base;
  logic [1:0] tag_count;
  logic [4:0] tag_antenna;
  logic [5:0] tag_q [LANES];
  logic [7:0] tag_exp;
  logic [6:0] tag_seq;
  logic       tag_clamped;
  logic [3:0] layers_left;

  assign layers_left = 4'd8 - 4'(mac_round) * 4'(LANES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_issue <= 1'b0;
      done_shifted <= 1'b0;
      done_product <= 1'b0;
      done_acc <= 1'b0;
    end else begin
      done_issue <= round_end;
      done_shifted <= done_issue;
      done_product <= done_shifted;
      done_acc <= done_product;
    end
  end

  always_ff @(posedge clk) begin
    if (round_end) begin
      tag_base <= 3'(mac_round * 3'(LANES));
      tag_count <= (layers_left < 4'(LANES)) ? 2'(layers_left) : 2'(LANES);
      tag_antenna <= mac_antenna;
      for (int x = 0; x < LANES; x++) begin
        for (int r = 0; r < ROUNDS; r++) begin
          if (mac_round == 3'(r) && r * LANES + x < 8) begin
            tag_q[x] <= store_q[6*(r*LANES + x) +: 6];
          end
        end
      end
      tag_exp <= store_exp;
      tag_seq <= store_seq;
      tag_clamped <= store_clamped;
    end
  end

  // SERIALIZER
  // Lane 0 is rounded straight from its accumulator. The other lanes wait in
  // hold registers and follow one per cycle, so weights leave in layer order.
  logic        emit_valid;
  logic [1:0]  emit_lane;
  logic [40:0] emit_re;
  logic [40:0] emit_im;
  logic [5:0]  emit_shift;
  logic        serial_active;
  logic [1:0]  serial_lane;

  assign emit_valid = done_acc || serial_active;
  assign emit_lane = done_acc ? 2'd0 : serial_lane;

  if (LANES > 1) begin : g_hold
    logic        hold_clk;
    logic [40:0] hold_re [1:LANES-1];
    logic [40:0] hold_im [1:LANES-1];

    zfw_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (done_acc),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      for (int x = 1; x < LANES; x++) begin
        hold_re[x] <= acc_re[x];
        hold_im[x] <= acc_im[x];
      end
    end

    always_comb begin
      emit_re = acc_re[0];
      emit_im = acc_im[0];
      for (int x = 1; x < LANES; x++) begin
        if (emit_lane == 2'(x)) begin
          emit_re = hold_re[x];
          emit_im = hold_im[x];
        end
      end
    end

    // The rounding shift of the lane that leaves next is picked a cycle ahead,
    // so that the rounder's shifter starts from a register.
    logic emit_shift_clk;

    zfw_clock_gate u_emit_shift_gate (
      .clk         (clk),
      .enable      (done_product || emit_valid),
      .test_enable (scan_en),
      .gated_clk   (emit_shift_clk)
    );

    always_ff @(posedge emit_shift_clk) begin
      emit_shift <= tag_q[0];
      for (int x = 1; x < LANES; x++) begin
        if (!done_product && emit_lane == 2'(x - 1)) begin
          emit_shift <= tag_q[x];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        serial_active <= 1'b0;
        serial_lane <= '0;
      end else if (emit_valid) begin
        serial_active <= 2'(emit_lane + 2'd1) < tag_count;
        serial_lane <= emit_lane + 2'd1;
      end
    end
  end else begin : g_single
    assign emit_re = acc_re[0];
    assign emit_im = acc_im[0];
    assign emit_shift = tag_q[0];
    assign serial_active = 1'b0;
    assign serial_lane = '0;
  end

  // ROUNDING
  logic       round_clk;
  logic       round_valid;
  logic [2:0] round_layer;
  logic [4:0] round_antenna;
  logic [15:0] weight_re;
  logic [15:0] weight_im;
  logic        weight_re_saturated;
  logic        weight_im_saturated;

  zfw_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (emit_valid),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  zfw_expansion_round u_round_re (
    .clk       (round_clk),
    .shift     (emit_shift),
    .value     (emit_re),
    .rounded   (weight_re),
    .saturated (weight_re_saturated)
  );

  zfw_expansion_round u_round_im (
    .clk       (round_clk),
    .shift     (emit_shift),
    .value     (emit_im),
    .rounded   (weight_im),
    .saturated (weight_im_saturated)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= emit_valid;
    end
  end

  always_ff @(posedge round_clk) begin
    round_layer <= tag_base + 3'(emit_lane);
    round_antenna <= tag_antenna;
  end

  // WEIGHT SATURATION
  // The rounders hold their last outputs between weights, so only cycles
  // with round_valid count. The flag restarts at each group's first weight.
  logic weight_saturated;

  always_ff @(posedge clk) begin
    if (round_valid && round_layer == 3'd0 && round_antenna == 5'd0) begin
      weight_saturated <= weight_re_saturated || weight_im_saturated;
    end else if (round_valid && (weight_re_saturated || weight_im_saturated)) begin
      weight_saturated <= 1'b1;
    end
  end

  // BEAT PACKING
  // The even layer waits in the low half, the odd layer completes the beat.
  logic        low_clk;
  logic        high_clk;
  logic [31:0] beat_low;
  logic [31:0] beat_high;

  zfw_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (round_valid && !round_layer[0]),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  zfw_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (round_valid && round_layer[0]),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    beat_low <= {weight_im, weight_re};
  end

  always_ff @(posedge high_clk) begin
    beat_high <= {weight_im, weight_re};
    wb_wr_addr <= {round_antenna, round_layer[2:1]};
  end

  assign wb_wr_data = {beat_high, beat_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_wr_en <= 1'b0;
      wb_done <= 1'b0;
    end else begin
      wb_wr_en <= round_valid && round_layer[0];
      wb_done <= round_valid && round_layer == 3'd7 && round_antenna == 5'd31;
    end
  end

  assign wb_exp = tag_exp;
  assign wb_seq = tag_seq;
  assign wb_clamped = tag_clamped || weight_saturated;

endmodule
