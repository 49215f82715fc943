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

  // CHECKS OF EACH CYCLE
  // Outputs are seen on the falling edge, and the inputs of the same cycle are
  // driven after them.
  always @(negedge clk) begin
    int group;

    if (!rst_n) begin
      reset_cycles++;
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
          end else if (ready_mode == READY_ALWAYS && cycle != last_transfer + 1) begin
            fail("gap inside a group with north_ready high");
          end
          last_transfer = cycle;
          beats_seen++;
          north_beat++;
          if (north_beat == 128) begin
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
    end
  end

  // PHASES
  task automatic run_groups(input int count, input int mode, input int gaps);
    int last;
    int limit;
    ready_mode = mode;
    gap_mode = gaps;
    for (int index = 0; index < count; index++) begin
      add_group();
    end
    last = group_count - 1;
    limit = cycle + count * 20000;
    while (north_group_index <= last) begin
      @(posedge clk);
      if (cycle > limit) begin
        $fatal(1, "BENCH FAIL: watchdog, written %0d, sent %0d of %0d", write_group, north_group_index, group_count);
      end
    end
    repeat (10) @(posedge clk);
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

    $display("%0d groups and %0d beats sent, %0d at full rate, %0d stall cycles, %0d cycles without a free bank",
             groups_seen, beats_seen, full_rate_groups, stall_cycles, no_free_cycles);
    $display("latency: wb_done to the first north beat %0d cycles", done_to_north);
    if (groups_seen != 51 || full_rate_groups < 15 || stall_cycles == 0 || no_free_cycles == 0) begin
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
