// Noise loading and per-layer power-of-two scaling of the retiring Gram entries.
module zfw_normalize (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ret_valid,
  input  logic [5:0]   ret_index,
  input  logic [39:0]  ret_re,
  input  logic [39:0]  ret_im,
  input  logic [31:0]  ret_nv,
  input  logic [6:0]   ret_seq,

  output logic         ld_valid,
  output logic [5:0]   ld_index,
  output logic [17:0]  ld_re,
  output logic [17:0]  ld_im,
  output logic         ld_last,
  output logic [39:0]  ld_shift,     // t_l in bits 5l+4:5l
  output logic [135:0] ld_gain,      // G'_l in bits 17l+16:17l
  output logic [6:0]   ld_seq
);

  // Row and column of each entry in retire order.
  function automatic logic [5:0] entry_layers(input logic [5:0] index);
    int entry;
    entry = 8;
    entry_layers = {index[2:0], index[2:0]};
    for (int row = 0; row < 8; row++) begin
      for (int column = row + 1; column < 8; column++) begin
        if (index == 6'(entry)) begin
          entry_layers = {3'(row), 3'(column)};
        end
        entry++;
      end
    end
  endfunction

  // NOISE LOADING
  // A diagonal entry carries its noise-free value in the imaginary part, which
  // is zero there, so the gain shares the imaginary datapath.
  logic               entry_diagonal;
  logic               loaded_clk;
  logic               loaded_valid;
  logic               loaded_diagonal;
  logic [2:0]         loaded_row;
  logic [2:0]         loaded_column;
  logic signed [38:0] loaded_re;
  logic signed [38:0] loaded_im;

  assign entry_diagonal = ret_index[5:3] == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_valid <= 1'b0;
    end else begin
      loaded_valid <= ret_valid;
    end
  end

  zfw_clock_gate u_loaded_gate (
    .clk         (clk),
    .enable      (ret_valid),
    .test_enable (scan_en),
    .gated_clk   (loaded_clk)
  );

  always_ff @(posedge loaded_clk) begin
    loaded_diagonal <= entry_diagonal;
    {loaded_row, loaded_column} <= entry_layers(ret_index);
    loaded_re <= ret_re[38:0] + (entry_diagonal ? {7'd0, ret_nv} : 39'd0);
    loaded_im <= entry_diagonal ? ret_re[38:0] : ret_im[38:0];
  end

  always_ff @(posedge clk) begin
    if (ret_valid && ret_index == 6'd0) begin
      ld_seq <= ret_seq;
    end
  end

  // LAYER SHIFT
  // t = floor((bitlen(a) - 16) / 2) puts a * 2^(-2t) in [2^15, 2^17), and a
  // zero diagonal takes the top of the range. Diagonal entries are never negative.
  // An off-diagonal entry reads the shifts that its diagonal entries wrote on
  // leaving, which works because the eight diagonal entries retire first and
  // the first off-diagonal one needs t_1 four cycles after it is written.
  logic signed [4:0] layer_shift [8];
  logic signed [4:0] diagonal_shift;
  logic signed [5:0] entry_shift;

  always_comb begin
    diagonal_shift = 5'sd10;
    for (int bit_index = 0; bit_index < 37; bit_index++) begin
      if (loaded_re[bit_index]) begin
        diagonal_shift = 5'((bit_index - 15) >>> 1);
      end
    end
  end

  always_comb begin
    if (loaded_diagonal) begin
      entry_shift = {diagonal_shift, 1'b0};
    end else begin
      entry_shift = {layer_shift[loaded_row][4], layer_shift[loaded_row]}
                  + {layer_shift[loaded_column][4], layer_shift[loaded_column]};
    end
  end

  // SHIFT STAGE
  // Adding 2^(s-1) - 1 plus a carry for non-negative values, and truncating below,
  // rounds to nearest with ties away from zero. The gain rounds up, which adds
  // 2^s - 1. A shift of zero or less adds nothing and becomes a left shift. The
  // constants are formed here, ahead of the adders.
  logic [19:0]        entry_ceiling;      // bit k set when k < s
  logic [19:0]        entry_round_re;
  logic [19:0]        entry_round_im;
  logic               shift_clk;
  logic               shift_valid;
  logic               shift_diagonal;
  logic [2:0]         shift_row;
  logic signed [5:0]  shift_amount;
  logic [19:0]        shift_round_re;
  logic [19:0]        shift_round_im;
  logic signed [38:0] shift_re;
  logic signed [38:0] shift_im;

  always_comb begin
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      entry_ceiling[bit_index] = entry_shift > $signed(6'(bit_index));
    end
  end

  assign entry_round_re = (entry_ceiling >> 1) + 20'(entry_ceiling[0] && !loaded_re[38]);
  assign entry_round_im = loaded_diagonal ? entry_ceiling
                        : (entry_ceiling >> 1) + 20'(entry_ceiling[0] && !loaded_im[38]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= loaded_valid;
    end
  end

  zfw_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (loaded_valid),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_diagonal <= loaded_diagonal;
    shift_row <= loaded_row;
    shift_amount <= entry_shift;
    shift_round_re <= entry_round_re;
    shift_round_im <= entry_round_im;
    shift_re <= loaded_re;
    shift_im <= loaded_im;
  end

  // ROUNDING ADD
  logic               rounded_clk;
  logic               rounded_valid;
  logic               rounded_diagonal;
  logic [2:0]         rounded_row;
  logic signed [4:0]  rounded_shift;      // t of a diagonal entry
  logic [5:0]         rounded_distance;   // s + 16
  logic signed [38:0] rounded_re;
  logic signed [38:0] rounded_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= shift_valid;
    end
  end

  zfw_clock_gate u_rounded_gate (
    .clk         (clk),
    .enable      (shift_valid),
    .test_enable (scan_en),
    .gated_clk   (rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    rounded_diagonal <= shift_diagonal;
    rounded_row <= shift_row;
    rounded_shift <= shift_amount[5:1];
    rounded_distance <= 6'(shift_amount + 6'sd16);
    rounded_re <= shift_re + {19'd0, shift_round_re};
    rounded_im <= shift_im + {19'd0, shift_round_im};
  end

  // SHIFT AND SATURATE
  // Both directions are one right shift of the value widened by 16 places.
  // The result leaves 18 bits when a bit of the value from s + 17 up differs
  // from the sign, which is read beside the shifter rather than after it.
  logic [17:0]        shifted_re;
  logic [17:0]        shifted_im;
  logic [38:0]        high_mask;
  logic               overflow_re;
  logic               overflow_im;
  logic signed [17:0] saturated_re;
  logic signed [17:0] saturated_im;
  logic               out_clk;

  assign shifted_re = 18'($signed({rounded_re, 16'd0}) >>> rounded_distance);
  assign shifted_im = 18'($signed({rounded_im, 16'd0}) >>> rounded_distance);
  assign high_mask = ~((39'd2 << rounded_distance) - 39'd1);
  assign overflow_re = |((rounded_re ^ {39{rounded_re[38]}}) & high_mask);
  assign overflow_im = |((rounded_im ^ {39{rounded_im[38]}}) & high_mask);
  assign saturated_re = overflow_re ? {rounded_re[38], {17{!rounded_re[38]}}} : shifted_re;
  assign saturated_im = overflow_im ? {rounded_im[38], {17{!rounded_im[38]}}} : shifted_im;

  zfw_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (rounded_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ld_re <= saturated_re;
    ld_im <= rounded_diagonal ? 18'd0 : saturated_im;
  end

  // LAYER REGISTERS
  // Written as each diagonal entry leaves. The gain is never negative, so the
  // signed saturation gives min(G', 2^17 - 1).
  for (genvar layer = 0; layer < 8; layer++) begin : g_layer
    logic              layer_clk;
    logic signed [4:0] stored_shift;
    logic [16:0]       stored_gain;

    zfw_clock_gate u_layer_gate (
      .clk         (clk),
      .enable      (rounded_valid && rounded_diagonal && rounded_row == 3'(layer)),
      .test_enable (scan_en),
      .gated_clk   (layer_clk)
    );

    always_ff @(posedge layer_clk) begin
      stored_shift <= rounded_shift;
      stored_gain <= saturated_im[16:0];
    end

    assign layer_shift[layer] = stored_shift;
    assign ld_shift[5*layer +: 5] = stored_shift;
    assign ld_gain[17*layer +: 17] = stored_gain;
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

endmodule
