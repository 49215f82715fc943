// Reciprocal square root of a Cholesky pivot from a seed table and two Newton steps.
module zfw_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,          // pulse, pivot valid
  input  logic [17:0] pivot,          // signed Q1.17
  output logic        pivot_clamped,  // pulse, with a start whose pivot is clamped
  output logic        done,           // pulse, 23 cycles after start
  output logic [16:0] root,           // y, Q1.16
  output logic [3:0]  shift           // s
);

  // The root is ready after step 13 but handed over at step 23, which gives
  // the pivot latency of 28 cycles from the pivot's last term.
  localparam logic [4:0] LAST_STEP = 5'd23;

  logic [4:0]  step;
  logic [16:0] clamped;
  logic [3:0]  normalize_shift;       // half the leading zeros
  logic [16:0] mantissa;              // m, 2^15 <= m < 2^17
  logic [5:0]  seed_index;
  logic [11:0] seed;
  logic [17:0] estimate;              // y, Q2.16
  logic [17:0] factor_a;
  logic [17:0] factor_b;
  logic [26:0] partial_high;
  logic [26:0] partial_low;
  logic [35:0] product;
  logic [17:0] square;                // sq
  logic [17:0] scaled;                // rnd(product, 17)
  logic [17:0] correction;            // h

  // STEP COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 5'd0;
    end else if (start) begin
      step <= 5'd1;
    end else if (step == LAST_STEP) begin
      step <= 5'd0;
    end else if (step != 5'd0) begin
      step <= step + 5'd1;
    end
  end

  assign done = (step == LAST_STEP);

  // CLAMP AND NORMALIZE
  // A pivot below one LSB, zero or negative, is taken as one LSB.
  assign clamped = (pivot[17] || pivot == 18'd0) ? 17'd1 : pivot[16:0];
  assign pivot_clamped = start && (pivot[17] || pivot == 18'd0);

  always_comb begin
    normalize_shift = 4'd8;
    for (int position = 0; position < 17; position++) begin
      if (clamped[position]) begin
        normalize_shift = 4'((16 - position) / 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      shift <= normalize_shift;
      mantissa <= clamped << {normalize_shift, 1'b0};
    end
  end

  // SEED TABLE
  assign seed_index = mantissa[16] ? {1'b1, mantissa[15:11]} : {1'b0, mantissa[14:10]};

  always_comb begin
    case (seed_index)
      6'd0: seed = 12'd4064;
      6'd1: seed = 12'd4003;
      6'd2: seed = 12'd3945;
      6'd3: seed = 12'd3889;
      6'd4: seed = 12'd3835;
      6'd5: seed = 12'd3784;
      6'd6: seed = 12'd3734;
      6'd7: seed = 12'd3687;
      6'd8: seed = 12'd3641;
      6'd9: seed = 12'd3597;
      6'd10: seed = 12'd3554;
      6'd11: seed = 12'd3513;
      6'd12: seed = 12'd3473;
      6'd13: seed = 12'd3435;
      6'd14: seed = 12'd3398;
      6'd15: seed = 12'd3362;
      6'd16: seed = 12'd3327;
      6'd17: seed = 12'd3293;
      6'd18: seed = 12'd3261;
      6'd19: seed = 12'd3229;
      6'd20: seed = 12'd3198;
      6'd21: seed = 12'd3168;
      6'd22: seed = 12'd3139;
      6'd23: seed = 12'd3110;
      6'd24: seed = 12'd3083;
      6'd25: seed = 12'd3056;
      6'd26: seed = 12'd3029;
      6'd27: seed = 12'd3004;
      6'd28: seed = 12'd2979;
      6'd29: seed = 12'd2955;
      6'd30: seed = 12'd2931;
      6'd31: seed = 12'd2908;
      6'd32: seed = 12'd2874;
      6'd33: seed = 12'd2831;
      6'd34: seed = 12'd2789;
      6'd35: seed = 12'd2750;
      6'd36: seed = 12'd2712;
      6'd37: seed = 12'd2675;
      6'd38: seed = 12'd2641;
      6'd39: seed = 12'd2607;
      6'd40: seed = 12'd2574;
      6'd41: seed = 12'd2543;
      6'd42: seed = 12'd2513;
      6'd43: seed = 12'd2484;
      6'd44: seed = 12'd2456;
      6'd45: seed = 12'd2429;
      6'd46: seed = 12'd2403;
      6'd47: seed = 12'd2377;
      6'd48: seed = 12'd2353;
      6'd49: seed = 12'd2329;
      6'd50: seed = 12'd2306;
      6'd51: seed = 12'd2283;
      6'd52: seed = 12'd2261;
      6'd53: seed = 12'd2240;
      6'd54: seed = 12'd2219;
      6'd55: seed = 12'd2199;
      6'd56: seed = 12'd2180;
      6'd57: seed = 12'd2161;
      6'd58: seed = 12'd2142;
      6'd59: seed = 12'd2124;
      6'd60: seed = 12'd2106;
      6'd61: seed = 12'd2089;
      6'd62: seed = 12'd2072;
      6'd63: seed = 12'd2056;
    endcase
  end

  // NEWTON STEPS
  // Each step is sq = rnd(y*y, 16), p = rnd(m*sq, 17), h = 3*2^16 - p and
  // y = rnd(y*h, 17). One 18x18 unsigned multiplier serves all six products in
  // turn, two cycles each: its operands are loaded with the result before,
  // then two partial products are kept, then added and rounded. All values
  // are non-negative, so rounding adds half an LSB.
  always_ff @(posedge clk) begin
    partial_high <= factor_a * factor_b[17:9];
    partial_low <= factor_a * factor_b[8:0];
  end

  assign product = {partial_high, 9'd0} + {9'd0, partial_low};
  assign square = 18'((product + 36'd32768) >> 16);
  assign scaled = 18'((product + 36'd65536) >> 17);
  assign correction = 18'd196608 - scaled;

  always_ff @(posedge clk) begin
    case (step)
      5'd1: begin
        estimate <= {1'b0, seed, 5'd0};
        factor_a <= {1'b0, seed, 5'd0};
        factor_b <= {1'b0, seed, 5'd0};
      end
      5'd3, 5'd9: begin
        factor_a <= {1'b0, mantissa};
        factor_b <= square;
      end
      5'd5, 5'd11: begin
        factor_a <= estimate;
        factor_b <= correction;
      end
      5'd7, 5'd13: begin
        estimate <= scaled;
        factor_a <= scaled;
        factor_b <= scaled;
      end
      default: ;
    endcase
  end

  // RESULT
  assign root = estimate[17] ? 17'h1ffff : estimate[16:0];

endmodule
