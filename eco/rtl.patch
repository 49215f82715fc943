diff --git a/rtl/zfw.sv b/rtl/zfw.sv
index a0b94c3..e3f96f9 100644
--- a/rtl/zfw.sv
+++ b/rtl/zfw.sv
@@ -160,6 +160,7 @@ module zfw #(
   logic        exp_release;
   logic [1:0]  exp_release_bank;
   logic        ev_sent;
+  logic        ev_clamped;
   logic [11:0] bank_state;
   logic [1:0]  weight_full;
   logic [15:0] groups_started;
@@ -168,6 +169,7 @@ module zfw #(
   logic [15:0] drop_aborted;
   logic [15:0] drop_late;
   logic [15:0] beats_ignored;
+  logic [15:0] groups_clamped;
 
   zfw_control u_control (
     .clk               (core_clk),
@@ -198,13 +200,15 @@ module zfw #(
     .ev_late           (ev_late),
     .ev_ignored        (ev_ignored),
     .ev_sent           (ev_sent),
+    .ev_clamped        (ev_clamped),
     .bank_state        (bank_state),
     .groups_started    (groups_started),
     .groups_sent       (groups_sent),
     .drop_no_bank      (drop_no_bank),
     .drop_aborted      (drop_aborted),
     .drop_late         (drop_late),
-    .beats_ignored     (beats_ignored)
+    .beats_ignored     (beats_ignored),
+    .groups_clamped    (groups_clamped)
   );
 
   // ESTIMATE BANKS
@@ -305,29 +309,31 @@ module zfw #(
   logic [39:0]  inv_u;       // u_j in bits 5j+4:5j
   logic [7:0]   inv_exp;
   logic [6:0]   inv_seq;
+  logic         inv_clamped;
   logic         copy;
 
   zfw_factor u_factor (
-    .clk        (core_clk),
-    .rst_n      (core_rst_sync_n),
-    .scan_en    (scan_en),
-    .ld_valid   (ld_valid),
-    .ld_index   (ld_index),
-    .ld_re      (ld_re),
-    .ld_im      (ld_im),
-    .ld_last    (ld_last),
-    .ld_shift   (ld_shift),
-    .ld_gain    (ld_gain),
-    .ld_seq     (ld_seq),
-    .load_ready (load_ready),
-    .inv_ready  (inv_ready),
-    .inv_re     (inv_re),
-    .inv_im     (inv_im),
-    .inv_q      (inv_q),
-    .inv_u      (inv_u),
-    .inv_exp    (inv_exp),
-    .inv_seq    (inv_seq),
-    .copy       (copy)
+    .clk         (core_clk),
+    .rst_n       (core_rst_sync_n),
+    .scan_en     (scan_en),
+    .ld_valid    (ld_valid),
+    .ld_index    (ld_index),
+    .ld_re       (ld_re),
+    .ld_im       (ld_im),
+    .ld_last     (ld_last),
+    .ld_shift    (ld_shift),
+    .ld_gain     (ld_gain),
+    .ld_seq      (ld_seq),
+    .load_ready  (load_ready),
+    .inv_ready   (inv_ready),
+    .inv_re      (inv_re),
+    .inv_im      (inv_im),
+    .inv_q       (inv_q),
+    .inv_u       (inv_u),
+    .inv_exp     (inv_exp),
+    .inv_seq     (inv_seq),
+    .inv_clamped (inv_clamped),
+    .copy        (copy)
   );
 
   // EXPANSION
@@ -338,6 +344,7 @@ module zfw #(
   logic        wb_done;
   logic [7:0]  wb_exp;
   logic [6:0]  wb_seq;
+  logic        wb_clamped;
 
   zfw_expansion #(
     .LANES (LANES)
@@ -362,6 +369,7 @@ module zfw #(
     .inv_u            (inv_u),
     .inv_exp          (inv_exp),
     .inv_seq          (inv_seq),
+    .inv_clamped      (inv_clamped),
     .copy             (copy),
     .wb_free          (wb_free),
     .wb_wr_en         (wb_wr_en),
