`timescale 1ns/1ps
// Unit testbench for the forward path, the ingress framing and the group sequencer.
module zfw_ingress_tb;

  parameter int LANES = 2;
  localparam int G = (LANES == 1) ? 2048 : 1152;

  localparam int FREE = 0;
  localparam int FILLING = 1;
  localparam int FULL = 2;
  localparam int GRAM = 3;
  localparam int HELD = 4;
  localparam int EXPANSION = 5;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic        rst_n;
  logic [63:0] west_data;
  logic        west_valid;
  logic        west_start;
  logic [1:0]  west_carrier;
  logic [63:0] east_data;
  logic        east_valid;
  logic        east_start;
  logic [1:0]  east_carrier;
  logic [63:0] cap_data;
  logic        cap_valid;
  logic        cap_start;
  logic [1:0]  cap_carrier;

  logic        cfg_enable;
  logic [1:0]  cfg_carrier;
  logic [31:0] cfg_noise_var;

  logic        free_valid;
  logic [1:0]  free_bank;
  logic        alloc;
  logic        fill_done;
  logic [1:0]  fill_bank;
  logic [6:0]  fill_seq;
  logic [31:0] fill_nv;
  logic        wr_en;
  logic [1:0]  wr_bank;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;
  logic        ev_start;
  logic        ev_no_bank;
  logic        ev_aborted;
  logic        ev_late;
  logic        ev_ignored;
  logic        ev_sent;
  logic        ev_clamped;

  logic        full_valid;
  logic [1:0]  full_bank;
  logic [6:0]  full_seq;
  logic [31:0] full_nv;
  logic        gram_take;
  logic        gram_release;
  logic [1:0]  gram_release_bank;
  logic        held_valid;
  logic [1:0]  held_bank;
  logic [6:0]  held_seq;
  logic        exp_take;
  logic        exp_release;
  logic [1:0]  exp_release_bank;

  logic [11:0] bank_state;
  logic [15:0] counter [7];    // started, sent, no bank, aborted, late, ignored, clamped

  zfw_forward u_forward (
    .clk          (clk),
    .west_data    (west_data),
    .west_valid   (west_valid),
    .west_start   (west_start),
    .west_carrier (west_carrier),
    .east_data    (east_data),
    .east_valid   (east_valid),
    .east_start   (east_start),
    .east_carrier (east_carrier),
    .cap_data     (cap_data),
    .cap_valid    (cap_valid),
    .cap_start    (cap_start),
    .cap_carrier  (cap_carrier)
  );

  zfw_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .cap_data      (cap_data),
    .cap_valid     (cap_valid),
    .cap_start     (cap_start),
    .cap_carrier   (cap_carrier),
    .cfg_enable    (cfg_enable),
    .cfg_carrier   (cfg_carrier),
    .cfg_noise_var (cfg_noise_var),
    .free_valid    (free_valid),
    .free_bank     (free_bank),
    .alloc         (alloc),
    .fill_done     (fill_done),
    .fill_bank     (fill_bank),
    .fill_seq      (fill_seq),
    .fill_nv       (fill_nv),
    .wr_en         (wr_en),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .ev_start      (ev_start),
    .ev_no_bank    (ev_no_bank),
    .ev_aborted    (ev_aborted),
    .ev_late       (ev_late),
    .ev_ignored    (ev_ignored)
  );

  zfw_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .free_valid        (free_valid),
    .free_bank         (free_bank),
    .alloc             (alloc),
    .fill_done         (fill_done),
    .fill_bank         (fill_bank),
    .fill_seq          (fill_seq),
    .fill_nv           (fill_nv),
    .full_valid        (full_valid),
    .full_bank         (full_bank),
    .full_seq          (full_seq),
    .full_nv           (full_nv),
    .gram_take         (gram_take),
    .gram_release      (gram_release),
    .gram_release_bank (gram_release_bank),
    .held_valid        (held_valid),
    .held_bank         (held_bank),
    .held_seq          (held_seq),
    .exp_take          (exp_take),
    .exp_release       (exp_release),
    .exp_release_bank  (exp_release_bank),
    .ev_start          (ev_start),
    .ev_no_bank        (ev_no_bank),
    .ev_aborted        (ev_aborted),
    .ev_late           (ev_late),
    .ev_ignored        (ev_ignored),
    .ev_sent           (ev_sent),
    .ev_clamped        (ev_clamped),
    .bank_state        (bank_state),
    .groups_started    (counter[0]),
    .groups_sent       (counter[1]),
    .drop_no_bank      (counter[2]),
    .drop_aborted      (counter[3]),
    .drop_late         (counter[4]),
    .beats_ignored     (counter[5]),
    .groups_clamped    (counter[6])
  );

  // BENCH STATE
  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Inputs for the next step
  logic        next_rst_n = 1'b0;
  logic        next_valid = 1'b0;
  logic        next_start = 1'b0;
  logic [1:0]  next_carrier = 2'd0;
  logic [63:0] next_data = 64'd0;
  logic        next_enable = 1'b0;
  logic [1:0]  next_cfg_carrier = 2'd0;
  logic [31:0] next_noise_var = 32'd0;
  logic        next_gram_take = 1'b0;
  logic        next_gram_release = 1'b0;
  logic [1:0]  next_gram_release_bank = 2'd0;
  logic        next_exp_take = 1'b0;
  logic        next_exp_release = 1'b0;
  logic [1:0]  next_exp_release_bank = 2'd0;
  logic        next_sent = 1'b0;
  logic        next_clamped = 1'b0;

  // West history for the pass-through check
  logic [67:0] west_history [3];
  int          west_steps = 0;

  // INGRESS REFERENCE
  logic        ref_filling;
  logic        ref_discard;
  logic        ref_spare;
  logic [1:0]  ref_tag;
  logic [1:0]  ref_bank;
  logic [6:0]  ref_seq;
  logic [6:0]  ref_group_seq;
  logic [31:0] ref_group_nv;
  longint      ref_start_cycle;
  int          ref_count;

  logic        exp_alloc;
  logic        exp_fill_done;
  logic [1:0]  exp_fill_bank;
  logic [6:0]  exp_fill_seq;
  logic [31:0] exp_fill_nv;
  logic        exp_wr_en;
  logic [1:0]  exp_wr_bank;
  logic [6:0]  exp_wr_addr;
  logic [63:0] exp_wr_data;
  logic [4:0]  exp_events;    // start, no bank, aborted, late, ignored
  logic        ingress_known = 1'b0;

  // SEQUENCER REFERENCE
  int          free_queue [$];
  int          full_queue [$];
  int          held_queue [$];
  int          state [4];
  logic [6:0]  meta_seq [4];
  logic [31:0] meta_nv [4];
  int          count [7];
  logic        control_known = 1'b0;

  // Bank contents as written by the ingress
  logic [63:0] bank_word [4][128];
  logic        bank_written [4][128];

  // Emulated Gram and expansion stages
  int          gram_owned [$];
  int          exp_owned [$];
  int          gram_timer = 0;
  int          exp_timer = 0;
  bit          consume = 1'b0;
  int          gram_pace = 4;
  int          exp_pace = 4;

  // Event totals over the run
  int          seen [6];
  int          groups_checked = 0;
  int          groups_mixed = 0;

  task automatic reset_models();
    ref_filling = 1'b0;
    ref_discard = 1'b0;
    ref_spare = 1'b0;
    ref_seq = 7'd0;
    exp_alloc = 1'b0;
    exp_fill_done = 1'b0;
    exp_wr_en = 1'b0;
    exp_events = 5'd0;
    ingress_known = 1'b1;
    free_queue = {0, 1, 2, 3};
    full_queue = {};
    held_queue = {};
    for (int b = 0; b < 4; b++) begin
      state[b] = FREE;
    end
    for (int i = 0; i < 7; i++) begin
      count[i] = 0;
    end
    control_known = 1'b1;
    gram_owned = {};
    exp_owned = {};
  endtask

  // OUTPUT CHECKS
  task automatic check_forward();
    if (west_steps >= 2) begin
      if ({east_data, east_valid, east_start, east_carrier} !== west_history[1]) begin
        fail($sformatf("east %h/%b/%b/%0d is not west of two cycles before %h", east_data, east_valid, east_start,
                       east_carrier, west_history[1]));
      end
    end
    if (west_steps >= 1) begin
      if ({cap_data, cap_valid, cap_start, cap_carrier} !== west_history[0]) begin
        fail("capture rank is not west of one cycle before");
      end
    end
  endtask

  task automatic check_ingress();
    if (!ingress_known) begin
      return;
    end
    if (alloc !== exp_alloc) begin
      fail($sformatf("alloc %b, expected %b", alloc, exp_alloc));
    end
    if ({ev_start, ev_no_bank, ev_aborted, ev_late, ev_ignored} !== exp_events) begin
      fail($sformatf("events %b, expected %b (start, no bank, aborted, late, ignored)",
                     {ev_start, ev_no_bank, ev_aborted, ev_late, ev_ignored}, exp_events));
    end
    if (wr_en !== exp_wr_en) begin
      fail($sformatf("wr_en %b, expected %b", wr_en, exp_wr_en));
    end else if (exp_wr_en) begin
      if (wr_bank !== exp_wr_bank || wr_addr !== exp_wr_addr || wr_data !== exp_wr_data) begin
        fail($sformatf("write bank %0d addr %0d data %h, expected bank %0d addr %0d data %h", wr_bank, wr_addr, wr_data,
                       exp_wr_bank, exp_wr_addr, exp_wr_data));
      end
    end
    if (fill_done !== exp_fill_done) begin
      fail($sformatf("fill_done %b, expected %b", fill_done, exp_fill_done));
    end else if (exp_fill_done) begin
      if (fill_bank !== exp_fill_bank || fill_seq !== exp_fill_seq || fill_nv !== exp_fill_nv) begin
        fail($sformatf("fill bank %0d seq %0d nv %h, expected bank %0d seq %0d nv %h", fill_bank, fill_seq, fill_nv,
                       exp_fill_bank, exp_fill_seq, exp_fill_nv));
      end
    end
  endtask

  task automatic check_control();
    logic [11:0] states;
    if (!control_known) begin
      return;
    end
    if (free_valid !== (free_queue.size() > 0)) begin
      fail($sformatf("free_valid %b with %0d free banks", free_valid, free_queue.size()));
    end else if (free_queue.size() > 0 && free_bank !== 2'(free_queue[0])) begin
      fail($sformatf("free_bank %0d, expected %0d", free_bank, free_queue[0]));
    end
    if (full_valid !== (full_queue.size() > 0)) begin
      fail($sformatf("full_valid %b with %0d full banks", full_valid, full_queue.size()));
    end else if (full_queue.size() > 0) begin
      if (full_bank !== 2'(full_queue[0]) || full_seq !== meta_seq[full_queue[0]] || full_nv !== meta_nv[full_queue[0]]) begin
        fail($sformatf("full head bank %0d seq %0d nv %h, expected bank %0d seq %0d nv %h", full_bank, full_seq, full_nv,
                       full_queue[0], meta_seq[full_queue[0]], meta_nv[full_queue[0]]));
      end
    end
    if (held_valid !== (held_queue.size() > 0)) begin
      fail($sformatf("held_valid %b with %0d held banks", held_valid, held_queue.size()));
    end else if (held_queue.size() > 0) begin
      if (held_bank !== 2'(held_queue[0]) || held_seq !== meta_seq[held_queue[0]]) begin
        fail($sformatf("held head bank %0d seq %0d, expected bank %0d seq %0d", held_bank, held_seq,
                       held_queue[0], meta_seq[held_queue[0]]));
      end
    end
    states = {3'(state[3]), 3'(state[2]), 3'(state[1]), 3'(state[0])};
    if (bank_state !== states) begin
      fail($sformatf("bank states %h, expected %h", bank_state, states));
    end
    for (int i = 0; i < 7; i++) begin
      if (counter[i] !== 16'(count[i])) begin
        fail($sformatf("counter %0d reads %0d, expected %0d", i, counter[i], count[i]));
      end
    end
  endtask

  // Written words of one source group must be its beats in order. A bank
  // may also close on the beats of several groups, when a short group is
  // followed by one without its start, or by a start that is no longer of
  // this carrier; those banks are only counted.
  task automatic record_writes();
    if (wr_en !== 1'b1) begin
      return;
    end
    if (wr_addr == 7'd0) begin
      for (int a = 0; a < 128; a++) begin
        bank_written[wr_bank][a] = 1'b0;
      end
    end
    bank_word[wr_bank][wr_addr] = wr_data;
    bank_written[wr_bank][wr_addr] = 1'b1;
    if (fill_done === 1'b1) begin
      bit mixed;
      mixed = 0;
      for (int a = 0; a < 128; a++) begin
        if (!bank_written[fill_bank][a]) begin
          fail($sformatf("bank %0d closed without word %0d", fill_bank, a));
        end
        mixed |= (bank_word[fill_bank][a][31:8] != bank_word[fill_bank][0][31:8]);
      end
      for (int a = 0; a < 128 && !mixed; a++) begin
        if (bank_word[fill_bank][a][7:0] != 8'(a)) begin
          fail($sformatf("bank %0d word %0d holds %h, not beat %0d of the group", fill_bank, a, bank_word[fill_bank][a], a));
          break;
        end
      end
      groups_checked += int'(!mixed);
      groups_mixed += int'(mixed);
    end
  endtask

  // REFERENCE STEP
  // Called after the inputs of the cycle are applied; predicts the ingress
  // outputs of the next cycle and advances the sequencer model by one edge.
  task automatic predict();
    logic start;
    logic beat;
    logic late;
    start = cap_valid && cap_start && cfg_enable && cap_carrier == cfg_carrier;
    beat = cap_valid && !cap_start && cap_carrier == ref_tag;
    late = ref_filling && (cycle - ref_start_cycle == longint'(G));

    // Sequencer edge, from this cycle's pulses
    if (alloc) begin
      state[free_queue[0]] = FILLING;
      void'(free_queue.pop_front());
    end
    if (fill_done) begin
      full_queue.push_back(int'(fill_bank));
      meta_seq[fill_bank] = fill_seq;
      meta_nv[fill_bank] = fill_nv;
      state[fill_bank] = FULL;
    end
    if (gram_take) begin
      state[full_queue[0]] = GRAM;
      void'(full_queue.pop_front());
    end
    if (gram_release) begin
      state[gram_release_bank] = HELD;
      held_queue.push_back(int'(gram_release_bank));
    end
    if (exp_take) begin
      state[held_queue[0]] = EXPANSION;
      void'(held_queue.pop_front());
    end
    if (exp_release) begin
      state[exp_release_bank] = FREE;
      free_queue.push_back(int'(exp_release_bank));
    end
    if (ev_start && count[0] < 65535) count[0]++;
    if (ev_sent && count[1] < 65535) count[1]++;
    if (ev_no_bank && count[2] < 65535) count[2]++;
    if (ev_aborted && count[3] < 65535) count[3]++;
    if (ev_late && count[4] < 65535) count[4]++;
    if (ev_ignored && count[5] < 65535) count[5]++;
    if (ev_clamped && count[6] < 65535) count[6]++;

    // Ingress decision in this cycle
    exp_alloc = 1'b0;
    exp_fill_done = 1'b0;
    exp_wr_en = 1'b0;
    exp_events = 5'd0;
    if (start) begin
      exp_events[4] = 1'b1;
      ref_group_seq = ref_seq;
      ref_seq = ref_seq + 7'd1;
      ref_tag = cap_carrier;
      ref_group_nv = cfg_noise_var;
      ref_start_cycle = cycle;
      if (late) begin
        exp_events[1] = 1'b1;
      end else if (ref_filling) begin
        exp_events[2] = 1'b1;
      end
      if (!ref_filling && !ref_spare) begin
        if (free_valid) begin
          ref_bank = free_bank;
          exp_alloc = 1'b1;
        end
      end
      if (ref_filling || ref_spare || free_valid) begin
        ref_filling = 1'b1;
        ref_discard = 1'b0;
        ref_spare = 1'b0;
        ref_count = 1;
        exp_wr_en = 1'b1;
        exp_wr_bank = ref_bank;
        exp_wr_addr = 7'd0;
        exp_wr_data = cap_data;
      end else begin
        exp_events[3] = 1'b1;
        ref_filling = 1'b0;
        ref_discard = 1'b1;
      end
    end else if (late) begin
      exp_events[1] = 1'b1;
      ref_filling = 1'b0;
      ref_discard = 1'b1;
      ref_spare = 1'b1;
    end else if (ref_filling && beat) begin
      exp_wr_en = 1'b1;
      exp_wr_bank = ref_bank;
      exp_wr_addr = 7'(ref_count);
      exp_wr_data = cap_data;
      ref_count++;
      if (ref_count == 128) begin
        exp_fill_done = 1'b1;
        exp_fill_bank = ref_bank;
        exp_fill_seq = ref_group_seq;
        exp_fill_nv = ref_group_nv;
        ref_filling = 1'b0;
      end
    end else if (!ref_filling && !ref_discard && cap_valid && !cap_start && cfg_enable && cap_carrier == cfg_carrier) begin
      exp_events[0] = 1'b1;
    end
  endtask

  // EMULATED STAGES
  // Gram takes full banks in order and may hold two at once, as when a new
  // group's first reads overlap the last MACs of the previous one.
  task automatic run_stages();
    if (!consume) begin
      return;
    end
    if (gram_timer > 0) begin
      gram_timer--;
    end else if (gram_owned.size() > 0 && $urandom_range(0, 1) == 0) begin
      next_gram_release = 1'b1;
      next_gram_release_bank = 2'(gram_owned.pop_front());
      gram_timer = $urandom_range(0, gram_pace);
    end
    if (full_valid && gram_owned.size() < 2 && !next_gram_release && $urandom_range(0, 2) == 0) begin
      next_gram_take = 1'b1;
      gram_owned.push_back(int'(full_bank));
    end
    if (exp_timer > 0) begin
      exp_timer--;
    end else if (exp_owned.size() > 0 && $urandom_range(0, 1) == 0) begin
      next_exp_release = 1'b1;
      next_exp_release_bank = 2'(exp_owned.pop_front());
      exp_timer = $urandom_range(0, exp_pace);
    end
    if (held_valid && exp_owned.size() < 2 && !next_exp_release && $urandom_range(0, 2) == 0) begin
      next_exp_take = 1'b1;
      exp_owned.push_back(int'(held_bank));
    end
    next_sent = ($urandom_range(0, 15) == 0);
    next_clamped = ($urandom_range(0, 23) == 0);
  endtask

  // ONE CYCLE
  // Outputs are checked and inputs applied at the falling edge.
  task automatic step();
    @(negedge clk);
    cycle++;
    check_forward();
    check_ingress();
    check_control();
    record_writes();
    run_stages();

    seen[0] += int'(ev_start === 1'b1);
    seen[1] += int'(ev_no_bank === 1'b1);
    seen[2] += int'(ev_aborted === 1'b1);
    seen[3] += int'(ev_late === 1'b1);
    seen[4] += int'(ev_ignored === 1'b1);
    seen[5] += int'(fill_done === 1'b1);

    rst_n = next_rst_n;
    west_valid = next_valid;
    west_start = next_start;
    west_carrier = next_carrier;
    west_data = next_data;
    cfg_enable = next_enable;
    cfg_carrier = next_cfg_carrier;
    cfg_noise_var = next_noise_var;
    gram_take = next_gram_take;
    gram_release = next_gram_release;
    gram_release_bank = next_gram_release_bank;
    exp_take = next_exp_take;
    exp_release = next_exp_release;
    exp_release_bank = next_exp_release_bank;
    ev_sent = next_sent;
    ev_clamped = next_clamped;

    if (rst_n) begin
      predict();
    end else begin
      reset_models();
    end

    west_history[2] = west_history[1];
    west_history[1] = west_history[0];
    west_history[0] = {west_data, west_valid, west_start, west_carrier};
    west_steps++;

    next_gram_take = 1'b0;
    next_gram_release = 1'b0;
    next_exp_take = 1'b0;
    next_exp_release = 1'b0;
    next_sent = 1'b0;
    next_clamped = 1'b0;
  endtask

  // STIMULUS TASKS
  logic [15:0] group_uid = 16'd1;

  function automatic logic [63:0] word(input logic [15:0] uid, input logic [1:0] carrier, input int index);
    return {$urandom(), uid, 6'd0, carrier, 8'(index)};
  endfunction

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      next_valid = 1'b0;
      next_start = 1'(($urandom() & 1));
      next_carrier = 2'($urandom());
      next_data = {$urandom(), $urandom()};
      step();
    end
  endtask

  task automatic send(input logic start, input logic [1:0] carrier, input int index, input logic [15:0] uid);
    next_valid = 1'b1;
    next_start = start;
    next_carrier = carrier;
    next_data = word(uid, carrier, index);
    step();
  endtask

  // Sends beats first..last of a group, with `gap` idle cycles after each.
  // A group that begins at beat 0 gets a new identifier.
  task automatic send_group(input logic [1:0] carrier, input int first, input int last, input int gap);
    if (first == 0) begin
      group_uid++;
    end
    for (int n = first; n <= last; n++) begin
      send(n == 0, carrier, n, group_uid);
      if (gap > 0) begin
        idle(gap);
      end
    end
  endtask

  task automatic core_reset(input int cycles);
    next_rst_n = 1'b0;
    idle(cycles);
    next_rst_n = 1'b1;
  endtask

  task automatic expect_counts(input string name, input int started, input int no_bank, input int aborted,
                               input int late, input int ignored);
    idle(3);
    if (counter[0] != 16'(started) || counter[2] != 16'(no_bank) || counter[3] != 16'(aborted) ||
        counter[4] != 16'(late) || counter[5] != 16'(ignored)) begin
      fail($sformatf("%s: counters started %0d no_bank %0d aborted %0d late %0d ignored %0d, expected %0d %0d %0d %0d %0d",
                     name, counter[0], counter[2], counter[3], counter[4], counter[5],
                     started, no_bank, aborted, late, ignored));
    end
  endtask

  task automatic expect_state(input string name, input int bank, input int value);
    if (bank_state[3*bank +: 3] != 3'(value)) begin
      fail($sformatf("%s: bank %0d in state %0d, expected %0d", name, bank, bank_state[3*bank +: 3], value));
    end
  endtask

  // Runs the emulated stages until every bank is free again.
  task automatic drain();
    consume = 1'b1;
    for (int i = 0; i < 400 && bank_state != 12'd0; i++) begin
      idle(1);
    end
    consume = 1'b0;
    idle(4);
    if (bank_state != 12'd0) begin
      fail("banks did not drain");
    end
  endtask

  // DIRECTED CASES
  task automatic directed();
    int free_before;
    longint late_seen;

    // Reset state
    core_reset(8);
    idle(2);
    if (free_valid !== 1'b1 || free_bank !== 2'd0 || full_valid !== 1'b0 || held_valid !== 1'b0 || bank_state !== 12'd0) begin
      fail("reset state of the queues");
    end
    next_enable = 1'b1;
    next_cfg_carrier = 2'd1;
    next_noise_var = 32'h1234_5678;
    idle(2);

    // Whole group, interleaved with another carrier
    group_uid++;
    for (int n = 0; n < 128; n++) begin
      send(n == 0, 2'd1, n, group_uid);
      send(n == 0, 2'd2, n, group_uid + 16'd1000);
    end
    idle(3);
    expect_state("whole group", 0, FULL);
    if (full_valid !== 1'b1 || full_bank !== 2'd0 || full_seq !== 7'd0 || full_nv !== 32'h1234_5678) begin
      fail("whole group: head of the full queue");
    end
    if (free_bank !== 2'd1) begin
      fail("whole group: next free bank is not 1");
    end
    expect_counts("whole group", 1, 0, 0, 0, 0);

    // Hand-over through every bank state
    next_gram_take = 1'b1;
    idle(2);
    expect_state("gram take", 0, GRAM);
    next_gram_release = 1'b1;
    next_gram_release_bank = 2'd0;
    idle(2);
    expect_state("gram release", 0, HELD);
    if (held_valid !== 1'b1 || held_bank !== 2'd0 || held_seq !== 7'd0) begin
      fail("gram release: head of the held queue");
    end
    next_exp_take = 1'b1;
    idle(2);
    expect_state("expansion take", 0, EXPANSION);
    next_exp_release = 1'b1;
    next_exp_release_bank = 2'd0;
    idle(2);
    expect_state("expansion release", 0, FREE);

    // Start inside a group, and a noise variance write during the group
    next_noise_var = 32'h0000_0abc;
    send_group(2'd1, 0, 49, 0);
    next_noise_var = 32'h0000_0def;
    send_group(2'd1, 0, 63, 0);
    next_noise_var = 32'h0bad_0bad;
    send_group(2'd1, 64, 127, 0);
    idle(3);
    expect_counts("start inside a group", 3, 0, 1, 0, 0);
    expect_state("start inside a group", 1, FULL);
    if (free_bank !== 2'd2) begin
      fail("start inside a group: the aborted group's bank was not reused");
    end
    if (full_bank !== 2'd1 || full_seq !== 7'd2 || full_nv !== 32'h0000_0def) begin
      fail("start inside a group: the new group did not keep its own sequence number and noise variance");
    end

    // Beats without a start
    send_group(2'd1, 5, 14, 1);
    send_group(2'd3, 5, 14, 0);
    next_enable = 1'b0;
    send_group(2'd1, 5, 14, 0);
    idle(2);
    next_enable = 1'b1;
    expect_counts("missing start", 3, 0, 1, 0, 10);

    // Starts that are not of this carrier or not enabled
    send_group(2'd2, 0, 127, 0);
    next_enable = 1'b0;
    send_group(2'd1, 0, 127, 0);
    idle(2);
    next_enable = 1'b1;
    expect_counts("other starts", 3, 0, 1, 0, 10);

    // A change of CARRIER keeps the group on its sampled tag
    send_group(2'd1, 0, 40, 0);
    next_cfg_carrier = 2'd3;
    send_group(2'd1, 41, 127, 0);
    next_cfg_carrier = 2'd1;
    expect_counts("carrier change", 4, 0, 1, 0, 10);
    expect_state("carrier change", 2, FULL);
    drain();

    // Beat 127 in the last cycle of the interval completes the group
    free_before = groups_checked;
    send_group(2'd1, 0, 126, 0);
    idle(G - 128);
    send(1'b0, 2'd1, 127, group_uid);
    idle(3);
    if (groups_checked != free_before + 1) begin
      fail("a group whose last beat came in cycle G-1 was not completed");
    end
    expect_counts("last beat at G-1", 5, 0, 1, 0, 10);
    drain();

    // One cycle later it is late, and dropped exactly G cycles after its start
    send_group(2'd1, 0, 126, 0);
    late_seen = 0;
    for (int i = 0; i < G - 127; i++) begin
      idle(1);
      late_seen += longint'(ev_late === 1'b1);
    end
    send(1'b0, 2'd1, 127, group_uid);
    idle(1);
    late_seen += longint'(ev_late === 1'b1);
    idle(1);
    if (ev_late !== 1'b1 || late_seen != 0) begin
      fail("the late drop did not come exactly G cycles after the start");
    end
    expect_counts("last beat at G", 6, 0, 1, 1, 10);

    // The late group keeps its bank and the ingress discards until a start
    send_group(2'd1, 3, 20, 0);
    expect_counts("discard after late", 6, 0, 1, 1, 10);
    free_before = int'(free_bank);
    send_group(2'd1, 0, 127, 0);
    if (int'(free_bank) != free_before) begin
      fail("the late group's bank was not reused by the next start");
    end
    expect_counts("reuse after late", 7, 0, 1, 1, 10);
    drain();

    // A start in the cycle that makes a group late counts as late only
    send_group(2'd1, 0, 9, 0);
    idle(G - 10);
    send_group(2'd1, 0, 127, 0);
    expect_counts("start at the deadline", 9, 0, 1, 2, 10);
    drain();

    // No free bank: the fifth group is dropped and the ingress discards
    for (int g = 0; g < 4; g++) begin
      send_group(2'd1, 0, 127, 0);
    end
    if (free_valid !== 1'b0) begin
      fail("four full banks but a free bank is offered");
    end
    send_group(2'd1, 0, 127, 0);
    expect_counts("no free bank", 14, 1, 1, 2, 10);
    send_group(2'd1, 1, 30, 0);
    expect_counts("discard without bank", 14, 1, 1, 2, 10);
    drain();
    send_group(2'd1, 0, 127, 0);
    expect_counts("after the banks drain", 15, 1, 1, 2, 10);
    drain();

    // Counters saturate
    for (int i = 0; i < 65540; i++) begin
      send(1'b0, 2'd1, 1, 16'd0);
    end
    expect_counts("saturation", 15, 1, 1, 2, 65535);

    // Core reset mid-group clears the sequencer; the forward path keeps going
    send_group(2'd1, 0, 60, 0);
    core_reset(8);
    idle(2);
    if (counter[0] != 16'd0 || counter[5] != 16'd0 || bank_state != 12'd0 || free_bank != 2'd0) begin
      fail("core reset did not clear the sequencer");
    end
    send_group(2'd1, 61, 127, 0);
    expect_counts("after core reset", 0, 0, 0, 0, 67);
    send_group(2'd1, 0, 127, 0);
    idle(4);
    if (full_valid !== 1'b1 || full_seq !== 7'd0) begin
      fail("sequence number did not restart at zero");
    end
    drain();
  endtask

  // RANDOM TRAFFIC
  // Four carriers interleave beat by beat. Groups may be short, lack their
  // start, restart, or arrive slowly; the configuration and core reset change
  // underneath.
  task automatic random_traffic(input int cycles);
    int          position [4];
    int          stop [4];
    int          pace [4];
    logic [15:0] uid [4];
    for (int c = 0; c < 4; c++) begin
      position[c] = -1;
    end
    consume = 1'b1;
    for (int t = 0; t < cycles; t++) begin
      int c;
      if ($urandom_range(0, 3999) == 0) begin
        next_enable = 1'($urandom_range(0, 7) != 0);
        next_cfg_carrier = 2'($urandom_range(0, 3));
      end
      if ($urandom_range(0, 299) == 0) begin
        next_noise_var = $urandom();
      end
      if ($urandom_range(0, 3999) == 0) begin
        gram_pace = ($urandom_range(0, 1) != 0) ? 4 : 5000;
        exp_pace = ($urandom_range(0, 1) != 0) ? 4 : 5000;
      end
      if ($urandom_range(0, 29999) == 0) begin
        next_rst_n = 1'b0;
      end else if (!rst_n && $urandom_range(0, 7) == 0) begin
        next_rst_n = 1'b1;
      end
      c = $urandom_range(0, 3);
      if ($urandom_range(0, 4) == 0) begin
        idle(1);
      end else if (position[c] < 0 || position[c] > stop[c] || $urandom_range(0, 2999) == 0) begin
        int kind;
        kind = $urandom_range(0, 19);
        uid[c] = group_uid;
        group_uid++;
        stop[c] = (kind == 0) ? $urandom_range(0, 126) : 127;
        pace[c] = (kind == 1 || kind == 3) ? 9 : 0;
        position[c] = (kind == 2) ? $urandom_range(1, 100) : 0;
        send(position[c] == 0, 2'(c), position[c], uid[c]);
        position[c]++;
      end else if (pace[c] == 0 || $urandom_range(0, pace[c]) == 0) begin
        send(1'b0, 2'(c), position[c], uid[c]);
        position[c]++;
      end else begin
        idle(1);
      end
    end
    next_rst_n = 1'b1;
  endtask

  // MAIN
  initial begin
    int seed;
    int cycles;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200000;
    end
    void'($urandom(seed));
    for (int i = 0; i < 6; i++) begin
      seen[i] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 128; a++) begin
        bank_written[b][a] = 1'b0;
      end
    end
    rst_n = 1'b0;
    west_valid = 1'b0;
    west_start = 1'b0;
    west_carrier = 2'd0;
    west_data = 64'd0;
    cfg_enable = 1'b0;
    cfg_carrier = 2'd0;
    cfg_noise_var = 32'd0;
    gram_take = 1'b0;
    gram_release = 1'b0;
    gram_release_bank = 2'd0;
    exp_take = 1'b0;
    exp_release = 1'b0;
    exp_release_bank = 2'd0;
    ev_sent = 1'b0;
    ev_clamped = 1'b0;

    directed();
    $display("directed cases done at cycle %0d, %0d errors", cycle, errors);
    random_traffic(cycles);
    idle(4);

    $display("LANES %0d seed %0d: %0d cycles, groups closed %0d (%0d of mixed beats), starts %0d, no bank %0d, aborted %0d, late %0d, ignored %0d",
             LANES, seed, cycle, seen[5], groups_mixed, seen[0], seen[1], seen[2], seen[3], seen[4]);
    for (int i = 0; i < 6; i++) begin
      if (seen[i] < 5) begin
        fail($sformatf("event %0d seen only %0d times: the traffic does not reach it", i, seen[i]));
      end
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
    #5ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "testbench timed out");
  end

endmodule
