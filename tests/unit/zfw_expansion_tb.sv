`timescale 1ns/1ps
// Unit testbench for the weight expansion behind the estimate bank switch.
module zfw_expansion_tb #(
  parameter int LANES = 2
);

  localparam int ROUNDS = (8 + LANES - 1) / LANES;
  localparam int ANTENNA_CYCLES = 8 * ROUNDS;
  localparam int GROUP_CYCLES = 32 * ANTENNA_CYCLES;
  localparam int FILES_MAX = 32;
  localparam int CORNER_GROUPS = 8;
  localparam int MAX_GROUPS = FILES_MAX + CORNER_GROUPS;
  localparam int MAX_SLOTS = 128;
  localparam int NEVER = -1000000;

  localparam int FREE = 0;
  localparam int LOADING = 1;
  localparam int HELD = 2;
  localparam int TAKEN = 3;

  localparam int WEIGHT_FREE = 0;
  localparam int WEIGHT_WRITING = 1;
  localparam int WEIGHT_FULL = 2;

  localparam int PHASE_BACK_TO_BACK = 0;
  localparam int PHASE_GAPS = 1;
  localparam int PHASE_RESET = 2;

  // CLOCK AND DUT
  real  half_period = 0.5086;
  logic clk = 1'b0;
  always #(half_period) clk = ~clk;

  logic              rst_n;
  logic              reset_request;
  logic              held_valid;
  logic [1:0]        held_bank;
  logic [6:0]        held_seq;
  logic              exp_take;
  logic              exp_release;
  logic [1:0]        exp_release_bank;
  logic              exp_rd_en;
  logic [1:0]        exp_rd_bank;
  logic [6:0]        exp_rd_addr;
  logic [63:0]       exp_rd_data;
  logic              inv_ready;
  logic [36*18-1:0]  inv_re;
  logic [36*18-1:0]  inv_im;
  logic [47:0]       inv_q;
  logic [39:0]       inv_u;
  logic [7:0]        inv_exp;
  logic [6:0]        inv_seq;
  logic              inv_clamped;
  logic              copy;
  logic              wb_free;
  logic              wb_wr_en;
  logic [6:0]        wb_wr_addr;
  logic [63:0]       wb_wr_data;
  logic              wb_done;
  logic [7:0]        wb_exp;
  logic [6:0]        wb_seq;
  logic              wb_clamped;
  logic              wr_en;
  logic [1:0]        wr_bank;
  logic [6:0]        wr_addr;
  logic [63:0]       wr_data;
  logic              gram_rd_en;
  logic [1:0]        gram_rd_bank;
  logic [6:0]        gram_rd_addr;
  logic [63:0]       gram_rd_data;

  zfw_expansion #(
    .LANES (LANES)
  ) u_expansion (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .held_valid       (held_valid),
    .held_bank        (held_bank),
    .held_seq         (held_seq),
    .exp_take         (exp_take),
    .exp_release      (exp_release),
    .exp_release_bank (exp_release_bank),
    .exp_rd_en        (exp_rd_en),
    .exp_rd_bank      (exp_rd_bank),
    .exp_rd_addr      (exp_rd_addr),
    .exp_rd_data      (exp_rd_data),
    .inv_ready        (inv_ready),
    .inv_re           (inv_re),
    .inv_im           (inv_im),
    .inv_q            (inv_q),
    .inv_u            (inv_u),
    .inv_exp          (inv_exp),
    .inv_seq          (inv_seq),
    .inv_clamped      (inv_clamped),
    .copy             (copy),
    .wb_free          (wb_free),
    .wb_wr_en         (wb_wr_en),
    .wb_wr_addr       (wb_wr_addr),
    .wb_wr_data       (wb_wr_data),
    .wb_done          (wb_done),
    .wb_exp           (wb_exp),
    .wb_seq           (wb_seq),
    .wb_clamped       (wb_clamped)
  );

  zfw_bank_switch u_bank_switch (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .wr_en        (wr_en),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .gram_rd_en   (gram_rd_en),
    .gram_rd_bank (gram_rd_bank),
    .gram_rd_addr (gram_rd_addr),
    .gram_rd_data (gram_rd_data),
    .exp_rd_en    (exp_rd_en),
    .exp_rd_bank  (exp_rd_bank),
    .exp_rd_addr  (exp_rd_addr),
    .exp_rd_data  (exp_rd_data)
  );

  // VECTORS
  // Groups 0 to file_groups-1 come from the case files. The corner groups
  // after them use extreme values and any q and u, checked against the model
  // below. Their estimates keep the shifted operand within the 20 bits that
  // the layer shifts guarantee.
  int          file_groups;
  int          group_count;
  logic [7:0]  file_count [1];
  logic [63:0] file_beat [FILES_MAX*128];
  logic [35:0] file_inverse [FILES_MAX*36];
  logic [47:0] file_q [FILES_MAX];
  logic [39:0] file_u [FILES_MAX];
  logic [7:0]  file_exp [FILES_MAX];
  logic [63:0] file_weight [FILES_MAX*128];
  logic [0:0]  file_saturated [FILES_MAX];

  logic [63:0] group_beat [MAX_GROUPS][128];
  logic [17:0] group_p_re [MAX_GROUPS][36];
  logic [17:0] group_p_im [MAX_GROUPS][36];
  logic [47:0] group_q [MAX_GROUPS];
  logic [39:0] group_u [MAX_GROUPS];
  logic [7:0]  group_exp [MAX_GROUPS];
  logic [63:0] group_weight [MAX_GROUPS][128];
  bit          group_saturated [MAX_GROUPS];    // a weight of the group saturates

  function automatic int slot_of(input int row, input int column);
    int low;
    int high;
    low = (row < column) ? row : column;
    high = (row < column) ? column : row;
    if (low == high) begin
      return low;
    end
    return 8 + 7 * low - (low * (low - 1)) / 2 + high - low - 1;
  endfunction

  function automatic longint rounded(input longint value, input int shift);
    longint half;
    if (shift == 0) begin
      return value;
    end
    half = longint'(1) <<< (shift - 1);
    if (value >= 0) begin
      return (value + half) >>> shift;
    end
    return -((-value + half) >>> shift);
  endfunction

  function automatic logic [15:0] saturated(input longint value);
    if (value > 32767) begin
      return 16'h7FFF;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  localparam longint OPERAND_LIMIT = 370727;    // below 2^18.5

  // Weight beat n of a group from the expansion's arithmetic.
  function automatic logic [63:0] model_beat(input int group, input int beat);
    logic [63:0] word;
    int          antenna;
    int          layer;
    int          slot;
    longint      a;
    longint      b;
    longint      c;
    longint      d;
    longint      sum_re;
    longint      sum_im;
    logic [63:0] estimate;
    antenna = beat >> 2;
    word = '0;
    for (int half = 0; half < 2; half++) begin
      layer = 2 * (beat & 3) + half;
      sum_re = 0;
      sum_im = 0;
      for (int j = 0; j < 8; j++) begin
        slot = slot_of(layer, j);
        a = longint'($signed(group_p_re[group][slot]));
        b = longint'($signed(group_p_im[group][slot]));
        if (layer > j) begin
          b = -b;
        end
        estimate = group_beat[group][4 * antenna + j / 2];
        c = longint'($signed(estimate[32 * (j % 2) +: 16])) <<< group_u[group][5 * j +: 5];
        d = longint'($signed(estimate[32 * (j % 2) + 16 +: 16])) <<< group_u[group][5 * j +: 5];
        sum_re += a * c + b * d;
        sum_im += b * c - a * d;
      end
      word[32 * half +: 16] = saturated(rounded(sum_re, int'(group_q[group][6 * layer +: 6])));
      word[32 * half + 16 +: 16] = saturated(rounded(sum_im, int'(group_q[group][6 * layer +: 6])));
    end
    return word;
  endfunction

  // Whether any weight of a group leaves the 16-bit range before saturation.
  function automatic bit model_saturates(input int group);
    int          slot;
    longint      a;
    longint      b;
    longint      c;
    longint      d;
    longint      sum_re;
    longint      sum_im;
    longint      shifted;
    logic [63:0] estimate;
    for (int antenna = 0; antenna < 32; antenna++) begin
      for (int layer = 0; layer < 8; layer++) begin
        sum_re = 0;
        sum_im = 0;
        for (int j = 0; j < 8; j++) begin
          slot = slot_of(layer, j);
          a = longint'($signed(group_p_re[group][slot]));
          b = longint'($signed(group_p_im[group][slot]));
          if (layer > j) begin
            b = -b;
          end
          estimate = group_beat[group][4 * antenna + j / 2];
          c = longint'($signed(estimate[32 * (j % 2) +: 16])) <<< group_u[group][5 * j +: 5];
          d = longint'($signed(estimate[32 * (j % 2) + 16 +: 16])) <<< group_u[group][5 * j +: 5];
          sum_re += a * c + b * d;
          sum_im += b * c - a * d;
        end
        shifted = rounded(sum_re, int'(group_q[group][6 * layer +: 6]));
        if (shifted > 32767 || shifted < -32768) begin
          return 1'b1;
        end
        shifted = rounded(sum_im, int'(group_q[group][6 * layer +: 6]));
        if (shifted > 32767 || shifted < -32768) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [17:0] corner_part();
    case ($urandom % 6)
      0: return 18'h20000;
      1: return 18'h1FFFF;
      2: return 18'h00000;
      3: return 18'h3FFFF;
      default: return 18'($urandom);
    endcase
  endfunction

  // An estimate part whose value shifted by u stays within OPERAND_LIMIT.
  function automatic logic [15:0] corner_estimate(input int u);
    longint limit;
    limit = OPERAND_LIMIT >>> u;
    if (limit > 32767) begin
      limit = 32767;
    end
    case ($urandom % 5)
      0: return (OPERAND_LIMIT >>> u) >= 32768 ? 16'h8000 : 16'(-limit);
      1: return 16'(limit);
      2: return 16'h0000;
      default: return 16'(longint'($urandom_range(2 * limit, 0)) - limit);
    endcase
  endfunction

  int errors = 0;
  int cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic read_vectors(input string folder);
    $readmemh({folder, "/count.hex"}, file_count);
    file_groups = int'(file_count[0]);
    if (file_groups < 1 || file_groups > FILES_MAX) begin
      $fatal(1, "BENCH FAIL: bad group count %0d in %s", file_groups, folder);
    end
    for (int index = 0; index < FILES_MAX * 128; index++) begin
      file_beat[index] = 'x;
      file_weight[index] = 'x;
    end
    for (int index = 0; index < FILES_MAX * 36; index++) begin
      file_inverse[index] = 'x;
    end
    for (int index = 0; index < FILES_MAX; index++) begin
      file_q[index] = 'x;
      file_u[index] = 'x;
      file_exp[index] = 'x;
    end
    $readmemh({folder, "/beats.hex"}, file_beat, 0, file_groups * 128 - 1);
    $readmemh({folder, "/inverse.hex"}, file_inverse, 0, file_groups * 36 - 1);
    $readmemh({folder, "/q.hex"}, file_q, 0, file_groups - 1);
    $readmemh({folder, "/u.hex"}, file_u, 0, file_groups - 1);
    $readmemh({folder, "/group_exponent.hex"}, file_exp, 0, file_groups - 1);
    $readmemh({folder, "/weights.hex"}, file_weight, 0, file_groups * 128 - 1);
    for (int index = 0; index < FILES_MAX; index++) begin
      file_saturated[index] = 'x;
    end
    $readmemh({folder, "/saturated.hex"}, file_saturated, 0, file_groups - 1);
    if ($isunknown(file_beat[file_groups * 128 - 1]) || $isunknown(file_weight[file_groups * 128 - 1])
        || $isunknown(file_inverse[file_groups * 36 - 1]) || $isunknown(file_q[file_groups - 1])
        || $isunknown(file_u[file_groups - 1])
        || $isunknown(file_exp[file_groups - 1]) || $isunknown(file_saturated[file_groups - 1])) begin
      $fatal(1, "BENCH FAIL: a case file in %s is short", folder);
    end

    for (int group = 0; group < file_groups; group++) begin
      group_q[group] = file_q[group];
      group_u[group] = file_u[group];
      group_exp[group] = file_exp[group];
      for (int word = 0; word < 128; word++) begin
        group_beat[group][word] = file_beat[128 * group + word];
        group_weight[group][word] = file_weight[128 * group + word];
      end
      for (int slot = 0; slot < 36; slot++) begin
        group_p_re[group][slot] = file_inverse[36 * group + slot][17:0];
        group_p_im[group][slot] = file_inverse[36 * group + slot][35:18];
      end
      for (int word = 0; word < 128; word++) begin
        if (model_beat(group, word) !== group_weight[group][word]) begin
          $fatal(1, "BENCH FAIL: case %0d beat %0d, the bench model gives %h, the file %h", group, word,
                 model_beat(group, word), group_weight[group][word]);
        end
      end
      group_saturated[group] = model_saturates(group);
      if (group_saturated[group] !== file_saturated[group][0]) begin
        $fatal(1, "BENCH FAIL: case %0d, the bench model gives saturation %b, the file %b", group,
               group_saturated[group], file_saturated[group][0]);
      end
    end

    group_count = file_groups + CORNER_GROUPS;
    for (int group = file_groups; group < group_count; group++) begin
      for (int layer = 0; layer < 8; layer++) begin
        group_q[group][6 * layer +: 6] = (group == file_groups) ? 6'd0 : (group == file_groups + 1) ? 6'd36
                                         : 6'($urandom_range(36, 0));
        group_u[group][5 * layer +: 5] = (group == file_groups) ? 5'd18 : 5'($urandom_range(18, 0));
      end
      group_exp[group] = 8'($urandom);
      for (int slot = 0; slot < 36; slot++) begin
        group_p_re[group][slot] = corner_part();
        group_p_im[group][slot] = corner_part();
      end
      for (int word = 0; word < 128; word++) begin
        group_beat[group][word] = {corner_estimate(group_u[group][5 * (2 * (word % 4) + 1) +: 5]),
                                   corner_estimate(group_u[group][5 * (2 * (word % 4) + 1) +: 5]),
                                   corner_estimate(group_u[group][5 * (2 * (word % 4)) +: 5]),
                                   corner_estimate(group_u[group][5 * (2 * (word % 4)) +: 5])};
      end
      for (int word = 0; word < 128; word++) begin
        group_weight[group][word] = model_beat(group, word);
      end
      group_saturated[group] = model_saturates(group);
    end
  endtask

  // SLOTS
  // A slot is one pass of a group through the bench, in take order.
  int slot_group [MAX_SLOTS];
  int slot_seq [MAX_SLOTS];
  int slot_phase [MAX_SLOTS];
  bit slot_clamped [MAX_SLOTS];       // inv_clamped, set on a group with saturating weights only after the first pass
  int slot_inv_delay [MAX_SLOTS];     // cycles after the previous copy, or after the epoch start
  int slot_load_delay [MAX_SLOTS];    // cycles after the previous take before loading, -1 for at once
  int slot_drain_delay [MAX_SLOTS];   // cycles from wb_done until its weight bank is free, in bank order
  int slot_take [MAX_SLOTS];
  int slot_copy [MAX_SLOTS];
  int slot_first_mac [MAX_SLOTS];
  int slot_last_mac [MAX_SLOTS];
  int slot_last_read [MAX_SLOTS];
  int slot_first_write [MAX_SLOTS];
  int slot_done [MAX_SLOTS];
  int slot_count = 0;
  int epoch_first = 0;                // first slot after the last reset

  task automatic add_slot(input int group, input int phase, input int inv_delay, input int load_delay,
                          input int drain_delay);
    slot_group[slot_count] = group;
    slot_seq[slot_count] = slot_count % 128;
    slot_phase[slot_count] = phase;
    slot_clamped[slot_count] = (slot_count % 4 == 1 || slot_count % 4 == 2)
                               && (!group_saturated[group] || slot_count >= group_count);
    slot_inv_delay[slot_count] = inv_delay;
    slot_load_delay[slot_count] = load_delay;
    slot_drain_delay[slot_count] = drain_delay;
    slot_take[slot_count] = NEVER;
    slot_copy[slot_count] = NEVER;
    slot_first_mac[slot_count] = NEVER;
    slot_last_mac[slot_count] = NEVER;
    slot_last_read[slot_count] = NEVER;
    slot_first_write[slot_count] = NEVER;
    slot_done[slot_count] = NEVER;
    slot_count++;
  endtask

  // MODEL STATE
  int bank_state [4];
  int bank_slot [4];
  int held_fifo [4];
  int held_head;
  int held_count;
  int load_slot;                      // next slot to load
  int load_bank;
  int load_step;
  int          check_valid;
  int          check_address;
  logic [63:0] check_data;
  logic [63:0] bank_memory [4][128];
  bit          sweep;
  int          sweep_reads;

  int take_slot;                      // next slot to take
  int read_slot;                      // slot being read, or -1
  int read_next;
  int copy_slot;                      // next slot to copy
  bit inv_valid;
  int inv_slot;
  int mac_slot;                       // slot of the MACs in flight
  int mac_count;
  int write_slot;
  int write_next;

  int weight_state [2];
  int weight_drain_at [2];
  int weight_pointer;

  bit eligible_previous;
  int reset_cycles;
  int mac_gaps;
  int take_to_write [3];
  int mac_to_done [3];
  int first_mac_lead;
  int copies_waiting;
  int takes_in_window;
  int takes_idle;
  int weight_stalls;
  int beats_checked;
  int groups_done;
  int clamped_done;

  task automatic clear_model();
    for (int bank = 0; bank < 4; bank++) begin
      bank_state[bank] = FREE;
      bank_slot[bank] = -1;
    end
    held_head = 0;
    held_count = 0;
    load_slot = slot_count;
    load_bank = -1;
    load_step = 0;
    check_valid = 0;
    take_slot = slot_count;
    read_slot = -1;
    read_next = 0;
    copy_slot = slot_count;
    inv_valid = 1'b0;
    mac_slot = slot_count;
    mac_count = 0;
    write_slot = slot_count;
    write_next = 0;
    weight_state[0] = WEIGHT_FREE;
    weight_state[1] = WEIGHT_FREE;
    weight_pointer = 0;
    eligible_previous = 1'b0;
    epoch_first = slot_count;
  endtask

  function automatic logic [36*18-1:0] pack_inverse(input int group, input bit imaginary);
    logic [36*18-1:0] bus;
    for (int slot = 0; slot < 36; slot++) begin
      bus[18 * slot +: 18] = imaginary ? group_p_im[group][slot] : group_p_re[group][slot];
    end
    return bus;
  endfunction

  // Inputs are driven on the falling edge from the model's registered state,
  // as the control, factor and weight units would drive them from flops.
  task automatic drive_inputs();
    int slot;
    int previous;
    int ready_at;

    // held queue head
    held_valid = held_count > 0;
    if (held_count > 0) begin
      slot = bank_slot[held_fifo[held_head]];
      held_bank = 2'(held_fifo[held_head]);
      held_seq = 7'(slot_seq[slot]);
    end else begin
      held_bank = 2'($urandom);
      held_seq = 7'($urandom);
    end

    // inverse of the next slot to copy
    inv_valid = 1'b0;
    if (copy_slot < slot_count) begin
      previous = copy_slot - 1;
      if (copy_slot == epoch_first) begin
        ready_at = slot_inv_delay[copy_slot];
      end else if (slot_copy[previous] != NEVER) begin
        ready_at = slot_copy[previous] + 1 + slot_inv_delay[copy_slot];
      end else begin
        ready_at = -NEVER;
      end
      inv_valid = cycle >= ready_at;
    end
    inv_ready = inv_valid;
    if (inv_valid) begin
      slot = copy_slot;
      inv_re = pack_inverse(slot_group[slot], 1'b0);
      inv_im = pack_inverse(slot_group[slot], 1'b1);
      inv_q = group_q[slot_group[slot]];
      inv_u = group_u[slot_group[slot]];
      inv_exp = group_exp[slot_group[slot]];
      inv_seq = 7'(slot_seq[slot]);
      inv_clamped = slot_clamped[slot];
    end else begin
      for (int slot = 0; slot < 36; slot++) begin
        inv_re[18 * slot +: 18] = 18'($urandom);
        inv_im[18 * slot +: 18] = 18'($urandom);
      end
      inv_q = {$urandom, $urandom};
      inv_u = {$urandom, $urandom};
      inv_exp = 8'($urandom);
      inv_seq = 7'($urandom);
      inv_clamped = 1'($urandom);
    end

    // weight banks
    for (int bank = 0; bank < 2; bank++) begin
      if (weight_state[bank] == WEIGHT_FULL && cycle >= weight_drain_at[bank]) begin
        weight_state[bank] = WEIGHT_FREE;
      end
    end
    wb_free = weight_state[0] == WEIGHT_FREE || weight_state[1] == WEIGHT_FREE;
  endtask

  // Write a slot's estimates into a free bank, read them back through the
  // Gram port, then queue the bank for the expansion.
  task automatic drive_loader();
    int slot;
    int start;

    wr_en = 1'b0;
    wr_bank = 2'($urandom);
    wr_addr = 7'($urandom);
    wr_data = {$urandom, $urandom};
    gram_rd_en = 1'b0;
    gram_rd_bank = 2'($urandom);
    gram_rd_addr = 7'($urandom);

    if (load_bank < 0 && load_slot < slot_count) begin
      start = NEVER;
      if (slot_load_delay[load_slot] < 0 || load_slot == epoch_first) begin
        start = 0;
      end else if (slot_take[load_slot - 1] != NEVER) begin
        start = slot_take[load_slot - 1] + slot_load_delay[load_slot];
      end
      if (start != NEVER && cycle >= start) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (load_bank < 0 && bank_state[bank] == FREE) begin
            load_bank = bank;
            load_step = 0;
            bank_state[bank] = LOADING;
            bank_slot[bank] = load_slot;
            load_slot++;
          end
        end
      end
    end

    if (load_bank >= 0) begin
      slot = bank_slot[load_bank];
      if (load_step < 128) begin
        wr_en = 1'b1;
        wr_bank = 2'(load_bank);
        wr_addr = 7'(load_step);
        wr_data = group_beat[slot_group[slot]][load_step];
      end else if (load_step < 256) begin
        gram_rd_en = 1'b1;
        gram_rd_bank = 2'(load_bank);
        gram_rd_addr = 7'(load_step - 128);
      end
      load_step++;
      if (load_step == 258) begin
        bank_state[load_bank] = HELD;
        held_fifo[(held_head + held_count) % 4] = load_bank;
        held_count++;
        load_bank = -1;
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= !reset_request;
  end

  // CHECKS OF EACH CYCLE
  always @(negedge clk) begin
    int slot;
    int expected;
    bit eligible;
    int group;

    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > 1 && (exp_take || exp_release || exp_rd_en || copy || wb_wr_en || wb_done)) begin
        fail("activity in reset");
      end
      wr_en = 1'b0;
      gram_rd_en = 1'b0;
    end else begin
      reset_cycles = 0;
    end

    if (reset_cycles != 1 && $isunknown({exp_take, exp_release, exp_rd_en, copy, wb_wr_en, wb_done})) begin
      fail("unknown control output");
    end

    if (rst_n) begin

      // Gram port read-back of the bank being loaded, address in t, data in t+2
      if (check_valid != 0 && gram_rd_data !== check_data) begin
        fail($sformatf("Gram port: word %0d reads %h, expected %h", check_address, gram_rd_data, check_data));
      end
      check_valid = int'(gram_rd_en);
      check_address = int'(gram_rd_addr);
      if (gram_rd_en) begin
        check_data = bank_memory[gram_rd_bank][gram_rd_addr];
      end
      if (wr_en) begin
        bank_memory[wr_bank][wr_addr] = wr_data;
      end

      // This cycle's inputs, from the models' state up to the last cycle.
      drive_inputs();
      drive_loader();
      if (sweep) begin
        gram_rd_en = 1'b1;
        gram_rd_bank = 2'($urandom);
        gram_rd_addr = 7'($urandom);
        sweep_reads++;
      end

      // take, expected in the cycle after one in which it was allowed
      if (exp_take) begin
        if (!eligible_previous) begin
          fail("take that was not allowed in the previous cycle");
        end
        if (held_count == 0 || take_slot >= slot_count) begin
          fail("take with no held bank");
        end else begin
          slot = bank_slot[held_fifo[held_head]];
          if (slot != take_slot) begin
            fail("take out of order");
          end
          bank_state[held_fifo[held_head]] = TAKEN;
          held_head = (held_head + 1) % 4;
          held_count--;
          slot_take[slot] = cycle;
          read_slot = slot;
          read_next = 0;
          take_slot++;
          if (slot > epoch_first && slot_last_mac[slot - 1] == NEVER) begin
            takes_in_window++;
          end else begin
            takes_idle++;
          end
        end
      end else if (eligible_previous) begin
        fail("no take in the cycle after one in which it was allowed");
      end

      // reads of the taken bank
      if (exp_rd_en) begin
        if (read_slot < 0 || bank_slot[exp_rd_bank] != read_slot || bank_state[exp_rd_bank] != TAKEN) begin
          fail($sformatf("read of bank %0d, which the expansion does not hold", exp_rd_bank));
        end else if (int'(exp_rd_addr) != read_next) begin
          fail($sformatf("read address %0d, expected %0d", exp_rd_addr, read_next));
        end else begin
          read_next++;
          if (read_next == 128) begin
            slot_last_read[read_slot] = cycle;
          end
        end
      end

      // release after the last read
      if (exp_release) begin
        if (read_slot < 0 || read_next != 128 || slot_last_read[read_slot] != cycle - 1) begin
          fail("release not in the cycle after the last read");
        end else if (int'(exp_release_bank) >= 4 || bank_slot[exp_release_bank] != read_slot) begin
          fail($sformatf("release of bank %0d", exp_release_bank));
        end else begin
          bank_state[exp_release_bank] = FREE;
          read_slot = -1;
        end
      end

      // copy
      if (copy) begin
        if (!inv_valid) begin
          fail("copy without inv_ready");
        end else if (copy_slot >= take_slot) begin
          fail("copy before the take of its group");
        end else begin
          slot = copy_slot;
          slot_copy[slot] = cycle;
          expected = slot_take[slot];
          if (slot > epoch_first && slot_last_mac[slot - 1] == NEVER) begin
            expected = slot_first_mac[slot - 1] + GROUP_CYCLES - 1;
          end
          if (slot > epoch_first && slot_last_mac[slot - 1] != NEVER && slot_last_mac[slot - 1] > expected) begin
            expected = slot_last_mac[slot - 1];
          end
          if (cycle != expected) begin
            fail($sformatf("slot %0d copy at %0d, expected %0d", slot, cycle, expected));
          end
          if (cycle > slot_take[slot]) begin
            copies_waiting++;
          end
          copy_slot++;
        end
      end

      // MAC issue, seen inside the expansion
      if (u_expansion.mac_issue) begin
        if (mac_count == 0) begin
          if (mac_slot >= take_slot) begin
            fail("MAC before a take");
          end else begin
            slot = mac_slot;
            slot_first_mac[slot] = cycle;
            expected = slot_take[slot] + 3;
            if (slot > epoch_first && slot_last_mac[slot - 1] + 1 > expected) begin
              expected = slot_last_mac[slot - 1] + 1;
            end
            if (cycle != expected) begin
              fail($sformatf("slot %0d first MAC at %0d, expected %0d", slot, cycle, expected));
            end
            if (slot > epoch_first && cycle != slot_last_mac[slot - 1] + 1 && slot_phase[slot] == PHASE_BACK_TO_BACK
                && slot_phase[slot - 1] == PHASE_BACK_TO_BACK) begin
              mac_gaps += cycle - slot_last_mac[slot - 1] - 1;
            end
            if (slot_copy[slot] == NEVER || slot_copy[slot] >= cycle) begin
              fail("MAC before its copy");
            end
            if (slot == 0) begin
              first_mac_lead = cycle - slot_take[slot];
            end
          end
        end else if (slot_first_mac[mac_slot] + mac_count != cycle) begin
          fail("gap inside a group's MACs");
        end
        mac_count++;
        if (mac_count == GROUP_CYCLES) begin
          slot_last_mac[mac_slot] = cycle;
          mac_count = 0;
          mac_slot++;
        end
      end else if (mac_count != 0) begin
        fail("gap inside a group's MACs");
      end

      // weight bank writes in beat order
      if (wb_wr_en) begin
        if (write_slot >= take_slot) begin
          fail("weight write before a take");
        end else begin
          slot = write_slot;
          group = slot_group[slot];
          if (write_next == 0) begin
            slot_first_write[slot] = cycle;
            if (weight_state[weight_pointer] != WEIGHT_FREE) begin
              fail($sformatf("group starts on weight bank %0d, which is not free", weight_pointer));
            end
            weight_state[weight_pointer] = WEIGHT_WRITING;
            expected = cycle - slot_take[slot];
            if (take_to_write[0] == NEVER) begin
              take_to_write[0] = expected;
            end
            if (expected != take_to_write[0] && slot_first_mac[slot] - slot_take[slot] == 3) begin
              fail($sformatf("take to first write %0d cycles, before %0d", expected, take_to_write[0]));
            end
          end
          if (int'(wb_wr_addr) != write_next) begin
            fail($sformatf("slot %0d: write address %0d, expected %0d", slot, wb_wr_addr, write_next));
          end else if (wb_wr_data !== group_weight[group][write_next]) begin
            fail($sformatf("slot %0d (case %0d) beat %0d: %h, expected %h", slot, group, write_next, wb_wr_data,
                           group_weight[group][write_next]));
          end else begin
            beats_checked++;
          end
          write_next++;
        end
      end
      if (wb_done) begin
        if (!wb_wr_en || write_next != 128) begin
          fail("wb_done not with the group's last write");
        end else begin
          slot = write_slot;
          group = slot_group[slot];
          slot_done[slot] = cycle;
          groups_done++;
          if (wb_exp !== group_exp[group] || wb_seq !== 7'(slot_seq[slot])) begin
            fail($sformatf("slot %0d: wb_exp %h wb_seq %0d, expected %h %0d", slot, wb_exp, wb_seq,
                           group_exp[group], slot_seq[slot]));
          end
          if (wb_clamped !== (slot_clamped[slot] || group_saturated[group])) begin
            fail($sformatf("slot %0d (case %0d): wb_clamped %b, expected %b from inv_clamped %b and weights %s", slot,
                           group, wb_clamped, slot_clamped[slot] || group_saturated[group], slot_clamped[slot],
                           group_saturated[group] ? "saturating" : "in range"));
          end
          clamped_done += int'(wb_clamped === 1'b1);
          if (slot_last_mac[slot] == NEVER) begin
            fail("wb_done before the last MAC");
          end else begin
            expected = cycle - slot_last_mac[slot];
            if (mac_to_done[0] == NEVER) begin
              mac_to_done[0] = expected;
            end
            if (expected != mac_to_done[0]) begin
              fail($sformatf("last MAC to wb_done %0d cycles, before %0d", expected, mac_to_done[0]));
            end
          end
          weight_state[weight_pointer] = WEIGHT_FULL;
          weight_drain_at[weight_pointer] = cycle + slot_drain_delay[slot];
          if (weight_state[1 - weight_pointer] == WEIGHT_FULL
              && weight_drain_at[1 - weight_pointer] >= weight_drain_at[weight_pointer]) begin
            weight_drain_at[weight_pointer] = weight_drain_at[1 - weight_pointer] + 1;
          end
          weight_pointer = 1 - weight_pointer;
          write_next = 0;
          write_slot++;
        end
      end

      // Allowed take: a held bank, the inverse, a weight bank, and the
      // previous group's reads done with its next-to-last antenna finished.
      eligible = held_valid && inv_ready && wb_free && take_slot < slot_count;
      if (read_slot >= 0 && read_next != 128) begin
        eligible = 1'b0;
      end
      if (take_slot > epoch_first) begin
        if (slot_first_mac[take_slot - 1] == NEVER
            || cycle < slot_first_mac[take_slot - 1] + 31 * ANTENNA_CYCLES - 1) begin
          eligible = 1'b0;
        end
      end
      if (held_valid && inv_ready && !wb_free) begin
        weight_stalls++;
      end
      eligible_previous = eligible;
    end else begin
      eligible_previous = 1'b0;
    end
  end

  // PHASES
  task automatic wait_done(input int last_slot, input int limit_groups);
    int limit;
    limit = cycle + limit_groups * 4 * GROUP_CYCLES;
    while (slot_done[last_slot] == NEVER) begin
      @(posedge clk);
      if (cycle > limit) begin
        $fatal(1, "BENCH FAIL: watchdog, slots %0d, taken %0d, copied %0d, MACs of %0d, writes of %0d",
               slot_count, take_slot, copy_slot, mac_slot, write_slot);
      end
    end
    repeat (200) @(posedge clk);
  endtask

  // The request is changed on a falling edge and reaches rst_n at the next
  // rising edge, where the model does not run.
  task automatic reset_design();
    @(negedge clk);
    reset_request = 1'b1;
    repeat (8) @(negedge clk);
    clear_model();
    reset_request = 1'b0;
  endtask

  string folder;
  int    offsets [12];
  int    phase_start;
  int    back_to_back_cycles;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/expansion";
    end
    read_vectors(folder);
    take_to_write[0] = NEVER;
    mac_to_done[0] = NEVER;
    mac_gaps = 0;
    copies_waiting = 0;
    takes_in_window = 0;
    takes_idle = 0;
    weight_stalls = 0;
    beats_checked = 0;
    groups_done = 0;
    clamped_done = 0;
    reset_cycles = 0;

    reset_request = 1'b1;
    rst_n = 1'b0;
    sweep = 1'b0;
    wr_en = 1'b0;
    gram_rd_en = 1'b0;
    held_valid = 1'b0;
    inv_ready = 1'b0;
    wb_free = 1'b1;
    clear_model();
    repeat (8) @(negedge clk);
    reset_request = 1'b0;

    // every group back to back, inverse ready one cycle after each copy
    phase_start = slot_count;
    for (int group = 0; group < group_count; group++) begin
      add_slot(group, PHASE_BACK_TO_BACK, (group == 0) ? 0 : 1, -1, 140);
    end
    wait_done(slot_count - 1, group_count);
    back_to_back_cycles = slot_last_mac[slot_count - 1] - slot_first_mac[phase_start] + 1;
    if (back_to_back_cycles != group_count * GROUP_CYCLES || mac_gaps != 0) begin
      fail($sformatf("%0d groups took %0d MAC cycles, %0d idle", group_count, back_to_back_cycles, mac_gaps));
    end

    // inverse, held bank or weight bank late, around the last antenna
    offsets = '{GROUP_CYCLES - ANTENNA_CYCLES - 20, GROUP_CYCLES - ANTENNA_CYCLES - 1,
                GROUP_CYCLES - ANTENNA_CYCLES, GROUP_CYCLES - ANTENNA_CYCLES + 1,
                GROUP_CYCLES - 6, GROUP_CYCLES - 4, GROUP_CYCLES - 3, GROUP_CYCLES - 2,
                GROUP_CYCLES - 1, GROUP_CYCLES, GROUP_CYCLES + 1, GROUP_CYCLES + 57};
    phase_start = slot_count;
    for (int index = 0; index < 12; index++) begin
      add_slot(index % group_count, PHASE_GAPS, offsets[index], -1, 140);
    end
    add_slot(1, PHASE_GAPS, 1, -1, 3 * GROUP_CYCLES);
    add_slot(2, PHASE_GAPS, 1, -1, 140);
    add_slot(3, PHASE_GAPS, 1, GROUP_CYCLES - 300, 140);
    add_slot(4, PHASE_GAPS, 1, -1, GROUP_CYCLES);
    add_slot(5, PHASE_GAPS, 1, -1, 140);
    add_slot(group_count - 1, PHASE_GAPS, 1, -1, 140);
    wait_done(slot_count - 1, slot_count - phase_start + 4);

    // reset inside a group's MACs and in the cycle after a take, then a short run
    add_slot(0, PHASE_RESET, 0, -1, 140);
    while (slot_take[slot_count - 1] == NEVER) begin
      @(posedge clk);
    end
    repeat (300) @(posedge clk);
    reset_design();
    add_slot(1, PHASE_RESET, 0, -1, 140);
    while (slot_take[slot_count - 1] == NEVER) begin
      @(posedge clk);
    end
    reset_design();
    add_slot(2, PHASE_RESET, 0, -1, 140);
    add_slot(group_count - 2, PHASE_RESET, 1, -1, 140);
    add_slot(3, PHASE_RESET, 1, -1, 140);
    wait_done(slot_count - 1, 6);

    // every bank read through the Gram port in random order, idle expansion
    sweep_reads = 0;
    sweep = 1'b1;
    repeat (1000) @(negedge clk);
    sweep = 1'b0;
    repeat (4) @(negedge clk);

    $display("LANES %0d: %0d beats checked, %0d groups complete, %0d back to back in %0d MAC cycles (%0d idle)",
             LANES, beats_checked, groups_done, group_count, back_to_back_cycles, mac_gaps);
    $display("takes inside the previous group's MACs: %0d, from idle: %0d", takes_in_window, takes_idle);
    $display("copies held for the last MAC: %0d, cycles with no free weight bank: %0d", copies_waiting, weight_stalls);
    $display("latency: take to first MAC %0d, take to first weight write %0d, last MAC to wb_done %0d cycles",
             first_mac_lead, take_to_write[0], mac_to_done[0]);
    $display("groups with wb_clamped: %0d", clamped_done);
    if (groups_done != group_count + 18 + 3 || sweep_reads < 900 || takes_in_window == 0 || takes_idle == 0
        || copies_waiting == 0 || weight_stalls == 0 || clamped_done == 0 || clamped_done == groups_done) begin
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
