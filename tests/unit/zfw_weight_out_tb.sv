`timescale 1ns/1ps
// Unit testbench for the weight bank ping-pong and the north stream.
module zfw_weight_out_tb;

  localparam int MAX_GROUPS = 256;
  localparam int NEVER = -1000000;
  localparam int TAKE_TO_WRITE = 16;        // the expansion's take to its first weight write

  localparam int READY_ALWAYS = 0;
  localparam int READY_HALF = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_SPARSE = 3;
  localparam int READY_AFTER_BEAT = 4;      // low for one cycle after every beat taken
  localparam int READY_TOGGLE = 5;
  localparam int READY_EDGES = 6;           // long stalls that begin where a bank completes
  localparam int READY_FILLED = 7;          // low until both banks are full, then high

  localparam int RESET_MID_GROUP = 1;
  localparam int RESET_LAST_BEAT = 2;
  localparam int RESET_BANK_DONE = 3;
  localparam int RESET_STALLED = 4;

  // With north_ready high, beat 0 of a group is taken FIRST_BEAT_LATENCY
  // cycles after its wb_done, or GROUP_GAP cycles after the previous group's
  // beat 127 if its bank was full by then, whichever is later.
  localparam int FIRST_BEAT_LATENCY = 5;
  localparam int GROUP_GAP = 1;
  localparam int SETTLE_CYCLES = 10;        // ready high this long before beat 127 makes the gap exact

  // CLOCK AND DUT
  real  half_period = 0.5086;
  logic clk = 1'b0;
  always #(half_period) clk = ~clk;

  logic        rst_n;
  logic        reset_request;
  logic        wb_wr_en;
  logic [6:0]  wb_wr_addr;
  logic [63:0] wb_wr_data;
  logic        wb_done;
  logic [7:0]  wb_exp;
  logic [6:0]  wb_seq;
  logic        wb_free;
  logic [63:0] north_data;
  logic        north_valid;
  logic        north_ready;
  logic        north_last;
  logic [7:0]  north_exponent;
  logic [6:0]  north_group;
  logic [1:0]  weight_full;
  logic        ev_sent;

  zfw_weight_out u_weight_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .wb_wr_en       (wb_wr_en),
    .wb_wr_addr     (wb_wr_addr),
    .wb_wr_data     (wb_wr_data),
    .wb_done        (wb_done),
    .wb_exp         (wb_exp),
    .wb_seq         (wb_seq),
    .wb_free        (wb_free),
    .north_data     (north_data),
    .north_valid    (north_valid),
    .north_ready    (north_ready),
    .north_last     (north_last),
    .north_exponent (north_exponent),
    .north_group    (north_group),
    .weight_full    (weight_full),
    .ev_sent        (ev_sent)
  );

  // GROUPS
  logic [63:0] group_beat [MAX_GROUPS][128];
  logic [7:0]  group_exp [MAX_GROUPS];
  logic [6:0]  group_seq [MAX_GROUPS];
  int          group_done [MAX_GROUPS];
  int          group_first_north [MAX_GROUPS];
  int          group_last_north [MAX_GROUPS];
  int          group_count = 0;
  int          epoch_first = 0;

  task automatic add_group();
    for (int beat = 0; beat < 128; beat++) begin
      group_beat[group_count][beat] = {$urandom, $urandom};
    end
    group_exp[group_count] = 8'($urandom);
    group_seq[group_count] = 7'(group_count);
    group_done[group_count] = NEVER;
    group_first_north[group_count] = NEVER;
    group_last_north[group_count] = NEVER;
    group_count++;
  endtask

  int errors = 0;
  int cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= !reset_request;
  end

  // WRITER
  // Behaves as the expansion: it starts a group only on wb_free and only
  // after its previous group has begun writing, then writes in beat order
  // with gaps.
  int write_group;
  int write_beat;
  int write_at;
  int write_started;
  int gap_mode;

  // READER STATE
  int ready_mode;
  int stall_left;
  int stall_mark;
  int north_group_index;
  int north_beat;
  int last_transfer;
  int held_valid;
  logic [63:0] held_data;
  logic        held_last;
  logic [7:0]  held_exponent;
  logic [6:0]  held_group;
  int sent_expected;
  int sent_bank;
  int sent_group;
  int full_expected [2];
  int write_bank;
  int reset_cycles;
  int beats_seen;
  int groups_seen;
  int full_rate_groups;
  int stall_cycles;
  int no_free_cycles;
  int done_to_north;
  int ready_low_last;
  int fill_seen;
  int edge_kind;
  int edge_offset;
  int edge_stalls [3];
  int bubbles;
  int timed_by_done;
  int timed_by_gap;
  int reset_on;
  int reset_seen;
  int groups_expected;

  task automatic clear_model();
    write_group = group_count;
    write_beat = 0;
    write_at = NEVER;
    write_started = 1;
    north_group_index = group_count;
    north_beat = 0;
    last_transfer = NEVER;
    held_valid = 0;
    sent_expected = NEVER;
    full_expected[0] = 0;
    full_expected[1] = 0;
    write_bank = 0;
    epoch_first = group_count;
    ready_low_last = NEVER;
  endtask

  function automatic int next_gap();
    case (gap_mode)
      0: return 0;
      1: return ($urandom % 4 == 0) ? 7 : 0;
      default: return $urandom % 12;
    endcase
  endfunction

  task automatic drive_writer();
    wb_wr_en = 1'b0;
    wb_done = 1'b0;
    wb_wr_addr = 7'($urandom);
    wb_wr_data = {$urandom, $urandom};
    wb_exp = 8'($urandom);
    wb_seq = 7'($urandom);

    if (write_at == NEVER && write_group < group_count && write_started != 0 && wb_free) begin
      write_at = cycle + TAKE_TO_WRITE;
      write_beat = 0;
      write_started = 0;
    end
    if (write_at != NEVER && cycle >= write_at) begin
      wb_wr_en = 1'b1;
      wb_wr_addr = 7'(write_beat);
      wb_wr_data = group_beat[write_group][write_beat];
      write_started = 1;
      if (write_beat == 127) begin
        wb_done = 1'b1;
        wb_exp = group_exp[write_group];
        wb_seq = group_seq[write_group];
        group_done[write_group] = cycle;
        write_group++;
        write_at = NEVER;
      end else begin
        write_beat++;
        write_at = cycle + 1 + next_gap();
      end
    end
  endtask

  task automatic drive_ready();
    case (ready_mode)
      READY_ALWAYS: north_ready = 1'b1;
      READY_HALF: north_ready = 1'($urandom);
      READY_SPARSE: north_ready = ($urandom % 10) == 0;
      READY_AFTER_BEAT: north_ready = last_transfer != cycle - 1;
      READY_TOGGLE: north_ready = cycle % 2 == 0;
      READY_FILLED: begin
        if (weight_full == 2'b11) begin
          fill_seen = 1;
        end
        north_ready = fill_seen != 0;
      end
      READY_EDGES: begin
        if (stall_left > 0) begin
          stall_left--;
          north_ready = 1'b0;
        end else begin
          north_ready = 1'b1;
          // ready falls with wb_done, with beat 127 - edge_offset on the
          // port, or 1 + edge_offset % 3 cycles after beat 127 was taken
          edge_stall(edge_kind == 0 && wb_done);
          edge_stall(edge_kind == 1 && north_valid && north_beat == 127 - edge_offset
                     && stall_mark != north_group_index);
          edge_stall(edge_kind == 2 && sent_expected == cycle - 1 - edge_offset % 3);
        end
      end
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          north_ready = 1'b0;
        end else begin
          north_ready = 1'($urandom);
          if ($urandom % 200 == 0) begin
            stall_left = 300 + $urandom % 3000;
          end
          // A stall with a group's last beats in the FIFO while the next
          // group is written into the bank they came from.
          if (north_beat == 125 && stall_mark != north_group_index) begin
            stall_mark = north_group_index;
            stall_left = 400 + $urandom % 400;
          end
        end
      end
    endcase
  endtask

  task automatic edge_stall(input bit start);
    if (start && stall_left == 0) begin
      north_ready = 1'b0;
      stall_left = 200 + $urandom % 1000;
      stall_mark = north_group_index;
      edge_stalls[edge_kind]++;
      edge_kind = $urandom % 3;
      edge_offset = $urandom % 4;
    end
  endtask

  task automatic reset_now(input bit start);
    if (start) begin
      reset_request = 1'b1;
      reset_seen = cycle;
      reset_on = 0;
    end
  endtask

  // Judged only where north_ready has been high since the group's wb_done,
  // or for SETTLE_CYCLES before the previous group's beat 127.
  task automatic check_first_beat(input int group);
    int previous_last;
    int expected;
    previous_last = group > epoch_first ? group_last_north[group - 1] : NEVER;
    expected = group_done[group] + FIRST_BEAT_LATENCY;
    if (previous_last != NEVER && previous_last + GROUP_GAP > expected) begin
      expected = previous_last + GROUP_GAP;
      if (ready_low_last + SETTLE_CYCLES > previous_last && ready_low_last >= group_done[group]) begin
        return;
      end
      timed_by_gap++;
    end else begin
      if (ready_low_last >= group_done[group]) begin
        return;
      end
      timed_by_done++;
    end
    if (cycle != expected) begin
      fail($sformatf("group %0d beat 0 taken in cycle %0d, expected %0d (wb_done %0d, last beat before it %0d)", group,
                     cycle, expected, group_done[group], previous_last));
    end
  endtask

  // CHECKS OF EACH CYCLE
  // Outputs are seen on the falling edge, and the inputs of the same cycle are
  // driven after them.
  always @(negedge clk) begin
    int group;

    if (!rst_n) begin
      reset_cycles++;
      if (north_valid) begin
        fail("north_valid high in reset");
      end
      if (reset_cycles > 1 && (north_valid || ev_sent || weight_full != 2'b00 || !wb_free)) begin
        fail("outputs not idle in reset");
      end
    end else begin
      reset_cycles = 0;
    end

    if (reset_cycles != 1 && $isunknown({north_valid, north_last, north_exponent, north_group, weight_full, wb_free,
                                         ev_sent})) begin
      fail("unknown control output");
    end

    if (rst_n) begin

      // held output while not taken in the last cycle
      if (held_valid != 0) begin
        if (!north_valid || north_data !== held_data || north_last !== held_last
            || north_exponent !== held_exponent || north_group !== held_group) begin
          fail("north output changed while not ready");
        end
      end

      // ev_sent in the cycle after beat 127 is taken
      if (ev_sent != (sent_expected == cycle - 1)) begin
        fail($sformatf("ev_sent %0d, beat 127 taken in cycle %0d", ev_sent, sent_expected));
      end
      if (ev_sent && weight_full[sent_bank] && write_group <= sent_group + 2) begin
        fail("weight bank still full after its last beat left");
      end

      // weight_full set in the cycle after wb_done
      for (int bank = 0; bank < 2; bank++) begin
        if (full_expected[bank] == cycle && !weight_full[bank]) begin
          fail($sformatf("weight bank %0d not full after wb_done", bank));
        end
      end

      drive_writer();
      if (wb_done) begin
        full_expected[write_bank] = cycle + 1;
        write_bank = 1 - write_bank;
      end
      drive_ready();
      if (!north_ready) begin
        ready_low_last = cycle;
      end

      // a bubble once a group's first beat is out
      if (north_beat > 0 && north_ready && !north_valid) begin
        bubbles++;
        fail($sformatf("bubble before beat %0d of group %0d with north_ready high", north_beat, north_group_index));
      end

      // this cycle's transfer
      held_valid = 0;
      if (north_valid) begin
        group = north_group_index;
        if (group >= write_group) begin
          fail("north beat of a group that is not complete");
        end else begin
          if (north_data !== group_beat[group][north_beat]) begin
            fail($sformatf("group %0d beat %0d: %h, expected %h", group, north_beat, north_data,
                           group_beat[group][north_beat]));
          end
          if (north_last !== (north_beat == 127)) begin
            fail($sformatf("group %0d beat %0d: north_last %0d", group, north_beat, north_last));
          end
          if (north_exponent !== group_exp[group] || north_group !== group_seq[group]) begin
            fail($sformatf("group %0d beat %0d: exponent %h group %0d, expected %h %0d", group, north_beat,
                           north_exponent, north_group, group_exp[group], group_seq[group]));
          end
        end
        if (north_ready) begin
          if (north_beat == 0) begin
            group_first_north[group] = cycle;
            if (done_to_north == NEVER) begin
              done_to_north = cycle - group_done[group];
            end
            check_first_beat(group);
          end else if (ready_mode == READY_ALWAYS && cycle != last_transfer + 1) begin
            fail("gap inside a group with north_ready high");
          end
          last_transfer = cycle;
          beats_seen++;
          north_beat++;
          if (north_beat == 128) begin
            group_last_north[group] = cycle;
            sent_expected = cycle;
            sent_bank = (group - epoch_first) % 2;
            sent_group = group;
            north_beat = 0;
            north_group_index++;
            groups_seen++;
            if (ready_mode == READY_ALWAYS) begin
              full_rate_groups++;
            end
          end
        end else begin
          held_valid = 1;
          held_data = north_data;
          held_last = north_last;
          held_exponent = north_exponent;
          held_group = north_group;
          stall_cycles++;
        end
      end
      if (!wb_free) begin
        no_free_cycles++;
      end

      // reset requested at an event of this cycle, so that it acts in the next
      if (reset_on != 0) begin
        case (reset_on)
          RESET_MID_GROUP: reset_now(last_transfer == cycle && north_beat == 61);
          RESET_LAST_BEAT: reset_now(sent_expected == cycle);
          RESET_BANK_DONE: reset_now(wb_done);
          default: reset_now(weight_full == 2'b11 && north_valid && !north_ready && north_beat > 0);
        endcase
      end
    end
  end

  // PHASES
  task automatic run_groups(input int count, input int mode, input int gaps);
    ready_mode = mode;
    gap_mode = gaps;
    fill_seen = 0;
    for (int index = 0; index < count; index++) begin
      add_group();
    end
    wait_sent(count);
  endtask

  task automatic wait_sent(input int count);
    int last;
    int limit;
    last = group_count - 1;
    limit = cycle + count * 20000;
    while (north_group_index <= last) begin
      @(posedge clk);
      if (cycle > limit) begin
        $fatal(1, "BENCH FAIL: watchdog, written %0d, sent %0d of %0d", write_group, north_group_index, group_count);
      end
    end
    groups_expected += count;
    repeat (10) @(posedge clk);
  endtask

  // The reset acts in the cycle after the event. The writer's first beat
  // comes in the first cycle after the reset, and north_ready is high
  // throughout the reset.
  task automatic reset_at(input int kind, input int mode, input int gaps);
    int sent_before;
    int limit;
    ready_mode = mode;
    gap_mode = gaps;
    fill_seen = 0;
    sent_before = groups_seen;
    repeat (3) begin
      add_group();
    end
    reset_seen = NEVER;
    reset_on = kind;
    limit = cycle + 60000;
    while (reset_seen == NEVER) begin
      @(posedge clk);
      if (cycle > limit) begin
        $fatal(1, "BENCH FAIL: watchdog, reset event %0d never came", kind);
      end
    end
    north_ready = 1'b1;
    groups_expected += groups_seen - sent_before;
    repeat (8) @(negedge clk);
    clear_model();
    repeat (3) begin
      add_group();
    end
    write_at = cycle + 1;
    write_started = 0;
    reset_request = 1'b0;
    wait_sent(3);
  endtask

  task automatic reset_design();
    @(negedge clk);
    reset_request = 1'b1;
    repeat (8) @(negedge clk);
    clear_model();
    reset_request = 1'b0;
  endtask

  initial begin
    reset_request = 1'b1;
    rst_n = 1'b0;
    north_ready = 1'b0;
    wb_wr_en = 1'b0;
    wb_done = 1'b0;
    reset_cycles = 0;
    stall_left = 0;
    stall_mark = -1;
    beats_seen = 0;
    groups_seen = 0;
    full_rate_groups = 0;
    stall_cycles = 0;
    no_free_cycles = 0;
    done_to_north = NEVER;
    bubbles = 0;
    timed_by_done = 0;
    timed_by_gap = 0;
    edge_stalls = '{0, 0, 0};
    edge_kind = 0;
    edge_offset = 0;
    reset_on = 0;
    reset_seen = NEVER;
    groups_expected = 0;
    fill_seen = 0;
    ready_mode = READY_ALWAYS;
    gap_mode = 0;
    clear_model();
    repeat (8) @(negedge clk);
    reset_request = 1'b0;

    run_groups(6, READY_ALWAYS, 0);
    run_groups(6, READY_ALWAYS, 2);
    run_groups(10, READY_HALF, 1);
    run_groups(10, READY_STALLS, 0);
    run_groups(6, READY_SPARSE, 2);
    run_groups(6, READY_HALF, 0);

    // reset in mid-stream, with beats in the FIFO and a bank being written
    ready_mode = READY_HALF;
    add_group();
    add_group();
    while (north_beat < 40) begin
      @(posedge clk);
    end
    reset_design();
    run_groups(4, READY_HALF, 1);
    run_groups(3, READY_ALWAYS, 0);

    // back-to-back groups from two full banks
    repeat (4) begin
      run_groups(3, READY_FILLED, 0);
    end

    // ready patterns that the weight output must follow beat by beat
    run_groups(6, READY_AFTER_BEAT, 0);
    run_groups(4, READY_AFTER_BEAT, 2);
    run_groups(6, READY_TOGGLE, 0);
    run_groups(4, READY_TOGGLE, 1);

    // long stalls from the cycles around a bank's completion
    run_groups(24, READY_EDGES, 0);
    run_groups(12, READY_EDGES, 1);

    // resets at the events of the ready path
    reset_at(RESET_MID_GROUP, READY_ALWAYS, 0);
    reset_at(RESET_LAST_BEAT, READY_ALWAYS, 0);
    reset_at(RESET_LAST_BEAT, READY_TOGGLE, 0);
    reset_at(RESET_BANK_DONE, READY_FILLED, 0);
    reset_at(RESET_BANK_DONE, READY_HALF, 1);
    reset_at(RESET_MID_GROUP, READY_AFTER_BEAT, 0);
    reset_at(RESET_STALLED, READY_STALLS, 0);
    run_groups(3, READY_ALWAYS, 0);

    $display("%0d groups and %0d beats sent, %0d at full rate, %0d stall cycles, %0d cycles without a free bank",
             groups_seen, beats_seen, full_rate_groups, stall_cycles, no_free_cycles);
    $display("latency: wb_done to the first north beat %0d cycles", done_to_north);
    $display("first beats timed: %0d from wb_done, %0d from the previous group; %0d bubbles", timed_by_done,
             timed_by_gap, bubbles);
    $display("stalls from wb_done %0d, from beat 127 on the port %0d, after beat 127 was taken %0d", edge_stalls[0],
             edge_stalls[1], edge_stalls[2]);
    if (groups_seen != groups_expected || full_rate_groups < 15 || stall_cycles == 0 || no_free_cycles == 0
        || timed_by_done < 20 || timed_by_gap < 4 || edge_stalls[0] < 3 || edge_stalls[1] < 3 || edge_stalls[2] < 3)
    begin
      fail("a phase did not exercise what it should");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
