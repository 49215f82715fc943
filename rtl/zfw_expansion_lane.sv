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
  input  logic [15:0]       estimate_re,     // operand stage, shared by all lanes
  input  logic [15:0]       estimate_im,
  input  logic              product_valid,
  input  logic              product_first,
  output logic [37:0]       acc_re,
  output logic [37:0]       acc_im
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

  function automatic logic [37:0] widen_low(input logic [25:0] part);
    return {{12{part[25]}}, part};
  endfunction

  function automatic logic [37:0] widen_high(input logic [25:0] part);
    return {{4{part[25]}}, part, 8'b0};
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

  // PRODUCT STAGE
  // The estimate is split into a signed high byte and an unsigned low byte,
  // which cuts each 18x16 product into two 18x8 halves ahead of the register.
  logic               product_clk;
  logic signed [8:0]  re_low;
  logic signed [7:0]  re_high;
  logic signed [8:0]  im_low;
  logic signed [7:0]  im_high;
  logic signed [25:0] ac_low;
  logic signed [25:0] ac_high;
  logic signed [25:0] bd_low;
  logic signed [25:0] bd_high;
  logic signed [25:0] bc_low;
  logic signed [25:0] bc_high;
  logic signed [25:0] ad_low;
  logic signed [25:0] ad_high;
  logic               product_conj;

  assign re_low = $signed({1'b0, estimate_re[7:0]});
  assign re_high = $signed(estimate_re[15:8]);
  assign im_low = $signed({1'b0, estimate_im[7:0]});
  assign im_high = $signed(estimate_im[15:8]);

  zfw_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    ac_low <= operand_re * re_low;
    ac_high <= operand_re * re_high;
    bd_low <= operand_im * im_low;
    bd_high <= operand_im * im_high;
    bc_low <= operand_im * re_low;
    bc_high <= operand_im * re_high;
    ad_low <= operand_re * im_low;
    ad_high <= operand_re * im_high;
    product_conj <= operand_conj;
  end

  // ACCUMULATE STAGE
  // Ainv * conj(H) is P * conj(H) on and above the diagonal and conj(P * H)
  // below it: re = ac +- bd, im = +-bc - ad. Each negation is an inversion
  // plus 1 at bits 0 and 8, so all terms stay in one carry-save sum.
  logic        acc_clk;
  logic [37:0] acc_base_re;
  logic [37:0] acc_base_im;
  logic [25:0] bd_low_signed;
  logic [25:0] bd_high_signed;
  logic [25:0] bc_low_signed;
  logic [25:0] bc_high_signed;
  logic [37:0] carry_re;
  logic [37:0] carry_im;
  logic [37:0] sum_re;
  logic [37:0] sum_im;

  assign acc_base_re = product_first ? '0 : acc_re;
  assign acc_base_im = product_first ? '0 : acc_im;
  assign bd_low_signed = bd_low ^ {26{product_conj}};
  assign bd_high_signed = bd_high ^ {26{product_conj}};
  assign bc_low_signed = bc_low ^ {26{product_conj}};
  assign bc_high_signed = bc_high ^ {26{product_conj}};
  assign carry_re = {29'b0, product_conj, 7'b0, product_conj};
  assign carry_im = {28'b0, product_conj, ~product_conj, 6'b0, product_conj, ~product_conj};

  assign sum_re = acc_base_re
                + widen_high(ac_high)
                + widen_low(ac_low)
                + widen_high(bd_high_signed)
                + widen_low(bd_low_signed)
                + carry_re;

  assign sum_im = acc_base_im
                + widen_high(bc_high_signed)
                + widen_low(bc_low_signed)
                + widen_high(~ad_high)
                + widen_low(~ad_low)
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
