// Noise loading and block floating-point normalization of the retiring Gram entries.
module zfw_normalize (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ret_valid,
  input  logic [5:0]  ret_index,
  input  logic [39:0] ret_re,
  input  logic [39:0] ret_im,
  input  logic [31:0] ret_nv,
  input  logic [6:0]  ret_seq,

  output logic        ld_valid,
  output logic [5:0]  ld_index,
  output logic [17:0] ld_re,
  output logic [17:0] ld_im,
  output logic        ld_last,
  output logic [4:0]  ld_exp,
  output logic [6:0]  ld_seq
);

  localparam int HOLD = 8;          // diagonal entries ahead of the exponent

  // NOISE LOADING
  logic        entry_diagonal;
  logic [31:0] noise;
  logic        loaded_valid;
  logic        loaded_diagonal;
  logic        loaded_first;
  logic [39:0] loaded_re;
  logic [39:0] loaded_im;

  assign entry_diagonal = ret_index[5:3] == 3'd0;
  assign noise = entry_diagonal ? ret_nv : 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_valid <= 1'b0;
    end else begin
      loaded_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    loaded_diagonal <= entry_diagonal;
    loaded_first <= ret_index == 6'd0;
    loaded_re <= ret_re + {8'd0, noise};
    loaded_im <= ret_im;
  end

  // GROUP EXPONENT
  // The bit length is monotonic, so the largest shift of the diagonal entries is the
  // shift of the largest one. Diagonal entries are never negative.
  logic [4:0] entry_shift;
  logic [4:0] group_shift;
  logic [6:0] group_seq;

  always_comb begin
    entry_shift = 5'd0;
    for (int bit_index = 17; bit_index < 40; bit_index++) begin
      if (loaded_re[bit_index]) begin
        entry_shift = 5'(bit_index - 16);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loaded_valid && loaded_diagonal) begin
      if (loaded_first || entry_shift > group_shift) begin
        group_shift <= entry_shift;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid && ret_index == 6'd0) begin
      group_seq <= ret_seq;
    end
  end

  // HOLDING LINE
  logic [39:0]     hold_re [HOLD];
  logic [39:0]     hold_im [HOLD];
  logic [HOLD-1:0] hold_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= {hold_valid[HOLD-2:0], loaded_valid};
    end
  end

  always_ff @(posedge clk) begin
    hold_re[0] <= loaded_re;
    hold_im[0] <= loaded_im;
    for (int stage = 1; stage < HOLD; stage++) begin
      hold_re[stage] <= hold_re[stage - 1];
      hold_im[stage] <= hold_im[stage - 1];
    end
  end

  // ROUNDING ADD
  // Adding 2^(e-1) - 1 plus a carry for non-negative values, and truncating below,
  // rounds to nearest with ties away from zero.
  logic [39:0] round_mask;
  logic        round_re_carry;
  logic        round_im_carry;
  logic [40:0] rounded_re;
  logic [40:0] rounded_im;
  logic        rounded_valid;

  always_comb begin
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      round_mask[bit_index] = bit_index + 1 < int'(group_shift);
    end
  end

  assign round_re_carry = group_shift != 5'd0 && !hold_re[HOLD-1][39];
  assign round_im_carry = group_shift != 5'd0 && !hold_im[HOLD-1][39];

  always_ff @(posedge clk) begin
    rounded_re <= {hold_re[HOLD-1][39], hold_re[HOLD-1]} + {1'b0, round_mask} + {40'd0, round_re_carry};
    rounded_im <= {hold_im[HOLD-1][39], hold_im[HOLD-1]} + {1'b0, round_mask} + {40'd0, round_im_carry};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= hold_valid[HOLD-1];
    end
  end

  // SHIFT AND SATURATE
  logic signed [40:0] shifted_re;
  logic signed [40:0] shifted_im;
  logic               overflow_re;
  logic               overflow_im;

  assign shifted_re = $signed(rounded_re) >>> group_shift;
  assign shifted_im = $signed(rounded_im) >>> group_shift;
  assign overflow_re = shifted_re[40:17] != {24{shifted_re[40]}};
  assign overflow_im = shifted_im[40:17] != {24{shifted_im[40]}};

  always_ff @(posedge clk) begin
    if (overflow_re) begin
      ld_re <= {shifted_re[40], {17{!shifted_re[40]}}};
    end else begin
      ld_re <= shifted_re[17:0];
    end

    if (overflow_im) begin
      ld_im <= {shifted_im[40], {17{!shifted_im[40]}}};
    end else begin
      ld_im <= shifted_im[17:0];
    end
  end

  // LOAD STREAM
  // A group's 36 entries always arrive back to back, so the index counts entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
      ld_index <= 6'd0;
    end else begin
      ld_valid <= rounded_valid;
      if (ld_valid) begin
        ld_index <= ld_index == 6'd35 ? 6'd0 : ld_index + 6'd1;
      end
    end
  end

  assign ld_last = ld_valid && ld_index == 6'd35;
  assign ld_exp = group_shift;
  assign ld_seq = group_seq;

endmodule
