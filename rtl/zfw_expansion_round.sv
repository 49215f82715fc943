// Rounds a weight sum to 16 bits, to nearest with ties away from zero, and saturates.
module zfw_expansion_round (
  input  logic        clk,        // gated by the caller
  input  logic [5:0]  shift,
  input  logic [40:0] value,
  output logic [15:0] rounded,
  output logic        saturated   // with rounded, held like it
);

  // SHIFT STAGE
  // The sum is shifted down first and the rounding carry is taken from the
  // bits shifted out: the half bit, and for a negative sum also a bit below
  // it, so ties round away from zero. Clipping to 17 bits keeps the later
  // increment exact. Whether the shifted sum fits is read from the bits of
  // the sum above 16 + shift, beside the shifter rather than after it, and
  // the clip waits for the next stage.
  logic [16:0] truncated;
  logic [40:0] half_mask;
  logic [40:0] rest_mask;
  logic [40:0] high_mask;
  logic        half;
  logic        rest;
  logic        fits;
  logic [16:0] shifted;
  logic        shifted_fits;
  logic        shifted_sign;
  logic        increment;

  assign truncated = 17'($signed(value) >>> shift);
  assign half_mask = (41'd1 << shift) >> 1;
  assign rest_mask = ((41'd1 << shift) - 41'd1) >> 1;
  assign half = |(value & half_mask);
  assign rest = |(value & rest_mask);
  assign high_mask = ~((41'd1 << (7'd16 + 7'(shift))) - 41'd1);
  assign fits = ~|((value ^ {41{value[40]}}) & high_mask);

  always_ff @(posedge clk) begin
    shifted <= truncated;
    shifted_fits <= fits;
    shifted_sign <= value[40];
    increment <= half && (!value[40] || rest);
  end

  // INCREMENT AND SATURATE
  logic [16:0] clipped;
  logic [17:0] sum;
  logic        in_range;

  assign clipped = shifted_fits ? shifted : {shifted_sign, {16{~shifted_sign}}};
  assign sum = {clipped[16], clipped} + 18'(increment);
  assign in_range = (&sum[17:15]) | ~(|sum[17:15]);
  assign rounded = in_range ? sum[15:0] : {sum[17], {15{~sum[17]}}};

  // SATURATION
  // Read from the shift stage rather than from in_range, which waits for the
  // increment's carry. The increment moves only 32767 and -32769 across the
  // range.
  assign saturated = !shifted_fits
                  || (shifted[16] != shifted[15] && !(increment && shifted == 17'h17fff))
                  || (increment && shifted == 17'h07fff);

endmodule