@@ -369,9 +377,12 @@ module zfw #(
     .wb_wr_data       (wb_wr_data),
     .wb_done          (wb_done),
     .wb_exp           (wb_exp),
-    .wb_seq           (wb_seq)
+    .wb_seq           (wb_seq),
+    .wb_clamped       (wb_clamped)
   );
 
+  assign ev_clamped = wb_done && wb_clamped;
+
   // WEIGHT STREAM
   zfw_weight_out u_weight_out (
     .clk            (core_clk),
@@ -430,7 +441,8 @@ module zfw #(
     .drop_no_bank   (drop_no_bank),
     .drop_aborted   (drop_aborted),
     .drop_late      (drop_late),
-    .beats_ignored  (beats_ignored)
+    .beats_ignored  (beats_ignored),
+    .groups_clamped (groups_clamped)
   );
 
 endmodule
diff --git a/rtl/zfw_axi_regs.sv b/rtl/zfw_axi_regs.sv
index a5a4516..d9fb17f 100644
--- a/rtl/zfw_axi_regs.sv
+++ b/rtl/zfw_axi_regs.sv
@@ -41,11 +41,12 @@ module zfw_axi_regs (
   input  logic [15:0] drop_no_bank,
   input  logic [15:0] drop_aborted,
   input  logic [15:0] drop_late,
-  input  logic [15:0] beats_ignored
+  input  logic [15:0] beats_ignored,
+  input  logic [15:0] groups_clamped
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5a465701;
-  localparam logic [9:0]  LAST_INDEX = 10'd10;
+  localparam logic [9:0]  LAST_INDEX = 10'd11;
 
   // WRITE HANDSHAKE
   // Ready is a flop, raised the cycle after both valids are seen, because an
@@ -153,6 +154,7 @@ module zfw_axi_regs (
       10'd8: read_value = {16'd0, drop_aborted};
       10'd9: read_value = {16'd0, drop_late};
       10'd10: read_value = {16'd0, beats_ignored};
+      10'd11: read_value = {16'd0, groups_clamped};
       default: read_value = 32'd0;
     endcase
   end
