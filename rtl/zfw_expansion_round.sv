// Rounds a weight sum to 16 bits, to nearest with ties away from zero, and saturates.
module zfw_expansion_round (
  input  logic        clk,        // gated by the caller
  input  logic [4:0]  shift,
  input  logic [37:0] value,
  output logic [15:0] rounded
);

  // SHIFT STAGE
  // The sum is shifted down first and the rounding carry is taken from the
  // bits shifted out: the half bit, and for a negative sum also a bit below
  // it, so ties round away from zero. Clipping to 17 bits keeps the later
  // increment exact.
  logic [37:0] truncated;
  logic [37:0] half_mask;
  logic [37:0] rest_mask;
  logic        half;
  logic        rest;
  logic        fits;
  logic [16:0] clipped;
  logic        increment;

  assign truncated = $signed(value) >>> shift;
  assign half_mask = (38'd1 << shift) >> 1;
  assign rest_mask = ((38'd1 << shift) - 38'd1) >> 1;
  assign half = |(value & half_mask);
  assign rest = |(value & rest_mask);
  assign fits = (&truncated[37:16]) | ~(|truncated[37:16]);

  always_ff @(posedge clk) begin
    clipped <= fits ? truncated[16:0] : {truncated[37], {16{~truncated[37]}}};
    increment <= half && (!value[37] || rest);
  end

  // INCREMENT AND SATURATE
  logic [17:0] sum;
  logic        in_range;

  assign sum = {clipped[16], clipped} + 18'(increment);
  assign in_range = (&sum[17:15]) | ~(|sum[17:15]);
  assign rounded = in_range ? sum[15:0] : {sum[17], {15{~sum[17]}}};

endmodule
