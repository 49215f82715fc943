`timescale 1ns/1ps
// Unit testbench for the Gram lane and the normalizer, with a behavioural bank read port.
module zfw_gram_tb;

  localparam int MAX_GROUPS = 64;
  localparam int MAX_SLOTS = 256;
  localparam int GROUP_CYCLES = 1152;
  localparam int READ_TO_RETIRE = 1127;     // first read of a group to its first retire, lane idle
  localparam int READY_TO_RETIRE = 5;       // cycle with load_ready sampled to the first retire
  localparam int NEVER = -1000000;

  localparam int FREE = 0;
  localparam int FULL = 1;
  localparam int GRAM = 2;

  localparam int PHASE_BACK_TO_BACK = 0;
  localparam int PHASE_INTERLOCK = 1;
  localparam int PHASE_GAPS = 2;
  localparam int PHASE_RESET = 3;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #0.5086 clk = ~clk;

  logic        rst_n;
  logic        full_valid;
  logic [1:0]  full_bank;
  logic [6:0]  full_seq;
  logic [31:0] full_nv;
  logic        gram_take;
  logic        gram_release;
  logic [1:0]  gram_release_bank;
  logic        gram_rd_en;
  logic [1:0]  gram_rd_bank;
  logic [6:0]  gram_rd_addr;
  logic [63:0] gram_rd_data;
  logic        load_ready;
  logic        ret_valid;
  logic [5:0]  ret_index;
  logic [39:0] ret_re;
  logic [39:0] ret_im;
  logic [31:0] ret_nv;
  logic [6:0]  ret_seq;
  logic        ld_valid;
  logic [5:0]  ld_index;
  logic [17:0] ld_re;
  logic [17:0] ld_im;
  logic        ld_last;
  logic [39:0] ld_shift;
  logic [135:0] ld_gain;
  logic [6:0]  ld_seq;

  zfw_gram u_gram (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .full_valid        (full_valid),
    .full_bank         (full_bank),
    .full_seq          (full_seq),
    .full_nv           (full_nv),
    .gram_take         (gram_take),
    .gram_release      (gram_release),
    .gram_release_bank (gram_release_bank),
    .gram_rd_en        (gram_rd_en),
    .gram_rd_bank      (gram_rd_bank),
    .gram_rd_addr      (gram_rd_addr),
    .gram_rd_data      (gram_rd_data),
    .load_ready        (load_ready),
    .ret_valid         (ret_valid),
    .ret_index         (ret_index),
    .ret_re            (ret_re),
    .ret_im            (ret_im),
    .ret_nv            (ret_nv),
    .ret_seq           (ret_seq)
  );

  zfw_normalize u_normalize (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .ret_valid (ret_valid),
    .ret_index (ret_index),
    .ret_re    (ret_re),
    .ret_im    (ret_im),
    .ret_nv    (ret_nv),
    .ret_seq   (ret_seq),
    .ld_valid  (ld_valid),
    .ld_index  (ld_index),
    .ld_re     (ld_re),
    .ld_im     (ld_im),
    .ld_last   (ld_last),
    .ld_shift  (ld_shift),
    .ld_gain   (ld_gain),
    .ld_seq    (ld_seq)
  );

  // CASES
  // The model's case files, one value a line after comment lines.
  int          group_count;
  logic [7:0]  count_file [1];
  logic [63:0] beats_file [MAX_GROUPS * 128];
  logic [31:0] noise_file [MAX_GROUPS];
  logic [79:0] gram_file [MAX_GROUPS * 36];
  logic [39:0] shift_file [MAX_GROUPS];
  logic [135:0] gain_file [MAX_GROUPS];
  logic [35:0] normalized_file [MAX_GROUPS * 36];
  logic [7:0]  latency_file [1];
  int          retire_to_load;        // ret_valid of an entry to ld_valid of the same entry

  function automatic int data_lines(input string path);
    int    file;
    int    lines;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        lines++;
      end
    end
    $fclose(file);
    return lines;
  endfunction

  task automatic read_file_check(input string path, input int expected);
    int lines;

    lines = data_lines(path);
    if (lines != expected) begin
      $fatal(1, "BENCH FAIL: %s holds %0d values, expected %0d", path, lines, expected);
    end
  endtask

  task automatic read_cases(input string folder);
    read_file_check({folder, "/count.hex"}, 1);
    $readmemh({folder, "/count.hex"}, count_file);
    group_count = int'(count_file[0]);
    if (group_count < 1 || group_count > MAX_GROUPS - 2) begin
      $fatal(1, "BENCH FAIL: %0d groups in %s", group_count, folder);
    end
    read_file_check({folder, "/beats.hex"}, group_count * 128);
    read_file_check({folder, "/noise_var.hex"}, group_count);
    read_file_check({folder, "/gram.hex"}, group_count * 36);
    read_file_check({folder, "/layer_shift.hex"}, group_count);
    read_file_check({folder, "/gain.hex"}, group_count);
    read_file_check({folder, "/normalized.hex"}, group_count * 36);
    read_file_check({folder, "/latency.hex"}, 1);
    $readmemh({folder, "/beats.hex"}, beats_file);
    $readmemh({folder, "/noise_var.hex"}, noise_file);
    $readmemh({folder, "/gram.hex"}, gram_file);
    $readmemh({folder, "/layer_shift.hex"}, shift_file);
    $readmemh({folder, "/gain.hex"}, gain_file);
    $readmemh({folder, "/normalized.hex"}, normalized_file);
    $readmemh({folder, "/latency.hex"}, latency_file);
    retire_to_load = int'(latency_file[0]);
  endtask

  function automatic logic [63:0] vector_word(input int group, input int word);
    return beats_file[group * 128 + word];
  endfunction

  function automatic logic [31:0] vector_nv(input int group);
    return noise_file[group];
  endfunction

  function automatic logic [39:0] vector_gram_re(input int group, input int entry);
    return gram_file[group * 36 + entry][39:0];
  endfunction

  function automatic logic [39:0] vector_gram_im(input int group, input int entry);
    return gram_file[group * 36 + entry][79:40];
  endfunction

  function automatic logic [39:0] vector_shift(input int group);
    return shift_file[group];
  endfunction

  function automatic logic [135:0] vector_gain(input int group);
    return gain_file[group];
  endfunction

  function automatic logic [17:0] vector_norm_re(input int group, input int entry);
    return normalized_file[group * 36 + entry][17:0];
  endfunction

  function automatic logic [17:0] vector_norm_im(input int group, input int entry);
    return normalized_file[group * 36 + entry][35:18];
  endfunction

  // DIRECTED GROUPS
  // Two groups on antennas 0 to 3 alone, whose results follow from the rules
  // below rather than from the model. In the first the noise variance puts
  // every layer at t = 1, so every entry shifts by 2, and entries of both
  // signs fall half way. In the second layer 0 has a power of 2^19 - 2 and
  // layer 1 is j times it, so entries 0, 1 and 8 round to 2^17 at t = 1 and
  // saturate, and the gain of both layers is clamped. Layers 2 to 7 are
  // empty there and take t = 10.
  int directed_re [2][4][8] = '{
    '{'{1, -1, 3, -3, 5, -7, 9, -2}, '{0, 0, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0}},
    '{'{724, 0, 0, 0, 0, 0, 0, 0}, '{10, 0, 0, 0, 0, 0, 0, 0}, '{3, 0, 0, 0, 0, 0, 0, 0}, '{1, 0, 0, 0, 0, 0, 0, 0}}};
  int directed_im [2][4][8] = '{
    '{'{0, 2, -1, 1, -3, 0, 4, 1}, '{0, 0, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0}},
    '{'{0, 724, 0, 0, 0, 0, 0, 0}, '{0, 10, 0, 0, 0, 0, 0, 0}, '{0, 3, 0, 0, 0, 0, 0, 0}, '{0, 1, 0, 0, 0, 0, 0, 0}}};
  int directed_nv [2] = '{32'h0002_0000, 0};

  function automatic int layer_shift_of(input longint diagonal);
    int length;

    if (diagonal == 0) begin
      return 10;
    end
    length = 0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (diagonal[bit_index]) begin
        length = bit_index + 1;
      end
    end
    return (length - 16) >>> 1;
  endfunction

  // Round half away from zero for a positive shift, exact left shift otherwise, then saturate.
  function automatic logic [17:0] normalize_value(input longint value, input int shift);
    longint result;

    if (shift > 0) begin
      result = value >= 0 ? (value + (longint'(1) <<< (shift - 1))) >>> shift
                          : -((-value + (longint'(1) <<< (shift - 1))) >>> shift);
    end else begin
      result = value <<< -shift;
    end
    if (result > 131071) begin
      return 18'h1ffff;
    end
    if (result < -131072) begin
      return 18'h20000;
    end
    return 18'(result);
  endfunction

  function automatic logic [16:0] gain_of(input longint signal, input int shift);
    longint result;

    result = 2 * shift > 0 ? (signal + (longint'(1) <<< (2 * shift)) - 1) >>> (2 * shift) : signal <<< (-2 * shift);
    return result > 131071 ? 17'h1ffff : 17'(result);
  endfunction

  task automatic add_directed_groups();
    int     group;
    int     entry;
    int     layer;
    int     shift [8];
    longint value_re;
    longint value_im;

    for (int kind = 0; kind < 2; kind++) begin
      group = group_count;
      group_count++;
      for (int word = 0; word < 128; word++) begin
        beats_file[group * 128 + word] = '0;
      end
      for (int word = 0; word < 16; word++) begin
        layer = 2 * (word % 4);
        beats_file[group * 128 + word] = {16'(directed_im[kind][word / 4][layer + 1]),
                                          16'(directed_re[kind][word / 4][layer + 1]),
                                          16'(directed_im[kind][word / 4][layer]),
                                          16'(directed_re[kind][word / 4][layer])};
      end
      noise_file[group] = directed_nv[kind];

      // diagonal entries first, as the entry order has them
      entry = 0;
      for (int pass = 0; pass < 2; pass++) begin
        for (int row = 0; row < 8; row++) begin
          for (int column = row; column < 8; column++) begin
            if ((pass == 0) == (row == column)) begin
              value_re = 0;
              value_im = 0;
              for (int antenna = 0; antenna < 4; antenna++) begin
                value_re += directed_re[kind][antenna][row] * directed_re[kind][antenna][column]
                          + directed_im[kind][antenna][row] * directed_im[kind][antenna][column];
                value_im += directed_re[kind][antenna][row] * directed_im[kind][antenna][column]
                          - directed_im[kind][antenna][row] * directed_re[kind][antenna][column];
              end
              gram_file[group * 36 + entry] = {40'(value_im), 40'(value_re)};
              if (row == column) begin
                shift[row] = layer_shift_of(value_re + longint'(noise_file[group]));
                shift_file[group][5 * row +: 5] = 5'(shift[row]);
                gain_file[group][17 * row +: 17] = gain_of(value_re, shift[row]);
                value_re = value_re + longint'(noise_file[group]);
              end
              normalized_file[group * 36 + entry] = {normalize_value(value_im, shift[row] + shift[column]),
                                                     normalize_value(value_re, shift[row] + shift[column])};
              entry++;
            end
          end
        end
      end
    end
  endtask

  // Each slot carries its own sequence number, so a mixed-up group shows.
  function automatic logic [6:0] slot_seq(input int slot);
    return 7'(slot * 37 + 5);
  endfunction

  // BENCH STATE
  int errors = 0;
  int cycle = 0;
  int phase;
  int phase_first_slot;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // WATCHDOG
  int watchdog_cycles = 1000000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $fatal(1, "BENCH FAIL: watchdog at cycle %0d in phase %0d", cycle, phase);
    end
  end

  // Slots are groups in push order, each naming its case group.
  int slot_vector [MAX_SLOTS];
  int slot_first_read [MAX_SLOTS];
  int slot_retire [MAX_SLOTS];
  int slot_load [MAX_SLOTS];
  int slot_count = 0;
  int pushed = 0;
  int push_offset [MAX_SLOTS];    // cycles after the previous retire start, or -1 as soon as a bank is free

  // BANKS AND THE FULL QUEUE
  logic [63:0] bank_memory [4][128];
  int          bank_state [4];
  int          bank_slot [4];
  int          queue_bank [4];
  int          queue_head = 0;
  int          queue_count = 0;
  int          gram_bank = -1;
  int          next_address;
  logic        pop_pending = 1'b0;

  assign full_valid = queue_count > 0;
  assign full_bank = 2'(queue_bank[queue_head]);
  assign full_seq = slot_seq(bank_slot[queue_bank[queue_head]]);
  assign full_nv = vector_nv(slot_vector[bank_slot[queue_bank[queue_head]]]);

  // RETIRE AND LOAD ORDER
  int taken [MAX_SLOTS];          // slots in take order
  int taken_count = 0;
  int retire_next = 0;            // position in taken of the next retire pass
  int retire_entry = 0;
  int load_next = 0;
  int load_entry = 0;
  int last_retire = NEVER;
  int last_retire_cycle = NEVER;
  int predict_next = 0;
  int predicted [MAX_SLOTS];
  int busy_cycles [8] = '{1100, 1136, 1137, 1138, 1180, 1500, 2700, 1136};
  int busy_index = 0;
  int ready_at = 0;
  int intervals_checked = 0;
  int reset_cycles = 0;
  int groups_loaded = 0;
  int stalls_seen = 0;

  // READ PORT MODEL
  // Address in cycle t, data in cycle t+2; other cycles show junk.
  logic        read_valid [2];
  logic [63:0] read_word [2];

  initial begin
    gram_rd_data = '0;
    load_ready = 1'b1;
    read_valid[0] = 1'b0;
    read_valid[1] = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      bank_state[bank] = FREE;
      bank_slot[bank] = 0;
      queue_bank[bank] = 0;
    end
  end

  task automatic clear_model();
    for (int bank = 0; bank < 4; bank++) begin
      bank_state[bank] = FREE;
    end
    queue_head = 0;
    queue_count = 0;
    pop_pending = 1'b0;
    gram_bank = -1;
    read_valid[0] = 1'b0;
    read_valid[1] = 1'b0;
    taken_count = 0;
    retire_next = 0;
    retire_entry = 0;
    load_next = 0;
    load_entry = 0;
    last_retire = NEVER;
    predict_next = 0;
    load_ready = 1'b1;
  endtask

  // The model runs on the falling edge: it sees the outputs of the cycle and drives
  // the inputs that the design samples at the next rising edge.
  always @(negedge clk) begin
    int slot;
    int vector;
    int ready;

    // The reset is synchronous, so outputs may still move in its first cycle.
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > 1 && (gram_take || gram_release || gram_rd_en || ret_valid || ld_valid)) begin
        fail("activity in reset");
      end
    end else begin
      reset_cycles = 0;
    end

    if (reset_cycles != 1 && $isunknown({gram_take, gram_release, gram_release_bank, gram_rd_en, gram_rd_bank,
                                         gram_rd_addr, ret_valid, ret_index, ld_valid, ld_index, ld_last})) begin
      fail("unknown control output");
    end

    if (rst_n) begin

      // The queue head moves in the cycle after the take, as the control's registers do.
      if (pop_pending) begin
        queue_head = (queue_head + 1) % 4;
        queue_count--;
        pop_pending = 1'b0;
      end

      // read data of cycle t-2
      if (read_valid[1]) begin
        gram_rd_data = read_word[1];
      end else begin
        gram_rd_data = {$urandom, $urandom};
      end
      read_valid[1] = read_valid[0];
      read_word[1] = read_word[0];
      read_valid[0] = gram_rd_en;
      read_word[0] = bank_memory[gram_rd_bank][gram_rd_addr];

      // take
      if (gram_take) begin
        if (queue_count == 0) begin
          fail("take with no full bank");
        end else if (gram_bank >= 0) begin
          fail("take while a bank is still read");
        end else begin
          gram_bank = queue_bank[queue_head];
          bank_state[gram_bank] = GRAM;
          taken[taken_count] = bank_slot[gram_bank];
          taken_count++;
          pop_pending = 1'b1;
          next_address = 0;
        end
      end

      // reads
      if (gram_rd_en) begin
        if (gram_bank < 0 || int'(gram_rd_bank) != gram_bank) begin
          fail($sformatf("read of bank %0d, which the lane does not hold", gram_rd_bank));
        end else if (int'(gram_rd_addr) != next_address) begin
          fail($sformatf("read address %0d, expected %0d", gram_rd_addr, next_address));
        end else begin
          if (next_address == 0) begin
            slot_first_read[bank_slot[gram_bank]] = cycle;
          end
          next_address++;
        end
      end

      // release
      if (gram_release) begin
        if (gram_bank < 0 || int'(gram_release_bank) != gram_bank) begin
          fail($sformatf("release of bank %0d", gram_release_bank));
        end else if (next_address != 128 || gram_rd_en) begin
          fail($sformatf("release after %0d reads", next_address));
        end else begin
          bank_state[gram_bank] = FREE;
          gram_bank = -1;
        end
      end

      // retire stream
      if (ret_valid) begin
        if (retire_next >= taken_count) begin
          fail("retire of a group that was not taken");
        end else begin
          slot = taken[retire_next];
          vector = slot_vector[slot];
          if (retire_entry == 0) begin
            slot_retire[slot] = cycle;
            if (predict_next <= retire_next || predicted[slot] != cycle) begin
              fail($sformatf("slot %0d retires at %0d, expected %0d", slot, cycle,
                             predict_next > retire_next ? predicted[slot] : -1));
            end
            if (phase == PHASE_BACK_TO_BACK && slot > phase_first_slot) begin
              if (cycle - last_retire != GROUP_CYCLES) begin
                fail($sformatf("group interval %0d", cycle - last_retire));
              end
              intervals_checked++;
            end
            last_retire = cycle;
          end else if (cycle != last_retire_cycle + 1) begin
            fail("retire pass not back to back");
          end
          last_retire_cycle = cycle;
          if (int'(ret_index) != retire_entry) begin
            fail($sformatf("retire index %0d, expected %0d", ret_index, retire_entry));
          end
          if (ret_re !== vector_gram_re(vector, retire_entry) || ret_im !== vector_gram_im(vector, retire_entry)) begin
            fail($sformatf("slot %0d entry %0d: retire %h %h, expected %h %h", slot, retire_entry,
                           ret_re, ret_im, vector_gram_re(vector, retire_entry), vector_gram_im(vector, retire_entry)));
          end
          if (ret_nv !== vector_nv(vector) || ret_seq !== slot_seq(slot)) begin
            fail($sformatf("slot %0d: retire tags %h %h", slot, ret_nv, ret_seq));
          end
          retire_entry++;
          if (retire_entry == 36) begin
            retire_entry = 0;
            retire_next++;
          end
        end
      end

      // load stream
      if (ld_valid) begin
        if (load_next >= retire_next + (retire_entry > 0 ? 1 : 0)) begin
          fail("load entry before its retire");
        end else begin
          slot = taken[load_next];
          vector = slot_vector[slot];
          if (cycle != slot_retire[slot] + load_entry + retire_to_load) begin
            fail($sformatf("load entry %0d at %0d, retired at %0d, expected %0d cycles later", load_entry, cycle,
                           slot_retire[slot] + load_entry, retire_to_load));
          end
          if (int'(ld_index) != load_entry || ld_last != (load_entry == 35)) begin
            fail($sformatf("load index %0d last %0d, expected %0d", ld_index, ld_last, load_entry));
          end
          if (ld_re !== vector_norm_re(vector, load_entry) || ld_im !== vector_norm_im(vector, load_entry)) begin
            fail($sformatf("slot %0d entry %0d: load %h %h, expected %h %h", slot, load_entry,
                           ld_re, ld_im, vector_norm_re(vector, load_entry), vector_norm_im(vector, load_entry)));
          end
          if (ld_seq !== slot_seq(slot)) begin
            fail($sformatf("slot %0d: seq %h, expected %h", slot, ld_seq, slot_seq(slot)));
          end
          if (load_entry == 35 && (ld_shift !== vector_shift(vector) || ld_gain !== vector_gain(vector))) begin
            fail($sformatf("slot %0d: ld_shift %h ld_gain %h with ld_last, expected %h %h", slot, ld_shift, ld_gain,
                           vector_shift(vector), vector_gain(vector)));
          end
          if (load_entry == 0) begin
            slot_load[slot] = cycle;
            if (phase == PHASE_INTERLOCK) begin
              load_ready = 1'b0;
              ready_at = cycle + busy_cycles[busy_index];
              busy_index = (busy_index + 1) % 8;
            end
          end
          load_entry++;
          if (load_entry == 36) begin
            load_entry = 0;
            load_next++;
            groups_loaded++;
          end
        end
      end else if (ld_last) begin
        fail("ld_last without ld_valid");
      end

      // load_ready of this cycle
      if (!load_ready && cycle >= ready_at) begin
        load_ready = 1'b1;
      end

      // Expected start of the last antenna: the first cycle with load_ready high once
      // the previous pass has had its group interval and this group its reads.
      if (predict_next < taken_count) begin
        slot = taken[predict_next];
        if (slot_first_read[slot] != NEVER && (predict_next == 0 || slot_retire[taken[predict_next - 1]] != NEVER)) begin
          ready = slot_first_read[slot] + READ_TO_RETIRE - READY_TO_RETIRE;
          if (predict_next > 0 && slot_retire[taken[predict_next - 1]] + GROUP_CYCLES - READY_TO_RETIRE > ready) begin
            ready = slot_retire[taken[predict_next - 1]] + GROUP_CYCLES - READY_TO_RETIRE;
          end
          if (cycle >= ready && load_ready) begin
            predicted[slot] = cycle + READY_TO_RETIRE;
            if (cycle > ready) begin
              stalls_seen++;
            end
            predict_next++;
          end
        end
      end

      // push the next group
      if (pushed < slot_count) begin
        if (push_offset[pushed] < 0 || (slot_retire[pushed - 1] != NEVER
                                         && cycle >= slot_retire[pushed - 1] + push_offset[pushed])) begin
          for (int bank = 0; bank < 4; bank++) begin
            if (pushed < slot_count && bank_state[bank] == FREE) begin
              bank_state[bank] = FULL;
              bank_slot[bank] = pushed;
              for (int word = 0; word < 128; word++) begin
                bank_memory[bank][word] = vector_word(slot_vector[pushed], word);
              end
              queue_bank[(queue_head + queue_count) % 4] = bank;
              queue_count++;
              pushed++;
              break;
            end
          end
        end
      end
    end
  end

  // PHASES
  task automatic add_slot(input int vector, input int offset);
    slot_vector[slot_count] = vector;
    slot_first_read[slot_count] = NEVER;
    slot_retire[slot_count] = NEVER;
    slot_load[slot_count] = NEVER;
    push_offset[slot_count] = offset;
    slot_count++;
  endtask

  task automatic wait_loaded(input int last_slot);
    int limit;
    limit = cycle + (last_slot - phase_first_slot + 4) * 4 * GROUP_CYCLES;
    while (slot_load[last_slot] == NEVER || load_entry != 0) begin
      @(posedge clk);
      if (cycle > limit) begin
        $fatal(1, "BENCH FAIL: watchdog in phase %0d, pushed %0d of %0d, taken %0d, retired %0d, loaded %0d", phase, pushed, slot_count, taken_count, retire_next, load_next);
      end
    end
    repeat (64) @(posedge clk);
  endtask

  // Called on a falling edge, as the model drives its inputs.
  task automatic reset_design();
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    clear_model();
    rst_n = 1'b1;
  endtask

  string path;
  int    first_read_to_load;
  int    gap_offset [5] = '{400, 10, 27, 36, 0};

  initial begin
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/gram";
    end
    read_cases(path);

    // +retire_to_load tries another normalizer latency than the model's
    void'($value$plusargs("retire_to_load=%d", retire_to_load));
    add_directed_groups();
    watchdog_cycles = (group_count * 10 + 20) * GROUP_CYCLES;

    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // groups back to back, banks always full
    phase = PHASE_BACK_TO_BACK;
    phase_first_slot = slot_count;
    for (int group = 0; group < group_count; group++) begin
      add_slot(group, -1);
    end
    wait_loaded(slot_count - 1);
    first_read_to_load = slot_load[phase_first_slot] - slot_first_read[phase_first_slot];

    // factor register file busy around the last antenna
    phase = PHASE_INTERLOCK;
    phase_first_slot = slot_count;
    for (int group = 0; group < group_count; group++) begin
      add_slot(group, -1);
    end
    wait_loaded(slot_count - 1);

    // banks arriving late: before, inside and after the previous group's last antenna
    phase = PHASE_GAPS;
    phase_first_slot = slot_count;
    for (int group = 0; group < group_count; group++) begin
      add_slot(group, gap_offset[group % 5]);
    end
    wait_loaded(slot_count - 1);

    // reset inside a read burst and inside a retire pass, then two groups
    phase = PHASE_RESET;
    phase_first_slot = slot_count;
    add_slot(0 % group_count, -1);
    do begin
      @(negedge clk);
    end while (!(gram_rd_en && gram_rd_addr == 7'd43));
    reset_design();
    add_slot(1 % group_count, -1);
    while (slot_retire[slot_count - 1] == NEVER) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    reset_design();
    add_slot(2 % group_count, -1);
    add_slot(3 % group_count, -1);
    wait_loaded(slot_count - 1);

    $display("groups loaded: %0d, back-to-back intervals: %0d, interlock stalls: %0d, cycles: %0d",
             groups_loaded, intervals_checked, stalls_seen, cycle);
    $display("latency, first read to first load entry with the lane idle: %0d cycles", first_read_to_load);
    $display("latency, load_ready sampled to first retire, first load entry, ld_last: %0d, %0d, %0d cycles",
             READY_TO_RETIRE, READY_TO_RETIRE + retire_to_load, READY_TO_RETIRE + 35 + retire_to_load);
    if (groups_loaded != 3 * group_count + 2 || intervals_checked != group_count - 1 || stalls_seen == 0) begin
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
