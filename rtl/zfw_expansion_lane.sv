// One complex multiply-accumulate lane of the weight expansion.
module zfw_expansion_lane #(
  parameter int LANES = 2,
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              issue,
  input  logic [2:0]        round,
  input  logic [2:0]        index,
  input  logic [36*18-1:0]  coef_re,
  input  logic [36*18-1:0]  coef_im,
  input  logic              operand_valid,
  input  logic              shifted_valid,
  input  logic [19:0]       estimate_re,           // c, shifted stage, shared by all lanes
  input  logic [20:0]       estimate_sum,          // c + d
  input  logic [20:0]       estimate_difference,   // c - d
  input  logic              product_valid,
  input  logic              product_first,
  output logic [40:0]       acc_re,
  output logic [40:0]       acc_im
);

  localparam int ROUNDS = (8 + LANES - 1) / LANES;

  // Slot of entry (i, j), i <= j, in the upper-triangle order of the store.
  function automatic int slot_of(input int row, input int column);
    int low;
    int high;
    low = (row < column) ? row : column;
    high = (row < column) ? column : row;
    if (low == high) begin
      return low;
    end
    return 8 + 7 * low - (low * (low - 1)) / 2 + high - low - 1;
  endfunction

  function automatic logic [40:0] widen_low(input logic [28:0] part);
    return {{12{part[28]}}, part};
  endfunction

  function automatic logic [40:0] widen_high(input logic [28:0] part);
    return {{2{part[28]}}, part, 10'b0};
  endfunction

  // COEFFICIENT SELECT
  // Only the slots that this lane's layers can reach get a term, so the
  // select is smaller than a full 36:1 multiplexer for LANES above 1.
  logic [35:0] hit;
  logic        conj;
  logic [17:0] select_re;
  logic [17:0] select_im;

  always_comb begin
    hit = '0;
    conj = 1'b0;
    for (int r = 0; r < ROUNDS; r++) begin
      for (int j = 0; j < 8; j++) begin
        if (r * LANES + LANE < 8 && round == 3'(r) && index == 3'(j)) begin
          hit[slot_of(r * LANES + LANE, j)] = 1'b1;
          conj = (r * LANES + LANE > j);
        end
      end
    end
  end

  always_comb begin
    select_re = '0;
    select_im = '0;
    for (int s = 0; s < 36; s++) begin
      select_re = select_re | ({18{hit[s]}} & coef_re[18*s +: 18]);
      select_im = select_im | ({18{hit[s]}} & coef_im[18*s +: 18]);
    end
  end

  // OPERAND STAGE
  logic               operand_clk;
  logic signed [17:0] operand_re;
  logic signed [17:0] operand_im;
  logic               operand_conj;

  zfw_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_re <= select_re;
    operand_im <= select_im;
    operand_conj <= conj;
  end

  // PRE-ADD STAGE
  // The coefficient a + jb, conjugated below the diagonal, times the estimate
  // operand c - jd takes three products: k1 = c (a +- b), k2 = a (c + d) and
  // k3 = b (c - d), with re = k1 -+ k3 and im = k1 - k2.
  logic               shifted_clk;
  logic signed [17:0] shifted_re;
  logic signed [17:0] shifted_im;
  logic signed [18:0] shifted_sum;
  logic               shifted_conj;

  zfw_clock_gate u_shifted_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (shifted_clk)
  );

  always_ff @(posedge shifted_clk) begin
    shifted_re <= operand_re;
    shifted_im <= operand_im;
    shifted_sum <= operand_conj ? 19'(operand_re) - 19'(operand_im) : 19'(operand_re) + 19'(operand_im);
    shifted_conj <= operand_conj;
  end

  // PRODUCT STAGE
  // Each estimate operand is split into a signed high part and an unsigned low
  // part of ten bits, which cuts every product into two halves ahead of the
  // register.
  logic               product_clk;
  logic signed [10:0] c_low;
  logic signed [9:0]  c_high;
  logic signed [10:0] sum_low;
  logic signed [10:0] sum_high;
  logic signed [10:0] difference_low;
  logic signed [10:0] difference_high;
  logic signed [28:0] k1_low;
  logic signed [28:0] k1_high;
  logic signed [28:0] k2_low;
  logic signed [28:0] k2_high;
  logic signed [28:0] k3_low;
  logic signed [28:0] k3_high;
  logic               product_conj;

  assign c_low = $signed({1'b0, estimate_re[9:0]});
  assign c_high = $signed(estimate_re[19:10]);
  assign sum_low = $signed({1'b0, estimate_sum[9:0]});
  assign sum_high = $signed(estimate_sum[20:10]);
  assign difference_low = $signed({1'b0, estimate_difference[9:0]});
  assign difference_high = $signed(estimate_difference[20:10]);

  zfw_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (shifted_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    k1_low <= shifted_sum * c_low;
    k1_high <= shifted_sum * c_high;
    k2_low <= shifted_re * sum_low;
    k2_high <= shifted_re * sum_high;
    k3_low <= shifted_im * difference_low;
    k3_high <= shifted_im * difference_high;
    product_conj <= shifted_conj;
  end

  // ACCUMULATE STAGE
  // Each negation is an inversion plus 1 at bits 0 and 10, so all terms stay
  // in one carry-save sum. k3 is negated on and above the diagonal, k2 always.
  logic        acc_clk;
  logic [40:0] acc_base_re;
  logic [40:0] acc_base_im;
  logic [28:0] k3_low_signed;
  logic [28:0] k3_high_signed;
  logic [40:0] carry_re;
  logic [40:0] carry_im;
  logic [40:0] sum_re;
  logic [40:0] sum_im;

  assign acc_base_re = product_first ? '0 : acc_re;
  assign acc_base_im = product_first ? '0 : acc_im;
  assign k3_low_signed = k3_low ^ {29{!product_conj}};
  assign k3_high_signed = k3_high ^ {29{!product_conj}};
  assign carry_re = {30'b0, !product_conj, 9'b0, !product_conj};
  assign carry_im = {30'b0, 1'b1, 9'b0, 1'b1};

  assign sum_re = acc_base_re
                + widen_high(k1_high)
                + widen_low(k1_low)
                + widen_high(k3_high_signed)
                + widen_low(k3_low_signed)
                + carry_re;

  assign sum_im = acc_base_im
                + widen_high(k1_high)
                + widen_low(k1_low)
                + widen_high(~k2_high)
                + widen_low(~k2_low)
                + carry_im;

  zfw_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_re <= sum_re;
    acc_im <= sum_im;
  end

endmodule