diff --git a/rtl/zfw_control.sv b/rtl/zfw_control.sv
index fe7bfa3..5a28475 100644
--- a/rtl/zfw_control.sv
+++ b/rtl/zfw_control.sv
@@ -32,6 +32,7 @@ module zfw_control (
   input  logic        ev_late,
   input  logic        ev_ignored,
   input  logic        ev_sent,
+  input  logic        ev_clamped,
 
   output logic [11:0] bank_state,
   output logic [15:0] groups_started,
@@ -39,7 +40,8 @@ module zfw_control (
   output logic [15:0] drop_no_bank,
   output logic [15:0] drop_aborted,
   output logic [15:0] drop_late,
-  output logic [15:0] beats_ignored
+  output logic [15:0] beats_ignored,
+  output logic [15:0] groups_clamped
 );
 
   localparam logic [2:0] FREE = 3'd0;
@@ -175,13 +177,13 @@ module zfw_control (
   assign bank_state = {state[3], state[2], state[1], state[0]};
 
   // ERROR COUNTERS
-  logic [5:0]  event_pulse;
-  logic [15:0] count [6];
+  logic [6:0]  event_pulse;
+  logic [15:0] count [7];
 
-  assign event_pulse = {ev_ignored, ev_late, ev_aborted, ev_no_bank, ev_sent, ev_start};
+  assign event_pulse = {ev_clamped, ev_ignored, ev_late, ev_aborted, ev_no_bank, ev_sent, ev_start};
 
   always_ff @(posedge clk) begin
-    for (int i = 0; i < 6; i++) begin
+    for (int i = 0; i < 7; i++) begin
       if (!rst_n) begin
         count[i] <= 16'd0;
       end else if (event_pulse[i] && count[i] != 16'hffff) begin
@@ -196,5 +198,6 @@ module zfw_control (
   assign drop_aborted = count[3];
   assign drop_late = count[4];
   assign beats_ignored = count[5];
+  assign groups_clamped = count[6];
 
 endmodule
diff --git a/rtl/zfw_expansion.sv b/rtl/zfw_expansion.sv
index 9005c13..34f45a8 100644
--- a/rtl/zfw_expansion.sv
+++ b/rtl/zfw_expansion.sv
@@ -25,6 +25,7 @@ module zfw_expansion #(
   input  logic [39:0]       inv_u,
   input  logic [7:0]        inv_exp,
   input  logic [6:0]        inv_seq,
+  input  logic              inv_clamped,
   output logic              copy,
 
   input  logic              wb_free,
@@ -33,7 +34,8 @@ module zfw_expansion #(
   output logic [63:0]       wb_wr_data,
   output logic              wb_done,
   output logic [7:0]        wb_exp,
-  output logic [6:0]        wb_seq
+  output logic [6:0]        wb_seq,
+  output logic              wb_clamped
 );
 
   localparam int ROUNDS = (8 + LANES - 1) / LANES;
@@ -236,6 +238,7 @@ module zfw_expansion #(
   logic [39:0]       store_u;
   logic [7:0]        store_exp;
   logic [6:0]        store_seq;
+  logic              store_clamped;
 
   assign copy_request = take || copy_pending;
   assign store_busy_next = copy || (store_busy && !group_end);
@@ -267,6 +270,7 @@ module zfw_expansion #(
     store_u <= inv_u;
     store_exp <= inv_exp;
     store_seq <= inv_seq;
+    store_clamped <= inv_clamped;
   end
 
   // OPERAND STAGE
@@ -382,6 +386,7 @@ module zfw_expansion #(
   logic [5:0] tag_q [LANES];
   logic [7:0] tag_exp;
   logic [6:0] tag_seq;
+  logic       tag_clamped;
   logic [3:0] layers_left;
 
   assign layers_left = 4'd8 - 4'(mac_round) * 4'(LANES);
@@ -414,6 +419,7 @@ module zfw_expansion #(
       end
       tag_exp <= store_exp;
       tag_seq <= store_seq;
+      tag_clamped <= store_clamped;
     end
   end
 
@@ -505,6 +511,8 @@ module zfw_expansion #(
   logic [4:0] round_antenna;
   logic [15:0] weight_re;
   logic [15:0] weight_im;
+  logic        weight_re_saturated;
+  logic        weight_im_saturated;
 
   zfw_clock_gate u_round_gate (
     .clk         (clk),
@@ -514,17 +522,19 @@ module zfw_expansion #(
   );
 
   zfw_expansion_round u_round_re (
-    .clk     (round_clk),
-    .shift   (emit_shift),
-    .value   (emit_re),
-    .rounded (weight_re)
+    .clk       (round_clk),
+    .shift     (emit_shift),
+    .value     (emit_re),
+    .rounded   (weight_re),
+    .saturated (weight_re_saturated)
   );
 
   zfw_expansion_round u_round_im (
-    .clk     (round_clk),
-    .shift   (emit_shift),
-    .value   (emit_im),
-    .rounded (weight_im)
+    .clk       (round_clk),
+    .shift     (emit_shift),
+    .value     (emit_im),
+    .rounded   (weight_im),
+    .saturated (weight_im_saturated)
   );
 
   always_ff @(posedge clk) begin
@@ -540,6 +550,19 @@ module zfw_expansion #(
     round_antenna <= tag_antenna;
   end
 
+  // WEIGHT SATURATION
+  // The rounders hold their last outputs between weights, so only cycles
+  // with round_valid count. The flag restarts at each group's first weight.
+  logic weight_saturated;
+
+  always_ff @(posedge clk) begin
+    if (round_valid && round_layer == 3'd0 && round_antenna == 5'd0) begin
+      weight_saturated <= weight_re_saturated || weight_im_saturated;
+    end else if (round_valid && (weight_re_saturated || weight_im_saturated)) begin
+      weight_saturated <= 1'b1;
+    end
+  end
+
   // BEAT PACKING
   // The even layer waits in the low half, the odd layer completes the beat.
   logic        low_clk;
@@ -584,5 +607,6 @@ module zfw_expansion #(
 
   assign wb_exp = tag_exp;
   assign wb_seq = tag_seq;
+  assign wb_clamped = tag_clamped || weight_saturated;
 
 endmodule
diff --git a/rtl/zfw_expansion_round.sv b/rtl/zfw_expansion_round.sv
index f3d8393..529737e 100644
--- a/rtl/zfw_expansion_round.sv
+++ b/rtl/zfw_expansion_round.sv
@@ -3,7 +3,8 @@ module zfw_expansion_round (
   input  logic        clk,        // gated by the caller
   input  logic [5:0]  shift,
   input  logic [40:0] value,
-  output logic [15:0] rounded
+  output logic [15:0] rounded,
+  output logic        saturated   // with rounded, held like it
 );
 
   // SHIFT STAGE
@@ -50,4 +51,12 @@ module zfw_expansion_round (
   assign in_range = (&sum[17:15]) | ~(|sum[17:15]);
   assign rounded = in_range ? sum[15:0] : {sum[17], {15{~sum[17]}}};
 
+  // SATURATION
+  // Read from the shift stage rather than from in_range, which waits for the
+  // increment's carry. The increment moves only 32767 and -32769 across the
+  // range.
+  assign saturated = !shifted_fits
+                  || (shifted[16] != shifted[15] && !(increment && shifted == 17'h17fff))
+                  || (increment && shifted == 17'h07fff);
+
 endmodule
diff --git a/rtl/zfw_factor.sv b/rtl/zfw_factor.sv
index 61e7629..66f41f2 100644
--- a/rtl/zfw_factor.sv
+++ b/rtl/zfw_factor.sv
@@ -21,6 +21,7 @@ module zfw_factor (
   output logic [39:0]       inv_u,
   output logic [7:0]        inv_exp,
   output logic [6:0]        inv_seq,
+  output logic              inv_clamped,
   input  logic              copy
 );
 
@@ -64,6 +65,9 @@ module zfw_factor (
   logic [35:0] write_data;
   logic [35:0] write_enable;
 
+  logic        cell_saturated;
+  logic        pivot_clamped;
+
   // LOAD
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -224,7 +228,8 @@ module zfw_factor (
     .result_valid (result_valid),
     .result_slot  (result_slot),
     .result_final (),
-    .result       (result)
+    .result       (result),
+    .saturated    (cell_saturated)
   );
 
   // DIAGONAL CELL
@@ -235,13 +240,14 @@ module zfw_factor (
   end
 
   zfw_rsqrt u_rsqrt (
-    .clk   (clk),
-    .rst_n (rst_n),
-    .start (pivot_valid),
-    .pivot (pivot),
-    .done  (root_done),
-    .root  (root),
-    .shift (root_shift)
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .start         (pivot_valid),
+    .pivot         (pivot),
+    .pivot_clamped (pivot_clamped),
+    .done          (root_done),
+    .root          (root),
+    .shift         (root_shift)
   );
 
   always_ff @(posedge clk) begin
@@ -250,6 +256,16 @@ module zfw_factor (
     end
   end
 
+  // CLAMP FLAG
+  // Cleared with the load that takes inv_seq and read with it at the copy.
+  always_ff @(posedge clk) begin
+    if (ld_valid && ld_last) begin
+      inv_clamped <= 1'b0;
+    end else if (pivot_clamped || cell_saturated) begin
+      inv_clamped <= 1'b1;
+    end
+  end
+
   // REGISTER FILE
   // Loads, results and roots never meet in one cycle. A root is written while
   // the op after its pivot waits for it, and loads arrive only while idle.
diff --git a/rtl/zfw_factor_cell.sv b/rtl/zfw_factor_cell.sv
index 34d1f43..9a6b4d8 100644
--- a/rtl/zfw_factor_cell.sv
+++ b/rtl/zfw_factor_cell.sv
@@ -26,7 +26,8 @@ module zfw_factor_cell (
   output logic        result_valid,
   output logic [5:0]  result_slot,
   output logic        result_final,
-  output logic [35:0] result          // {Q, I}
+  output logic [35:0] result,         // {Q, I}
+  output logic        saturated       // pulse, a kept sum or result saturated
 );
 
   localparam logic [1:0] PHASE_CHOLESKY = 2'd1;
@@ -50,6 +51,24 @@ module zfw_factor_cell (
     return value[17:0];
   endfunction
 
+  // Whether rnd(value, n) leaves the 18-bit range, compared ahead of the
+  // rounding adder.
+  function automatic logic rounds_over(input logic signed [39:0] value, input int n);
+    logic signed [39:0] high;
+    logic signed [39:0] low;
+    high = (40'sd1 <<< (n + 17)) - (40'sd1 <<< (n - 1));
+    low = -(40'sd1 <<< (n + 17)) - (40'sd1 <<< (n - 1));
+    return value >= high || value <= low;
+  endfunction
+
+  // Whether value >>> shift leaves the 18-bit range, that is whether a bit from
+  // 17 + shift up differs from the sign.
+  function automatic logic shifts_over(input logic signed [35:0] value, input logic [4:0] shift);
+    logic [35:0] above;
+    above = ~((36'd1 << (6'd17 + 6'(shift))) - 36'd1);
+    return |((value ^ {36{value[35]}}) & above);
+  endfunction
+
   // READ REGISTER
   // Operands are conditioned so that every phase is a plain complex product.
   // Phase 1 takes -conj(a) * b and phase 3 takes a * conj(b). The init term
@@ -311,4 +330,21 @@ module zfw_factor_cell (
     result <= {saturate(sum_im >>> sum_shift), saturate(sum_re >>> sum_shift)};
   end
 
+  // KEPT SATURATION
+  // Both narrowings also see values that are thrown away. The inverse's
+  // diagonal replaces its sum by 2^12, and a pivot op's scaled result is
+  // dropped, often saturated. Neither may count, so the sum is taken only
+  // beside acc_valid and the result only beside result_valid.
+  logic sum_overflow;
+  logic result_saturated;
+
+  assign sum_overflow = acc_product ? (rounds_over(acc_re, 12) || rounds_over(acc_im, 12))
+                                    : (rounds_over(acc_re, 17) || rounds_over(acc_im, 17));
+
+  always_ff @(posedge clk) begin
+    result_saturated <= shifts_over(sum_re, sum_shift) || shifts_over(sum_im, sum_shift);
+  end
+
+  assign saturated = (acc_valid && !acc_inverse_diagonal && sum_overflow) || (result_valid && result_saturated);
+
 endmodule
diff --git a/rtl/zfw_rsqrt.sv b/rtl/zfw_rsqrt.sv
index 2497291..2b04013 100644
--- a/rtl/zfw_rsqrt.sv
+++ b/rtl/zfw_rsqrt.sv
@@ -4,6 +4,7 @@ module zfw_rsqrt (
   input  logic        rst_n,
   input  logic        start,          // pulse, pivot valid
   input  logic [17:0] pivot,          // signed Q1.17
+  output logic        pivot_clamped,  // pulse, with a start whose pivot is clamped
   output logic        done,           // pulse, 23 cycles after start
   output logic [16:0] root,           // y, Q1.16
   output logic [3:0]  shift           // s
@@ -47,6 +48,7 @@ module zfw_rsqrt (
   // CLAMP AND NORMALIZE
   // A pivot below one LSB, zero or negative, is taken as one LSB.
   assign clamped = (pivot[17] || pivot == 18'd0) ? 17'd1 : pivot[16:0];
+  assign pivot_clamped = start && (pivot[17] || pivot == 18'd0);
 
   always_comb begin
     normalize_shift = 4'd8;
