// Gram lane: one conjugate complex MAC a cycle over the 36 upper-triangle entries of each antenna.
module zfw_gram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        full_valid,
  input  logic [1:0]  full_bank,
  input  logic [6:0]  full_seq,
  input  logic [31:0] full_nv,
  output logic        gram_take,
  output logic        gram_release,
  output logic [1:0]  gram_release_bank,

  output logic        gram_rd_en,
  output logic [1:0]  gram_rd_bank,
  output logic [6:0]  gram_rd_addr,
  input  logic [63:0] gram_rd_data,

  input  logic        load_ready,

  output logic        ret_valid,
  output logic [5:0]  ret_index,
  output logic [39:0] ret_re,
  output logic [39:0] ret_im,
  output logic [31:0] ret_nv,
  output logic [6:0]  ret_seq
);

  typedef enum logic [1:0] {
    SHADOW_EMPTY,
    SHADOW_LOADING,
    SHADOW_FULL
  } shadow_state_t;

  shadow_state_t shadow_state;
  logic          swap;

  // READ SEQUENCER
  logic        group_open;          // words of the taken bank remain to be read
  logic [1:0]  group_bank;
  logic [6:0]  group_seq;
  logic [31:0] group_nv;
  logic [4:0]  read_antenna;
  logic [1:0]  read_word;
  logic        burst_start;
  logic        burst_end;
  logic        group_end;

  assign burst_start = shadow_state == SHADOW_EMPTY && (group_open || full_valid);
  assign burst_end = gram_rd_en && read_word == 2'd3;
  assign group_end = burst_end && read_antenna == 5'd31;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_rd_en <= 1'b0;
      gram_take <= 1'b0;
      gram_release <= 1'b0;
      group_open <= 1'b0;
      group_bank <= 2'd0;
      read_antenna <= 5'd0;
      read_word <= 2'd0;
    end else begin
      gram_take <= burst_start && !group_open;
      gram_release <= group_end;

      if (burst_start) begin
        gram_rd_en <= 1'b1;
      end else if (burst_end) begin
        gram_rd_en <= 1'b0;
      end

      if (burst_start && !group_open) begin
        group_open <= 1'b1;
        group_bank <= full_bank;
      end else if (group_end) begin
        group_open <= 1'b0;
      end

      if (gram_rd_en) begin
        read_word <= read_word + 2'd1;
      end

      if (burst_end) begin
        read_antenna <= read_antenna + 5'd1;
      end
    end
  end

  // The queue head still shows the group in the cycle of its take.
  always_ff @(posedge clk) begin
    if (gram_take) begin
      group_seq <= full_seq;
      group_nv <= full_nv;
    end
  end

  assign gram_rd_bank = group_bank;
  assign gram_rd_addr = {read_antenna, read_word};
  assign gram_release_bank = group_bank;

  // SHADOW BUFFER
  logic [1:0]   return_valid;
  logic [1:0]   return_word;
  logic [255:0] shadow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 2'b00;
      return_word <= 2'd0;
      shadow_state <= SHADOW_EMPTY;
    end else begin
      return_valid <= {return_valid[0], gram_rd_en};

      if (return_valid[1]) begin
        return_word <= return_word + 2'd1;
      end

      if (burst_start) begin
        shadow_state <= SHADOW_LOADING;
      end else if (return_valid[1] && return_word == 2'd3) begin
        shadow_state <= SHADOW_FULL;
      end else if (swap) begin
        shadow_state <= SHADOW_EMPTY;
      end
    end
  end

  // The read data is registered straight into the shadow word it belongs to.
  for (genvar word = 0; word < 4; word++) begin : g_shadow
    logic        word_clk;
    logic [63:0] word_data;

    zfw_clock_gate u_gate (
      .clk         (clk),
      .enable      (return_valid[1] && return_word == word),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= gram_rd_data;
    end

    assign shadow[64*word +: 64] = word_data;
  end

  // ACTIVE BUFFER
  logic [255:0] active;
  logic         active_clk;

  zfw_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active <= shadow;
  end

  // ENTRY SEQUENCER
  // The shadow holds antenna read_antenna - 1, so read_antenna 0 means the last antenna.
  // That antenna retires the group, so it starts only while the factor register file is
  // free (load_ready). Otherwise the lane waits at the boundary with the antenna loaded.
  logic       mac_valid;
  logic       mac_first;
  logic       mac_last;
  logic [2:0] row;
  logic [2:0] column;
  logic       diagonal;
  logic       entry_last;
  logic       swap_ready;
  logic       shadow_last;

  assign shadow_last = read_antenna == 5'd0;
  assign swap_ready = shadow_state == SHADOW_FULL && (!shadow_last || load_ready);
  assign diagonal = row == column;
  assign entry_last = row == 3'd6 && column == 3'd7;
  assign swap = swap_ready && (!mac_valid || entry_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
      row <= 3'd0;
      column <= 3'd0;
    end else begin
      if (swap) begin
        mac_valid <= 1'b1;
      end else if (entry_last) begin
        mac_valid <= 1'b0;
      end

      if (mac_valid) begin
        if (diagonal && row == 3'd7) begin
          row <= 3'd0;
          column <= 3'd1;
        end else if (diagonal) begin
          row <= row + 3'd1;
          column <= column + 3'd1;
        end else if (entry_last) begin
          row <= 3'd0;
          column <= 3'd0;
        end else if (column == 3'd7) begin
          row <= row + 3'd1;
          column <= row + 3'd2;
        end else begin
          column <= column + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      mac_first <= read_antenna == 5'd1;
      mac_last <= shadow_last;
    end
  end

  // Group tags move to the retire side when its last antenna starts, before the next take.
  always_ff @(posedge clk) begin
    if (swap && shadow_last) begin
      ret_nv <= group_nv;
      ret_seq <= group_seq;
    end
  end

  // OPERANDS
  logic [31:0] operand_row;
  logic [31:0] operand_column;
  logic        operand_valid;
  logic        operand_first;
  logic        operand_last;
  logic        operand_diagonal;

  always_ff @(posedge clk) begin
    operand_row <= active[32*row +: 32];
    operand_column <= active[32*column +: 32];
    operand_first <= mac_first;
    operand_last <= mac_last;
    operand_diagonal <= diagonal;
  end

  // MULTIPLY, FIRST STAGE
  // Each 16x16 product is cut into the partial products of the low and high byte of
  // its second operand, and the two products of each output part are summed here.
  logic signed [15:0] row_re;
  logic signed [15:0] row_im;
  logic signed [8:0]  column_re_low;
  logic signed [7:0]  column_re_high;
  logic signed [8:0]  column_im_low;
  logic signed [7:0]  column_im_high;
  logic signed [24:0] real_low;
  logic signed [24:0] real_high;
  logic signed [24:0] imag_low;
  logic signed [24:0] imag_high;
  logic               half_valid;
  logic               half_first;
  logic               half_last;
  logic               half_diagonal;

  assign row_re = operand_row[15:0];
  assign row_im = operand_row[31:16];
  assign column_re_low = {1'b0, operand_column[7:0]};
  assign column_re_high = operand_column[15:8];
  assign column_im_low = {1'b0, operand_column[23:16]};
  assign column_im_high = operand_column[31:24];

  always_ff @(posedge clk) begin
    real_low <= row_re * column_re_low + row_im * column_im_low;
    real_high <= row_re * column_re_high + row_im * column_im_high;
    imag_low <= row_re * column_im_low - row_im * column_re_low;
    imag_high <= row_re * column_im_high - row_im * column_re_high;
    half_first <= operand_first;
    half_last <= operand_last;
    half_diagonal <= operand_diagonal;
  end

  // MULTIPLY, SECOND STAGE
  // conj(row) * column
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_diagonal;

  always_ff @(posedge clk) begin
    product_re <= $signed({real_high, 8'd0}) + 33'(real_low);
    product_im <= $signed({imag_high, 8'd0}) + 33'(imag_low);
    product_first <= half_first;
    product_last <= half_last;
    product_diagonal <= half_diagonal;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      half_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= mac_valid;
      half_valid <= operand_valid;
      product_valid <= half_valid;
    end
  end

  // ACCUMULATOR
  // Two rotating shift registers: the real parts of all 36 entries, and the imaginary
  // parts of the 28 off-diagonal ones, which rotate only on off-diagonal MACs.
  logic        [39:0] ring_re [36];
  logic        [39:0] ring_im [28];
  logic signed [39:0] addend_re;
  logic signed [39:0] addend_im;
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;
  logic               ring_re_clk;
  logic               ring_im_clk;
  logic               ret_diagonal;

  assign addend_re = product_first ? 40'sd0 : ring_re[0];
  assign addend_im = product_first ? 40'sd0 : ring_im[0];
  assign sum_re = addend_re + 40'(product_re);
  assign sum_im = addend_im + 40'(product_im);

  zfw_clock_gate u_ring_re_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (ring_re_clk)
  );

  zfw_clock_gate u_ring_im_gate (
    .clk         (clk),
    .enable      (product_valid && !product_diagonal),
    .test_enable (scan_en),
    .gated_clk   (ring_im_clk)
  );

  always_ff @(posedge ring_re_clk) begin
    for (int slot = 0; slot < 35; slot++) begin
      ring_re[slot] <= ring_re[slot + 1];
    end
    ring_re[35] <= sum_re;
  end

  always_ff @(posedge ring_im_clk) begin
    for (int slot = 0; slot < 27; slot++) begin
      ring_im[slot] <= ring_im[slot + 1];
    end
    ring_im[27] <= sum_im;
  end

  // RETIRE
  // The newest ring slot is the retiring sum. Every pass retires exactly 36 entries
  // back to back, so the index counts retires.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_index <= 6'd0;
    end else begin
      ret_valid <= product_valid && product_last;
      if (ret_valid) begin
        ret_index <= ret_index == 6'd35 ? 6'd0 : ret_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    ret_diagonal <= product_diagonal;
  end

  assign ret_re = ring_re[35];
  assign ret_im = ret_diagonal ? 40'd0 : ring_im[27];

endmodule
