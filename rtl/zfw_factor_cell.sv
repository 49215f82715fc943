// Complex multiply-accumulate cell of the factor unit, with the rounding and scaling of each op's result.
module zfw_factor_cell (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        issue,
  input  logic [1:0]  phase,
  input  logic        diagonal,
  input  logic        init,
  input  logic        first,
  input  logic        last,
  input  logic        final_op,
  input  logic [2:0]  row,
  input  logic [5:0]  dest,
  input  logic [35:0] read_a,         // {Q, I} of the first source
  input  logic [35:0] read_b,         // {Q, I} of the second source

  output logic [2:0]  scale_row,
  input  logic [16:0] scale_root,     // y of scale_row
  input  logic [3:0]  scale_shift,    // s of scale_row

  output logic        pivot_valid,
  output logic [17:0] pivot,
  output logic [2:0]  pivot_row,

  output logic        result_valid,
  output logic [5:0]  result_slot,
  output logic        result_final,
  output logic [35:0] result,         // {Q, I}
  output logic        saturated       // pulse, a kept sum or result saturated
);

  localparam logic [1:0] PHASE_CHOLESKY = 2'd1;
  localparam logic [1:0] PHASE_INVERSE  = 2'd2;
  localparam logic [1:0] PHASE_PRODUCT  = 2'd3;

  typedef struct packed {
    logic [1:0] phase;
    logic       diagonal;
    logic       final_op;
    logic [5:0] dest;             // also i of a diagonal op
  } op_t;

  function automatic logic signed [17:0] saturate(input logic signed [39:0] value);
    if (value > 40'sd131071) begin
      return 18'sd131071;
    end
    if (value < -40'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  // Whether rnd(value, n) leaves the 18-bit range, compared ahead of the
  // rounding adder.
  function automatic logic rounds_over(input logic signed [39:0] value, input int n);
    logic signed [39:0] high;
    logic signed [39:0] low;
    high = (40'sd1 <<< (n + 17)) - (40'sd1 <<< (n - 1));
    low = -(40'sd1 <<< (n + 17)) - (40'sd1 <<< (n - 1));
    return value >= high || value <= low;
  endfunction

  // Whether value >>> shift leaves the 18-bit range, that is whether a bit from
  // 17 + shift up differs from the sign.
  function automatic logic shifts_over(input logic signed [35:0] value, input logic [4:0] shift);
    logic [35:0] above;
    above = ~((36'd1 << (6'd17 + 6'(shift))) - 36'd1);
    return |((value ^ {36{value[35]}}) & above);
  endfunction

  // READ REGISTER
  // Operands are conditioned so that every phase is a plain complex product.
  // Phase 1 takes -conj(a) * b and phase 3 takes a * conj(b). The init term
  // multiplies a by 1.0, which is 2^17 and needs a nineteenth bit.
  logic               mul_valid;
  logic               mul_first;
  logic               mul_last;
  op_t                mul_op;
  logic [2:0]         mul_row;
  logic signed [18:0] mul_a_re;
  logic signed [17:0] mul_a_im;
  logic signed [18:0] mul_b_re;
  logic signed [18:0] mul_b_im;

  logic signed [17:0] a_re;
  logic signed [17:0] a_im;
  logic signed [17:0] b_re;
  logic signed [17:0] b_im;

  assign a_re = read_a[17:0];
  assign a_im = read_a[35:18];
  assign b_re = read_b[17:0];
  assign b_im = read_b[35:18];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      mul_first <= first;
      mul_last <= last;
      mul_op <= '{phase: phase, diagonal: diagonal, final_op: final_op, dest: dest};
      mul_row <= row;
      mul_a_re <= (phase == PHASE_CHOLESKY && !init) ? -a_re : a_re;
      mul_a_im <= a_im;
      mul_b_re <= init ? 19'sd131072 : b_re;
      mul_b_im <= init ? 19'sd0 : (phase == PHASE_PRODUCT) ? -b_im : b_im;
    end
  end

  // PARTIAL PRODUCTS
  // The second operand is split at bit 9. Each half-product sum stays within
  // 2^27 because no operand exceeds 2^17 in magnitude.
  logic               part_valid;
  logic               part_first;
  logic               part_last;
  op_t                part_op;
  logic [2:0]         part_row;
  logic signed [27:0] part_re_high;
  logic signed [27:0] part_re_low;
  logic signed [27:0] part_im_high;
  logic signed [27:0] part_im_low;

  logic signed [9:0]  b_re_high;
  logic signed [9:0]  b_re_low;
  logic signed [9:0]  b_im_high;
  logic signed [9:0]  b_im_low;

  assign b_re_high = mul_b_re[18:9];
  assign b_re_low = $signed({1'b0, mul_b_re[8:0]});
  assign b_im_high = mul_b_im[18:9];
  assign b_im_low = $signed({1'b0, mul_b_im[8:0]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= mul_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_first <= mul_first;
    part_last <= mul_last;
    part_op <= mul_op;
    part_row <= mul_row;
    part_re_high <= mul_a_re * b_re_high - mul_a_im * b_im_high;
    part_re_low <= mul_a_re * b_re_low - mul_a_im * b_im_low;
    part_im_high <= mul_a_re * b_im_high + mul_a_im * b_re_high;
    part_im_low <= mul_a_re * b_im_low + mul_a_im * b_re_low;
  end

  // ACCUMULATE
  logic               acc_valid;
  op_t                acc_op;
  logic [2:0]         acc_row;
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= part_valid && part_last;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      acc_op <= part_op;
      acc_row <= part_row;
      acc_re <= (part_first ? 40'sd0 : acc_re) + (part_re_high <<< 9) + part_re_low;
      acc_im <= (part_first ? 40'sd0 : acc_im) + (part_im_high <<< 9) + part_im_low;
    end
  end

  // ROUND THE SUM
  // Rounding to nearest with ties away from zero adds 2^(n-1), less one for a
  // negative value, before the arithmetic shift. Phase 3 drops 12 bits and the
  // other phases drop 17.
  logic               acc_product;
  logic               acc_inverse;
  logic               acc_inverse_diagonal;
  logic signed [39:0] round_re;
  logic signed [39:0] round_im;
  logic signed [17:0] sum_re_rounded;
  logic signed [17:0] sum_im_rounded;

  assign acc_product = (acc_op.phase == PHASE_PRODUCT);
  assign acc_inverse = (acc_op.phase == PHASE_INVERSE) && !acc_op.diagonal;
  assign acc_inverse_diagonal = (acc_op.phase == PHASE_INVERSE) && acc_op.diagonal;

  always_comb begin
    if (acc_product) begin
      round_re = acc_re + (acc_re[39] ? 40'sd2047 : 40'sd2048);
      round_im = acc_im + (acc_im[39] ? 40'sd2047 : 40'sd2048);
      sum_re_rounded = saturate(round_re >>> 12);
      sum_im_rounded = saturate(round_im >>> 12);
    end else begin
      round_re = acc_re + (acc_re[39] ? 40'sd65535 : 40'sd65536);
      round_im = acc_im + (acc_im[39] ? 40'sd65535 : 40'sd65536);
      sum_re_rounded = saturate(round_re >>> 17);
      sum_im_rounded = saturate(round_im >>> 17);
    end
  end

  // FINALIZE OPERANDS
  // Every result leaves as sat18(rnd(t * y, n)). The inverse's diagonal takes
  // t = 2^12 and n = 16 - s, which equals rnd(y << s, 4). Phase 3 takes
  // y = 2^8 and n = 8, which passes t unchanged. The inverse's off-diagonal
  // takes -y in place of negating its result.
  logic               fin_valid;
  op_t                fin_op;
  logic signed [17:0] fin_t_re;
  logic signed [17:0] fin_t_im;
  logic signed [17:0] fin_y;
  logic [4:0]         fin_shift;

  assign scale_row = acc_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_valid <= 1'b0;
    end else begin
      fin_valid <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      fin_op <= acc_op;
      fin_t_re <= acc_inverse_diagonal ? 18'sd4096 : sum_re_rounded;
      fin_t_im <= acc_inverse_diagonal ? 18'sd0 : sum_im_rounded;
      if (acc_product) begin
        fin_y <= 18'sd256;
        fin_shift <= 5'd8;
      end else begin
        fin_y <= acc_inverse ? -$signed({1'b0, scale_root}) : $signed({1'b0, scale_root});
        fin_shift <= 5'd16 - {1'b0, scale_shift};
      end
    end
  end

  // PIVOT
  assign pivot_valid = fin_valid && (fin_op.phase == PHASE_CHOLESKY) && fin_op.diagonal;
  assign pivot = fin_t_re;
  assign pivot_row = fin_op.dest[2:0];

  // SCALE PRODUCTS
  logic               prod_valid;
  op_t                prod_op;
  logic signed [26:0] prod_re_high;
  logic signed [26:0] prod_re_low;
  logic signed [26:0] prod_im_high;
  logic signed [26:0] prod_im_low;
  logic               prod_re_negative;
  logic               prod_im_negative;
  logic [4:0]         prod_shift;

  logic signed [8:0]  y_high;
  logic signed [9:0]  y_low;

  assign y_high = fin_y[17:9];
  assign y_low = $signed({1'b0, fin_y[8:0]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= fin_valid;
    end
  end

  always_ff @(posedge clk) begin
    prod_op <= fin_op;
    prod_re_high <= fin_t_re * y_high;
    prod_re_low <= fin_t_re * y_low;
    prod_im_high <= fin_t_im * y_high;
    prod_im_low <= fin_t_im * y_low;
    prod_re_negative <= fin_t_re[17] ^ fin_y[17];
    prod_im_negative <= fin_t_im[17] ^ fin_y[17];
    prod_shift <= fin_shift;
  end

  // SCALE SUM
  logic               sum_valid;
  op_t                sum_op;
  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;
  logic [4:0]         sum_shift;
  logic [16:0]        half_unit;      // 2^(n-1)

  assign half_unit = 17'd1 << (prod_shift - 5'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= prod_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_op <= prod_op;
    sum_re <= (prod_re_high <<< 9) + prod_re_low + $signed({1'b0, half_unit}) - $signed({1'b0, prod_re_negative});
    sum_im <= (prod_im_high <<< 9) + prod_im_low + $signed({1'b0, half_unit}) - $signed({1'b0, prod_im_negative});
    sum_shift <= prod_shift;
  end

  // RESULT
  // The result is registered once more before it fans out to the 36 entries.
  // The pivot leaves through the diagonal cell, so its own result is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sum_valid && !((sum_op.phase == PHASE_CHOLESKY) && sum_op.diagonal);
    end
  end

  always_ff @(posedge clk) begin
    result_slot <= sum_op.dest;
    result_final <= sum_op.final_op;
    result <= {saturate(sum_im >>> sum_shift), saturate(sum_re >>> sum_shift)};
  end

  // KEPT SATURATION
  // Both narrowings also see values that are thrown away. The inverse's
  // diagonal replaces its sum by 2^12, and a pivot op's scaled result is
  // dropped, often saturated. Neither may count, so the sum is taken only
  // beside acc_valid and the result only beside result_valid.
  logic sum_overflow;
  logic result_saturated;

  assign sum_overflow = acc_product ? (rounds_over(acc_re, 12) || rounds_over(acc_im, 12))
                                    : (rounds_over(acc_re, 17) || rounds_over(acc_im, 17));

  always_ff @(posedge clk) begin
    result_saturated <= shifts_over(sum_re, sum_shift) || shifts_over(sum_im, sum_shift);
  end

  assign saturated = (acc_valid && !acc_inverse_diagonal && sum_overflow) || (result_valid && result_saturated);

endmodule
