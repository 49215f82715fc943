diff -ru a/rtl/zfw_ingress.sv b/rtl/zfw_ingress.sv
--- a/rtl/zfw_ingress.sv
+++ b/rtl/zfw_ingress.sv
@@ -46,24 +46,32 @@
 
   // DECODE
   logic start;
+  logic tag_start;
   logic beat;
   logic late;
+  logic abort;
   logic reuse;
   logic has_bank;
   logic accept;
   logic ignore;
 
   assign start = cap_valid & cap_start & cfg_enable & (cap_carrier == cfg_carrier);
+  assign tag_start = cap_valid & cap_start & (cap_carrier == tag);
   assign beat = cap_valid & ~cap_start & (cap_carrier == tag);
   assign late = filling & (timer == 11'd0);
+  assign abort = filling & ~late & tag_start & ~start;
   assign reuse = filling | spare;
   assign has_bank = reuse | free_valid;
   assign accept = filling & ~late & beat;
-  assign ignore = ~filling & ~discarding & cap_valid & ~cap_start & cfg_enable & (cap_carrier == cfg_carrier);
+  assign ignore = ~filling & ~(discarding & (cap_carrier == tag)) & cap_valid & ~cap_start & cfg_enable &
+      (cap_carrier == cfg_carrier);
 
   // FRAMING STATE
   // A start in the cycle that makes the group late counts as late, not
-  // aborted, and then takes the dropped group's bank.
+  // aborted, and then takes the dropped group's bank. A start beat with the
+  // open group's tag that is not a start of this carrier drops the group as
+  // aborted, and its bank is kept for the next start. After a drop only
+  // beats with the dropped group's tag are discarded.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       filling <= 1'b0;
@@ -73,7 +81,7 @@
       filling <= has_bank;
       discarding <= ~has_bank;
       spare <= 1'b0;
-    end else if (late) begin
+    end else if (late | abort) begin
       filling <= 1'b0;
       discarding <= 1'b1;
       spare <= 1'b1;
@@ -152,7 +160,7 @@
     end else begin
       ev_start <= start;
       ev_no_bank <= start & ~has_bank;
-      ev_aborted <= start & filling & ~late;
+      ev_aborted <= (start & filling & ~late) | abort;
       ev_late <= late;
       ev_ignored <= ignore;
     end
