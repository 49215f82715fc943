`timescale 1ns/1ps

module zfw_tb;

  // CASE TABLE
  // Indices follow tests/cases/gen_bench_cases.py.
  localparam int ESTIMATE_GROUPS = 51;
  localparam int CASES = 69;
  localparam int WORKLOAD_CASES = 32;
  localparam int CASE_ALL_MAX = 32;
  localparam int CASE_ALL_MAX_NV0 = 33;
  localparam int CASE_MINUS_ONE_NV0 = 34;
  localparam int CASE_ZERO_NV0 = 35;
  localparam int CASE_ZERO_NVMAX = 36;
  localparam int CASE_ZERO_LAYER = 37;
  localparam int CASE_ZERO_LAYER_NV0 = 38;
  localparam int CASE_CLIPPED = 39;
  localparam int CASE_EQUAL_LAYERS_NV0 = 40;
  localparam int CASE_TINY_NV0 = 41;
  localparam int CASE_ILL = 42;
  localparam int CASE_NVMAX = 43;
  localparam int CASE_NV0 = 44;
  localparam int CASE_NV_FIRST = 45;
  localparam int CASE_NV_LAST = 46;
  localparam int CASE_NV_RANDOM = 47;
  localparam int CASE_WEAK_LAYER = 53;         // layer 7 20 dB weaker
  localparam int CASE_SPREAD = 54;             // powers spread over 20 dB
  localparam int CASE_EMPTY_LAYER = 55;        // layer 7 empty, 30 dB SNR
  localparam int CASE_EMPTY_LAYER_NV0 = 56;    // layer 7 empty, t_7 = 10
  localparam int CASE_SMALL_RMS = 57;          // rms 4 LSB
  localparam int CASE_ONE_LSB = 58;            // t = -8, E = 17, q = 0
  localparam int CASE_LARGEST_Q = 59;          // t = 10 and -8, E = 17, q = 36, u = 18
  localparam int CASE_ZERO_NV1 = 60;           // t = -8 with no signal, E = 17
  localparam int CASE_CORRELATED = 61;         // P' saturates alone
  localparam int CASE_FIRST_WEIGHT = 62;       // weight (0, 0) saturates alone, in I
  localparam int CASE_MIDDLE_WEIGHT = 63;      // weight (4, 16) saturates alone, in I
  localparam int CASE_LAST_WEIGHT = 64;        // weight (7, 31) saturates alone, in Q
  localparam int CASE_WALSH = 65;              // clean, every dropped pivot result saturates
  localparam int CASE_EQUAL_LAYERS = 66;       // counts at NV_WORK
  localparam int CASE_CORRELATED_WORK = 67;    // counts at NV_WORK
  localparam int CASE_ALL_MAX_NV50 = 68;       // counts at the noise variance of case 50
  localparam logic [31:0] NV_WORK = 32'h0200_0000;
  localparam string DATA = "tests/cases/bench/";

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_CARRIER = 12'h008;
  localparam logic [11:0] REG_NOISE_VAR = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_GROUPS_STARTED = 12'h014;
  localparam logic [11:0] REG_GROUPS_SENT = 12'h018;
  localparam logic [11:0] REG_DROP_NO_BANK = 12'h01C;
  localparam logic [11:0] REG_DROP_ABORTED = 12'h020;
  localparam logic [11:0] REG_DROP_LATE = 12'h024;
  localparam logic [11:0] REG_BEATS_IGNORED = 12'h028;
  localparam logic [11:0] REG_GROUPS_CLAMPED = 12'h02C;
  localparam logic [11:0] REG_ERRORS = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h5A46_5701;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int BANK_FREE = 0;
  localparam int BANK_FILLING = 1;

  // EXPECTATION KINDS
  localparam int KIND_NONE = 0;
  localparam int KIND_MUST = 1;    // must arrive
  localparam int KIND_MAY = 2;     // may be dropped for want of a bank
  localparam int KIND_NEVER = 3;   // dropped by the framing rules

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam int STREAM_TEST = 0;
  localparam int STREAM_WEST = 1;
  localparam int STREAM_NORTH = 2;
  localparam int STREAM_AXI = 3;

  localparam int ERROR_LIMIT = 20;
  localparam int THROUGHPUT_BUDGET = 147456;

  // DUT
  logic        core_clk;
  logic        axi_clk;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic [63:0] west_data;
  logic        west_valid;
  logic        west_start;
  logic [1:0]  west_carrier;
  logic [63:0] east_data;
  logic        east_valid;
  logic        east_start;
  logic [1:0]  east_carrier;
  logic [63:0] north_data;
  logic        north_valid;
  logic        north_ready;
  logic        north_last;
  logic [7:0]  north_exponent;
  logic [6:0]  north_group;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  zfw dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .west_data      (west_data),
    .west_valid     (west_valid),
    .west_start     (west_start),
    .west_carrier   (west_carrier),
    .east_data      (east_data),
    .east_valid     (east_valid),
    .east_start     (east_start),
    .east_carrier   (east_carrier),
    .north_data     (north_data),
    .north_valid    (north_valid),
    .north_ready    (north_ready),
    .north_last     (north_last),
    .north_exponent (north_exponent),
    .north_group    (north_group),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // Both clocks come from one process, so every AXI rising edge falls in the
  // same time step as a core rising edge.
  real period_ns = 1.01726;

  initial begin : clocks
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.01726;
    end
    half = period_ns / 2.0;
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(half);
      core_clk = ~core_clk;
      if (core_clk) begin
        axi_clk = ~axi_clk;
      end
    end
  end

  int core_edges = 0;   // rising core_clk edges so far

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
  end

  // RESET MODELS
  logic core_rst_int;
  logic core_reset_applied;
  logic axi_rst_int;
  logic axi_reset_applied;

  zfw_tb_reset_model u_core_reset_model (
    .clk           (core_clk),
    .rst_n_pin     (core_rst_n),
    .rst_n         (core_rst_int),
    .reset_applied (core_reset_applied)
  );

  zfw_tb_reset_model u_axi_reset_model (
    .clk           (axi_clk),
    .rst_n_pin     (axi_rst_n),
    .rst_n         (axi_rst_int),
    .reset_applied (axi_reset_applied)
  );

  // MONITORS
  int     east_errors;
  longint east_checked;
  int     axi_errors;
  int     axi_writes;
  int     axi_reads;

  zfw_tb_east_monitor u_east_monitor (
    .clk          (core_clk),
    .west_data    (west_data),
    .west_valid   (west_valid),
    .west_start   (west_start),
    .west_carrier (west_carrier),
    .east_data    (east_data),
    .east_valid   (east_valid),
    .east_start   (east_start),
    .east_carrier (east_carrier),
    .errors       (east_errors),
    .checked      (east_checked)
  );

  zfw_tb_axi_monitor u_axi_monitor (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .rst_n         (axi_rst_int),
    .awvalid       (s_axi_awvalid),
    .awready       (s_axi_awready),
    .wvalid        (s_axi_wvalid),
    .wready        (s_axi_wready),
    .bvalid        (s_axi_bvalid),
    .bready        (s_axi_bready),
    .bresp         (s_axi_bresp),
    .arvalid       (s_axi_arvalid),
    .arready       (s_axi_arready),
    .rvalid        (s_axi_rvalid),
    .rready        (s_axi_rready),
    .rresp         (s_axi_rresp),
    .rdata         (s_axi_rdata),
    .errors        (axi_errors),
    .writes        (axi_writes),
    .reads         (axi_reads)
  );

  // RESULTS
  int errors = 0;
  int delivered = 0;              // groups checked at north
  string test_name = "workload";
  int seed = 1;
  int watchdog_cycles = 0;

  function automatic int total_errors();
    return errors + east_errors + axi_errors;
  endfunction

  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL %t (core cycle %0d): %s", $realtime, core_edges, what);
  endfunction

  function automatic void note(string what);
    $display("%t (core cycle %0d): %s", $realtime, core_edges, what);
  endfunction

  function automatic void finish_run();
    $display("test %s, seed %0d: %0d core cycles, %0d groups checked at north, %0d cycles of east checked, %0d AXI writes, %0d AXI reads",
             test_name, seed, core_edges, delivered, east_checked, axi_writes, axi_reads);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
      $error("%0d errors in test %s", total_errors(), test_name);
    end
    $finish;
  endfunction

  always @(negedge core_clk) begin
    if (total_errors() >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", total_errors());
      finish_run();
    end
    if (watchdog_cycles > 0 && core_edges > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running at core cycle %0d", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // RANDOM NUMBERS
  // One xorshift stream for each process, so the stimulus is the same in
  // every simulator and does not depend on the order of processes.
  logic [63:0] random_state [4];

  function automatic logic [31:0] random32(int stream);
    logic [63:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state[stream] = x;
    return x[63:32];
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(random32(stream) % limit);
  endfunction

  function automatic logic [63:0] random64(int stream);
    logic [63:0] value;
    value[63:32] = random32(stream);
    value[31:0] = random32(stream);
    return value;
  endfunction

  // VECTORS
  logic [63:0] estimates [ESTIMATE_GROUPS * 128];
  logic [47:0] case_table [CASES];
  logic [64:0] weights [CASES * 128];     // bit 64 stays set where the file has no entry
  logic [15:0] exponents [CASES];
  logic [31:0] layout [2];
  logic [64:0] estimate_fill [ESTIMATE_GROUPS * 128];
  logic [7:0]  clamped_fill [CASES];
  bit          clamped_flag [CASES];    // the group counts in GROUPS_CLAMPED

  function automatic int case_estimate(int index);
    return int'(case_table[index][47:32]);
  endfunction

  function automatic logic [31:0] case_nv(int index);
    return case_table[index][31:0];
  endfunction

  task automatic load_common_vectors();
    layout[0] = '0;
    layout[1] = '0;
    for (int i = 0; i < ESTIMATE_GROUPS * 128; i++) begin
      estimate_fill[i] = {1'b1, 64'd0};
    end
    for (int i = 0; i < CASES; i++) begin
      case_table[i] = {16'hFFFF, 32'd0};
      clamped_fill[i] = 8'hFF;
    end
    $readmemh({DATA, "layout.hex"}, layout);
    $readmemh({DATA, "estimates.hex"}, estimate_fill);
    $readmemh({DATA, "cases.hex"}, case_table);
    $readmemh({DATA, "clamped.hex"}, clamped_fill);
    if (layout[0] != ESTIMATE_GROUPS || layout[1] != CASES) begin
      fail($sformatf("%slayout.hex gives %0d estimate groups and %0d cases, the bench expects %0d and %0d",
                     DATA, layout[0], layout[1], ESTIMATE_GROUPS, CASES));
      finish_run();
    end
    for (int i = 0; i < ESTIMATE_GROUPS * 128; i++) begin
      if (estimate_fill[i][64]) begin
        fail($sformatf("%sestimates.hex has no word %0d", DATA, i));
        finish_run();
      end
      estimates[i] = estimate_fill[i][63:0];
    end
    for (int i = 0; i < CASES; i++) begin
      if (case_estimate(i) >= ESTIMATE_GROUPS) begin
        fail($sformatf("%scases.hex has no valid entry %0d", DATA, i));
        finish_run();
      end
      if (clamped_fill[i] > 8'd1) begin
        fail($sformatf("%sclamped.hex has no entry %0d", DATA, i));
        finish_run();
      end
      clamped_flag[i] = clamped_fill[i][0];
    end
  endtask

  task automatic load_weights(int lanes);
    string suffix;
    suffix = $sformatf("_lanes%0d.hex", lanes);
    for (int i = 0; i < CASES * 128; i++) begin
      weights[i] = {1'b1, 64'd0};
    end
    for (int i = 0; i < CASES; i++) begin
      exponents[i] = 16'hFFFF;
    end
    $readmemh({DATA, "weights", suffix}, weights);
    $readmemh({DATA, "exponents", suffix}, exponents);
    for (int i = 0; i < CASES * 128; i++) begin
      if (weights[i][64]) begin
        fail($sformatf("%sweights%s has no word %0d", DATA, suffix, i));
        finish_run();
      end
    end
    for (int i = 0; i < CASES; i++) begin
      if (exponents[i] > 16'h00FF) begin
        fail($sformatf("%sexponents%s has no entry %0d", DATA, suffix, i));
        finish_run();
      end
    end
  endtask

  // WEST TRAFFIC
  // Beats of the carrier under test are planned by cycle. Cycles without a
  // planned beat carry the other carriers' groups or idle values.
  typedef struct packed {
    logic        valid;
    logic        start;
    logic [1:0]  carrier;
    logic [63:0] data;
  } beat_t;

  beat_t      plan [int];           // by the core edge that captures the beat
  int         other_density = 0;    // chance of an other-carrier beat, per 1024 free cycles
  logic [1:0] other_tags [3];
  int         other_tag_count = 0;
  int         other_beat [4];
  bit         idle_random = 1'b0;   // idle cycles carry random values instead of holding

  always @(negedge core_clk) begin : west_driver
    int    cycle;
    beat_t beat;
    logic [1:0] tag;
    bit    other;

    cycle = core_edges + 1;
    other = 1'b0;
    if (!plan.exists(cycle) && other_tag_count > 0) begin
      other = random_below(STREAM_WEST, 1024) < other_density;
    end
    if (plan.exists(cycle)) begin
      beat = plan[cycle];
      plan.delete(cycle);
    end else if (other) begin
      tag = other_tags[random_below(STREAM_WEST, other_tag_count)];
      beat.valid = 1'b1;
      beat.start = other_beat[tag] == 0;
      beat.carrier = tag;
      beat.data = random64(STREAM_WEST);
      other_beat[tag] = (other_beat[tag] + 1) % 128;
    end else if (idle_random) begin
      beat.valid = 1'b0;
      beat.start = random32(STREAM_WEST) % 2 == 1;
      beat.carrier = 2'(random32(STREAM_WEST));
      beat.data = random64(STREAM_WEST);
    end else begin
      beat.valid = 1'b0;
      beat.start = 1'b0;
      beat.carrier = west_carrier;
      beat.data = west_data;
    end
    west_valid <= beat.valid;
    west_start <= beat.start;
    west_carrier <= beat.carrier;
    west_data <= beat.data;
  end

  task automatic set_other_carriers(logic [1:0] first, logic [1:0] second, logic [1:0] third, int count, int density);
    other_tags[0] = first;
    other_tags[1] = second;
    other_tags[2] = third;
    other_tag_count = count;
    other_density = density;
  endtask

  int offsets [128];

  // 128 increasing offsets from 0, all below span. With end_at_limit the
  // last one is span - 1.
  function automatic void spread_offsets(int span, bit end_at_limit);
    int needed;
    int last_candidate;
    int n;
    offsets[0] = 0;
    if (end_at_limit) begin
      offsets[127] = span - 1;
      needed = 126;
      last_candidate = span - 2;
    end else begin
      needed = 127;
      last_candidate = span - 1;
    end
    n = 1;
    for (int candidate = 1; candidate <= last_candidate && needed > 0; candidate++) begin
      if (random_below(STREAM_TEST, last_candidate - candidate + 1) < needed) begin
        offsets[n] = candidate;
        n++;
        needed--;
      end
    end
  endfunction

  function automatic void compact_offsets();
    for (int n = 0; n < 128; n++) begin
      offsets[n] = n;
    end
  endfunction

  function automatic void plan_beats(int start_cycle, logic [1:0] tag, int estimate, int first_beat, int last_beat,
                                     bit with_start);
    beat_t beat;
    int cycle;
    for (int n = first_beat; n <= last_beat; n++) begin
      cycle = start_cycle + offsets[n];
      if (cycle <= core_edges + 1) begin
        fail($sformatf("bench: beat %0d planned for cycle %0d, which has passed", n, cycle));
      end
      if (plan.exists(cycle)) begin
        fail($sformatf("bench: two beats planned for cycle %0d", cycle));
      end
      beat.valid = 1'b1;
      beat.start = with_start && n == 0;
      beat.carrier = tag;
      beat.data = estimates[estimate * 128 + n];
      plan[cycle] = beat;
    end
  endfunction

  function automatic void plan_group(int start_cycle, logic [1:0] tag, int case_index);
    plan_beats(start_cycle, tag, case_estimate(case_index), 0, 127, 1'b1);
  endfunction

  // Stray beats of one carrier with no start, in the first free cycles.
  function automatic void plan_stray(int first_cycle, logic [1:0] tag, int count);
    beat_t beat;
    int cycle;
    cycle = first_cycle;
    for (int n = 0; n < count; n++) begin
      while (plan.exists(cycle)) begin
        cycle++;
      end
      beat.valid = 1'b1;
      beat.start = 1'b0;
      beat.carrier = tag;
      beat.data = random64(STREAM_TEST);
      plan[cycle] = beat;
      cycle++;
    end
  endfunction

  // Start beats of one carrier in consecutive free cycles.
  function automatic int plan_starts(int first_cycle, logic [1:0] tag, int count);
    beat_t beat;
    int cycle;
    cycle = first_cycle;
    for (int n = 0; n < count; n++) begin
      while (plan.exists(cycle)) begin
        cycle++;
      end
      beat.valid = 1'b1;
      beat.start = 1'b1;
      beat.carrier = tag;
      beat.data = random64(STREAM_TEST);
      plan[cycle] = beat;
      cycle++;
    end
    return cycle - 1;
  endfunction

  // Removes the planned beats of one carrier from a cycle on.
  function automatic int cancel_beats(logic [1:0] tag, int from_cycle, int to_cycle);
    int removed;
    removed = 0;
    for (int cycle = from_cycle; cycle <= to_cycle; cycle++) begin
      // An element read in the same condition as exists() is created by
      // some simulators, so the two tests stay apart.
      if (plan.exists(cycle)) begin
        if (plan[cycle].carrier == tag) begin
          plan.delete(cycle);
          removed++;
        end
      end
    end
    return removed;
  endfunction

  // NORTH STREAM
  int seq_kind [128];
  int seq_case [128];
  int seq_first [128];          // core edge that took the first beat
  int seq_done [128];           // core edge that took the last beat
  int next_seq = 0;             // sequence number of the next accepted start
  int north_next = 0;           // oldest sequence number not yet resolved at north
  int north_beat = 0;
  int north_seq = 0;
  int north_case = -1;
  int north_mismatches = 0;
  logic [7:0] north_exp = '0;
  int skipped_may = 0;
  int skipped_never = 0;
  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  bit north_armed = 1'b0;
  bit north_held = 1'b0;
  logic [80:0] north_previous = '0;
  logic core_rst_previous = 1'b0;

  function automatic int expect_group(int case_index, int kind);
    int seq;
    seq = next_seq;
    if (seq_kind[seq] != KIND_NONE) begin
      fail($sformatf("bench: sequence number %0d is still outstanding", seq));
    end
    seq_kind[seq] = kind;
    seq_case[seq] = case_index;
    seq_first[seq] = -1;
    seq_done[seq] = -1;
    next_seq = (next_seq + 1) % 128;
    return seq;
  endfunction

  // Starts that are dropped in such numbers that the sequence number wraps.
  // Nothing may be outstanding at north.
  function automatic void skip_sequence(int count);
    if (outstanding(KIND_MUST) + outstanding(KIND_MAY) + outstanding(KIND_NEVER) != 0) begin
      fail("bench: sequence numbers skipped while groups are outstanding");
    end
    next_seq = (next_seq + count) % 128;
    north_next = next_seq;
  endfunction

  // CLAMPED-GROUP COUNT
  // A group counts when its last weight is written to a weight bank, which
  // is before its beat 0 is presented north. A read of GROUPS_CLAMPED taken
  // at edge H therefore counts every group presented by H. The next group is
  // not counted if it is presented more than PRESENT_MARGIN cycles after the
  // weight stream became free, and may be counted either way within them.
  localparam int PRESENT_MARGIN = 16;

  int clamped_count = 0;          // flags of the groups delivered since the last core reset
  int reset_epoch = 0;            // core resets that took effect
  int present_edge [$];           // beat 0 of a group seen at north, since the last core reset
  int present_done [$];           // the edge that took that group's last beat, -1 before
  bit present_flag [$];
  bit present_open = 1'b0;
  int count_triggers = 0;         // groups delivered, each asks for one read
  int count_reads = 0;
  int count_skipped = 0;          // reads that a core reset overtook
  int count_either = 0;           // reads that allowed the next group either way
  int count_flagged = 0;          // delivered groups that count

  function automatic int counted(int count, bit flag);
    return (count + int'(flag) > 16'hFFFF) ? 16'hFFFF : count + int'(flag);
  endfunction

  function automatic void flush_north();
    for (int s = 0; s < 128; s++) begin
      seq_kind[s] = KIND_NONE;
    end
    next_seq = 0;
    north_next = 0;
    north_beat = 0;
    north_case = -1;
    clamped_count = 0;
    reset_epoch++;
    present_edge.delete();
    present_done.delete();
    present_flag.delete();
    present_open = 1'b0;
  endfunction

  function automatic int outstanding(int kind);
    int count;
    count = 0;
    for (int s = 0; s < 128; s++) begin
      if (seq_kind[s] == kind) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_MUST: return "expected";
      KIND_MAY: return "allowed to drop";
      KIND_NEVER: return "dropped by the framing rules";
      default: return "never started";
    endcase
  endfunction

  function automatic void take_north_beat();
    int s;
    int guard;
    logic [63:0] expected;

    if (north_beat == 0) begin
      s = int'(north_group);
      if ($isunknown(north_group)) begin
        fail($sformatf("north_group is %b at the first beat of a group", north_group));
        s = north_next;
      end
      if (seq_kind[s] == KIND_MUST || seq_kind[s] == KIND_MAY) begin
        guard = 0;
        while (north_next != s && guard < 128) begin
          case (seq_kind[north_next])
            KIND_MUST: fail($sformatf("group %0d is missing: north_group went from %0d to %0d",
                                      north_next, (north_next + 127) % 128, s));
            KIND_MAY: skipped_may++;
            KIND_NEVER: skipped_never++;
            default: fail($sformatf("bench: sequence %0d was never started", north_next));
          endcase
          seq_kind[north_next] = KIND_NONE;
          north_next = (north_next + 1) % 128;
          guard++;
        end
        north_case = seq_case[s];
      end else begin
        fail($sformatf("north_group %0d (next expected %0d): that group is %s", s, north_next,
                       kind_name(seq_kind[s])));
        north_case = -1;
      end
      north_seq = s;
      north_exp = north_exponent;
      if (north_case >= 0) begin
        seq_first[s] = core_edges + 1;
      end
      north_mismatches = 0;
      if (north_case >= 0 && north_exponent !== exponents[north_case][7:0]) begin
        fail($sformatf("north_exponent %0d, expected %0d (group %0d, case %0d)", $signed(north_exponent),
                       $signed(exponents[north_case][7:0]), s, north_case));
      end
    end else begin
      if (north_group !== 7'(north_seq)) begin
        fail($sformatf("north_group changed to %0d at beat %0d of group %0d", north_group, north_beat, north_seq));
      end
      if (north_exponent !== north_exp) begin
        fail($sformatf("north_exponent changed from %0d to %0d at beat %0d of group %0d", $signed(north_exp),
                       $signed(north_exponent), north_beat, north_seq));
      end
    end

    if (north_last !== (north_beat == 127)) begin
      fail($sformatf("north_last %b at beat %0d of group %0d", north_last, north_beat, north_seq));
    end
    if (north_case >= 0) begin
      expected = weights[north_case * 128 + north_beat][63:0];
      if (north_data !== expected) begin
        north_mismatches++;
        if (north_mismatches <= 4) begin
          fail($sformatf("north_data %h, expected %h (beat %0d of group %0d, case %0d)", north_data, expected,
                         north_beat, north_seq, north_case));
        end
      end
    end

    north_beat++;
    if (north_beat == 128 || north_last === 1'b1) begin
      if (north_case >= 0) begin
        seq_kind[north_seq] = KIND_NONE;
        seq_done[north_seq] = core_edges + 1;
        delivered++;
        north_next = (north_seq + 1) % 128;
        clamped_count = counted(clamped_count, clamped_flag[north_case]);
        count_flagged += int'(clamped_flag[north_case]);
        count_triggers++;
      end
      if (present_open) begin
        present_done[present_done.size() - 1] = core_edges + 1;
        present_open = 1'b0;
      end
      north_beat = 0;
    end
  endfunction

  // Beat 0 of a group on the bus, launched at the last edge.
  function automatic void log_presented();
    int s;
    bit flag;
    s = int'(north_group);
    flag = 1'b0;
    if ((seq_kind[s] == KIND_MUST || seq_kind[s] == KIND_MAY) && seq_case[s] >= 0) begin
      flag = clamped_flag[seq_case[s]];
    end
    present_edge.push_back(core_edges);
    present_done.push_back(-1);
    present_flag.push_back(flag);
    present_open = 1'b1;
  endfunction

  // The ready for the next edge is chosen first, then the beat that edge
  // takes is checked. Weights leave flops, so they do not depend on ready.
  always @(negedge core_clk) begin : north_side
    logic ready;

    case (ready_mode)
      READY_LOW: ready = 1'b0;
      READY_RANDOM: ready = random_below(STREAM_NORTH, 100) < ready_percent;
      default: ready = 1'b1;
    endcase
    north_ready <= ready;

    if (north_armed) begin
      if (!core_rst_int && core_rst_previous) begin
        flush_north();
      end
      if (!core_rst_int && north_valid !== 1'b0) begin
        fail($sformatf("north_valid %b while the core is in reset", north_valid));
      end
      if ($isunknown(north_valid) && !core_reset_applied) begin
        fail("north_valid is unknown");
      end
      if (north_held && core_rst_int && !core_reset_applied &&
          {north_valid, north_last, north_exponent, north_group, north_data} !== north_previous) begin
        fail($sformatf("north stream changed while stalled: valid %b last %b exponent %h group %0d data %h, was %h",
                       north_valid, north_last, north_exponent, north_group, north_data, north_previous));
      end
      if (core_rst_int && !core_reset_applied && north_valid === 1'b1 && north_beat == 0 && !present_open &&
          !$isunknown(north_group)) begin
        log_presented();
      end
      if (core_rst_int && !core_reset_applied && north_valid === 1'b1 && ready) begin
        take_north_beat();
      end
    end
    north_held = north_valid === 1'b1 && !ready && core_rst_int && !core_reset_applied;
    north_previous = {north_valid, north_last, north_exponent, north_group, north_data};
    core_rst_previous = core_rst_int;
  end

  // AXI MASTER
  // Inputs change at the core falling edge after an AXI rising edge (the drive
  // point) and are judged at the next core falling edge (the sample point).
  int response_delay_max = 2;
  int read_handshake = 0;         // core edge of the last read handshake
  bit axi_busy = 1'b0;

  // The test and the count reader share the master. Whoever drives the AXI
  // pins directly, or resets the AXI domain, holds it as well.
  task automatic take_axi();
    while (axi_busy) begin
      @(negedge core_clk);
    end
    axi_busy = 1'b1;
  endtask

  function automatic void give_axi();
    axi_busy = 1'b0;
  endfunction

  task automatic to_drive_point();
    @(posedge axi_clk);
    @(negedge core_clk);
  endtask

  task automatic to_sample_point();
    @(negedge core_clk);
  endtask

  // From a drive point with the request valid, to the drive point after its
  // handshake, with the request withdrawn.
  task automatic wait_write_handshake();
    bit done;
    done = 1'b0;
    while (!done) begin
      to_sample_point();
      done = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      to_drive_point();
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
  endtask

  task automatic wait_read_handshake();
    bit done;
    done = 1'b0;
    while (!done) begin
      to_sample_point();
      done = s_axi_arready === 1'b1;
      to_drive_point();
    end
    s_axi_arvalid <= 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit done;
    int delay;

    take_axi();
    to_drive_point();
    s_axi_awaddr <= address;
    s_axi_awprot <= 3'(random32(STREAM_AXI));
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_wvalid <= 1'b1;
    done = 1'b0;
    while (!done) begin
      to_sample_point();
      done = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      to_drive_point();
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_awaddr <= 12'(random32(STREAM_AXI));
    s_axi_wdata <= random32(STREAM_AXI);

    delay = random_below(STREAM_AXI, response_delay_max + 1);
    repeat (delay) begin
      to_drive_point();
    end
    s_axi_bready <= 1'b1;
    done = 1'b0;
    while (!done) begin
      to_sample_point();
      done = s_axi_bvalid === 1'b1;
      response = s_axi_bresp;
      to_drive_point();
    end
    s_axi_bready <= 1'b0;
    give_axi();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit done;
    int delay;

    take_axi();
    to_drive_point();
    s_axi_araddr <= address;
    s_axi_arprot <= 3'(random32(STREAM_AXI));
    s_axi_arvalid <= 1'b1;
    done = 1'b0;
    while (!done) begin
      to_sample_point();
      done = s_axi_arready === 1'b1;
      read_handshake = core_edges + 1;
      to_drive_point();
    end
    s_axi_arvalid <= 1'b0;
    s_axi_araddr <= 12'(random32(STREAM_AXI));

    delay = random_below(STREAM_AXI, response_delay_max + 1);
    repeat (delay) begin
      to_drive_point();
    end
    s_axi_rready <= 1'b1;
    done = 1'b0;
    while (!done) begin
      to_sample_point();
      done = s_axi_rvalid === 1'b1;
      data = s_axi_rdata;
      response = s_axi_rresp;
      to_drive_point();
    end
    s_axi_rready <= 1'b0;
    give_axi();
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== OKAY) begin
      fail($sformatf("write of %h to %h: bresp %b, expected OKAY", data, address, response));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of %h: rresp %b, expected OKAY", address, response));
    end
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (register %h) reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic configure(logic [1:0] carrier, logic [31:0] noise_var, bit enable);
    write_register(REG_CARRIER, {30'd0, carrier});
    write_register(REG_NOISE_VAR, noise_var);
    write_register(REG_CONTROL, {31'd0, enable});
  endtask

  task automatic check_configuration(logic [1:0] carrier, logic [31:0] noise_var, bit enable, string when);
    check_register(REG_CONTROL, {31'd0, enable}, {"CONTROL ", when});
    check_register(REG_CARRIER, {30'd0, carrier}, {"CARRIER ", when});
    check_register(REG_NOISE_VAR, noise_var, {"NOISE_VAR ", when});
  endtask

  // Negative expectations are not checked.
  task automatic check_counters(int started, int sent, int no_bank, int aborted, int late, int ignored, string when);
    logic [11:0] address [6];
    int expected [6];
    string names [6];
    logic [31:0] data;
    address = '{REG_GROUPS_STARTED, REG_GROUPS_SENT, REG_DROP_NO_BANK, REG_DROP_ABORTED, REG_DROP_LATE,
                REG_BEATS_IGNORED};
    expected = '{started, sent, no_bank, aborted, late, ignored};
    names = '{"GROUPS_STARTED", "GROUPS_SENT", "DROP_NO_BANK", "DROP_ABORTED", "DROP_LATE", "BEATS_IGNORED"};
    for (int i = 0; i < 6; i++) begin
      read_register(address[i], data);
      if (expected[i] >= 0 && data !== 32'(expected[i])) begin
        fail($sformatf("%s reads %0d %s, expected %0d", names[i], data, when, expected[i]));
      end
    end

    // with no group in flight every delivered group has been counted
    read_register(REG_GROUPS_CLAMPED, data);
    if (outstanding(KIND_MUST) + outstanding(KIND_MAY) == 0 && data !== 32'(clamped_count)) begin
      fail($sformatf("GROUPS_CLAMPED reads %0d %s, expected %0d", data, when, clamped_count));
    end
  endtask

  task automatic read_counter(input logic [11:0] address, output int value);
    logic [31:0] data;
    read_register(address, data);
    value = int'(data);
  endtask

  // CLOCK AND RESET TASKS
  int lanes = 0;
  int G = 1152;

  task automatic wait_until(int cycle);
    while (core_edges < cycle) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_core_released();
    while (!(core_rst_int === 1'b1 && core_reset_applied === 1'b0)) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_axi_released();
    while (!(axi_rst_int === 1'b1 && axi_reset_applied === 1'b0)) begin
      @(negedge core_clk);
    end
  endtask

  // The pin falls at this core falling edge and rises after the given number
  // of cycles of its own clock.
  task automatic pulse_core_reset(int cycles);
    core_rst_n <= 1'b0;
    wait_cycles(cycles);
    core_rst_n <= 1'b1;
  endtask

  task automatic pulse_axi_reset(int cycles);
    take_axi();
    to_drive_point();
    pulse_axi_reset_here(cycles);
    give_axi();
  endtask

  task automatic pulse_axi_reset_here(int cycles);
    axi_rst_n <= 1'b0;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
    wait_cycles(2 * cycles);
    axi_rst_n <= 1'b1;
  endtask

  // The first core edge at which the logic leaves reset after the pin rose
  // at this core falling edge: the internal reset releases at the fourth edge.
  function automatic int core_release_edge();
    return core_edges + 4;
  endfunction

  // COUNT READER
  // Reads GROUPS_CLAMPED once for every group delivered, and judges the value
  // by the groups presented north around the read.
  task automatic judge_clamped_read(logic [31:0] data, logic [1:0] response, int handshake, int epoch);
    int low;
    int last;
    int next;
    int free_edge;
    bit either;

    low = 0;
    last = -1;
    foreach (present_edge[i]) begin
      if (present_edge[i] <= handshake) begin
        low = counted(low, present_flag[i]);
        last = i;
      end
    end

    // the next group can be presented only once the last one has left
    free_edge = handshake;
    if (last >= 0) begin
      while (epoch == reset_epoch && present_done[last] < 0) begin
        @(negedge core_clk);
      end
      if (epoch == reset_epoch && present_done[last] > free_edge) begin
        free_edge = present_done[last];
      end
    end
    wait_until(free_edge + PRESENT_MARGIN);
    if (epoch != reset_epoch) begin
      count_skipped++;
      return;
    end

    next = last + 1;
    either = next < present_edge.size() && present_edge[next] <= free_edge + PRESENT_MARGIN && present_flag[next];
    count_either += int'(either);
    count_reads++;
    if (response !== OKAY) begin
      fail($sformatf("read of GROUPS_CLAMPED at edge %0d: rresp %b", handshake, response));
    end else if (data !== 32'(low) && !(either && data === 32'(counted(low, 1'b1)))) begin
      fail($sformatf("GROUPS_CLAMPED reads %0d at edge %0d, expected %0d%s", data, handshake, low,
                     either ? $sformatf(" or %0d", counted(low, 1'b1)) : ""));
    end
  endtask

  initial begin : count_reader
    logic [31:0] data;
    logic [1:0] response;
    int epoch;
    forever begin
      while (count_reads + count_skipped >= count_triggers) begin
        @(negedge core_clk);
      end
      epoch = reset_epoch;
      axi_read(REG_GROUPS_CLAMPED, data, response);
      if (epoch != reset_epoch) begin
        count_skipped++;
      end else begin
        judge_clamped_read(data, response, read_handshake, epoch);
      end
    end
  end

  task automatic wait_count_reads();
    int limit;
    limit = core_edges + 4 * G;
    while (count_reads + count_skipped < count_triggers && core_edges < limit) begin
      @(negedge core_clk);
    end
    if (count_reads + count_skipped != count_triggers) begin
      fail($sformatf("GROUPS_CLAMPED was read after %0d of %0d groups", count_reads + count_skipped, count_triggers));
    end
    if (count_triggers > 0) begin
      note($sformatf("GROUPS_CLAMPED read after %0d groups, %0d of them counting, %0d reads lost to a core reset, %0d %s",
                     count_reads + count_skipped, count_flagged, count_skipped, count_either,
                     "allowing the next group either way"));
    end
  endtask

  // STATUS
  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
    if (status[1:0] !== 2'(lanes) || status[3:2] !== 2'd0 || status[7:5] !== 3'd0 || status[23:20] !== 4'd0 ||
        status[31:26] !== 6'd0) begin
      fail($sformatf("STATUS %h: LANES changed or an unused bit is set", status));
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (status[8 + 3 * bank +: 3] > 3'd5) begin
        fail($sformatf("STATUS %h: bank %0d in state %0d", status, bank, status[8 + 3 * bank +: 3]));
      end
    end
  endtask

  task automatic check_status(logic [11:0] banks, logic [1:0] weight_full, bit core_in_reset, string when);
    logic [31:0] status;
    read_status(status);
    if (status[19:8] !== banks || status[25:24] !== weight_full || status[4] !== core_in_reset) begin
      fail($sformatf("STATUS %h %s: banks %h, weight banks full %b, core in reset %b; expected %h, %b, %b",
                     status, when, status[19:8], status[25:24], status[4], banks, weight_full, core_in_reset));
    end
  endtask

  // DRAINING
  // Waits for every expected group, then for the engine to go idle, and
  // counts the groups that were allowed to drop and did not arrive.
  int dropped_at_settle = 0;

  task automatic wait_groups(int timeout);
    int limit;
    limit = core_edges + timeout;
    while (outstanding(KIND_MUST) > 0 && core_edges < limit) begin
      @(negedge core_clk);
    end
    for (int s = 0; s < 128; s++) begin
      if (seq_kind[s] == KIND_MUST) begin
        fail($sformatf("group %0d (case %0d) did not arrive within %0d cycles", s, seq_case[s], timeout));
        seq_kind[s] = KIND_NONE;
      end
    end
  endtask

  function automatic bit engine_idle(logic [31:0] status);
    for (int bank = 0; bank < 4; bank++) begin
      if (status[8 + 3 * bank +: 3] > 3'(BANK_FILLING)) begin
        return 1'b0;
      end
    end
    return status[25:24] == 2'b00;
  endfunction

  task automatic settle(int timeout);
    logic [31:0] status;
    int limit;
    int quiet_polls;
    limit = core_edges + timeout;
    quiet_polls = 0;
    while (quiet_polls < 2 && core_edges < limit) begin
      wait_cycles(200);
      read_status(status);
      if (engine_idle(status) && north_valid !== 1'b1 && north_beat == 0) begin
        quiet_polls++;
      end else begin
        quiet_polls = 0;
      end
    end
    if (quiet_polls < 2) begin
      fail($sformatf("the engine did not go idle within %0d cycles", timeout));
    end
    dropped_at_settle = 0;
    for (int s = 0; s < 128; s++) begin
      if (seq_kind[s] == KIND_MAY) begin
        dropped_at_settle++;
      end
      if (seq_kind[s] == KIND_MAY || seq_kind[s] == KIND_NEVER) begin
        seq_kind[s] = KIND_NONE;
      end
    end
  endtask

  // IDLE LATENCY
  // Core edges from the capture of a group's beat 127 at west to the edge that
  // takes its first weight beat, with the engine idle and north_ready high.
  function automatic int idle_latency();
    case (lanes)
      1: return 3848;
      2: return 2825;
      default: return 2569;
    endcase
  endfunction

  task automatic check_idle_latency(int seq, int last_beat_edge);
    int measured;
    if (seq_first[seq] < 0) begin
      fail($sformatf("bench: group %0d has no first weight beat to time", seq));
    end else begin
      measured = seq_first[seq] - last_beat_edge;
      note($sformatf("group %0d: first weight beat %0d cycles after beat 127", seq, measured));
      if (measured != idle_latency()) begin
        fail($sformatf("group %0d: first weight beat %0d cycles after beat 127 through the idle engine, expected %0d",
                       seq, measured, idle_latency()));
      end
    end
  endtask

  // WORKLOAD
  // 69 groups of this carrier start exactly G apart among the groups of the
  // other three. Most spread their beats over the whole interval, every third
  // sends beat 127 in the last cycle the arrival rule allows, and a few come
  // as one burst.
  task automatic test_workload();
    int first;
    int figure;
    int first_seq;
    int first_last_beat;
    logic [31:0] status;

    set_other_carriers(2'd0, 2'd1, 2'd3, 3, 3 * 128 * 1024 / (G - 128));
    idle_random = 1'b0;
    configure(2'd2, NV_WORK, 1'b1);

    first = core_edges + 64;
    for (int group = 0; group < 69; group++) begin
      if (group % 8 == 5) begin
        compact_offsets();
      end else begin
        spread_offsets(G, group % 3 == 2);
      end
      plan_group(first + group * G, 2'd2, group % WORKLOAD_CASES);
      if (group == 0) begin
        first_seq = expect_group(group % WORKLOAD_CASES, KIND_MUST);
        first_last_beat = first + offsets[127];
      end else begin
        void'(expect_group(group % WORKLOAD_CASES, KIND_MUST));
      end
    end
    watchdog_cycles = first + 80 * G;

    while (outstanding(KIND_MUST) > 0 && core_edges < first + 76 * G) begin
      wait_cycles(8 * G);
      read_status(status);
      if (status[4] !== 1'b0) begin
        fail($sformatf("STATUS %h shows the core in reset", status));
      end
    end
    wait_groups(G);
    check_idle_latency(first_seq, first_last_beat);
    if (seq_done[68] > 0) begin
      figure = seq_done[68] - first + 1;
      $display("FIGURE carrier_cycles %0d", figure);
      if (figure > THROUGHPUT_BUDGET) begin
        fail($sformatf("69 groups took %0d core cycles, over the specification's %0d", figure, THROUGHPUT_BUDGET));
      end
    end
    settle(2 * G);
    check_counters(69, 69, 0, 0, 0, 0, "after the workload");
  endtask

  // FRAMING
  task automatic test_framing();
    int start;
    int late_edge;
    int value;
    int seq;

    set_other_carriers(2'd0, 2'd2, 2'd3, 3, 300);
    idle_random = 1'b1;
    configure(2'd1, NV_WORK, 1'b1);
    watchdog_cycles = core_edges + 16 * G;

    // complete, beat 127 in the last allowed cycle
    start = core_edges + 64;
    spread_offsets(G, 1'b1);
    plan_group(start, 2'd1, 0);
    void'(expect_group(0, KIND_MUST));

    // 127 beats; the dropped groups would count in GROUPS_CLAMPED
    start = start + G + 100;
    spread_offsets(G, 1'b0);
    plan_beats(start, 2'd1, case_estimate(CASE_ALL_MAX), 0, 126, 1'b1);
    void'(expect_group(CASE_ALL_MAX, KIND_NEVER));
    late_edge = start + G;
    plan_stray(late_edge + 20, 2'd1, 3);

    // beat 127 one cycle after the last allowed one
    start = start + G + 100;
    spread_offsets(G + 1, 1'b1);
    plan_group(start, 2'd1, CASE_ALL_MAX);
    void'(expect_group(CASE_ALL_MAX, KIND_NEVER));

    // beat 127 in the last allowed cycle
    start = start + G + 100;
    spread_offsets(G, 1'b1);
    plan_group(start, 2'd1, 3);
    void'(expect_group(3, KIND_MUST));

    // the short group is dropped G cycles after its start
    wait_until(late_edge - 7);
    read_counter(REG_DROP_LATE, value);
    if (value != 0) begin
      fail($sformatf("DROP_LATE is %0d a few cycles before the short group's deadline", value));
    end
    wait_until(late_edge + 4);
    read_counter(REG_DROP_LATE, value);
    if (value != 1) begin
      fail($sformatf("DROP_LATE is %0d a few cycles after the short group's deadline, expected 1", value));
    end
    check_counters(-1, -1, 0, 0, 1, 0, "after the short group");

    // beats without a start, disabled and enabled; a start while disabled
    wait_until(start + G + 10);
    write_register(REG_CONTROL, 32'd0);
    start = core_edges + 8;
    plan_stray(start, 2'd1, 3);
    compact_offsets();
    plan_group(start + 10, 2'd1, 4);
    wait_until(start + 150);
    write_register(REG_CONTROL, 32'd1);
    plan_stray(core_edges + 8, 2'd1, 5);
    wait_cycles(20);
    check_counters(4, -1, 0, 0, 2, 5, "after the stray beats");

    // a start inside a group; the aborted and the kept group both count, and
    // GROUPS_CLAMPED must take the kept one alone
    start = core_edges + 16;
    compact_offsets();
    plan_beats(start, 2'd1, case_estimate(CASE_ALL_MAX), 0, 59, 1'b1);
    void'(expect_group(CASE_ALL_MAX, KIND_NEVER));
    plan_group(start + 60, 2'd1, CASE_ALL_MAX);
    void'(expect_group(CASE_ALL_MAX, KIND_MUST));

    wait_groups(8 * G);
    settle(4 * G);
    check_counters(6, 3, 0, 1, 2, 5, "after the framing faults");
    if (clamped_count != 1) begin
      fail($sformatf("bench: %0d counting groups delivered in the framing run, expected 1", clamped_count));
    end
    if (skipped_never != 3) begin
      fail($sformatf("north_group skipped %0d dropped groups, expected 3", skipped_never));
    end

    // a start in every cycle: each aborts the one before, until the counters stop
    watchdog_cycles = core_edges + 65540 + 12 * G;
    start = plan_starts(core_edges + 16, 2'd1, 65540);
    skip_sequence(65540);
    wait_until(start + G + 100);
    check_counters(65535, 3, 0, 65535, 3, 5, "after 65540 starts in a row");
    compact_offsets();
    start = core_edges + 16;
    plan_group(start, 2'd1, 4);
    seq = expect_group(4, KIND_MUST);
    wait_groups(8 * G);
    check_idle_latency(seq, start + 127);
    settle(4 * G);
    check_counters(65535, 4, 0, 65535, 3, 5, "at the end");
  endtask

  // CONFIGURATION WRITES IN MID-GROUP
  task automatic test_config();
    int first;
    int start;
    int gram_end;

    set_other_carriers(2'd1, 2'd2, 2'd0, 2, 300);
    idle_random = 1'b1;
    configure(2'd0, NV_WORK, 1'b1);
    watchdog_cycles = core_edges + 20 * G;

    // CARRIER goes from 0 to 3 while a group of carrier 0 fills
    first = core_edges + 64;
    spread_offsets(G, 1'b1);
    plan_group(first, 2'd0, 7);
    void'(expect_group(7, KIND_MUST));
    compact_offsets();
    plan_group(first + G + 40, 2'd0, 8);
    plan_group(first + 2 * G + 40, 2'd3, 9);
    void'(expect_group(9, KIND_MUST));
    wait_until(first + G / 2);
    write_register(REG_CARRIER, 32'd3);
    plan_stray(core_edges + 8, 2'd3, 4);
    plan_stray(first + G + 20, 2'd3, 2);

    // NOISE_VAR changes many times while a group fills and runs its Gram
    wait_until(first + 2 * G + 50);
    write_register(REG_NOISE_VAR, case_nv(CASE_NV_FIRST));
    start = first + 4 * G;
    compact_offsets();
    plan_group(start, 2'd3, CASE_NV_FIRST);
    void'(expect_group(CASE_NV_FIRST, KIND_MUST));
    wait_until(start + 60);
    write_register(REG_NOISE_VAR, 32'h0BAD_0001);
    gram_end = start + 128 + 1152;
    wait_until(gram_end - 150);
    while (core_edges < gram_end + 150) begin
      write_register(REG_NOISE_VAR, random32(STREAM_TEST));
    end
    write_register(REG_NOISE_VAR, case_nv(CASE_NV_LAST));
    plan_group(start + 2 * G, 2'd3, CASE_NV_LAST);
    void'(expect_group(CASE_NV_LAST, KIND_MUST));

    // ENABLE falls while a group fills
    wait_until(start + 2 * G + 20);
    write_register(REG_NOISE_VAR, NV_WORK);
    start = start + 3 * G;
    spread_offsets(G, 1'b0);
    plan_group(start, 2'd3, 10);
    void'(expect_group(10, KIND_MUST));
    wait_until(start + 200);
    write_register(REG_CONTROL, 32'd0);
    wait_until(start + G + 10);
    compact_offsets();
    plan_group(core_edges + 8, 2'd3, 11);
    wait_cycles(200);
    plan_stray(core_edges + 8, 2'd3, 4);
    wait_cycles(20);
    write_register(REG_CONTROL, 32'd1);
    plan_stray(core_edges + 8, 2'd3, 2);

    wait_groups(8 * G);
    settle(4 * G);
    check_counters(5, 5, 0, 0, 0, 4, "at the end");
    check_configuration(2'd3, NV_WORK, 1'b1, "at the end");
  endtask

  // LONG NORTH STALL
  // Every other group counts in GROUPS_CLAMPED, so that the groups that the
  // expansion runs back to back after the stall alternate.
  function automatic int stall_case(int group);
    case (group % 6)
      1: return CASE_ALL_MAX;
      3: return CASE_EQUAL_LAYERS;
      5: return CASE_CORRELATED_WORK;
      default: return (group + 11) % WORKLOAD_CASES;
    endcase
  endfunction

  task automatic test_stall();
    int first;
    int start;
    int stall_start;
    int stall_end;
    int value;
    int no_bank;
    logic [31:0] status;
    bit banks_busy;

    set_other_carriers(2'd0, 2'd1, 2'd2, 3, 350);
    idle_random = 1'b1;
    configure(2'd3, NV_WORK, 1'b1);

    first = core_edges + 64;
    stall_start = first + 5 * G;
    stall_end = stall_start + 5 * G;
    for (int group = 0; group < 14; group++) begin
      start = group < 12 ? first + group * G : stall_end + (group - 9) * G;
      spread_offsets(G, group % 2 == 1);
      plan_group(start, 2'd3, stall_case(group));
      void'(expect_group(stall_case(group), start >= stall_start && start <= stall_end + G ? KIND_MAY : KIND_MUST));
    end
    watchdog_cycles = stall_end + 14 * G;

    // ready falls in mid-group
    wait_until(stall_start - 200);
    while (north_beat != 64) begin
      @(negedge core_clk);
    end
    ready_mode = READY_LOW;
    wait_until(stall_end - G);
    read_status(status);
    banks_busy = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      if (status[8 + 3 * bank +: 3] == 3'(BANK_FREE)) begin
        banks_busy = 1'b0;
      end
    end
    if (status[25:24] !== 2'b11 || !banks_busy) begin
      fail($sformatf("STATUS %h late in the stall: expected both weight banks full and no free estimate bank",
                     status));
    end
    read_counter(REG_DROP_NO_BANK, value);
    if (value == 0) begin
      fail("no group was dropped during the stall");
    end
    wait_until(stall_end);
    ready_mode = READY_HIGH;

    wait_groups(8 * G);
    settle(4 * G);
    no_bank = skipped_may + dropped_at_settle;
    note($sformatf("%0d groups dropped for want of a bank, %0d delivered", no_bank, delivered));
    if (skipped_may == 0) begin
      fail("north_group shows no gap after the stall");
    end
    check_counters(14, 14 - no_bank, no_bank, 0, 0, 0, "after the stall");

    // with every bank held, a start in every cycle finds none
    ready_mode = READY_LOW;
    first = core_edges + 32;
    for (int group = 0; group < 8; group++) begin
      compact_offsets();
      plan_group(first + group * G, 2'd3, stall_case(group + 19));
      void'(expect_group(stall_case(group + 19), KIND_MAY));
    end
    watchdog_cycles = first + 8 * G + 65540 + 16 * G;
    wait_until(first + 8 * G);
    read_counter(REG_DROP_NO_BANK, value);
    if (value <= no_bank) begin
      fail("no bank was full after eight groups against a stalled north port");
    end
    start = plan_starts(core_edges + 16, 2'd3, 65540);
    wait_until(start + 100);
    check_counters(65535, -1, 65535, 0, 0, 0, "after 65540 starts with no free bank");
    ready_mode = READY_HIGH;
    wait_groups(8 * G);
    settle(8 * G);
    skip_sequence(65540);
    compact_offsets();
    plan_group(core_edges + 16, 2'd3, 28);
    void'(expect_group(28, KIND_MUST));
    wait_groups(8 * G);
    settle(4 * G);
    check_counters(65535, delivered, 65535, 0, 0, 0, "at the end");
  endtask

  // SPECIAL VALUES
  // Random backpressure throughout, and NOISE_VAR changes before every start.
  typedef int case_list_t [$];

  task automatic send_cases(case_list_t list, int percent);
    int start;

    set_other_carriers(2'd1, 2'd2, 2'd3, 3, 300);
    idle_random = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = percent;
    configure(2'd0, NV_WORK, 1'b1);
    watchdog_cycles = core_edges + (list.size() + 12) * G;

    start = core_edges + 64;
    foreach (list[i]) begin
      wait_until(start - 40);
      write_register(REG_NOISE_VAR, case_nv(list[i]));
      if (i % 2 == 0) begin
        compact_offsets();
      end else begin
        spread_offsets(G, 1'b1);
      end
      plan_group(start, 2'd0, list[i]);
      void'(expect_group(list[i], KIND_MUST));
      start = start + G;
    end

    wait_groups(8 * G);
    settle(4 * G);
    check_counters(list.size(), list.size(), 0, 0, 0, 0, "at the end");
  endtask

  // The directed cases of the per-layer scale, by run. Each run takes its own
  // cases, layer_scale takes them all, and corner sends the new ones after
  // the special values of release 1.1, because the sign-off takes no more
  // than twelve runs.
  function automatic case_list_t scale_cases(string name);
    case_list_t list;
    case (name)
      "weak_layer": list = '{CASE_WEAK_LAYER};
      "spread": list = '{CASE_SPREAD};
      "empty_layer": list = '{CASE_EMPTY_LAYER, CASE_EMPTY_LAYER_NV0};
      "small_rms": list = '{CASE_SMALL_RMS};
      "maximum": list = '{CASE_ALL_MAX, CASE_ALL_MAX_NV0, CASE_MINUS_ONE_NV0};
      "range_ends": list = '{CASE_ONE_LSB, CASE_LARGEST_Q, CASE_ZERO_NV0, CASE_ZERO_NV1};
      "corner": list = '{CASE_WEAK_LAYER, CASE_SPREAD, CASE_EMPTY_LAYER, CASE_EMPTY_LAYER_NV0, CASE_SMALL_RMS,
                         CASE_ONE_LSB, CASE_LARGEST_Q, CASE_ZERO_NV1};
      default: list = '{CASE_WEAK_LAYER, CASE_SPREAD, CASE_EMPTY_LAYER, CASE_EMPTY_LAYER_NV0, CASE_SMALL_RMS,
                        CASE_ONE_LSB, CASE_LARGEST_Q, CASE_ZERO_NV1, CASE_ALL_MAX, CASE_ZERO_NV0};
    endcase
    return list;
  endfunction

  // Cases of GROUPS_CLAMPED: single weights that saturate first, in the
  // middle and last in their groups, P' saturated alone and a clamped pivot.
  // The Walsh group is clean, and its pivot ops saturate in the results that
  // the factor cell drops, after a clean group and after a counting one.
  function automatic case_list_t clamp_cases();
    return '{CASE_FIRST_WEIGHT, CASE_WALSH, CASE_MIDDLE_WEIGHT, CASE_LAST_WEIGHT, CASE_WALSH, CASE_CORRELATED,
             CASE_EMPTY_LAYER_NV0, CASE_WALSH};
  endfunction

  task automatic test_corner();
    case_list_t list;
    case_list_t scale;

    list = '{CASE_ALL_MAX, CASE_ALL_MAX_NV0, CASE_MINUS_ONE_NV0, CASE_ZERO_NV0, CASE_ZERO_NVMAX, CASE_ZERO_LAYER,
             CASE_ZERO_LAYER_NV0, CASE_CLIPPED, CASE_EQUAL_LAYERS_NV0, CASE_TINY_NV0, CASE_ILL, CASE_NVMAX,
             CASE_NV0, CASE_NV_RANDOM, CASE_NV_RANDOM + 1, CASE_NV_RANDOM + 2};
    scale = scale_cases("corner");
    foreach (scale[i]) begin
      list.push_back(scale[i]);
    end
    scale = clamp_cases();
    foreach (scale[i]) begin
      list.push_back(scale[i]);
    end
    send_cases(list, 70);
  endtask

  task automatic test_layer_scale(string name);
    send_cases(scale_cases(name), 80);
  endtask

  // CORE RESET IN MID-TRAFFIC
  task automatic test_core_reset();
    int first;
    int start;
    int seq;
    int release_edge;
    int removed;
    int value;
    logic [31:0] noise_var;

    set_other_carriers(2'd0, 2'd2, 2'd3, 3, 350);
    idle_random = 1'b1;
    noise_var = case_nv(CASE_NV_RANDOM + 3);
    configure(2'd1, noise_var, 1'b1);
    watchdog_cycles = core_edges + 24 * G;

    // the second group counts in GROUPS_CLAMPED, which the reset clears
    first = core_edges + 64;
    for (int group = 0; group < 8; group++) begin
      spread_offsets(G, 1'b0);
      plan_group(first + group * G, 2'd1, group == 1 ? CASE_ALL_MAX_NV50 : CASE_NV_RANDOM + 3);
      void'(expect_group(group == 1 ? CASE_ALL_MAX_NV50 : CASE_NV_RANDOM + 3, group < 2 ? KIND_MUST : KIND_MAY));
    end

    // reset in mid-fill once two groups have arrived; groups in flight are lost
    while (delivered < 2) begin
      @(negedge core_clk);
    end
    start = first + ((core_edges - first) / G + 1) * G;
    wait_until(start + 300);
    removed = cancel_beats(2'd1, core_edges + 2, first + 8 * G);
    note($sformatf("core reset in mid-fill, %0d planned beats of this carrier removed", removed));
    fork
      begin
        pulse_core_reset(48);

        // a start in the first cycle the ingress can take it
        release_edge = core_release_edge();
        compact_offsets();
        plan_group(release_edge, 2'd1, CASE_ALL_MAX_NV50);
      end
      begin
        wait_cycles(6);
        check_status(12'h000, 2'b00, 1'b1, "during the core reset");
        read_counter(REG_GROUPS_STARTED, value);
        if (value != 0) begin
          fail($sformatf("GROUPS_STARTED reads %0d during the core reset", value));
        end
        read_counter(REG_GROUPS_CLAMPED, value);
        if (value != 0) begin
          fail($sformatf("GROUPS_CLAMPED reads %0d during the core reset", value));
        end
      end
    join
    wait_core_released();
    void'(expect_group(CASE_ALL_MAX_NV50, KIND_MUST));
    wait_until(release_edge + 40);
    check_status(12'h001, 2'b00, 1'b0, "while the first group after the core reset fills");
    check_configuration(2'd1, noise_var, 1'b1, "after the core reset");
    wait_groups(8 * G);
    check_counters(1, 1, 0, 0, 0, 0, "after the first group that followed the core reset");

    // a start one cycle before the ingress can take it
    wait_cycles(100);
    pulse_core_reset(12);
    release_edge = core_release_edge();
    compact_offsets();
    plan_group(release_edge - 1, 2'd1, CASE_NV_RANDOM + 3);
    wait_core_released();
    wait_until(release_edge + 200);
    check_counters(0, 0, 0, 0, 0, 127, "after a start one cycle before the core reset ended");
    check_status(12'h000, 2'b00, 1'b0, "after a start one cycle before the core reset ended");

    start = core_edges + 64;
    spread_offsets(G, 1'b1);
    plan_group(start, 2'd1, CASE_NV_RANDOM + 3);
    seq = expect_group(CASE_NV_RANDOM + 3, KIND_MUST);
    if (seq != 0) begin
      fail($sformatf("bench: the first group after the core reset has sequence number %0d", seq));
    end
    wait_groups(8 * G);
    settle(4 * G);
    check_counters(1, 1, 0, 0, 0, 127, "at the end");
  endtask

  // AXI RESET IN MID-TRAFFIC
  task automatic count_edges_to_handshake(bit write, output int edge_count);
    bit done;
    edge_count = 0;
    done = 1'b0;
    while (!done && edge_count < 12) begin
      to_sample_point();
      done = write ? s_axi_awready === 1'b1 : s_axi_arready === 1'b1;
      to_drive_point();
      edge_count++;
    end
  endtask

  task automatic test_axi_reset();
    int first;
    int edge_count;

    set_other_carriers(2'd0, 2'd1, 2'd3, 3, 350);
    idle_random = 1'b1;
    configure(2'd2, NV_WORK, 1'b1);
    watchdog_cycles = core_edges + 20 * G;

    // group 2 counts in GROUPS_CLAMPED, which the AXI reset keeps
    first = core_edges + 64;
    for (int group = 0; group < 4; group++) begin
      spread_offsets(G, 1'b1);
      plan_group(first + group * G, 2'd2, group == 2 ? CASE_ALL_MAX : 12 + group);
      if (group < 3) begin
        void'(expect_group(group == 2 ? CASE_ALL_MAX : 12 + group, KIND_MUST));
      end
    end

    // reset while group 2 fills, with a read waiting through it
    wait_until(first + 2 * G + G / 3);
    take_axi();
    to_drive_point();
    axi_rst_n <= 1'b0;
    while (axi_rst_int !== 1'b0) begin
      to_drive_point();
    end
    s_axi_araddr <= REG_CONTROL;
    s_axi_arvalid <= 1'b1;
    wait_cycles(2 * 10);
    to_drive_point();
    axi_rst_n <= 1'b1;

    // taken at the fifth AXI edge after the pin rose
    count_edges_to_handshake(1'b0, edge_count);
    if (edge_count != 5) begin
      fail($sformatf("the read waiting through the AXI reset was taken at AXI edge %0d after the pin rose, expected 5",
                     edge_count));
    end
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b1;
    to_sample_point();
    if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== 32'd0 || s_axi_rresp !== OKAY) begin
      fail($sformatf("first read after the AXI reset: rvalid %b rdata %h rresp %b, expected CONTROL = 0 with OKAY",
                     s_axi_rvalid, s_axi_rdata, s_axi_rresp));
    end
    to_drive_point();
    s_axi_rready <= 1'b0;
    give_axi();
    check_configuration(2'd0, 32'd0, 1'b0, "after the AXI reset");

    // a write waits through a second reset
    wait_cycles(40);
    take_axi();
    to_drive_point();
    axi_rst_n <= 1'b0;
    while (axi_rst_int !== 1'b0) begin
      to_drive_point();
    end
    s_axi_awaddr <= REG_CARRIER;
    s_axi_wdata <= 32'd2;
    s_axi_wstrb <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    wait_cycles(2 * 8);
    to_drive_point();
    axi_rst_n <= 1'b1;
    // ready follows the valids by one cycle, so the sixth edge
    count_edges_to_handshake(1'b1, edge_count);
    if (edge_count != 6) begin
      fail($sformatf("the write waiting through the AXI reset was taken at AXI edge %0d after the pin rose, expected 6",
                     edge_count));
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b1;
    to_sample_point();
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY) begin
      fail($sformatf("first write after the AXI reset: bvalid %b bresp %b", s_axi_bvalid, s_axi_bresp));
    end
    to_drive_point();
    s_axi_bready <= 1'b0;
    give_axi();
    check_register(REG_CARRIER, 32'd2, "CARRIER written in the first cycle after the AXI reset");

    // groups 0 to 2 finish; group 3 started while disabled
    wait_groups(8 * G);
    check_counters(3, 3, 0, 0, 0, 0, "after the AXI reset");

    // the sequence goes on once enabled again
    write_register(REG_NOISE_VAR, NV_WORK);
    write_register(REG_CONTROL, 32'd1);
    compact_offsets();
    plan_group(core_edges + 16, 2'd2, 16);
    void'(expect_group(16, KIND_MUST));
    wait_groups(8 * G);
    settle(4 * G);
    check_counters(4, 4, 0, 0, 0, 0, "at the end");
  endtask

  // MINIMUM RESET LENGTHS
  // The first group takes first_case where one is given.
  task automatic fill_pipeline(logic [1:0] tag, int groups, int case_base, int kind, int first_case = -1);
    int start;
    int case_index;
    start = core_edges + 32;
    for (int group = 0; group < groups; group++) begin
      case_index = (group == 0 && first_case >= 0) ? first_case : case_base + group;
      spread_offsets(G, 1'b1);
      plan_group(start + group * G, tag, case_index);
      void'(expect_group(case_index, kind));
    end
  endtask

  task automatic test_reset_length();
    int removed;
    int value;
    logic [31:0] noise_var;

    set_other_carriers(2'd1, 2'd2, 2'd3, 3, 350);
    idle_random = 1'b1;
    noise_var = NV_WORK;
    configure(2'd0, noise_var, 1'b1);
    watchdog_cycles = core_edges + 40 * G;

    // core reset alone, eight core cycles, in the middle of a north group that
    // counts in GROUPS_CLAMPED
    fill_pipeline(2'd0, 4, 17, KIND_MAY, CASE_ALL_MAX);
    while (north_beat != 64) begin
      @(negedge core_clk);
    end
    removed = cancel_beats(2'd0, core_edges + 2, core_edges + 3 * G);
    note($sformatf("core reset at beat 64 of a north group, %0d planned beats of this carrier removed", removed));
    read_counter(REG_GROUPS_CLAMPED, value);
    if (value != 1) begin
      fail($sformatf("GROUPS_CLAMPED reads %0d while the group that counts leaves north, expected 1", value));
    end
    pulse_core_reset(8);
    wait_core_released();
    check_counters(0, 0, 0, 0, 0, 0, "after a core reset of eight cycles");
    check_status(12'h000, 2'b00, 1'b0, "after a core reset of eight cycles");
    check_configuration(2'd0, noise_var, 1'b1, "after a core reset of eight cycles");
    compact_offsets();
    plan_group(core_edges + 16, 2'd0, 28);
    void'(expect_group(28, KIND_MUST));
    wait_groups(8 * G);
    settle(4 * G);

    // AXI reset alone, eight AXI cycles; the groups inside finish
    fill_pipeline(2'd0, 3, 21, KIND_MUST, CASE_EQUAL_LAYERS);
    wait_cycles(2 * G + 400);
    pulse_axi_reset(8);
    wait_axi_released();
    check_configuration(2'd0, 32'd0, 1'b0, "after an AXI reset of eight cycles");
    wait_groups(8 * G);
    settle(4 * G);
    check_counters(4, 4, 0, 0, 0, 0, "after an AXI reset of eight cycles");

    // both together, each at its own minimum
    configure(2'd0, noise_var, 1'b1);
    fill_pipeline(2'd0, 4, 24, KIND_MAY, CASE_CORRELATED_WORK);
    wait_cycles(3 * G + 300);
    void'(cancel_beats(2'd0, core_edges + 2, core_edges + 2 * G));
    take_axi();
    to_drive_point();
    fork
      pulse_core_reset(8);
      pulse_axi_reset_here(8);
    join
    give_axi();
    wait_core_released();
    wait_axi_released();
    check_configuration(2'd0, 32'd0, 1'b0, "after both resets of minimum length");
    check_counters(0, 0, 0, 0, 0, 0, "after both resets of minimum length");
    check_status(12'h000, 2'b00, 1'b0, "after both resets of minimum length");
    configure(2'd0, noise_var, 1'b1);
    compact_offsets();
    plan_group(core_edges + 16, 2'd0, 28);
    void'(expect_group(28, KIND_MUST));
    wait_groups(8 * G);
    settle(4 * G);
    check_counters(1, 1, 0, 0, 0, 0, "at the end");
  endtask

  // RESETS FROM A RANDOM STATE
  // Random traffic with stalls and framing faults, then a reset of random
  // kind, length and phase. The engine must come out clean and take a group.
  task automatic random_phase_delay();
    int picoseconds;
    int half_ps;
    half_ps = int'(period_ns * 500.0);
    picoseconds = 3 + random_below(STREAM_TEST, 2 * half_ps - 6);
    if (picoseconds > half_ps - 4 && picoseconds < half_ps + 4) begin
      picoseconds = half_ps + 4;
    end
    #(real'(picoseconds) / 1000.0);
  endtask

  // A random workload case, or in one draw of four a case that counts in
  // GROUPS_CLAMPED at NV_WORK.
  function automatic int random_case();
    int index;
    index = random_below(STREAM_TEST, WORKLOAD_CASES);
    case (index % 12)
      3: return CASE_ALL_MAX;
      7: return CASE_EQUAL_LAYERS;
      11: return CASE_CORRELATED_WORK;
      default: return index;
    endcase
  endfunction

  task automatic test_reset_random();
    int start;
    int seq;
    int kind;
    int length;
    int started;
    int traffic_end;
    int last_beat;
    int cut;
    int case_index;
    int first_kind;
    int group_start [$];
    int group_seq [$];
    logic [31:0] noise_var;
    logic [1:0] tag;

    tag = 2'(random32(STREAM_TEST));
    first_kind = random_below(STREAM_TEST, 3);
    set_other_carriers(tag + 2'd1, tag + 2'd2, tag + 2'd3, 3, 100 + random_below(STREAM_TEST, 400));
    idle_random = 1'b1;
    noise_var = NV_WORK;
    configure(tag, noise_var, 1'b1);
    watchdog_cycles = core_edges + 70 * G;

    for (int iteration = 0; iteration < 6; iteration++) begin
      ready_mode = READY_RANDOM;
      ready_percent = 10 + random_below(STREAM_TEST, 91);
      traffic_end = core_edges + G + random_below(STREAM_TEST, 3 * G / 2);
      start = core_edges + 16;
      last_beat = start;
      group_start.delete();
      group_seq.delete();
      while (start < traffic_end) begin
        int choice;
        choice = random_below(STREAM_TEST, 10);
        case_index = random_case();
        group_start.push_back(start);
        if (choice < 6) begin
          spread_offsets(G - random_below(STREAM_TEST, G / 2), 1'b1);
          plan_group(start, tag, case_index);
          group_seq.push_back(expect_group(case_index, KIND_MAY));
          last_beat = start + offsets[127];
          start = last_beat + 1 + random_below(STREAM_TEST, G);
        end else if (choice < 8) begin
          spread_offsets(G, 1'b0);
          plan_beats(start, tag, case_estimate(case_index), 0, 126, 1'b1);
          group_seq.push_back(expect_group(case_index, KIND_NEVER));
          last_beat = start + offsets[126];
          start = start + G + 8 + random_below(STREAM_TEST, G / 2);
        end else begin
          compact_offsets();
          length = 1 + random_below(STREAM_TEST, 127);
          plan_beats(start, tag, case_estimate(case_index), 0, length - 1, 1'b1);
          group_seq.push_back(expect_group(case_index, KIND_NEVER));
          last_beat = start + length - 1;
          start = start + length;
        end
      end

      wait_until(core_edges + G / 2 + random_below(STREAM_TEST, last_beat - core_edges));
      kind = (first_kind + iteration) % 3;
      length = 8 + random_below(STREAM_TEST, 33);
      cut = core_edges + 2;
      if (kind == 1) begin
        // after an AXI reset alone, later starts are not accepted
        while (group_start.size() > 0 && group_start[group_start.size() - 1] >= cut) begin
          seq = group_seq.pop_back();
          void'(cancel_beats(tag, group_start.pop_back(), last_beat));
          seq_kind[seq] = KIND_NONE;
          next_seq = seq;
        end
      end else begin
        void'(cancel_beats(tag, cut, last_beat));
      end
      note($sformatf("%s reset of %0d cycles in random traffic",
                     kind == 0 ? "core" : kind == 1 ? "AXI" : "core and AXI", length));
      take_axi();
      random_phase_delay();
      if (kind != 1) begin
        core_rst_n = 1'b0;
      end
      if (kind != 0) begin
        axi_rst_n = 1'b0;
      end
      wait_cycles(kind == 0 ? length : 2 * length);
      random_phase_delay();
      core_rst_n = 1'b1;
      axi_rst_n = 1'b1;
      wait_core_released();
      wait_axi_released();
      give_axi();
      ready_mode = READY_HIGH;

      if (kind != 1) begin
        check_counters(0, 0, 0, 0, 0, 0, "after the reset");
        check_status(12'h000, 2'b00, 1'b0, "after the reset");
      end
      if (kind == 0) begin
        check_configuration(tag, noise_var, 1'b1, "after a core reset");
      end else begin
        check_configuration(2'd0, 32'd0, 1'b0, "after an AXI reset");
        wait_until(last_beat + 16);
        configure(tag, noise_var, 1'b1);
      end

      // a clean group
      read_counter(REG_GROUPS_STARTED, started);
      if (started % 128 != next_seq) begin
        fail($sformatf("GROUPS_STARTED is %0d, the bench counted %0d accepted starts", started, next_seq));
        next_seq = started % 128;
      end
      compact_offsets();
      case_index = random_case();
      plan_group(core_edges + 16, tag, case_index);
      void'(expect_group(case_index, KIND_MUST));
      wait_groups(8 * G);
      settle(4 * G);
    end
  endtask

  // RESETS IN EACH CYCLE OF A TRANSFER
  // A write of CONTROL or a read of BEATS_IGNORED runs from valid to the
  // response handshake in three AXI cycles. A reset of minimum length falls in
  // each core cycle of it in turn, and in the two cycles after.
  task automatic transfer_with_reset(bit write, bit axi_domain, int offset, output bit completed,
                                     output logic [31:0] data);
    int length;
    bit address_done;
    bit abandoned;

    length = axi_domain ? 16 : 8;
    completed = 1'b0;
    abandoned = 1'b0;
    address_done = 1'b0;
    data = '0;
    to_drive_point();

    // one step a core cycle; even steps are drive points
    for (int step = 0; step <= offset + length || !(completed || abandoned); step++) begin
      if (step == offset) begin
        if (axi_domain) begin
          axi_rst_n <= 1'b0;
        end else begin
          core_rst_n <= 1'b0;
        end
      end
      if (step == offset + length) begin
        axi_rst_n <= 1'b1;
        core_rst_n <= 1'b1;
      end
      if (step % 2 == 0) begin
        if (axi_domain && step >= offset) begin
          s_axi_awvalid <= 1'b0;
          s_axi_wvalid <= 1'b0;
          s_axi_arvalid <= 1'b0;
          s_axi_bready <= 1'b0;
          s_axi_rready <= 1'b0;
          abandoned = !completed;
        end else if (step == 0) begin
          if (write) begin
            s_axi_awaddr <= REG_CONTROL;
            s_axi_wdata <= 32'd1;
            s_axi_wstrb <= 4'hF;
            s_axi_awvalid <= 1'b1;
            s_axi_wvalid <= 1'b1;
          end else begin
            s_axi_araddr <= REG_BEATS_IGNORED;
            s_axi_arvalid <= 1'b1;
          end
        end else if (address_done) begin
          s_axi_awvalid <= 1'b0;
          s_axi_wvalid <= 1'b0;
          s_axi_arvalid <= 1'b0;
          s_axi_bready <= write && !completed && step >= 4;
          s_axi_rready <= !write && !completed && step >= 4;
        end
      end else if (!completed && !abandoned) begin
        if (!address_done) begin
          address_done = write ? s_axi_awready === 1'b1 : s_axi_arready === 1'b1;
        end else if (write && s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
          data = {30'd0, s_axi_bresp};
          completed = 1'b1;
        end else if (!write && s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
          data = s_axi_rdata;
          if (s_axi_rresp !== OKAY) begin
            fail($sformatf("read during a core reset: rresp %b", s_axi_rresp));
          end
          completed = 1'b1;
        end
      end
      @(negedge core_clk);
    end
    wait_core_released();
    wait_axi_released();
  endtask

  task automatic test_resets();
    bit completed;
    logic [31:0] data;
    int started;
    string what;

    set_other_carriers(2'd1, 2'd2, 2'd3, 3, 300);
    idle_random = 1'b1;
    response_delay_max = 0;
    watchdog_cycles = core_edges + 20 * G;

    for (int write = 0; write < 2; write++) begin
      for (int axi_domain = 0; axi_domain < 2; axi_domain++) begin
        for (int offset = 0; offset < 8; offset++) begin
          what = $sformatf("%s reset at step %0d of a %s", axi_domain == 1 ? "an AXI" : "a core", offset,
                           write == 1 ? "write of CONTROL" : "read of BEATS_IGNORED");
          configure(2'd0, NV_WORK, write == 0);
          plan_stray(core_edges + 8, 2'd0, 6);
          wait_cycles(24);
          check_counters(0, 0, 0, 0, 0, write == 1 ? 0 : 6, {"before ", what});
          transfer_with_reset(write == 1, axi_domain == 1, offset, completed, data);
          if (axi_domain == 1) begin
            check_configuration(2'd0, 32'd0, 1'b0, {"after ", what});
            check_counters(0, 0, 0, 0, 0, write == 1 ? 0 : 6, {"after ", what});
            configure(2'd0, NV_WORK, 1'b1);
          end else begin
            if (!completed) begin
              fail({"the transfer did not complete across ", what});
            end else if (write == 1 && data[1:0] !== OKAY) begin
              fail($sformatf("bresp %b across %s", data[1:0], what));
            end else if (write == 0 && data !== 32'd6 && data !== 32'd0) begin
              fail($sformatf("BEATS_IGNORED read %0d across %s, expected 6 or 0", data, what));
            end
            check_configuration(2'd0, NV_WORK, 1'b1, {"after ", what});
            check_counters(0, 0, 0, 0, 0, 0, {"after ", what});
          end

          // the enable that crossed to the core is the one in use
          compact_offsets();
          plan_beats(core_edges + 8, 2'd0, 0, 0, 3, 1'b1);
          wait_cycles(40);
          read_counter(REG_GROUPS_STARTED, started);
          if (started != 1) begin
            fail($sformatf("GROUPS_STARTED is %0d after a start that followed %s", started, what));
          end
          pulse_core_reset(8);
          wait_core_released();
        end
      end
    end
    check_counters(0, 0, 0, 0, 0, 0, "at the end");
  endtask

  // REGISTER MAP
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] noise_var;
    logic [31:0] value;
    logic [11:0] unmapped [10];
    logic [31:0] read_data [$];

    set_other_carriers(2'd0, 2'd0, 2'd0, 0, 0);
    idle_random = 1'b1;
    watchdog_cycles = core_edges + 80000;

    // reset values
    check_register(REG_ID, ID_VALUE, "ID");
    check_configuration(2'd0, 32'd0, 1'b0, "at reset");
    check_status(12'h000, 2'b00, 1'b0, "at reset");
    check_counters(0, 0, 0, 0, 0, 0, "at reset");
    check_register(REG_ERRORS, 32'd0, "ERRORS at reset");

    // read-write fields
    write_register(REG_CONTROL, 32'hFFFF_FFFF);
    write_register(REG_CARRIER, 32'hFFFF_FFFF);
    write_register(REG_NOISE_VAR, 32'hFFFF_FFFF);
    check_configuration(2'd3, 32'hFFFF_FFFF, 1'b1, "after writing all ones");
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      write_register(REG_NOISE_VAR, 32'd1 << bit_index);
      check_register(REG_NOISE_VAR, 32'd1 << bit_index, "NOISE_VAR after a walking one");
    end
    write_register(REG_CARRIER, 32'hFFFF_FFFE);
    write_register(REG_CONTROL, 32'hFFFF_FFFE);
    check_configuration(2'd2, 32'h8000_0000, 1'b0, "after writing all ones but bit 0");
    write_register(REG_ERRORS, 32'hFFFF_FFFF);
    check_register(REG_ERRORS, 32'd0, "ERRORS after writing all ones");

    // byte strobes
    noise_var = 32'h0000_0000;
    write_register(REG_NOISE_VAR, noise_var);
    for (int strobe = 0; strobe < 16; strobe++) begin
      value = random32(STREAM_TEST);
      axi_write(REG_NOISE_VAR, value, 4'(strobe), response);
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (strobe[byte_index]) begin
          noise_var[8 * byte_index +: 8] = value[8 * byte_index +: 8];
        end
      end
      if (response !== OKAY) begin
        fail($sformatf("write with wstrb %b: bresp %b", 4'(strobe), response));
      end
      check_register(REG_NOISE_VAR, noise_var, $sformatf("NOISE_VAR after a write with wstrb %b", 4'(strobe)));
    end
    axi_write(REG_CONTROL, 32'hFFFF_FFFF, 4'b1110, response);
    axi_write(REG_CARRIER, 32'hFFFF_FFFF, 4'b1110, response);
    check_configuration(2'd2, noise_var, 1'b0, "after writes with byte 0 masked");
    axi_write(REG_CONTROL, 32'h0000_0001, 4'b0001, response);
    axi_write(REG_CARRIER, 32'h0000_0001, 4'b0001, response);
    check_configuration(2'd1, noise_var, 1'b1, "after writes of byte 0 alone");

    // read-only registers ignore writes
    for (int address = 0; address <= int'(REG_GROUPS_CLAMPED); address += 4) begin
      if (address == int'(REG_CONTROL) || address == int'(REG_CARRIER) || address == int'(REG_NOISE_VAR)) begin
        continue;
      end
      axi_write(12'(address), 32'hFFFF_FFFF, 4'hF, response);
      if (response !== OKAY) begin
        fail($sformatf("write to the read-only register %h: bresp %b, expected OKAY", address, response));
      end
    end
    check_register(REG_ID, ID_VALUE, "ID after a write");
    check_status(12'h000, 2'b00, 1'b0, "after writes to read-only registers");
    check_counters(0, 0, 0, 0, 0, 0, "after writes to read-only registers");
    check_configuration(2'd1, noise_var, 1'b1, "after writes to read-only registers");

    // unmapped offsets
    unmapped = '{12'h034, 12'h038, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC,
                 12'(12'h034 + 4 * random_below(STREAM_TEST, 999))};
    for (int i = 0; i < 10; i++) begin
      axi_read(unmapped[i], data, response);
      if (response !== SLVERR || data !== 32'd0) begin
        fail($sformatf("read of the unmapped offset %h: rresp %b rdata %h, expected SLVERR and 0", unmapped[i],
                       response, data));
      end
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response);
      if (response !== SLVERR) begin
        fail($sformatf("write to the unmapped offset %h: bresp %b, expected SLVERR", unmapped[i], response));
      end
    end
    check_configuration(2'd1, noise_var, 1'b1, "after writes to unmapped offsets");

    // the low address bits are ignored
    axi_write(REG_CARRIER | 12'h003, 32'h0000_0002, 4'hF, response);
    if (response !== OKAY) begin
      fail($sformatf("write to offset %h: bresp %b", REG_CARRIER | 12'h003, response));
    end
    axi_read(REG_ID | 12'h002, data, response);
    if (response !== OKAY || data !== ID_VALUE) begin
      fail($sformatf("read of offset %h: rresp %b rdata %h", REG_ID | 12'h002, response, data));
    end
    check_register(REG_CARRIER | 12'h001, 32'd2, "CARRIER through an unaligned offset");

    // address ahead of data
    to_drive_point();
    s_axi_awaddr <= REG_NOISE_VAR;
    s_axi_awvalid <= 1'b1;
    repeat (3) to_drive_point();
    s_axi_wdata <= 32'h1234_5678;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    wait_write_handshake();

    // data ahead of address, while the first response waits for bready
    s_axi_wdata <= 32'h0000_0003;
    s_axi_wvalid <= 1'b1;
    repeat (3) to_drive_point();
    s_axi_awaddr <= REG_CARRIER;
    s_axi_awvalid <= 1'b1;
    repeat (4) to_drive_point();
    if (s_axi_bvalid !== 1'b1) begin
      fail("the first write response did not wait for bready");
    end
    s_axi_bready <= 1'b1;
    wait_write_handshake();
    while (s_axi_bvalid !== 1'b1) begin
      to_drive_point();
    end
    to_drive_point();
    s_axi_bready <= 1'b0;

    // a second read waits while the first response waits for rready
    s_axi_araddr <= REG_NOISE_VAR;
    s_axi_arvalid <= 1'b1;
    wait_read_handshake();
    s_axi_araddr <= REG_CARRIER;
    s_axi_arvalid <= 1'b1;
    repeat (3) to_drive_point();
    s_axi_rready <= 1'b1;
    for (int step = 0; step < 12 && read_data.size() < 2; step++) begin
      to_sample_point();
      if (s_axi_rvalid === 1'b1) begin
        read_data.push_back(s_axi_rdata);
      end
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
        to_drive_point();
        s_axi_arvalid <= 1'b0;
      end else begin
        to_drive_point();
      end
    end
    s_axi_rready <= 1'b0;
    if (read_data.size() != 2 || read_data[0] !== 32'h1234_5678 || read_data[1] !== 32'd3) begin
      fail($sformatf("reads held back by rready returned %p, expected NOISE_VAR 12345678 and CARRIER 3", read_data));
    end

    // a read and a write of one register in the same cycle
    for (int i = 0; i < 3; i++) begin
      logic [11:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] seen;
      bit write_taken;
      bit read_taken;
      address = i == 0 ? REG_CONTROL : i == 1 ? REG_CARRIER : REG_NOISE_VAR;
      read_register(address, old_value);
      new_value = i == 0 ? {31'd0, ~old_value[0]} : i == 1 ? {30'd0, old_value[1:0] + 2'd1} : ~old_value;
      to_drive_point();
      s_axi_awaddr <= address;
      s_axi_wdata <= new_value;
      s_axi_wstrb <= 4'hF;
      s_axi_awvalid <= 1'b1;
      s_axi_wvalid <= 1'b1;
      s_axi_bready <= 1'b1;
      s_axi_rready <= 1'b1;

      // write ready follows the valids by one AXI cycle, read ready does not
      to_sample_point();
      to_drive_point();
      s_axi_araddr <= address;
      s_axi_arvalid <= 1'b1;
      to_sample_point();
      write_taken = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      read_taken = s_axi_arready === 1'b1;
      if (!write_taken || !read_taken) begin
        fail($sformatf("a write and a read of %h were not taken in the same cycle", address));
      end
      to_drive_point();
      if (write_taken) begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
      end
      if (read_taken) begin
        s_axi_arvalid <= 1'b0;
        to_sample_point();
        seen = s_axi_rdata;
        if (s_axi_rvalid !== 1'b1 || seen !== old_value) begin
          fail($sformatf("a read in the cycle of a write to %h returned %h, expected the old value %h", address, seen,
                         old_value));
        end
        to_drive_point();
      end
      if (!write_taken) begin
        wait_write_handshake();
        to_drive_point();
      end
      if (!read_taken) begin
        wait_read_handshake();
        to_drive_point();
      end
      s_axi_bready <= 1'b0;
      s_axi_rready <= 1'b0;
      check_register(address, new_value, "a register after a write that met a read");
    end

    // what each reset keeps
    configure(2'd3, 32'hA5A5_5A5A, 1'b1);
    plan_stray(core_edges + 8, 2'd3, 9);
    wait_cycles(40);
    check_counters(0, 0, 0, 0, 0, 9, "after stray beats");
    pulse_core_reset(8);
    wait_core_released();
    check_configuration(2'd3, 32'hA5A5_5A5A, 1'b1, "after a core reset");
    check_counters(0, 0, 0, 0, 0, 0, "after a core reset");
    plan_stray(core_edges + 8, 2'd3, 3);
    wait_cycles(40);
    pulse_axi_reset(8);
    wait_axi_released();
    check_register(REG_ID, ID_VALUE, "ID after an AXI reset");
    check_configuration(2'd0, 32'd0, 1'b0, "after an AXI reset");
    check_counters(0, 0, 0, 0, 0, 3, "after an AXI reset");
    check_status(12'h000, 2'b00, 1'b0, "after an AXI reset");

    // a counter stops at its maximum
    configure(2'd1, 32'd0, 1'b1);
    plan_stray(core_edges + 8, 2'd1, 65540);
    wait_cycles(65540 + 40);
    check_counters(0, 0, 0, 0, 0, 65535, "after 65543 stray beats");
    pulse_core_reset(8);
    wait_core_released();
    check_counters(0, 0, 0, 0, 0, 0, "after a core reset");
  endtask

  // GROUP ERROR FLAG
  // The flag after each group as the model gives it: set by a group that is
  // dropped or counts in GROUPS_CLAMPED, cleared by a clear or a core reset.
  bit error_model = 1'b0;

  function automatic void error_after_group(bit dropped, int case_index);
    error_model = error_model || dropped || (case_index >= 0 && clamped_flag[case_index]);
  endfunction

  task automatic check_errors(bit expected, string when);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(REG_ERRORS, data, response);
    if (response !== OKAY || data !== {31'd0, expected}) begin
      fail($sformatf("ERRORS reads %h with rresp %b %s, expected %h with OKAY", data, response, when,
                     {31'd0, expected}));
    end
  endtask

  task automatic write_errors(logic [31:0] data, logic [3:0] strobe);
    logic [1:0] response;
    axi_write(REG_ERRORS, data, strobe, response);
    if (response !== OKAY) begin
      fail($sformatf("write of %h with wstrb %b to ERRORS: bresp %b, expected OKAY", data, strobe, response));
    end
    if (data[0] && strobe[0]) begin
      error_model = 1'b0;
    end
  endtask

  // Two starts in consecutive cycles: the first is dropped as aborted, the
  // second stays open until a core reset or its deadline.
  task automatic plan_abort(logic [1:0] tag);
    void'(plan_starts(core_edges + 8, tag, 2));
    void'(expect_group(0, KIND_NEVER));
    void'(expect_group(0, KIND_NEVER));
    wait_cycles(24);
    error_after_group(1'b1, -1);
  endtask

  // Reads ERRORS, a counter and ERRORS again while an event is due. The flag
  // and the counter change on one edge, so the first flag cannot be ahead of
  // the counter's step and the second cannot lag it.
  task automatic watch_event(logic [11:0] address, int count_before, int until_cycle, string what);
    logic [31:0] first;
    logic [31:0] count;
    logic [31:0] second;
    logic [1:0] response;
    int polls_before;
    int polls_after;
    polls_before = 0;
    polls_after = 0;
    while (core_edges < until_cycle) begin
      axi_read(REG_ERRORS, first, response);
      axi_read(address, count, response);
      axi_read(REG_ERRORS, second, response);
      if (count > 32'(count_before) && second !== 32'd1) begin
        fail($sformatf("ERRORS reads %h after %s was seen to count", second, what));
      end
      if (count == 32'(count_before) && first !== 32'd0) begin
        fail($sformatf("ERRORS reads %h before %s counted", first, what));
      end
      polls_before += int'(count == 32'(count_before));
      polls_after += int'(count > 32'(count_before));
    end
    if (polls_before == 0 || polls_after == 0) begin
      fail($sformatf("bench: %s was read %0d times before its event and %0d times after", what, polls_before,
                     polls_after));
    end
  endtask

  // A clear of ERRORS and a read of another register that both handshake at
  // the given AXI edge, with both responses taken in the next AXI cycle.
  task automatic clear_with_read(int handshake, logic [11:0] address, output logic [31:0] data);
    bit write_taken;
    bit read_taken;
    take_axi();
    to_drive_point();
    if ((handshake - core_edges) % 2 != 0 || handshake - core_edges < 4) begin
      fail($sformatf("bench: a clear planned for core edge %0d at core edge %0d", handshake, core_edges));
    end
    while (core_edges < handshake - 4) begin
      to_drive_point();
    end
    s_axi_awaddr <= REG_ERRORS;
    s_axi_wdata <= 32'd1;
    s_axi_wstrb <= 4'h1;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    to_drive_point();
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    to_sample_point();
    write_taken = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
    read_taken = s_axi_arready === 1'b1;
    if (!write_taken || !read_taken || core_edges + 1 != handshake) begin
      fail($sformatf("a clear and a read planned for core edge %0d were not taken there", handshake));
    end
    to_drive_point();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_bready <= 1'b1;
    s_axi_rready <= 1'b1;
    to_sample_point();
    data = s_axi_rdata;
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY || s_axi_rvalid !== 1'b1 || s_axi_rresp !== OKAY) begin
      fail($sformatf("responses to a clear and a read of %h: bvalid %b bresp %b rvalid %b rresp %b", address,
                     s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp));
    end
    to_drive_point();
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
    give_axi();
    error_model = 1'b0;
  endtask

  task automatic test_errors();
    localparam logic [1:0] TAG = 2'd2;
    int clean_case;
    int start;
    int value;
    int late_count;
    int handshake;
    int first_counted;
    int trials;
    int drop_late [int];
    int flag_after [int];
    logic [31:0] data;
    logic [1:0] response;
    bit write_taken;
    bit response_seen;
    int dropped_responses;
    int kept_flags;
    int reset_cycles;

    // the carrier goes first, since the registers run leaves CARRIER at 1
    configure(TAG, NV_WORK, 1'b1);
    set_other_carriers(2'd0, 2'd1, 2'd3, 3, 300);
    idle_random = 1'b1;
    watchdog_cycles = core_edges + 65540 + 80 * G;
    clean_case = 0;
    while (clamped_flag[clean_case]) begin
      clean_case++;
    end
    if (!clamped_flag[CASE_EQUAL_LAYERS] || case_nv(CASE_EQUAL_LAYERS) != NV_WORK) begin
      fail("bench: the counting case does not count at NV_WORK");
    end

    // stray beats and a clean group leave the flag
    check_errors(1'b0, "after reset");
    plan_stray(core_edges + 8, TAG, 5);
    compact_offsets();
    plan_group(core_edges + 40, TAG, clean_case);
    void'(expect_group(clean_case, KIND_MUST));
    wait_groups(8 * G);
    settle(4 * G);
    error_after_group(1'b0, clean_case);
    check_counters(1, 1, 0, 0, 0, 5, "after stray beats and a clean group");
    check_errors(error_model, "after stray beats and a clean group");

    // DROP_ABORTED, and the writes that do not clear
    plan_abort(TAG);
    check_counters(3, 1, 0, 1, 0, 5, "after an aborted group");
    check_errors(error_model, "after an aborted group");
    write_errors(32'h0000_0000, 4'hF);
    write_errors(32'hFFFF_FFFF, 4'hE);
    write_errors(32'hFFFF_FFFE, 4'hF);
    axi_write(12'h430, 32'hFFFF_FFFF, 4'hF, response);
    if (response !== SLVERR) begin
      fail($sformatf("write to 430: bresp %b, expected SLVERR", response));
    end
    check_errors(error_model, "after writes of 0, with wstrb[0] low, and to an alias of 0x030");
    write_errors(32'h0000_0001, 4'h1);
    check_errors(error_model, "after a clear");
    write_errors(32'hFFFF_FFFF, 4'hF);
    write_errors(32'hFFFF_FFFF, 4'hF);
    check_errors(error_model, "after back-to-back clears");

    // DROP_LATE, watched through its deadline
    pulse_core_reset(8);
    wait_core_released();
    error_model = 1'b0;
    start = plan_starts(core_edges + 8, TAG, 1);
    void'(expect_group(0, KIND_NEVER));
    wait_until(start + G - 40);
    watch_event(REG_DROP_LATE, 0, start + G + 40, "DROP_LATE");
    error_after_group(1'b1, -1);
    check_counters(1, 0, 0, 0, 1, 0, "after a late group");
    check_errors(error_model, "after a late group");
    write_errors(32'h0000_0001, 4'h1);

    // DROP_NO_BANK: five groups 128 cycles apart find four banks
    start = core_edges + 32;
    compact_offsets();
    for (int group = 0; group < 4; group++) begin
      plan_group(start + 128 * group, TAG, clean_case + group);
      void'(expect_group(clean_case + group, KIND_MUST));
    end
    void'(plan_starts(start + 512, TAG, 1));
    void'(expect_group(0, KIND_NEVER));
    wait_until(start + 512 - 60);
    watch_event(REG_DROP_NO_BANK, 0, start + 512 + 60, "DROP_NO_BANK");
    wait_groups(12 * G);
    settle(4 * G);
    skip_sequence(0);
    for (int group = 0; group < 4; group++) begin
      error_after_group(1'b0, clean_case + group);
    end
    error_after_group(1'b1, -1);
    check_counters(6, 4, 1, 0, 1, 0, "after a start with no free bank");
    check_errors(error_model, "after a start with no free bank");
    write_errors(32'h0000_0001, 4'h1);

    // GROUPS_CLAMPED, watched until the group has left
    compact_offsets();
    start = core_edges + 16;
    plan_group(start, TAG, CASE_EQUAL_LAYERS);
    void'(expect_group(CASE_EQUAL_LAYERS, KIND_MUST));
    wait_until(start + 128 + idle_latency() / 2);
    watch_event(REG_GROUPS_CLAMPED, 0, start + 128 + idle_latency() + 40, "GROUPS_CLAMPED");
    wait_groups(4 * G);
    settle(4 * G);
    error_after_group(1'b0, CASE_EQUAL_LAYERS);
    check_counters(7, 5, 1, 0, 1, 0, "after a counting group");
    check_errors(error_model, "after a counting group");

    // a read and a clear of ERRORS on one edge
    to_drive_point();
    clear_with_read(core_edges + 8, REG_ERRORS, data);
    if (data !== 32'd1) begin
      fail($sformatf("a read of ERRORS on the edge of its clear returned %h, expected 1", data));
    end
    check_errors(1'b0, "after a clear that met a read");

    // A late drop against a clear that meets a read of DROP_LATE, at every
    // core edge around the deadline. The read shows whether the drop came
    // before the handshake edge, and the flag whether it came on or after the
    // first core edge after it.
    wait_count_reads();
    late_count = 1;
    trials = 0;
    for (int offset = G - 4; offset <= G + 8; offset++) begin
      to_drive_point();
      handshake = core_edges + 2 * ((offset + 24) / 2);
      start = plan_starts(handshake - offset, TAG, 1);
      void'(expect_group(0, KIND_NEVER));
      if (start != handshake - offset) begin
        fail("bench: the start beat of a late group is not where it was planned");
      end
      clear_with_read(handshake, REG_DROP_LATE, data);
      drop_late[offset] = int'(data) - late_count;
      late_count++;
      wait_until(start + G + 40);
      read_counter(REG_DROP_LATE, value);
      if (value != late_count) begin
        fail($sformatf("DROP_LATE is %0d after %0d late groups", value, late_count));
      end
      read_counter(REG_ERRORS, value);
      flag_after[offset] = value;
      trials++;
    end
    first_counted = -1;
    foreach (drop_late[offset]) begin
      if (first_counted < 0 && drop_late[offset] == 1) begin
        first_counted = offset;
      end
    end
    if (first_counted <= G - 4) begin
      fail("bench: the clears did not start before the late drops");
    end
    foreach (flag_after[offset]) begin
      if (drop_late[offset] != int'(offset >= first_counted)) begin
        fail($sformatf("DROP_LATE read on the edge of a clear %0d cycles after the start: %0d new, not monotonic",
                       offset, drop_late[offset]));
      end
      if (flag_after[offset] != int'(offset < first_counted - 1)) begin
        fail($sformatf("ERRORS reads %0d after a clear that handshook %0d core edges %s the late drop", flag_after[offset],
                       offset < first_counted - 1 ? first_counted - 1 - offset : offset - first_counted + 1,
                       offset < first_counted - 1 ? "before" : "after"));
      end
    end
    note($sformatf("late drop %0d core edges after its start, seen by %0d clears around it", first_counted - 1,
                   trials));
    error_model = G + 8 < first_counted - 1;

    // a read of 0x030 waits behind an SLVERR response held by a low rready,
    // and a clear behind an SLVERR write response held by a low bready
    plan_abort(TAG);
    take_axi();
    to_drive_point();
    s_axi_araddr <= 12'h034;
    s_axi_arvalid <= 1'b1;
    wait_read_handshake();
    s_axi_araddr <= REG_ERRORS;
    s_axi_arvalid <= 1'b1;
    for (int i = 0; i < 4; i++) begin
      to_sample_point();
      if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== SLVERR || s_axi_rdata !== 32'd0 || s_axi_arready !== 1'b0) begin
        fail($sformatf("rvalid %b rresp %b arready %b with a read of 0x030 behind an SLVERR response", s_axi_rvalid,
                       s_axi_rresp, s_axi_arready));
      end
      to_drive_point();
    end
    s_axi_rready <= 1'b1;
    to_sample_point();
    to_drive_point();
    wait_read_handshake();
    to_sample_point();
    if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== OKAY || s_axi_rdata !== 32'd1) begin
      fail($sformatf("the read of 0x030 behind an SLVERR response: rvalid %b rresp %b rdata %h", s_axi_rvalid,
                     s_axi_rresp, s_axi_rdata));
    end
    to_drive_point();
    s_axi_rready <= 1'b0;
    s_axi_awaddr <= 12'h034;
    s_axi_wdata <= 32'hFFFF_FFFF;
    s_axi_wstrb <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    wait_write_handshake();
    s_axi_awaddr <= REG_ERRORS;
    s_axi_wdata <= 32'd1;
    s_axi_wstrb <= 4'h1;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    for (int i = 0; i < 4; i++) begin
      to_sample_point();
      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== SLVERR || s_axi_awready !== 1'b0) begin
        fail($sformatf("bvalid %b bresp %b awready %b with a clear behind an SLVERR response", s_axi_bvalid,
                       s_axi_bresp, s_axi_awready));
      end
      to_drive_point();
    end
    s_axi_bready <= 1'b1;
    wait_write_handshake();
    to_sample_point();
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY) begin
      fail($sformatf("the clear behind an SLVERR response: bvalid %b bresp %b", s_axi_bvalid, s_axi_bresp));
    end
    to_drive_point();
    s_axi_bready <= 1'b0;
    give_axi();
    error_model = 1'b0;
    check_errors(error_model, "after a clear that waited behind an SLVERR response");

    // the AXI reset alone keeps the flag, the core reset clears it, and a
    // clear during a core reset is answered and changes nothing
    pulse_core_reset(8);
    wait_core_released();
    plan_abort(TAG);
    pulse_axi_reset(8);
    wait_axi_released();
    check_errors(error_model, "after an AXI reset");
    configure(TAG, NV_WORK, 1'b1);
    fork
      pulse_core_reset(40);
      begin
        wait_cycles(4);
        write_errors(32'd1, 4'h1);
        check_errors(1'b0, "during a core reset");
      end
    join
    wait_core_released();
    error_model = 1'b0;
    check_errors(error_model, "after a clear during a core reset");
    plan_abort(TAG);
    check_errors(error_model, "after an aborted group that followed a core reset");

    // The AXI reset pin falls in each core cycle from three AXI cycles before
    // the valids of a clear to past its response. The master is not in that
    // reset and holds its valids until the handshake, or for two AXI cycles
    // of the reset. A clear that was taken clears the flag even where the
    // reset drops its response, and one that was not leaves it.
    dropped_responses = 0;
    kept_flags = 0;
    for (int offset = 0; offset < 14; offset++) begin
      pulse_core_reset(8);
      wait_core_released();
      error_model = 1'b0;
      configure(TAG, NV_WORK, 1'b1);
      plan_abort(TAG);
      take_axi();
      to_drive_point();
      s_axi_awaddr <= REG_ERRORS;
      s_axi_wdata <= 32'd1;
      s_axi_wstrb <= 4'h1;
      s_axi_bready <= 1'b1;
      write_taken = 1'b0;
      response_seen = 1'b0;
      reset_cycles = 0;
      for (int step = 0; step < 40; step++) begin
        if (step == 6) begin
          s_axi_awvalid <= 1'b1;
          s_axi_wvalid <= 1'b1;
        end
        if (step == offset) begin
          axi_rst_n <= 1'b0;
        end
        if (step == offset + 16) begin
          axi_rst_n <= 1'b1;
        end
        @(negedge core_clk);
        if (axi_clk == 1'b0) begin
          if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
            write_taken = 1'b1;
          end
          response_seen |= write_taken && s_axi_bvalid === 1'b1;
        end else begin
          reset_cycles += int'(axi_rst_int === 1'b0);
          if (step > 6 && (write_taken || reset_cycles > 2)) begin
            s_axi_awvalid <= 1'b0;
            s_axi_wvalid <= 1'b0;
          end
        end
      end
      s_axi_bready <= 1'b0;
      wait_axi_released();
      give_axi();
      if (write_taken) begin
        error_model = 1'b0;
      end
      dropped_responses += int'(write_taken && !response_seen);
      kept_flags += int'(!write_taken);
      check_errors(error_model, $sformatf("after an AXI reset pin fall %0d core cycles into a clear, %s", offset,
                                          write_taken ? "taken" : "not taken"));
    end
    note($sformatf("AXI reset in each cycle of a clear: %0d clears taken with no response, %0d not taken",
                   dropped_responses, kept_flags));
    if (dropped_responses == 0 || kept_flags == 0) begin
      fail("bench: the AXI reset did not meet a clear both ways");
    end

    // The core reset pin falls in each core cycle of a clear, from before its
    // valids to after its response. The flag is clear after it, and an abort
    // after it sets the flag again.
    configure(TAG, NV_WORK, 1'b1);
    for (int delay = 0; delay < 16; delay++) begin
      pulse_core_reset(8);
      wait_core_released();
      error_model = 1'b0;
      plan_abort(TAG);
      fork
        begin
          wait_cycles(delay);
          pulse_core_reset(8);
        end
        write_errors(32'd1, 4'h1);
      join
      wait_core_released();
      error_model = 1'b0;
      check_errors(error_model, $sformatf("after a core reset pin fall %0d core cycles into a clear", delay));
      plan_abort(TAG);
      check_errors(error_model, "after an aborted group that followed a core reset and a clear");
    end
    pulse_core_reset(8);
    wait_core_released();
    error_model = 1'b0;

    // DROP_ABORTED at 0xFFFF still sets the flag
    configure(TAG, NV_WORK, 1'b1);
    start = plan_starts(core_edges + 16, TAG, 65537);
    skip_sequence(65537);
    wait_until(start + 20);
    read_counter(REG_DROP_ABORTED, value);
    if (value != 65535) begin
      fail($sformatf("DROP_ABORTED is %0d after 65537 starts in a row, expected 65535", value));
    end
    write_errors(32'd1, 4'h1);
    check_errors(error_model, "after a clear with DROP_ABORTED at FFFF");
    plan_abort(TAG);
    check_counters(-1, 0, 0, 65535, 0, 0, "after an abort with DROP_ABORTED at FFFF");
    check_errors(error_model, "after an abort with DROP_ABORTED at FFFF");
    pulse_core_reset(8);
    wait_core_released();
    error_model = 1'b0;
    check_errors(error_model, "at the end");
  endtask

  // MAIN
  initial begin : main
    logic [31:0] status;

    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    west_data = '0;
    west_valid = 1'b0;
    west_start = 1'b0;
    west_carrier = '0;
    north_ready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int s = 0; s < 128; s++) begin
      seq_kind[s] = KIND_NONE;
      seq_case[s] = -1;
      seq_first[s] = -1;
      seq_done[s] = -1;
    end
    for (int tag = 0; tag < 4; tag++) begin
      other_beat[tag] = 0;
    end
    $timeformat(-9, 3, " ns", 12);

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) * 4 + 64'(stream) + 1) ^ 64'(test_name.len());
      for (int i = 0; i < test_name.len(); i++) begin
        random_state[stream] = random_state[stream] * 64'd31 + 64'(test_name[i]);
      end
      if (random_state[stream] == 0) begin
        random_state[stream] = 64'd1;
      end
    end
    load_common_vectors();

    // power-on reset, both domains
    wait_cycles(16);
    core_rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    wait_core_released();
    wait_axi_released();
    north_armed = 1'b1;
    watchdog_cycles = core_edges + 20000;

    read_register(REG_STATUS, status);
    if (status[1:0] == 2'd0 || $isunknown(status[1:0])) begin
      fail($sformatf("STATUS %h gives no lane count", status));
      finish_run();
    end
    lanes = int'(status[1:0]);
    G = lanes == 1 ? 2048 : 1152;
    load_weights(lanes);
    note($sformatf("test %s, seed %0d, LANES %0d, group interval %0d cycles, clock period %0.5f ns", test_name, seed,
                   lanes, G, period_ns));

    case (test_name)
      "workload": test_workload();
      "framing": test_framing();
      "config": test_config();
      "stall": test_stall();
      "corner": test_corner();
      "weak_layer", "spread", "empty_layer", "small_rms", "maximum", "range_ends", "layer_scale":
        test_layer_scale(test_name);
      "clamped": send_cases(clamp_cases(), 80);
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "reset_length": test_reset_length();
      "reset_random": test_reset_random();
      "resets": test_resets();
      "registers": begin
        test_registers();
        test_errors();
      end
      "errors": test_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_count_reads();
    finish_run();
  end

endmodule
