diff -ru a/tb/zfw_tb.sv b/tb/zfw_tb.sv
--- a/tb/zfw_tb.sv
+++ b/tb/zfw_tb.sv
@@ -3424,6 +3424,163 @@
     check_errors(error_model, "at the end");
   endtask
 
+  // TAG RULES
+  // A start beat with the open group's tag that is not a start of this
+  // carrier aborts the group. After any drop only beats with the dropped
+  // group's tag are discarded, so loose beats of a new CARRIER still count in
+  // BEATS_IGNORED. The framing run takes these cases after its own, since the
+  // sign-off takes no more than twelve runs.
+  localparam logic [1:0] FIRST_TAG = 2'd1;
+  localparam logic [1:0] SECOND_TAG = 2'd3;
+
+  task automatic restart_core();
+    pulse_core_reset(8);
+    wait_core_released();
+    error_model = 5'd0;
+  endtask
+
+  task automatic test_tag_rules();
+    int start;
+    int next_start;
+    int sent;
+    int value;
+    int skipped;
+    bit move_carrier;
+    string what;
+
+    set_other_carriers(2'd0, 2'd2, 2'd0, 2, 300);
+    idle_random = 1'b1;
+    ready_mode = READY_HIGH;
+    watchdog_cycles = core_edges + 32 * G;
+
+    // ENABLE falls, then CARRIER moves, with a group of the tag open
+    for (int variant = 0; variant < 2; variant++) begin
+      move_carrier = variant == 1;
+      sent = move_carrier ? 120 : 8;
+      what = move_carrier ? $sformatf("after a start of tag %0d inside its group with CARRIER moved to %0d", FIRST_TAG,
+                                      SECOND_TAG)
+                          : $sformatf("after a start of tag %0d inside its group with ENABLE at 0", FIRST_TAG);
+      restart_core();
+      configure(FIRST_TAG, NV_WORK, 1'b1);
+      skipped = skipped_never;
+
+      // first beats of the open group
+      compact_offsets();
+      start = core_edges + 16;
+      plan_beats(start, FIRST_TAG, case_estimate(variant), 0, sent - 1, 1'b1);
+      void'(expect_group(variant, KIND_NEVER));
+      wait_until(start + sent);
+
+      // The next start of the tag comes four cycles after the write's
+      // handshake, when it is no longer a start of this carrier.
+      fork
+        begin
+          if (move_carrier) begin
+            write_register(REG_CARRIER, {30'd0, SECOND_TAG});
+          end else begin
+            write_register(REG_CONTROL, 32'd0);
+          end
+        end
+        begin
+          while (!(s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1)) begin
+            @(negedge core_clk);
+          end
+          next_start = core_edges + 4;
+          plan_group(next_start, FIRST_TAG, variant + 2);
+        end
+      join
+      wait_until(next_start + 136);
+      error_after_group(CLASS_ABORTED, -1);
+      check_counters(1, 0, 0, 1, 0, 0, what);
+      check_errors(error_model, what);
+
+      // the kept bank takes the next start of this carrier
+      if (move_carrier) begin
+        plan_group(core_edges + 16, SECOND_TAG, variant + 4);
+        void'(expect_group(variant + 4, KIND_MUST));
+      end
+
+      wait_groups(8 * G);
+      settle(4 * G);
+      what = {"once idle ", what};
+      if (move_carrier) begin
+        error_after_group(CLASS_NONE, variant + 4);
+        if (skipped_never != skipped + 1) begin
+          fail($sformatf("north_group passed over %0d dropped groups %s, expected 1", skipped_never - skipped, what));
+        end
+        check_counters(2, 1, 0, 1, 0, 0, what);
+      end else begin
+        check_counters(1, 0, 0, 1, 0, 0, what);
+      end
+      check_errors(error_model, what);
+    end
+
+    // loose beats of this carrier after a core reset
+    restart_core();
+    configure(SECOND_TAG, NV_WORK, 1'b1);
+    plan_stray(core_edges + 8, SECOND_TAG, 5);
+    wait_cycles(24);
+    check_counters(0, 0, 0, 0, 0, 5, "after five loose beats that follow a core reset");
+
+    // loose beats of a new CARRIER after a late drop
+    restart_core();
+    configure(FIRST_TAG, NV_WORK, 1'b1);
+    compact_offsets();
+    start = core_edges + 16;
+    plan_beats(start, FIRST_TAG, case_estimate(6), 0, 9, 1'b1);
+    void'(expect_group(6, KIND_NEVER));
+    wait_until(start + G + 4);
+    read_counter(REG_DROP_LATE, value);
+    if (value != 1) begin
+      fail($sformatf("DROP_LATE is %0d after a group of ten beats passed its deadline, expected 1", value));
+    end
+    error_after_group(CLASS_LATE, -1);
+    write_register(REG_CARRIER, {30'd0, SECOND_TAG});
+    plan_stray(core_edges + 8, SECOND_TAG, 5);
+    wait_cycles(24);
+    what = "after five loose beats of a new CARRIER that follow a late drop";
+    check_counters(1, 0, 0, 0, 1, 5, what);
+    check_errors(error_model, what);
+
+    // loose beats of a new CARRIER after a drop for want of a bank
+    restart_core();
+    configure(FIRST_TAG, NV_WORK, 1'b1);
+    ready_mode = READY_LOW;
+    compact_offsets();
+    start = core_edges + 16;
+    for (int group = 0; group < 7; group++) begin
+      plan_group(start + group * G, FIRST_TAG, group + 7);
+      void'(expect_group(group + 7, group < 6 ? KIND_MUST : KIND_NEVER));
+    end
+    wait_until(start + 6 * G - 8);
+    read_counter(REG_DROP_NO_BANK, value);
+    if (value != 0) begin
+      fail($sformatf("DROP_NO_BANK is %0d before the seventh group against a stalled north port, expected 0", value));
+    end
+    wait_until(start + 6 * G + 136);
+    read_counter(REG_DROP_NO_BANK, value);
+    if (value != 1) begin
+      fail($sformatf("DROP_NO_BANK is %0d after the seventh group against a stalled north port, expected 1", value));
+    end
+    write_register(REG_CARRIER, {30'd0, SECOND_TAG});
+    plan_stray(core_edges + 8, SECOND_TAG, 5);
+    wait_cycles(24);
+    what = "after five loose beats of a new CARRIER that follow a drop for want of a bank";
+    check_counters(7, 0, 1, 0, 0, 5, what);
+
+    // the six kept groups leave
+    ready_mode = READY_HIGH;
+    wait_groups(8 * G);
+    settle(4 * G);
+    for (int group = 0; group < 6; group++) begin
+      error_after_group(CLASS_NONE, group + 7);
+    end
+    error_after_group(CLASS_NO_BANK, -1);
+    what = {"once idle ", what};
+    check_counters(7, 6, 1, 0, 0, 5, what);
+    check_errors(error_model, what);
+  endtask
+
   // MAIN
   initial begin : main
     logic [31:0] status;
@@ -3494,7 +3651,11 @@
 
     case (test_name)
       "workload": test_workload();
-      "framing": test_framing();
+      "framing": begin
+        test_framing();
+        test_tag_rules();
+      end
+      "tag_rules": test_tag_rules();
       "config": test_config();
       "stall": test_stall();
       "corner": test_corner();
diff -ru a/tests/unit/zfw_ingress_tb.sv b/tests/unit/zfw_ingress_tb.sv
--- a/tests/unit/zfw_ingress_tb.sv
+++ b/tests/unit/zfw_ingress_tb.sv
@@ -348,8 +348,7 @@
 
   // Written words of one source group must be its beats in order. A bank
   // may also close on the beats of several groups, when a short group is
-  // followed by one without its start, or by a start that is no longer of
-  // this carrier; those banks are only counted.
+  // followed by one without its start; those banks are only counted.
   task automatic record_writes();
     if (wr_en !== 1'b1) begin
       return;
@@ -386,9 +385,11 @@
   // outputs of the next cycle and advances the sequencer model by one edge.
   task automatic predict();
     logic start;
+    logic tag_start;
     logic beat;
     logic late;
     start = cap_valid && cap_start && cfg_enable && cap_carrier == cfg_carrier;
+    tag_start = cap_valid && cap_start && cap_carrier == ref_tag;
     beat = cap_valid && !cap_start && cap_carrier == ref_tag;
     late = ref_filling && (cycle - ref_start_cycle == longint'(G));
 
@@ -469,6 +470,11 @@
       ref_filling = 1'b0;
       ref_discard = 1'b1;
       ref_spare = 1'b1;
+    end else if (ref_filling && tag_start) begin
+      exp_events[2] = 1'b1;
+      ref_filling = 1'b0;
+      ref_discard = 1'b1;
+      ref_spare = 1'b1;
     end else if (ref_filling && beat) begin
       exp_wr_en = 1'b1;
       exp_wr_bank = ref_bank;
@@ -482,7 +488,8 @@
         exp_fill_nv = ref_group_nv;
         ref_filling = 1'b0;
       end
-    end else if (!ref_filling && !ref_discard && cap_valid && !cap_start && cfg_enable && cap_carrier == cfg_carrier) begin
+    end else if (!ref_filling && !(ref_discard && cap_carrier == ref_tag) && cap_valid && !cap_start && cfg_enable &&
+        cap_carrier == cfg_carrier) begin
       exp_events[0] = 1'b1;
     end
   endtask
