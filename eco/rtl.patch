diff -ru a/rtl/zfw.sv b/rtl/zfw.sv
--- a/rtl/zfw.sv
+++ b/rtl/zfw.sv
@@ -170,6 +170,8 @@
   logic [15:0] drop_late;
   logic [15:0] beats_ignored;
   logic [15:0] groups_clamped;
+  logic        clear_request;
+  logic        group_error;
 
   zfw_control u_control (
     .clk               (core_clk),
@@ -208,7 +210,9 @@
     .drop_aborted      (drop_aborted),
     .drop_late         (drop_late),
     .beats_ignored     (beats_ignored),
-    .groups_clamped    (groups_clamped)
+    .groups_clamped    (groups_clamped),
+    .clear_request     (clear_request),
+    .group_error       (group_error)
   );
 
   // ESTIMATE BANKS
@@ -442,7 +446,9 @@
     .drop_aborted   (drop_aborted),
     .drop_late      (drop_late),
     .beats_ignored  (beats_ignored),
-    .groups_clamped (groups_clamped)
+    .groups_clamped (groups_clamped),
+    .clear_request  (clear_request),
+    .group_error    (group_error)
   );
 
 endmodule
diff -ru a/rtl/zfw_axi_regs.sv b/rtl/zfw_axi_regs.sv
--- a/rtl/zfw_axi_regs.sv
+++ b/rtl/zfw_axi_regs.sv
@@ -42,11 +42,15 @@
   input  logic [15:0] drop_aborted,
   input  logic [15:0] drop_late,
   input  logic [15:0] beats_ignored,
-  input  logic [15:0] groups_clamped
+  input  logic [15:0] groups_clamped,
+
+  output logic        clear_request,
+  input  logic        group_error
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5a465701;
-  localparam logic [9:0]  LAST_INDEX = 10'd11;
+  localparam logic [9:0]  LAST_INDEX = 10'd12;
+  localparam logic [9:0]  ERRORS_INDEX = 10'd12;
 
   // WRITE HANDSHAKE
   // Ready is a flop, raised the cycle after both valids are seen, because an
@@ -86,6 +90,17 @@
   assign s_axi_bvalid = write_pending & rst_n;
   assign s_axi_bresp = {write_error, 1'b0};
 
+  // GROUP ERROR CLEAR
+  // A write of 1 to bit 0 of ERRORS loads the request for one AXI cycle; the
+  // core side clears the flag on the first core edge that sees it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clear_request <= 1'b0;
+    end else begin
+      clear_request <= write_fire & (write_index == ERRORS_INDEX) & s_axi_wstrb[0] & s_axi_wdata[0];
+    end
+  end
+
   // CONFIGURATION REGISTERS
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -155,6 +170,7 @@
       10'd9: read_value = {16'd0, drop_late};
       10'd10: read_value = {16'd0, beats_ignored};
       10'd11: read_value = {16'd0, groups_clamped};
+      10'd12: read_value = {31'd0, group_error};
       default: read_value = 32'd0;
     endcase
   end
diff -ru a/rtl/zfw_control.sv b/rtl/zfw_control.sv
--- a/rtl/zfw_control.sv
+++ b/rtl/zfw_control.sv
@@ -1,4 +1,5 @@
-// Group sequencer: estimate bank queues, bank states and error counters.
+// Group sequencer: estimate bank queues, bank states, error counters and the
+// group error flag.
 module zfw_control (
   input  logic        clk,
   input  logic        rst_n,
@@ -41,7 +42,10 @@
   output logic [15:0] drop_aborted,
   output logic [15:0] drop_late,
   output logic [15:0] beats_ignored,
-  output logic [15:0] groups_clamped
+  output logic [15:0] groups_clamped,
+
+  input  logic        clear_request,
+  output logic        group_error
 );
 
   localparam logic [2:0] FREE = 3'd0;
@@ -200,4 +204,32 @@
   assign beats_ignored = count[5];
   assign groups_clamped = count[6];
 
+  // GROUP ERROR FLAG
+  // Set by every pulse that one of the four drop and clamp counters takes,
+  // even at 0xffff. The clear request comes from the AXI clock, one AXI cycle
+  // long, so it spans two core edges; its copy lets only the first one clear.
+  // Setting wins over a clear on the same edge.
+  logic error_event;
+  logic clear_copy;
+
+  assign error_event = ev_no_bank | ev_aborted | ev_late | ev_clamped;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clear_copy <= 1'b0;
+    end else begin
+      clear_copy <= clear_request;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      group_error <= 1'b0;
+    end else if (error_event) begin
+      group_error <= 1'b1;
+    end else if (clear_request && !clear_copy) begin
+      group_error <= 1'b0;
+    end
+  end
+
 endmodule
