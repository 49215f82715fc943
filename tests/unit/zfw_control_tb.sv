`timescale 1ns/1ps
// Unit testbench for the counters of the group sequencer, GROUPS_CLAMPED above all.
module zfw_control_tb;

  localparam int COUNTERS = 7;
  localparam int CLAMPED = 6;       // index of GROUPS_CLAMPED among the counters
  localparam logic [6:0] ERROR_EVENTS = 7'b1011100;   // no bank, aborted, late, clamped

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #0.5086 clk = ~clk;

  logic        rst_n;
  logic        free_valid;
  logic [1:0]  free_bank;
  logic        full_valid;
  logic [1:0]  full_bank;
  logic [6:0]  full_seq;
  logic [31:0] full_nv;
  logic        held_valid;
  logic [1:0]  held_bank;
  logic [6:0]  held_seq;
  logic [11:0] bank_state;
  logic [COUNTERS-1:0] event_pulse;   // start, sent, no bank, aborted, late, ignored, clamped
  logic [15:0] counter [COUNTERS];
  logic        clear_request = 1'b0;
  logic        group_error;

  zfw_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .free_valid        (free_valid),
    .free_bank         (free_bank),
    .alloc             (1'b0),
    .fill_done         (1'b0),
    .fill_bank         (2'd0),
    .fill_seq          (7'd0),
    .fill_nv           (32'd0),
    .full_valid        (full_valid),
    .full_bank         (full_bank),
    .full_seq          (full_seq),
    .full_nv           (full_nv),
    .gram_take         (1'b0),
    .gram_release      (1'b0),
    .gram_release_bank (2'd0),
    .held_valid        (held_valid),
    .held_bank         (held_bank),
    .held_seq          (held_seq),
    .exp_take          (1'b0),
    .exp_release       (1'b0),
    .exp_release_bank  (2'd0),
    .ev_start          (event_pulse[0]),
    .ev_no_bank        (event_pulse[2]),
    .ev_aborted        (event_pulse[3]),
    .ev_late           (event_pulse[4]),
    .ev_ignored        (event_pulse[5]),
    .ev_sent           (event_pulse[1]),
    .ev_clamped        (event_pulse[CLAMPED]),
    .bank_state        (bank_state),
    .groups_started    (counter[0]),
    .groups_sent       (counter[1]),
    .drop_no_bank      (counter[2]),
    .drop_aborted      (counter[3]),
    .drop_late         (counter[4]),
    .beats_ignored     (counter[5]),
    .groups_clamped    (counter[CLAMPED]),
    .clear_request     (clear_request),
    .group_error       (group_error)
  );

  // READ REGISTER
  // The register interface takes a counter into its read data flop at the
  // handshake edge. The bench does the same with a flop of its own.
  logic        read_request;
  logic [15:0] read_data;
  logic        read_flag;

  always @(posedge clk) begin
    if (read_request) begin
      read_data <= counter[CLAMPED];
      read_flag <= group_error;
    end
  end

  // BENCH STATE
  // Inputs change at the falling edge, and the model follows each rising edge.
  int errors = 0;
  int cycle = 0;
  int model [COUNTERS];
  int events_seen = 0;
  int reads_on_event = 0;

  // Group error flag. A clear handshakes at an AXI edge, which is every other
  // core edge, the even or the odd ones as axi_phase says. The request flop
  // of the register interface then holds for the two core edges after it,
  // and the clear takes effect at the first.
  bit flag_model = 1'b0;
  int clear_edges [$];       // core edges of the clears' handshakes
  int axi_phase = 0;
  int flag_sets = 0;
  int flag_clears = 0;
  int clears_met = 0;        // events on the edge at which a clear takes effect

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check_counters(input string when);
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter[i] !== 16'(model[i])) begin
        fail($sformatf("counter %0d reads %h %s, expected %h", i, counter[i], when, 16'(model[i])));
      end
    end
  endtask

  function automatic bit clear_takes_effect(int edge_number);
    foreach (clear_edges[i]) begin
      if (edge_number == clear_edges[i] + 1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit request_high(int edge_number);
    foreach (clear_edges[i]) begin
      if (edge_number == clear_edges[i] + 1 || edge_number == clear_edges[i] + 2) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // One cycle with the given events, a read of GROUPS_CLAMPED and the flag if
  // asked, and rst_n as given. A read takes the value before the edge.
  task automatic step(input logic [COUNTERS-1:0] pulses, input bit read, input bit reset);
    int previous;
    bit previous_flag;
    bit clearing;
    event_pulse = pulses;
    read_request = read;
    rst_n = !reset;
    clear_request = request_high(cycle + 1);
    previous = model[CLAMPED];
    previous_flag = flag_model;
    while (clear_edges.size() > 0 && clear_edges[0] + 2 <= cycle) begin
      void'(clear_edges.pop_front());
    end
    @(posedge clk);
    cycle++;
    clearing = clear_takes_effect(cycle);
    if (reset) begin
      flag_model = 1'b0;
    end else if ((pulses & ERROR_EVENTS) != '0) begin
      flag_model = 1'b1;
      flag_sets++;
      clears_met += int'(clearing);
    end else if (clearing) begin
      flag_model = 1'b0;
      flag_clears += int'(previous_flag);
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (reset) begin
        model[i] = 0;
      end else if (pulses[i] && model[i] != 16'hFFFF) begin
        model[i]++;
      end
    end
    events_seen += int'(pulses[CLAMPED] && !reset);
    @(negedge clk);
    if (read) begin
      if (read_data !== 16'(previous)) begin
        fail($sformatf("a read at the edge of %s returned %h, expected the value before, %h",
                       pulses[CLAMPED] ? "an event" : "no event", read_data, 16'(previous)));
      end
      reads_on_event += int'(pulses[CLAMPED]);
      if (read_flag !== previous_flag) begin
        fail($sformatf("a read of the flag returned %b, expected the value before the edge, %b", read_flag,
                       previous_flag));
      end
    end
    check_counters(reset ? "after a reset edge" : "after an edge");
    if (group_error !== flag_model) begin
      fail($sformatf("group_error is %b %s (events %b, clear request %b), expected %b", group_error,
                     reset ? "after a reset edge" : "after an edge", pulses, clear_request, flag_model));
    end
    event_pulse = '0;
    read_request = 1'b0;
  endtask

  function automatic logic [COUNTERS-1:0] only_clamped();
    return 7'(1) << CLAMPED;
  endfunction

  function automatic logic [COUNTERS-1:0] only(int index);
    return 7'(1) << index;
  endfunction

  // The four classes that set the flag, in turn.
  function automatic int error_class(int n);
    case (n % 4)
      0: return 2;
      1: return 3;
      2: return 4;
      default: return CLAMPED;
    endcase
  endfunction

  // A clear that handshakes at the first AXI edge from the given core edge
  // on. Returns the core edge at which it takes effect.
  function automatic int plan_clear(int earliest);
    int handshake;
    handshake = (earliest % 2 == axi_phase) ? earliest : earliest + 1;
    clear_edges.push_back(handshake);
    return handshake + 1;
  endfunction

  task automatic run_idle(int count);
    repeat (count) begin
      step('0, 1'b0, 1'b0);
    end
  endtask

  task automatic expect_flag(logic expected, string when);
    if (group_error !== expected) begin
      fail($sformatf("group_error is %b %s, expected %b", group_error, when, expected));
    end
  endtask

  task automatic reset_edges(int count);
    repeat (count) begin
      step('0, 1'b0, 1'b1);
    end
  endtask

  // An event of one class offset edges from the edge at which a clear takes
  // effect, with the flag set or clear before, and reads around the clear.
  task automatic clear_with_event(int class_index, int offset, bit set_before);
    int clear_edge;
    string what;

    reset_edges(8);
    run_idle(3);
    if (set_before) begin
      step(only(error_class(class_index + 1)), 1'b0, 1'b0);
      run_idle(2);
    end
    clear_edge = plan_clear(cycle + 6);
    while (cycle < clear_edge + 4) begin
      step((cycle + 1 == clear_edge + offset) ? only(error_class(class_index)) : '0,
           cycle + 1 >= clear_edge - 2 && cycle + 1 <= clear_edge + 1, 1'b0);
    end
    what = $sformatf("after a clear with an event %0d edges from its first edge, AXI phase %0d, flag %s before",
                     offset, axi_phase, set_before ? "set" : "clear");
    expect_flag(offset >= 0, what);
    run_idle(4);
    expect_flag(offset >= 0, what);
  endtask

  // TESTS
  initial begin
    logic [COUNTERS-1:0] others;

    event_pulse = '0;
    read_request = 1'b0;
    rst_n = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      model[i] = 0;
    end
    @(negedge clk);

    // reset values
    repeat (4) step('0, 1'b0, 1'b1);
    repeat (2) step('0, 1'b1, 1'b0);

    // single events, each read in its own cycle and in the next
    for (int i = 0; i < 5; i++) begin
      step(only_clamped(), 1'b1, 1'b0);
      step('0, 1'b1, 1'b0);
      repeat (i) step('0, 1'b0, 1'b0);
    end

    // events in consecutive cycles, read in every one of them
    for (int i = 0; i < 20; i++) begin
      step(only_clamped(), 1'b1, 1'b0);
    end

    // the other events leave GROUPS_CLAMPED alone, and it leaves them alone
    for (int i = 0; i < 400; i++) begin
      others = 7'($urandom) & ~only_clamped();
      step(others | (($urandom_range(0, 3) == 0) ? only_clamped() : '0), $urandom_range(0, 1), 1'b0);
    end

    // a reset clears the count, an event in reset is lost, and one in the
    // first cycle after it counts
    step(only_clamped(), 1'b1, 1'b1);
    step(only_clamped(), 1'b0, 1'b1);
    step(only_clamped(), 1'b1, 1'b0);
    if (counter[CLAMPED] !== 16'd1) begin
      fail($sformatf("GROUPS_CLAMPED is %h after an event in the first cycle out of reset, expected 1",
                     counter[CLAMPED]));
    end

    // the count stops at 0xFFFF, with reads at the last steps and beyond
    while (model[CLAMPED] < 16'hFFFD) begin
      step(only_clamped(), 1'b0, 1'b0);
    end
    for (int i = 0; i < 6; i++) begin
      step(only_clamped(), 1'b1, 1'b0);
    end
    if (counter[CLAMPED] !== 16'hFFFF) begin
      fail($sformatf("GROUPS_CLAMPED is %h after 65539 events, expected FFFF", counter[CLAMPED]));
    end
    repeat (3) step('0, 1'b1, 1'b0);

    // and the reset clears it from there
    step('0, 1'b0, 1'b1);
    step('0, 1'b1, 1'b0);
    if (counter[CLAMPED] !== 16'd0) begin
      fail($sformatf("GROUPS_CLAMPED is %h after a reset from FFFF", counter[CLAMPED]));
    end

    // GROUP ERROR FLAG
    // each of the four classes sets it, the other three counters leave it
    reset_edges(8);
    for (int n = 0; n < 4; n++) begin
      step(only(error_class(n)), 1'b1, 1'b0);
      expect_flag(1'b1, $sformatf("after an event of counter %0d", error_class(n)));
      void'(plan_clear(cycle + 2));
      run_idle(6);
      expect_flag(1'b0, "after a clear");
      for (int i = 0; i < 40; i++) begin
        step(7'($urandom) & ~ERROR_EVENTS, $urandom_range(0, 1), 1'b0);
      end
      expect_flag(1'b0, "after events of GROUPS_STARTED, GROUPS_SENT and BEATS_IGNORED");
    end

    // an event around the edge at which a clear takes effect, at both phases
    // of the AXI clock
    for (int phase = 0; phase < 2; phase++) begin
      axi_phase = phase;
      for (int offset = -4; offset <= 3; offset++) begin
        for (int set_before = 0; set_before < 2; set_before++) begin
          clear_with_event(offset + 4 + set_before, offset, set_before == 1);
        end
      end
    end

    // back-to-back clears two and three AXI cycles apart, the first met by an
    // event on either of its two core edges
    for (int phase = 0; phase < 2; phase++) begin
      axi_phase = phase;
      for (int spacing = 4; spacing <= 6; spacing += 2) begin
        for (int offset = 0; offset < 2; offset++) begin
          int first;
          int second;
          reset_edges(8);
          run_idle(2);
          step(only(error_class(spacing + offset)), 1'b0, 1'b0);
          first = plan_clear(cycle + 4);
          second = plan_clear(first - 1 + spacing);
          while (cycle < second + 4) begin
            step((cycle + 1 == first + offset) ? only(error_class(offset)) : '0, 1'b1, 1'b0);
            if (cycle == second - 1) begin
              expect_flag(1'b1, $sformatf("before a second clear %0d edges after the first", spacing));
            end
          end
          expect_flag(1'b0, $sformatf("after a second clear %0d edges after the first", spacing));
        end
      end
    end

    // a core reset of eight edges at each place around a clear's two edges,
    // a clear wholly inside one included, with or without an event in the
    // first edge after the reset
    for (int phase = 0; phase < 2; phase++) begin
      axi_phase = phase;
      for (int start = -9; start <= 2; start++) begin
        for (int event_after = 0; event_after < 2; event_after++) begin
          int clear_edge;
          int reset_first;
          reset_edges(8);
          run_idle(2);
          step(only(error_class(start + 9)), 1'b0, 1'b0);
          clear_edge = plan_clear(cycle + 12);
          reset_first = clear_edge + start;
          while (cycle < reset_first + 14) begin
            step((event_after == 1 && cycle + 1 == reset_first + 8) ? only(error_class(start + 10)) : '0, 1'b0,
                 cycle + 1 >= reset_first && cycle + 1 < reset_first + 8);
          end
          expect_flag(event_after == 1 && start >= -8, $sformatf("after a core reset from edge %0d of a clear", start));
        end
      end
    end

    // every class at 0xFFFF still sets the flag
    reset_edges(8);
    for (int i = 0; i < 65535; i++) begin
      step(ERROR_EVENTS, 1'b0, 1'b0);
    end
    for (int n = 0; n < 4; n++) begin
      void'(plan_clear(cycle + 2));
      run_idle(6);
      expect_flag(1'b0, "after a clear with the counters at FFFF");
      step(only(error_class(n)), 1'b1, 1'b0);
      if (counter[error_class(n)] !== 16'hFFFF) begin
        fail($sformatf("counter %0d left FFFF", error_class(n)));
      end
      expect_flag(1'b1, $sformatf("after an event of counter %0d at FFFF", error_class(n)));
    end

    // random events, reads, clears and resets
    for (int phase = 0; phase < 2; phase++) begin
      int last_handshake;
      int reset_left;
      axi_phase = phase;
      last_handshake = cycle - 6;
      reset_left = 0;
      for (int i = 0; i < 6000; i++) begin
        logic [COUNTERS-1:0] pulses;
        if (last_handshake + 6 <= cycle + 1 && $urandom_range(0, 3) == 0) begin
          last_handshake = plan_clear(cycle + 1) - 1;
        end
        if (reset_left == 0 && $urandom_range(0, 499) == 0) begin
          reset_left = $urandom_range(8, 12);
        end
        for (int c = 0; c < COUNTERS; c++) begin
          pulses[c] = $urandom_range(0, 15) == 0;
        end
        step(pulses, $urandom_range(0, 1), reset_left > 0);
        if (reset_left > 0) begin
          reset_left--;
        end
      end
    end

    $display("%0d cycles, %0d events of GROUPS_CLAMPED, %0d reads at the edge of an event", cycle, events_seen,
             reads_on_event);
    $display("group error flag: %0d sets, %0d clears of a set flag, %0d events on the edge of a clear", flag_sets,
             flag_clears, clears_met);
    if (events_seen < 65540 || reads_on_event < 30 || flag_clears < 100 || clears_met < 20) begin
      fail("the sequence did not reach what it should");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "testbench failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "testbench timed out");
  end

endmodule
