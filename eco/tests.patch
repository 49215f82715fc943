diff -ruN a/tb/zfw_tb.sv b/tb/zfw_tb.sv
--- a/tb/zfw_tb.sv
+++ b/tb/zfw_tb.sv
@@ -55,6 +55,7 @@
   localparam logic [11:0] REG_DROP_LATE = 12'h024;
   localparam logic [11:0] REG_BEATS_IGNORED = 12'h028;
   localparam logic [11:0] REG_GROUPS_CLAMPED = 12'h02C;
+  localparam logic [11:0] REG_ERRORS = 12'h030;
   localparam logic [31:0] ID_VALUE = 32'h5A46_5701;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -2246,6 +2247,7 @@
     check_configuration(2'd0, 32'd0, 1'b0, "at reset");
     check_status(12'h000, 2'b00, 1'b0, "at reset");
     check_counters(0, 0, 0, 0, 0, 0, "at reset");
+    check_register(REG_ERRORS, 32'd0, "ERRORS at reset");
 
     // read-write fields
     write_register(REG_CONTROL, 32'hFFFF_FFFF);
@@ -2259,6 +2261,8 @@
     write_register(REG_CARRIER, 32'hFFFF_FFFE);
     write_register(REG_CONTROL, 32'hFFFF_FFFE);
     check_configuration(2'd2, 32'h8000_0000, 1'b0, "after writing all ones but bit 0");
+    write_register(REG_ERRORS, 32'hFFFF_FFFF);
+    check_register(REG_ERRORS, 32'd0, "ERRORS after writing all ones");
 
     // byte strobes
     noise_var = 32'h0000_0000;
@@ -2299,8 +2303,8 @@
     check_configuration(2'd1, noise_var, 1'b1, "after writes to read-only registers");
 
     // unmapped offsets
-    unmapped = '{12'h030, 12'h034, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC,
-                 12'(12'h030 + 4 * random_below(STREAM_TEST, 1000))};
+    unmapped = '{12'h034, 12'h038, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC,
+                 12'(12'h034 + 4 * random_below(STREAM_TEST, 999))};
     for (int i = 0; i < 10; i++) begin
       axi_read(unmapped[i], data, response);
       if (response !== SLVERR || data !== 32'd0) begin
@@ -2465,6 +2469,485 @@
     check_counters(0, 0, 0, 0, 0, 0, "after a core reset");
   endtask
 
+  // GROUP ERROR FLAG
+  // The flag after each group as the model gives it: set by a group that is
+  // dropped or counts in GROUPS_CLAMPED, cleared by a clear or a core reset.
+  bit error_model = 1'b0;
+
+  function automatic void error_after_group(bit dropped, int case_index);
+    error_model = error_model || dropped || (case_index >= 0 && clamped_flag[case_index]);
+  endfunction
+
+  task automatic check_errors(bit expected, string when);
+    logic [31:0] data;
+    logic [1:0] response;
+    axi_read(REG_ERRORS, data, response);
+    if (response !== OKAY || data !== {31'd0, expected}) begin
+      fail($sformatf("ERRORS reads %h with rresp %b %s, expected %h with OKAY", data, response, when,
+                     {31'd0, expected}));
+    end
+  endtask
+
+  task automatic write_errors(logic [31:0] data, logic [3:0] strobe);
+    logic [1:0] response;
+    axi_write(REG_ERRORS, data, strobe, response);
+    if (response !== OKAY) begin
+      fail($sformatf("write of %h with wstrb %b to ERRORS: bresp %b, expected OKAY", data, strobe, response));
+    end
+    if (data[0] && strobe[0]) begin
+      error_model = 1'b0;
+    end
+  endtask
+
+  // Two starts in consecutive cycles: the first is dropped as aborted, the
+  // second stays open until a core reset or its deadline.
+  task automatic plan_abort(logic [1:0] tag);
+    void'(plan_starts(core_edges + 8, tag, 2));
+    void'(expect_group(0, KIND_NEVER));
+    void'(expect_group(0, KIND_NEVER));
+    wait_cycles(24);
+    error_after_group(1'b1, -1);
+  endtask
+
+  // Reads ERRORS, a counter and ERRORS again while an event is due. The flag
+  // and the counter change on one edge, so the first flag cannot be ahead of
+  // the counter's step and the second cannot lag it.
+  task automatic watch_event(logic [11:0] address, int count_before, int until_cycle, string what);
+    logic [31:0] first;
+    logic [31:0] count;
+    logic [31:0] second;
+    logic [1:0] response;
+    int polls_before;
+    int polls_after;
+    polls_before = 0;
+    polls_after = 0;
+    while (core_edges < until_cycle) begin
+      axi_read(REG_ERRORS, first, response);
+      axi_read(address, count, response);
+      axi_read(REG_ERRORS, second, response);
+      if (count > 32'(count_before) && second !== 32'd1) begin
+        fail($sformatf("ERRORS reads %h after %s was seen to count", second, what));
+      end
+      if (count == 32'(count_before) && first !== 32'd0) begin
+        fail($sformatf("ERRORS reads %h before %s counted", first, what));
+      end
+      polls_before += int'(count == 32'(count_before));
+      polls_after += int'(count > 32'(count_before));
+    end
+    if (polls_before == 0 || polls_after == 0) begin
+      fail($sformatf("bench: %s was read %0d times before its event and %0d times after", what, polls_before,
+                     polls_after));
+    end
+  endtask
+
+  // A clear of ERRORS and a read of another register that both handshake at
+  // the given AXI edge, with both responses taken in the next AXI cycle.
+  task automatic clear_with_read(int handshake, logic [11:0] address, output logic [31:0] data);
+    bit write_taken;
+    bit read_taken;
+    take_axi();
+    to_drive_point();
+    if ((handshake - core_edges) % 2 != 0 || handshake - core_edges < 4) begin
+      fail($sformatf("bench: a clear planned for core edge %0d at core edge %0d", handshake, core_edges));
+    end
+    while (core_edges < handshake - 4) begin
+      to_drive_point();
+    end
+    s_axi_awaddr <= REG_ERRORS;
+    s_axi_wdata <= 32'd1;
+    s_axi_wstrb <= 4'h1;
+    s_axi_awvalid <= 1'b1;
+    s_axi_wvalid <= 1'b1;
+    to_drive_point();
+    s_axi_araddr <= address;
+    s_axi_arvalid <= 1'b1;
+    to_sample_point();
+    write_taken = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
+    read_taken = s_axi_arready === 1'b1;
+    if (!write_taken || !read_taken || core_edges + 1 != handshake) begin
+      fail($sformatf("a clear and a read planned for core edge %0d were not taken there", handshake));
+    end
+    to_drive_point();
+    s_axi_awvalid <= 1'b0;
+    s_axi_wvalid <= 1'b0;
+    s_axi_arvalid <= 1'b0;
+    s_axi_bready <= 1'b1;
+    s_axi_rready <= 1'b1;
+    to_sample_point();
+    data = s_axi_rdata;
+    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY || s_axi_rvalid !== 1'b1 || s_axi_rresp !== OKAY) begin
+      fail($sformatf("responses to a clear and a read of %h: bvalid %b bresp %b rvalid %b rresp %b", address,
+                     s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp));
+    end
+    to_drive_point();
+    s_axi_bready <= 1'b0;
+    s_axi_rready <= 1'b0;
+    give_axi();
+    error_model = 1'b0;
+  endtask
+
+  task automatic test_errors();
+    localparam logic [1:0] TAG = 2'd2;
+    int clean_case;
+    int start;
+    int value;
+    int late_count;
+    int handshake;
+    int first_counted;
+    int trials;
+    int drop_late [int];
+    int flag_after [int];
+    logic [31:0] data;
+    logic [1:0] response;
+    bit write_taken;
+    bit response_seen;
+    int dropped_responses;
+    int kept_flags;
+    int reset_cycles;
+
+    // the carrier goes first, since the registers run leaves CARRIER at 1
+    configure(TAG, NV_WORK, 1'b1);
+    set_other_carriers(2'd0, 2'd1, 2'd3, 3, 300);
+    idle_random = 1'b1;
+    watchdog_cycles = core_edges + 65540 + 80 * G;
+    clean_case = 0;
+    while (clamped_flag[clean_case]) begin
+      clean_case++;
+    end
+    if (!clamped_flag[CASE_EQUAL_LAYERS] || case_nv(CASE_EQUAL_LAYERS) != NV_WORK) begin
+      fail("bench: the counting case does not count at NV_WORK");
+    end
+
+    // stray beats and a clean group leave the flag
+    check_errors(1'b0, "after reset");
+    plan_stray(core_edges + 8, TAG, 5);
+    compact_offsets();
+    plan_group(core_edges + 40, TAG, clean_case);
+    void'(expect_group(clean_case, KIND_MUST));
+    wait_groups(8 * G);
+    settle(4 * G);
+    error_after_group(1'b0, clean_case);
+    check_counters(1, 1, 0, 0, 0, 5, "after stray beats and a clean group");
+    check_errors(error_model, "after stray beats and a clean group");
+
+    // DROP_ABORTED, and the writes that do not clear
+    plan_abort(TAG);
+    check_counters(3, 1, 0, 1, 0, 5, "after an aborted group");
+    check_errors(error_model, "after an aborted group");
+    write_errors(32'h0000_0000, 4'hF);
+    write_errors(32'hFFFF_FFFF, 4'hE);
+    write_errors(32'hFFFF_FFFE, 4'hF);
+    axi_write(12'h430, 32'hFFFF_FFFF, 4'hF, response);
+    if (response !== SLVERR) begin
+      fail($sformatf("write to 430: bresp %b, expected SLVERR", response));
+    end
+    check_errors(error_model, "after writes of 0, with wstrb[0] low, and to an alias of 0x030");
+    write_errors(32'h0000_0001, 4'h1);
+    check_errors(error_model, "after a clear");
+    write_errors(32'hFFFF_FFFF, 4'hF);
+    write_errors(32'hFFFF_FFFF, 4'hF);
+    check_errors(error_model, "after back-to-back clears");
+
+    // DROP_LATE, watched through its deadline
+    pulse_core_reset(8);
+    wait_core_released();
+    error_model = 1'b0;
+    start = plan_starts(core_edges + 8, TAG, 1);
+    void'(expect_group(0, KIND_NEVER));
+    wait_until(start + G - 40);
+    watch_event(REG_DROP_LATE, 0, start + G + 40, "DROP_LATE");
+    error_after_group(1'b1, -1);
+    check_counters(1, 0, 0, 0, 1, 0, "after a late group");
+    check_errors(error_model, "after a late group");
+    write_errors(32'h0000_0001, 4'h1);
+
+    // DROP_NO_BANK: five groups 128 cycles apart find four banks
+    start = core_edges + 32;
+    compact_offsets();
+    for (int group = 0; group < 4; group++) begin
+      plan_group(start + 128 * group, TAG, clean_case + group);
+      void'(expect_group(clean_case + group, KIND_MUST));
+    end
+    void'(plan_starts(start + 512, TAG, 1));
+    void'(expect_group(0, KIND_NEVER));
+    wait_until(start + 512 - 60);
+    watch_event(REG_DROP_NO_BANK, 0, start + 512 + 60, "DROP_NO_BANK");
+    wait_groups(12 * G);
+    settle(4 * G);
+    skip_sequence(0);
+    for (int group = 0; group < 4; group++) begin
+      error_after_group(1'b0, clean_case + group);
+    end
+    error_after_group(1'b1, -1);
+    check_counters(6, 4, 1, 0, 1, 0, "after a start with no free bank");
+    check_errors(error_model, "after a start with no free bank");
+    write_errors(32'h0000_0001, 4'h1);
+
+    // GROUPS_CLAMPED, watched until the group has left
+    compact_offsets();
+    start = core_edges + 16;
+    plan_group(start, TAG, CASE_EQUAL_LAYERS);
+    void'(expect_group(CASE_EQUAL_LAYERS, KIND_MUST));
+    wait_until(start + 128 + idle_latency() / 2);
+    watch_event(REG_GROUPS_CLAMPED, 0, start + 128 + idle_latency() + 40, "GROUPS_CLAMPED");
+    wait_groups(4 * G);
+    settle(4 * G);
+    error_after_group(1'b0, CASE_EQUAL_LAYERS);
+    check_counters(7, 5, 1, 0, 1, 0, "after a counting group");
+    check_errors(error_model, "after a counting group");
+
+    // a read and a clear of ERRORS on one edge
+    to_drive_point();
+    clear_with_read(core_edges + 8, REG_ERRORS, data);
+    if (data !== 32'd1) begin
+      fail($sformatf("a read of ERRORS on the edge of its clear returned %h, expected 1", data));
+    end
+    check_errors(1'b0, "after a clear that met a read");
+
+    // A late drop against a clear that meets a read of DROP_LATE, at every
+    // core edge around the deadline. The read shows whether the drop came
+    // before the handshake edge, and the flag whether it came on or after the
+    // first core edge after it.
+    wait_count_reads();
+    late_count = 1;
+    trials = 0;
+    for (int offset = G - 4; offset <= G + 8; offset++) begin
+      to_drive_point();
+      handshake = core_edges + 2 * ((offset + 24) / 2);
+      start = plan_starts(handshake - offset, TAG, 1);
+      void'(expect_group(0, KIND_NEVER));
+      if (start != handshake - offset) begin
+        fail("bench: the start beat of a late group is not where it was planned");
+      end
+      clear_with_read(handshake, REG_DROP_LATE, data);
+      drop_late[offset] = int'(data) - late_count;
+      late_count++;
+      wait_until(start + G + 40);
+      read_counter(REG_DROP_LATE, value);
+      if (value != late_count) begin
+        fail($sformatf("DROP_LATE is %0d after %0d late groups", value, late_count));
+      end
+      read_counter(REG_ERRORS, value);
+      flag_after[offset] = value;
+      trials++;
+    end
+    first_counted = -1;
+    foreach (drop_late[offset]) begin
+      if (first_counted < 0 && drop_late[offset] == 1) begin
+        first_counted = offset;
+      end
+    end
+    if (first_counted <= G - 4) begin
+      fail("bench: the clears did not start before the late drops");
+    end
+    foreach (flag_after[offset]) begin
+      if (drop_late[offset] != int'(offset >= first_counted)) begin
+        fail($sformatf("DROP_LATE read on the edge of a clear %0d cycles after the start: %0d new, not monotonic",
+                       offset, drop_late[offset]));
+      end
+      if (flag_after[offset] != int'(offset < first_counted - 1)) begin
+        fail($sformatf("ERRORS reads %0d after a clear that handshook %0d core edges %s the late drop", flag_after[offset],
+                       offset < first_counted - 1 ? first_counted - 1 - offset : offset - first_counted + 1,
+                       offset < first_counted - 1 ? "before" : "after"));
+      end
+    end
+    note($sformatf("late drop %0d core edges after its start, seen by %0d clears around it", first_counted - 1,
+                   trials));
+    error_model = G + 8 < first_counted - 1;
+
+    // a read of 0x030 waits behind an SLVERR response held by a low rready,
+    // and a clear behind an SLVERR write response held by a low bready
+    plan_abort(TAG);
+    take_axi();
+    to_drive_point();
+    s_axi_araddr <= 12'h034;
+    s_axi_arvalid <= 1'b1;
+    wait_read_handshake();
+    s_axi_araddr <= REG_ERRORS;
+    s_axi_arvalid <= 1'b1;
+    for (int i = 0; i < 4; i++) begin
+      to_sample_point();
+      if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== SLVERR || s_axi_rdata !== 32'd0 || s_axi_arready !== 1'b0) begin
+        fail($sformatf("rvalid %b rresp %b arready %b with a read of 0x030 behind an SLVERR response", s_axi_rvalid,
+                       s_axi_rresp, s_axi_arready));
+      end
+      to_drive_point();
+    end
+    s_axi_rready <= 1'b1;
+    to_sample_point();
+    to_drive_point();
+    wait_read_handshake();
+    to_sample_point();
+    if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== OKAY || s_axi_rdata !== 32'd1) begin
+      fail($sformatf("the read of 0x030 behind an SLVERR response: rvalid %b rresp %b rdata %h", s_axi_rvalid,
+                     s_axi_rresp, s_axi_rdata));
+    end
+    to_drive_point();
+    s_axi_rready <= 1'b0;
+    s_axi_awaddr <= 12'h034;
+    s_axi_wdata <= 32'hFFFF_FFFF;
+    s_axi_wstrb <= 4'hF;
+    s_axi_awvalid <= 1'b1;
+    s_axi_wvalid <= 1'b1;
+    wait_write_handshake();
+    s_axi_awaddr <= REG_ERRORS;
+    s_axi_wdata <= 32'd1;
+    s_axi_wstrb <= 4'h1;
+    s_axi_awvalid <= 1'b1;
+    s_axi_wvalid <= 1'b1;
+    for (int i = 0; i < 4; i++) begin
+      to_sample_point();
+      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== SLVERR || s_axi_awready !== 1'b0) begin
+        fail($sformatf("bvalid %b bresp %b awready %b with a clear behind an SLVERR response", s_axi_bvalid,
+                       s_axi_bresp, s_axi_awready));
+      end
+      to_drive_point();
+    end
+    s_axi_bready <= 1'b1;
+    wait_write_handshake();
+    to_sample_point();
+    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY) begin
+      fail($sformatf("the clear behind an SLVERR response: bvalid %b bresp %b", s_axi_bvalid, s_axi_bresp));
+    end
+    to_drive_point();
+    s_axi_bready <= 1'b0;
+    give_axi();
+    error_model = 1'b0;
+    check_errors(error_model, "after a clear that waited behind an SLVERR response");
+
+    // the AXI reset alone keeps the flag, the core reset clears it, and a
+    // clear during a core reset is answered and changes nothing
+    pulse_core_reset(8);
+    wait_core_released();
+    plan_abort(TAG);
+    pulse_axi_reset(8);
+    wait_axi_released();
+    check_errors(error_model, "after an AXI reset");
+    configure(TAG, NV_WORK, 1'b1);
+    fork
+      pulse_core_reset(40);
+      begin
+        wait_cycles(4);
+        write_errors(32'd1, 4'h1);
+        check_errors(1'b0, "during a core reset");
+      end
+    join
+    wait_core_released();
+    error_model = 1'b0;
+    check_errors(error_model, "after a clear during a core reset");
+    plan_abort(TAG);
+    check_errors(error_model, "after an aborted group that followed a core reset");
+
+    // The AXI reset pin falls in each core cycle from three AXI cycles before
+    // the valids of a clear to past its response. The master is not in that
+    // reset and holds its valids until the handshake, or for two AXI cycles
+    // of the reset. A clear that was taken clears the flag even where the
+    // reset drops its response, and one that was not leaves it.
+    dropped_responses = 0;
+    kept_flags = 0;
+    for (int offset = 0; offset < 14; offset++) begin
+      pulse_core_reset(8);
+      wait_core_released();
+      error_model = 1'b0;
+      configure(TAG, NV_WORK, 1'b1);
+      plan_abort(TAG);
+      take_axi();
+      to_drive_point();
+      s_axi_awaddr <= REG_ERRORS;
+      s_axi_wdata <= 32'd1;
+      s_axi_wstrb <= 4'h1;
+      s_axi_bready <= 1'b1;
+      write_taken = 1'b0;
+      response_seen = 1'b0;
+      reset_cycles = 0;
+      for (int step = 0; step < 40; step++) begin
+        if (step == 6) begin
+          s_axi_awvalid <= 1'b1;
+          s_axi_wvalid <= 1'b1;
+        end
+        if (step == offset) begin
+          axi_rst_n <= 1'b0;
+        end
+        if (step == offset + 16) begin
+          axi_rst_n <= 1'b1;
+        end
+        @(negedge core_clk);
+        if (axi_clk == 1'b0) begin
+          if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
+            write_taken = 1'b1;
+          end
+          response_seen |= write_taken && s_axi_bvalid === 1'b1;
+        end else begin
+          reset_cycles += int'(axi_rst_int === 1'b0);
+          if (step > 6 && (write_taken || reset_cycles > 2)) begin
+            s_axi_awvalid <= 1'b0;
+            s_axi_wvalid <= 1'b0;
+          end
+        end
+      end
+      s_axi_bready <= 1'b0;
+      wait_axi_released();
+      give_axi();
+      if (write_taken) begin
+        error_model = 1'b0;
+      end
+      dropped_responses += int'(write_taken && !response_seen);
+      kept_flags += int'(!write_taken);
+      check_errors(error_model, $sformatf("after an AXI reset pin fall %0d core cycles into a clear, %s", offset,
+                                          write_taken ? "taken" : "not taken"));
+    end
+    note($sformatf("AXI reset in each cycle of a clear: %0d clears taken with no response, %0d not taken",
+                   dropped_responses, kept_flags));
+    if (dropped_responses == 0 || kept_flags == 0) begin
+      fail("bench: the AXI reset did not meet a clear both ways");
+    end
+
+    // The core reset pin falls in each core cycle of a clear, from before its
+    // valids to after its response. The flag is clear after it, and an abort
+    // after it sets the flag again.
+    configure(TAG, NV_WORK, 1'b1);
+    for (int delay = 0; delay < 16; delay++) begin
+      pulse_core_reset(8);
+      wait_core_released();
+      error_model = 1'b0;
+      plan_abort(TAG);
+      fork
+        begin
+          wait_cycles(delay);
+          pulse_core_reset(8);
+        end
+        write_errors(32'd1, 4'h1);
+      join
+      wait_core_released();
+      error_model = 1'b0;
+      check_errors(error_model, $sformatf("after a core reset pin fall %0d core cycles into a clear", delay));
+      plan_abort(TAG);
+      check_errors(error_model, "after an aborted group that followed a core reset and a clear");
+    end
+    pulse_core_reset(8);
+    wait_core_released();
+    error_model = 1'b0;
+
+    // DROP_ABORTED at 0xFFFF still sets the flag
+    configure(TAG, NV_WORK, 1'b1);
+    start = plan_starts(core_edges + 16, TAG, 65537);
+    skip_sequence(65537);
+    wait_until(start + 20);
+    read_counter(REG_DROP_ABORTED, value);
+    if (value != 65535) begin
+      fail($sformatf("DROP_ABORTED is %0d after 65537 starts in a row, expected 65535", value));
+    end
+    write_errors(32'd1, 4'h1);
+    check_errors(error_model, "after a clear with DROP_ABORTED at FFFF");
+    plan_abort(TAG);
+    check_counters(-1, 0, 0, 65535, 0, 0, "after an abort with DROP_ABORTED at FFFF");
+    check_errors(error_model, "after an abort with DROP_ABORTED at FFFF");
+    pulse_core_reset(8);
+    wait_core_released();
+    error_model = 1'b0;
+    check_errors(error_model, "at the end");
+  endtask
+
   // MAIN
   initial begin : main
     logic [31:0] status;
@@ -2547,7 +3030,11 @@
       "reset_length": test_reset_length();
       "reset_random": test_reset_random();
       "resets": test_resets();
-      "registers": test_registers();
+      "registers": begin
+        test_registers();
+        test_errors();
+      end
+      "errors": test_errors();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_count_reads();
diff -ruN a/tests/unit/zfw_axi_regs_tb.sv b/tests/unit/zfw_axi_regs_tb.sv
--- a/tests/unit/zfw_axi_regs_tb.sv
+++ b/tests/unit/zfw_axi_regs_tb.sv
@@ -5,6 +5,8 @@
   localparam logic [31:0] ID_VALUE = 32'h5a465701;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
+  localparam logic [9:0]  LAST_INDEX = 10'd12;
+  localparam logic [9:0]  ERRORS_INDEX = 10'd12;
 
   // CLOCK AND DUT
   logic clk = 1'b0;
@@ -43,6 +45,8 @@
   logic [11:0] bank_state;
   logic [1:0]  weight_full;
   logic [15:0] counter [7];
+  logic        clear_request;
+  logic        group_error;
 
   zfw_reset_sync u_reset_sync (
     .clk       (clk),
@@ -86,7 +90,9 @@
     .drop_aborted   (counter[3]),
     .drop_late      (counter[4]),
     .beats_ignored  (counter[5]),
-    .groups_clamped (counter[6])
+    .groups_clamped (counter[6]),
+    .clear_request  (clear_request),
+    .group_error    (group_error)
   );
 
   // BENCH STATE
@@ -145,6 +151,14 @@
   int          slverr_writes = 0;
   int          same_edge = 0;
 
+  // Group error clear. The request must be high for exactly the AXI cycle
+  // after the handshake of a write of 1 to ERRORS bit 0, with wstrb[0] high.
+  logic        clear_expect = 1'b0;
+  bit          last_write_clears = 0;
+  int          clear_pulses = 0;
+  int          clears_dropped = 0;    // clears whose response a reset dropped
+  int          clears_with_read = 0;  // a read of ERRORS on the edge of a clear
+
   function automatic logic [31:0] model_read(input logic [11:0] addr);
     case (addr[11:2])
       10'd0: return ID_VALUE;
@@ -159,6 +173,7 @@
       10'd9: return {16'd0, counter[4]};
       10'd10: return {16'd0, counter[5]};
       10'd11: return {16'd0, counter[6]};
+      10'd12: return {31'd0, group_error};
       default: return 32'd0;
     endcase
   endfunction
@@ -218,6 +233,10 @@
         fail("read data dropped or changed before rready");
       end
     end
+    if (clear_request !== clear_expect) begin
+      fail($sformatf("clear_request is %b, expected %b", clear_request, clear_expect));
+    end
+    clear_pulses += int'(clear_request === 1'b1);
     if (cfg_enable !== model_enable || cfg_carrier !== model_carrier || cfg_noise_var !== model_noise_var) begin
       fail($sformatf("configuration %b/%0d/%h, expected %b/%0d/%h", cfg_enable, cfg_carrier, cfg_noise_var,
                      model_enable, model_carrier, model_noise_var));
@@ -263,6 +282,7 @@
 
     // Responses that a reset cancels
     if (rst_n === 1'b0) begin
+      clears_dropped += int'(b_expect.size() > 0 && last_write_clears);
       b_expect = {};
       r_expect = {};
     end
@@ -275,6 +295,7 @@
     for (int i = 0; i < 7; i++) begin
       counter[i] = 16'($urandom());
     end
+    group_error = 1'($urandom());
 
     // Write channel
     bready = 1'b0;
@@ -333,7 +354,7 @@
     end
     if (read_fires) begin
       logic [1:0] resp;
-      resp = (read_addr[11:2] > 10'd11) ? SLVERR : OKAY;
+      resp = (read_addr[11:2] > LAST_INDEX) ? SLVERR : OKAY;
       r_expect.push_back({resp, model_read(read_addr)});
       slverr_reads += int'(resp == SLVERR);
       read_busy = 0;
@@ -343,7 +364,7 @@
     end
     if (write_fires) begin
       logic [1:0] resp;
-      resp = (write_addr[11:2] > 10'd11) ? SLVERR : OKAY;
+      resp = (write_addr[11:2] > LAST_INDEX) ? SLVERR : OKAY;
       model_write(write_addr, write_data, write_strb);
       b_expect.push_back(resp);
       slverr_writes += int'(resp == SLVERR);
@@ -351,8 +372,13 @@
       b_wait = b_delay;
       write_edge = cycle;
     end
+    clear_expect = write_fires && write_addr[11:2] == ERRORS_INDEX && write_strb[0] && write_data[0];
+    if (write_fires) begin
+      last_write_clears = clear_expect;
+    end
     if (read_fires && write_fires) begin
       same_edge++;
+      clears_with_read += int'(clear_expect && read_addr[11:2] == ERRORS_INDEX);
     end
     if (rst_n !== 1'b1) begin
       model_reset();
@@ -467,14 +493,14 @@
     write(12'h014, 32'h0, 4'b1111);
 
     // Unmapped offsets answer SLVERR and read zero
-    expect_read(12'h030, 32'd0, SLVERR);
+    expect_read(12'h034, 32'd0, SLVERR);
     expect_read(12'hffc, 32'd0, SLVERR);
     expect_read(12'h400, 32'd0, SLVERR);
-    write(12'h030, 32'hffff_ffff, 4'b1111);
+    write(12'h034, 32'hffff_ffff, 4'b1111);
     write(12'h80c, 32'hffff_ffff, 4'b1111);
     expect_read(12'h00c, 32'h55bb_77dd, OKAY);
 
-    // GROUPS_CLAMPED is the last register, read-only
+    // GROUPS_CLAMPED is read-only
     write(12'h02c, 32'hffff_ffff, 4'b1111);
     read(12'h02c);
     if (read_got_resp !== OKAY || read_got[31:16] !== 16'd0) begin
@@ -586,17 +612,141 @@
     end
   endtask
 
+  // GROUP ERROR CLEAR
+  task automatic expect_clears(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
+                               input int expected);
+    int count_before;
+    count_before = clear_pulses;
+    write(addr, data, strb);
+    step();
+    if (clear_pulses - count_before != expected) begin
+      fail($sformatf("a write of %h with wstrb %b to %h gave %0d AXI cycles of clear request, expected %0d", data,
+                     strb, addr, clear_pulses - count_before, expected));
+    end
+  endtask
+
+  task automatic errors_directed();
+    int count_before;
+    int edges;
+
+    // OKAY at 0x030 on both channels, SLVERR from 0x034 on, whatever the
+    // upper index bits
+    for (int i = 0; i < 4; i++) begin
+      read(12'h030);
+      if (read_got_resp !== OKAY || read_got[31:1] !== 31'd0) begin
+        fail($sformatf("ERRORS read gave %h/%b", read_got, read_got_resp));
+      end
+    end
+    expect_read(12'h034, 32'd0, SLVERR);
+    expect_read(12'h038, 32'd0, SLVERR);
+
+    // which writes clear
+    expect_clears(12'h030, 32'h0000_0001, 4'b0001, 1);
+    expect_clears(12'h030, 32'hffff_ffff, 4'b1111, 1);
+    expect_clears(12'h033, 32'h0000_0001, 4'b0001, 1);
+    expect_clears(12'h030, 32'h0000_0000, 4'b1111, 0);
+    expect_clears(12'h030, 32'hffff_fffe, 4'b1111, 0);
+    expect_clears(12'h030, 32'hffff_ffff, 4'b1110, 0);
+    expect_clears(12'h030, 32'hffff_ffff, 4'b0000, 0);
+    expect_clears(12'h034, 32'hffff_ffff, 4'b1111, 0);
+    expect_clears(12'h02c, 32'hffff_ffff, 4'b1111, 0);
+    expect_clears(12'h004, 32'h0000_0001, 4'b0001, 0);
+    expect_clears(12'h430, 32'hffff_ffff, 4'b1111, 0);
+    expect_clears(12'h830, 32'hffff_ffff, 4'b1111, 0);
+    expect_clears(12'hc30, 32'hffff_ffff, 4'b1111, 0);
+    expect_read(12'h004, 32'd1, OKAY);
+    expect_read(12'h430, 32'd0, SLVERR);
+    expect_read(12'hc30, 32'd0, SLVERR);
+
+    // back-to-back clears, each response taken at once
+    count_before = clear_pulses;
+    start_write(12'h030, 32'd1, 4'b0001, 0, 0, 0);
+    while (write_busy) begin
+      step();
+    end
+    edges = int'(write_edge);
+    start_write(12'h030, 32'd1, 4'b0001, 0, 0, 0);
+    finish_all();
+    step();
+    if (int'(write_edge) - edges != 3 || clear_pulses - count_before != 2) begin
+      fail($sformatf("back-to-back clears %0d cycles apart gave %0d cycles of request, expected 3 and 2",
+                     int'(write_edge) - edges, clear_pulses - count_before));
+    end
+
+    // a read and a clear of ERRORS on one edge
+    for (int i = 0; i < 4; i++) begin
+      start_write(12'h030, 32'd1, 4'b0001, 0, 0, 1);
+      start_read(12'h030, 0, 0);
+      read_with_write = 1;
+      finish_all();
+      if (read_edge != write_edge) begin
+        fail("the read and the clear of ERRORS did not meet on one edge");
+      end
+    end
+
+    // an SLVERR response held by a low ready, with 0x030 waiting behind it
+    start_read(12'h034, 0, 6);
+    while (read_busy) begin
+      step();
+    end
+    start_read(12'h030, 0, 0);
+    for (int i = 0; i < 4; i++) begin
+      step();
+      if (rvalid !== 1'b1 || rresp !== SLVERR || arvalid !== 1'b1) begin
+        fail($sformatf("rvalid %b rresp %b with a read of 0x030 waiting behind an SLVERR response", rvalid, rresp));
+      end
+    end
+    finish_all();
+    start_write(12'h034, 32'hffff_ffff, 4'b1111, 0, 0, 6);
+    while (write_busy) begin
+      step();
+    end
+    start_write(12'h030, 32'd1, 4'b0001, 0, 0, 0);
+    for (int i = 0; i < 4; i++) begin
+      step();
+      if (bvalid !== 1'b1 || bresp !== SLVERR || awvalid !== 1'b1) begin
+        fail($sformatf("bvalid %b bresp %b with a clear waiting behind an SLVERR response", bvalid, bresp));
+      end
+    end
+    finish_all();
+
+    // the reset pin falls in each cycle of a clear; the master drops its
+    // valids two cycles later
+    count_before = clears_dropped;
+    for (int offset = 0; offset < 6; offset++) begin
+      start_write(12'h030, 32'd1, 4'b0001, 0, 0, 2);
+      for (int i = 0; i < offset; i++) begin
+        step();
+      end
+      raw_rst_n = 1'b0;
+      for (int i = 0; i < 8; i++) begin
+        step();
+        if (i == 1) begin
+          write_busy = 0;
+        end
+      end
+      raw_rst_n = 1'b1;
+      finish_all();
+      for (int i = 0; i < 4; i++) begin
+        step();
+      end
+    end
+    if (clears_dropped == count_before) begin
+      fail("no clear met the edge at which the AXI reset takes effect");
+    end
+  endtask
+
   // RANDOM TRAFFIC
   task automatic random_traffic(input int transfers);
     int started = 0;
     while (started < transfers) begin
       logic [11:0] addr;
-      addr = ($urandom_range(0, 7) == 0) ? 12'($urandom()) : 12'($urandom_range(0, 47));
+      addr = ($urandom_range(0, 7) == 0) ? 12'($urandom()) : 12'($urandom_range(0, 55));
       if (!write_busy && $urandom_range(0, 3) == 0) begin
         start_write(addr, $urandom(), 4'($urandom()), $urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 3));
         started++;
       end
-      addr = ($urandom_range(0, 7) == 0) ? 12'($urandom()) : 12'($urandom_range(0, 47));
+      addr = ($urandom_range(0, 7) == 0) ? 12'($urandom()) : 12'($urandom_range(0, 55));
       if (!read_busy && $urandom_range(0, 3) == 0) begin
         start_read(addr, $urandom_range(0, 3), $urandom_range(0, 3));
         read_with_write = ($urandom_range(0, 3) == 0) && write_busy;
@@ -634,12 +784,16 @@
     model_reset();
 
     directed();
+    errors_directed();
     $display("directed cases done at cycle %0d, %0d errors", cycle, errors);
     random_traffic(20000);
 
     $display("seed %0d: %0d writes, %0d reads, %0d SLVERR writes, %0d SLVERR reads, %0d on one edge",
              seed, writes_done, reads_done, slverr_writes, slverr_reads, same_edge);
-    if (same_edge < 10 || slverr_reads < 10 || slverr_writes < 10) begin
+    $display("%0d cycles of clear request, %0d clears with a read of ERRORS on their edge, %0d clears whose response a reset dropped",
+             clear_pulses, clears_with_read, clears_dropped);
+    if (same_edge < 10 || slverr_reads < 10 || slverr_writes < 10 || clear_pulses < 100 || clears_with_read < 4 ||
+        clears_dropped < 1) begin
       fail("the random traffic missed a case");
     end
     if (errors == 0) begin
diff -ruN a/tests/unit/zfw_control_tb.sv b/tests/unit/zfw_control_tb.sv
--- a/tests/unit/zfw_control_tb.sv
+++ b/tests/unit/zfw_control_tb.sv
@@ -4,6 +4,7 @@
 
   localparam int COUNTERS = 7;
   localparam int CLAMPED = 6;       // index of GROUPS_CLAMPED among the counters
+  localparam logic [6:0] ERROR_EVENTS = 7'b1011100;   // no bank, aborted, late, clamped
 
   // CLOCK AND DUT
   logic clk = 1'b0;
@@ -22,6 +23,8 @@
   logic [11:0] bank_state;
   logic [COUNTERS-1:0] event_pulse;   // start, sent, no bank, aborted, late, ignored, clamped
   logic [15:0] counter [COUNTERS];
+  logic        clear_request = 1'b0;
+  logic        group_error;
 
   zfw_control u_control (
     .clk               (clk),
@@ -60,7 +63,9 @@
     .drop_aborted      (counter[3]),
     .drop_late         (counter[4]),
     .beats_ignored     (counter[5]),
-    .groups_clamped    (counter[CLAMPED])
+    .groups_clamped    (counter[CLAMPED]),
+    .clear_request     (clear_request),
+    .group_error       (group_error)
   );
 
   // READ REGISTER
@@ -68,10 +73,12 @@
   // handshake edge. The bench does the same with a flop of its own.
   logic        read_request;
   logic [15:0] read_data;
+  logic        read_flag;
 
   always @(posedge clk) begin
     if (read_request) begin
       read_data <= counter[CLAMPED];
+      read_flag <= group_error;
     end
   end
 
@@ -83,6 +90,17 @@
   int events_seen = 0;
   int reads_on_event = 0;
 
+  // Group error flag. A clear handshakes at an AXI edge, which is every other
+  // core edge, the even or the odd ones as axi_phase says. The request flop
+  // of the register interface then holds for the two core edges after it,
+  // and the clear takes effect at the first.
+  bit flag_model = 1'b0;
+  int clear_edges [$];       // core edges of the clears' handshakes
+  int axi_phase = 0;
+  int flag_sets = 0;
+  int flag_clears = 0;
+  int clears_met = 0;        // events on the edge at which a clear takes effect
+
   task automatic fail(input string message);
     errors++;
     if (errors <= 20) begin
@@ -98,16 +116,52 @@
     end
   endtask
 
-  // One cycle with the given events, a read of GROUPS_CLAMPED if asked, and
-  // rst_n as given. A read takes the value before the edge.
+  function automatic bit clear_takes_effect(int edge_number);
+    foreach (clear_edges[i]) begin
+      if (edge_number == clear_edges[i] + 1) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic bit request_high(int edge_number);
+    foreach (clear_edges[i]) begin
+      if (edge_number == clear_edges[i] + 1 || edge_number == clear_edges[i] + 2) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // One cycle with the given events, a read of GROUPS_CLAMPED and the flag if
+  // asked, and rst_n as given. A read takes the value before the edge.
   task automatic step(input logic [COUNTERS-1:0] pulses, input bit read, input bit reset);
     int previous;
+    bit previous_flag;
+    bit clearing;
     event_pulse = pulses;
     read_request = read;
     rst_n = !reset;
+    clear_request = request_high(cycle + 1);
     previous = model[CLAMPED];
+    previous_flag = flag_model;
+    while (clear_edges.size() > 0 && clear_edges[0] + 2 <= cycle) begin
+      void'(clear_edges.pop_front());
+    end
     @(posedge clk);
     cycle++;
+    clearing = clear_takes_effect(cycle);
+    if (reset) begin
+      flag_model = 1'b0;
+    end else if ((pulses & ERROR_EVENTS) != '0) begin
+      flag_model = 1'b1;
+      flag_sets++;
+      clears_met += int'(clearing);
+    end else if (clearing) begin
+      flag_model = 1'b0;
+      flag_clears += int'(previous_flag);
+    end
     for (int i = 0; i < COUNTERS; i++) begin
       if (reset) begin
         model[i] = 0;
@@ -123,8 +177,16 @@
                        pulses[CLAMPED] ? "an event" : "no event", read_data, 16'(previous)));
       end
       reads_on_event += int'(pulses[CLAMPED]);
+      if (read_flag !== previous_flag) begin
+        fail($sformatf("a read of the flag returned %b, expected the value before the edge, %b", read_flag,
+                       previous_flag));
+      end
     end
     check_counters(reset ? "after a reset edge" : "after an edge");
+    if (group_error !== flag_model) begin
+      fail($sformatf("group_error is %b %s (events %b, clear request %b), expected %b", group_error,
+                     reset ? "after a reset edge" : "after an edge", pulses, clear_request, flag_model));
+    end
     event_pulse = '0;
     read_request = 1'b0;
   endtask
@@ -133,6 +195,71 @@
     return 7'(1) << CLAMPED;
   endfunction
 
+  function automatic logic [COUNTERS-1:0] only(int index);
+    return 7'(1) << index;
+  endfunction
+
+  // The four classes that set the flag, in turn.
+  function automatic int error_class(int n);
+    case (n % 4)
+      0: return 2;
+      1: return 3;
+      2: return 4;
+      default: return CLAMPED;
+    endcase
+  endfunction
+
+  // A clear that handshakes at the first AXI edge from the given core edge
+  // on. Returns the core edge at which it takes effect.
+  function automatic int plan_clear(int earliest);
+    int handshake;
+    handshake = (earliest % 2 == axi_phase) ? earliest : earliest + 1;
+    clear_edges.push_back(handshake);
+    return handshake + 1;
+  endfunction
+
+  task automatic run_idle(int count);
+    repeat (count) begin
+      step('0, 1'b0, 1'b0);
+    end
+  endtask
+
+  task automatic expect_flag(logic expected, string when);
+    if (group_error !== expected) begin
+      fail($sformatf("group_error is %b %s, expected %b", group_error, when, expected));
+    end
+  endtask
+
+  task automatic reset_edges(int count);
+    repeat (count) begin
+      step('0, 1'b0, 1'b1);
+    end
+  endtask
+
+  // An event of one class offset edges from the edge at which a clear takes
+  // effect, with the flag set or clear before, and reads around the clear.
+  task automatic clear_with_event(int class_index, int offset, bit set_before);
+    int clear_edge;
+    string what;
+
+    reset_edges(8);
+    run_idle(3);
+    if (set_before) begin
+      step(only(error_class(class_index + 1)), 1'b0, 1'b0);
+      run_idle(2);
+    end
+    clear_edge = plan_clear(cycle + 6);
+    while (cycle < clear_edge + 4) begin
+      step((cycle + 1 == clear_edge + offset) ? only(error_class(class_index)) : '0,
+           cycle + 1 >= clear_edge - 2 && cycle + 1 <= clear_edge + 1, 1'b0);
+    end
+    what = $sformatf("after a clear with an event %0d edges from its first edge, AXI phase %0d, flag %s before",
+                     offset, axi_phase, set_before ? "set" : "clear");
+    expect_flag(offset >= 0, what);
+    run_idle(4);
+    expect_flag(offset >= 0, what);
+  endtask
+
   // TESTS
   initial begin
     logic [COUNTERS-1:0] others;
@@ -196,9 +323,125 @@
       fail($sformatf("GROUPS_CLAMPED is %h after a reset from FFFF", counter[CLAMPED]));
     end
 
+    // GROUP ERROR FLAG
+    // each of the four classes sets it, the other three counters leave it
+    reset_edges(8);
+    for (int n = 0; n < 4; n++) begin
+      step(only(error_class(n)), 1'b1, 1'b0);
+      expect_flag(1'b1, $sformatf("after an event of counter %0d", error_class(n)));
+      void'(plan_clear(cycle + 2));
+      run_idle(6);
+      expect_flag(1'b0, "after a clear");
+      for (int i = 0; i < 40; i++) begin
+        step(7'($urandom) & ~ERROR_EVENTS, $urandom_range(0, 1), 1'b0);
+      end
+      expect_flag(1'b0, "after events of GROUPS_STARTED, GROUPS_SENT and BEATS_IGNORED");
+    end
+
+    // an event around the edge at which a clear takes effect, at both phases
+    // of the AXI clock
+    for (int phase = 0; phase < 2; phase++) begin
+      axi_phase = phase;
+      for (int offset = -4; offset <= 3; offset++) begin
+        for (int set_before = 0; set_before < 2; set_before++) begin
+          clear_with_event(offset + 4 + set_before, offset, set_before == 1);
+        end
+      end
+    end
+
+    // back-to-back clears two and three AXI cycles apart, the first met by an
+    // event on either of its two core edges
+    for (int phase = 0; phase < 2; phase++) begin
+      axi_phase = phase;
+      for (int spacing = 4; spacing <= 6; spacing += 2) begin
+        for (int offset = 0; offset < 2; offset++) begin
+          int first;
+          int second;
+          reset_edges(8);
+          run_idle(2);
+          step(only(error_class(spacing + offset)), 1'b0, 1'b0);
+          first = plan_clear(cycle + 4);
+          second = plan_clear(first - 1 + spacing);
+          while (cycle < second + 4) begin
+            step((cycle + 1 == first + offset) ? only(error_class(offset)) : '0, 1'b1, 1'b0);
+            if (cycle == second - 1) begin
+              expect_flag(1'b1, $sformatf("before a second clear %0d edges after the first", spacing));
+            end
+          end
+          expect_flag(1'b0, $sformatf("after a second clear %0d edges after the first", spacing));
+        end
+      end
+    end
+
+    // a core reset of eight edges at each place around a clear's two edges,
+    // a clear wholly inside one included, with or without an event in the
+    // first edge after the reset
+    for (int phase = 0; phase < 2; phase++) begin
+      axi_phase = phase;
+      for (int start = -9; start <= 2; start++) begin
+        for (int event_after = 0; event_after < 2; event_after++) begin
+          int clear_edge;
+          int reset_first;
+          reset_edges(8);
+          run_idle(2);
+          step(only(error_class(start + 9)), 1'b0, 1'b0);
+          clear_edge = plan_clear(cycle + 12);
+          reset_first = clear_edge + start;
+          while (cycle < reset_first + 14) begin
+            step((event_after == 1 && cycle + 1 == reset_first + 8) ? only(error_class(start + 10)) : '0, 1'b0,
+                 cycle + 1 >= reset_first && cycle + 1 < reset_first + 8);
+          end
+          expect_flag(event_after == 1 && start >= -8, $sformatf("after a core reset from edge %0d of a clear", start));
+        end
+      end
+    end
+
+    // every class at 0xFFFF still sets the flag
+    reset_edges(8);
+    for (int i = 0; i < 65535; i++) begin
+      step(ERROR_EVENTS, 1'b0, 1'b0);
+    end
+    for (int n = 0; n < 4; n++) begin
+      void'(plan_clear(cycle + 2));
+      run_idle(6);
+      expect_flag(1'b0, "after a clear with the counters at FFFF");
+      step(only(error_class(n)), 1'b1, 1'b0);
+      if (counter[error_class(n)] !== 16'hFFFF) begin
+        fail($sformatf("counter %0d left FFFF", error_class(n)));
+      end
+      expect_flag(1'b1, $sformatf("after an event of counter %0d at FFFF", error_class(n)));
+    end
+
+    // random events, reads, clears and resets
+    for (int phase = 0; phase < 2; phase++) begin
+      int last_handshake;
+      int reset_left;
+      axi_phase = phase;
+      last_handshake = cycle - 6;
+      reset_left = 0;
+      for (int i = 0; i < 6000; i++) begin
+        logic [COUNTERS-1:0] pulses;
+        if (last_handshake + 6 <= cycle + 1 && $urandom_range(0, 3) == 0) begin
+          last_handshake = plan_clear(cycle + 1) - 1;
+        end
+        if (reset_left == 0 && $urandom_range(0, 499) == 0) begin
+          reset_left = $urandom_range(8, 12);
+        end
+        for (int c = 0; c < COUNTERS; c++) begin
+          pulses[c] = $urandom_range(0, 15) == 0;
+        end
+        step(pulses, $urandom_range(0, 1), reset_left > 0);
+        if (reset_left > 0) begin
+          reset_left--;
+        end
+      end
+    end
+
     $display("%0d cycles, %0d events of GROUPS_CLAMPED, %0d reads at the edge of an event", cycle, events_seen,
              reads_on_event);
-    if (events_seen < 65540 || reads_on_event < 30) begin
+    $display("group error flag: %0d sets, %0d clears of a set flag, %0d events on the edge of a clear", flag_sets,
+             flag_clears, clears_met);
+    if (events_seen < 65540 || reads_on_event < 30 || flag_clears < 100 || clears_met < 20) begin
       fail("the sequence did not reach what it should");
     end
     if (errors == 0) begin
