`timescale 1ns/1ps
// Unit testbench for the counters of the group sequencer, GROUPS_CLAMPED above all.
module zfw_control_tb;

  localparam int COUNTERS = 7;
  localparam int CLAMPED = 6;       // index of GROUPS_CLAMPED among the counters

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
    .groups_clamped    (counter[CLAMPED])
  );

  // READ REGISTER
  // The register interface takes a counter into its read data flop at the
  // handshake edge. The bench does the same with a flop of its own.
  logic        read_request;
  logic [15:0] read_data;

  always @(posedge clk) begin
    if (read_request) begin
      read_data <= counter[CLAMPED];
    end
  end

  // BENCH STATE
  // Inputs change at the falling edge, and the model follows each rising edge.
  int errors = 0;
  int cycle = 0;
  int model [COUNTERS];
  int events_seen = 0;
  int reads_on_event = 0;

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

  // One cycle with the given events, a read of GROUPS_CLAMPED if asked, and
  // rst_n as given. A read takes the value before the edge.
  task automatic step(input logic [COUNTERS-1:0] pulses, input bit read, input bit reset);
    int previous;
    event_pulse = pulses;
    read_request = read;
    rst_n = !reset;
    previous = model[CLAMPED];
    @(posedge clk);
    cycle++;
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
    end
    check_counters(reset ? "after a reset edge" : "after an edge");
    event_pulse = '0;
    read_request = 1'b0;
  endtask

  function automatic logic [COUNTERS-1:0] only_clamped();
    return 7'(1) << CLAMPED;
  endfunction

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

    $display("%0d cycles, %0d events of GROUPS_CLAMPED, %0d reads at the edge of an event", cycle, events_seen,
             reads_on_event);
    if (events_seen < 65540 || reads_on_event < 30) begin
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
