`timescale 1ns/1ps
// Unit testbench for the factor unit against the model's matrices, results and schedule.
module zfw_factor_tb;

  localparam int MAX_MATRICES = 48;
  localparam int ENTRIES = 36;
  localparam int OPS = 108;
  localparam int INVERSE_FIRST_OP = 36;     // first phase-2 op in issue order
  localparam int PRODUCT_FIRST_OP = 72;     // first phase-3 op in issue order
  localparam int WATCHDOG = 2000;

  // CLOCK AND DUT
  real  half_period = 0.5086;
  logic clk = 1'b0;
  always #(half_period) clk = ~clk;

  logic             rst_n;
  logic             ld_valid;
  logic [5:0]       ld_index;
  logic [17:0]      ld_re;
  logic [17:0]      ld_im;
  logic             ld_last;
  logic [39:0]      ld_shift;
  logic [135:0]     ld_gain;
  logic [6:0]       ld_seq;
  logic             load_ready;
  logic             inv_ready;
  logic [36*18-1:0] inv_re;
  logic [36*18-1:0] inv_im;
  logic [47:0]      inv_q;
  logic [39:0]      inv_u;
  logic [7:0]       inv_exp;
  logic [6:0]       inv_seq;
  logic             inv_clamped;
  logic             copy;

  zfw_factor u_factor (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .ld_valid    (ld_valid),
    .ld_index    (ld_index),
    .ld_re       (ld_re),
    .ld_im       (ld_im),
    .ld_last     (ld_last),
    .ld_shift    (ld_shift),
    .ld_gain     (ld_gain),
    .ld_seq      (ld_seq),
    .load_ready  (load_ready),
    .inv_ready   (inv_ready),
    .inv_re      (inv_re),
    .inv_im      (inv_im),
    .inv_q       (inv_q),
    .inv_u       (inv_u),
    .inv_exp     (inv_exp),
    .inv_seq     (inv_seq),
    .inv_clamped (inv_clamped),
    .copy        (copy)
  );

  // CASES
  // The model's case files, one value a line after comment lines.
  int          matrix_count;
  logic [7:0]  count_file [1];
  logic [35:0] normalized_file [MAX_MATRICES * ENTRIES];
  logic [39:0] layer_shift_file [MAX_MATRICES];
  logic [135:0] gain_file [MAX_MATRICES];
  logic [35:0] cholesky_file [MAX_MATRICES * ENTRIES];
  logic [3:0]  shift_file [MAX_MATRICES * 8];
  logic [35:0] triangular_file [MAX_MATRICES * ENTRIES];
  logic [35:0] inverse_file [MAX_MATRICES * ENTRIES];
  logic [47:0] q_file [MAX_MATRICES];
  logic [39:0] u_file [MAX_MATRICES];
  logic [7:0]  group_exponent_file [MAX_MATRICES];
  logic [15:0] cycles_file [MAX_MATRICES];
  logic [0:0]  clamped_file [MAX_MATRICES];
  logic [43:0] schedule_file [OPS];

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

  task automatic expect_lines(input string path, input int expected);
    int lines;

    lines = data_lines(path);
    if (lines != expected) begin
      $fatal(1, "BENCH FAIL: %s holds %0d values, expected %0d", path, lines, expected);
    end
  endtask

  task automatic read_cases(input string folder);
    expect_lines({folder, "/count.hex"}, 1);
    $readmemh({folder, "/count.hex"}, count_file);
    matrix_count = int'(count_file[0]);
    if (matrix_count < 1 || matrix_count > MAX_MATRICES) begin
      $fatal(1, "BENCH FAIL: %0d matrices in %s", matrix_count, folder);
    end
    expect_lines({folder, "/normalized.hex"}, matrix_count * ENTRIES);
    expect_lines({folder, "/layer_shift.hex"}, matrix_count);
    expect_lines({folder, "/gain.hex"}, matrix_count);
    expect_lines({folder, "/cholesky.hex"}, matrix_count * ENTRIES);
    expect_lines({folder, "/pivot_shift.hex"}, matrix_count * 8);
    expect_lines({folder, "/triangular.hex"}, matrix_count * ENTRIES);
    expect_lines({folder, "/inverse.hex"}, matrix_count * ENTRIES);
    expect_lines({folder, "/q.hex"}, matrix_count);
    expect_lines({folder, "/u.hex"}, matrix_count);
    expect_lines({folder, "/group_exponent.hex"}, matrix_count);
    expect_lines({folder, "/cycles.hex"}, matrix_count);
    expect_lines({folder, "/clamped.hex"}, matrix_count);
    expect_lines({folder, "/schedule.hex"}, OPS);
    $readmemh({folder, "/normalized.hex"}, normalized_file);
    $readmemh({folder, "/layer_shift.hex"}, layer_shift_file);
    $readmemh({folder, "/gain.hex"}, gain_file);
    $readmemh({folder, "/cholesky.hex"}, cholesky_file);
    $readmemh({folder, "/pivot_shift.hex"}, shift_file);
    $readmemh({folder, "/triangular.hex"}, triangular_file);
    $readmemh({folder, "/inverse.hex"}, inverse_file);
    $readmemh({folder, "/q.hex"}, q_file);
    $readmemh({folder, "/u.hex"}, u_file);
    $readmemh({folder, "/group_exponent.hex"}, group_exponent_file);
    $readmemh({folder, "/cycles.hex"}, cycles_file);
    $readmemh({folder, "/clamped.hex"}, clamped_file);
    $readmemh({folder, "/schedule.hex"}, schedule_file);
  endtask

  // CYCLE COUNT
  // Drivers and monitors act at the falling edge, half a cycle away from the
  // edge on which the unit samples.
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ERRORS
  int errors = 0;
  int matrices_checked = 0;
  int resets_applied = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
  endtask

  // RUN STATE
  bit loading = 1'b0;                       // a load drives the sequence number
  int running_matrix = -1;                  // matrix whose schedule is checked
  int base_cycle;                           // first phase-1 issue
  int op_index;

  // REGISTER FILE COMPARE
  function automatic int compare_slots(input int matrix, input string stage);
    int         mismatches;
    logic [35:0] expected;
    logic [35:0] actual;

    mismatches = 0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      case (stage)
        "cholesky": expected = cholesky_file[matrix * ENTRIES + slot];
        "triangular": expected = triangular_file[matrix * ENTRIES + slot];
        default: expected = inverse_file[matrix * ENTRIES + slot];
      endcase
      actual = {inv_im[18*slot +: 18], inv_re[18*slot +: 18]};
      if (actual !== expected) begin
        mismatches++;
        $display("  matrix %0d %s slot %0d: got re %0d im %0d, expected re %0d im %0d", matrix, stage, slot,
                 $signed(actual[17:0]), $signed(actual[35:18]), $signed(expected[17:0]), $signed(expected[35:18]));
      end
    end
    return mismatches;
  endfunction

  // SCHEDULE MONITOR
  // Every op must issue its first and last term in the model's cycles. The
  // register file is compared at the first issue of phases 2 and 3, when every
  // result of the phase before has been written.
  logic [3:0]  expected_phase;
  logic [3:0]  expected_i;
  logic [3:0]  expected_j;
  logic [15:0] expected_first;
  logic [15:0] expected_last;

  assign {expected_phase, expected_i, expected_j, expected_first, expected_last} =
      schedule_file[op_index < OPS ? op_index : 0];

  always @(negedge clk) begin
    if (running_matrix >= 0 && u_factor.issue) begin
      if (op_index >= OPS) begin
        fail("term issued after the last op");
      end else begin
        if (u_factor.first) begin
          if (u_factor.phase != expected_phase[1:0] || u_factor.row != expected_i[2:0]
              || u_factor.u_sequencer.position.column != expected_j[2:0]) begin
            fail($sformatf("op %0d is phase %0d (%0d,%0d), expected phase %0d (%0d,%0d)", op_index,
                           u_factor.phase, u_factor.row, u_factor.u_sequencer.position.column,
                           expected_phase, expected_i, expected_j));
          end
          if (cycle - base_cycle != int'(expected_first)) begin
            fail($sformatf("op %0d first term at %0d, expected %0d", op_index, cycle - base_cycle, expected_first));
          end
          if (op_index == INVERSE_FIRST_OP) begin
            if (compare_slots(running_matrix, "cholesky") != 0) begin
              fail($sformatf("matrix %0d: register file after phase 1 differs", running_matrix));
            end
            for (int row = 0; row < 8; row++) begin
              if (u_factor.shift[row] !== shift_file[running_matrix * 8 + row]) begin
                fail($sformatf("matrix %0d: s_%0d is %0d, expected %0d", running_matrix, row,
                               u_factor.shift[row], shift_file[running_matrix * 8 + row]));
              end
            end
          end
          if (op_index == PRODUCT_FIRST_OP && compare_slots(running_matrix, "triangular") != 0) begin
            fail($sformatf("matrix %0d: register file after phase 2 differs", running_matrix));
          end
        end
        if (u_factor.last) begin
          if (cycle - base_cycle != int'(expected_last)) begin
            fail($sformatf("op %0d last term at %0d, expected %0d", op_index, cycle - base_cycle, expected_last));
          end
          op_index++;
        end
      end
    end
  end

  // HANDSHAKE MONITOR
  // load_ready falls after any entry and rises after a copy. Neither control
  // output may be unknown once a reset edge has passed. Inputs are taken at
  // the rising edge, as the unit takes them.
  logic reset_seen = 1'b0;
  logic expected_load_ready;
  logic sampled_rst_n;
  logic sampled_ld_valid;
  logic sampled_copy;

  always @(posedge clk) begin
    sampled_rst_n <= rst_n;
    sampled_ld_valid <= ld_valid;
    sampled_copy <= copy;
  end

  always @(negedge clk) begin
    if (!sampled_rst_n) begin
      expected_load_ready = 1'b1;
    end else if (sampled_ld_valid) begin
      expected_load_ready = 1'b0;
    end else if (sampled_copy) begin
      expected_load_ready = 1'b1;
    end
    if (reset_seen) begin
      if ($isunknown({load_ready, inv_ready})) begin
        fail("control output unknown after reset");
      end
      if (load_ready !== expected_load_ready) begin
        fail($sformatf("load_ready is %b, expected %b", load_ready, expected_load_ready));
      end
      if (!sampled_rst_n && inv_ready !== 1'b0) begin
        fail("inv_ready high after reset");
      end
    end
    if (sampled_rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end
  end

  // DRIVERS
  // The shifts, gains and sequence number are taken with ld_valid && ld_last
  // alone, so they carry random values in every other cycle, and the shifts
  // and gains in the other cycles of a load as well.
  function automatic logic [135:0] random_wide();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic idle_inputs();
    ld_valid <= 1'b0;
    ld_index <= 6'd0;
    ld_re <= 18'd0;
    ld_im <= 18'd0;
    ld_last <= 1'b0;
    ld_shift <= 40'(random_wide());
    ld_gain <= random_wide();
    ld_seq <= 7'($urandom);
    copy <= 1'b0;
  endtask

  always @(negedge clk) begin
    if (!loading) begin
      ld_shift <= 40'(random_wide());
      ld_gain <= random_wide();
      ld_seq <= 7'($urandom);
    end
  end

  task automatic apply_reset(input int length);
    running_matrix = -1;
    idle_inputs();
    rst_n <= 1'b0;
    repeat (length) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  // Loads one matrix from the falling edge on which load_ready is seen high,
  // with up to max_gap idle cycles between entries.
  task automatic load_matrix(input int matrix, input logic [6:0] seq, input int max_gap);
    while (load_ready !== 1'b1) begin
      @(negedge clk);
    end
    loading = 1'b1;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      ld_valid <= 1'b1;
      ld_index <= 6'(slot);
      ld_re <= normalized_file[matrix * ENTRIES + slot][17:0];
      ld_im <= normalized_file[matrix * ENTRIES + slot][35:18];
      ld_last <= (slot == ENTRIES - 1);
      ld_shift <= slot == ENTRIES - 1 ? layer_shift_file[matrix] : 40'(random_wide());
      ld_gain <= slot == ENTRIES - 1 ? gain_file[matrix] : random_wide();
      ld_seq <= seq;
      if (slot == ENTRIES - 1) begin
        base_cycle = cycle + 1;
        op_index = 0;
        running_matrix = matrix;
      end
      @(negedge clk);
      if (slot != ENTRIES - 1 && max_gap > 0) begin
        ld_valid <= 1'b0;
        ld_index <= 6'bx;
        ld_re <= 18'bx;
        ld_im <= 18'bx;
        repeat ($urandom_range(max_gap, 0)) @(negedge clk);
      end
    end
    ld_valid <= 1'b0;
    ld_last <= 1'b0;
    loading = 1'b0;
  endtask

  // The model's count, unless +inv_ready_cycles gives another to try.
  function automatic int expected_cycles(input int matrix);
    int cycles;
    if ($value$plusargs("inv_ready_cycles=%d", cycles)) begin
      return cycles;
    end
    return int'(cycles_file[matrix]);
  endfunction

  // Waits for inv_ready, checks the inverse, holds it, then copies it.
  task automatic finish_matrix(input int matrix, input logic [6:0] seq, input int hold);
    int ready_cycle;

    while (inv_ready !== 1'b1) begin
      if (load_ready !== 1'b0) begin
        fail($sformatf("matrix %0d: load_ready high before the copy", matrix));
      end
      if (cycle - base_cycle > WATCHDOG) begin
        $fatal(1, "BENCH FAIL: matrix %0d, no inv_ready after %0d cycles, op %0d", matrix, WATCHDOG, op_index);
      end
      @(negedge clk);
    end
    ready_cycle = cycle - base_cycle;
    if (ready_cycle != expected_cycles(matrix)) begin
      fail($sformatf("matrix %0d: inv_ready after %0d cycles, expected %0d", matrix, ready_cycle,
                     expected_cycles(matrix)));
    end
    if (op_index != OPS) begin
      fail($sformatf("matrix %0d: %0d ops issued, expected %0d", matrix, op_index, OPS));
    end
    running_matrix = -1;
    for (int wait_cycle = 0; wait_cycle <= hold; wait_cycle++) begin
      if (inv_ready !== 1'b1 || load_ready !== 1'b0) begin
        fail($sformatf("matrix %0d: inv_ready %b, load_ready %b while waiting for the copy", matrix, inv_ready, load_ready));
      end
      if (compare_slots(matrix, "inverse") != 0) begin
        fail($sformatf("matrix %0d: inverse differs", matrix));
      end
      if (inv_clamped !== clamped_file[matrix][0]) begin
        fail($sformatf("matrix %0d: inv_clamped %b, expected %b", matrix, inv_clamped, clamped_file[matrix][0]));
      end
      if (inv_q !== q_file[matrix] || inv_u !== u_file[matrix] || inv_exp !== group_exponent_file[matrix]
          || inv_seq !== seq) begin
        fail($sformatf("matrix %0d: q %h u %h E %0d seq %0d, expected q %h u %h E %0d seq %0d", matrix, inv_q, inv_u,
                       $signed(inv_exp), inv_seq, q_file[matrix], u_file[matrix],
                       $signed(group_exponent_file[matrix]), seq));
      end
      if (wait_cycle < hold) begin
        @(negedge clk);
      end
    end
    copy <= 1'b1;
    @(negedge clk);
    copy <= 1'b0;
    if (inv_ready !== 1'b0) begin
      fail($sformatf("matrix %0d: inv_ready still high after the copy", matrix));
    end
    matrices_checked++;
  endtask

  // Starts a matrix and resets the unit after the given number of cycles,
  // counted from the first entry.
  task automatic interrupt_matrix(input int matrix, input int after, input int length);
    fork
      load_matrix(matrix, 7'd0, 0);
    join_none
    repeat (after) @(negedge clk);
    disable fork;
    loading = 1'b0;
    apply_reset(length);
    resets_applied++;
  endtask

  // TEST SEQUENCE
  string path;
  int    reset_after [6] = '{12, 60, 150, 400, 560, 660};

  initial begin
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/factor";
    end
    read_cases(path);
    rst_n = 1'b0;
    idle_inputs();
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);

    // back to back, each load in the cycle after the copy
    for (int matrix = 0; matrix < matrix_count; matrix++) begin
      load_matrix(matrix, 7'(matrix), 0);
      finish_matrix(matrix, 7'(matrix), 0);
    end

    // gaps between entries, inverse held before the copy
    for (int matrix = matrix_count - 1; matrix >= 0; matrix--) begin
      load_matrix(matrix, 7'(100 + matrix), 3);
      finish_matrix(matrix, 7'(100 + matrix), $urandom_range(12, 1));
      repeat ($urandom_range(4, 0)) @(negedge clk);
    end

    // reset during the load, the pivots, each phase and the wait for the copy,
    // each followed by a load in the first cycle after the reset
    foreach (reset_after[point]) begin
      interrupt_matrix(point % matrix_count, reset_after[point], (point % 2 == 0) ? 1 : 8);
      load_matrix((point + 1) % matrix_count, 7'(point), 0);
      finish_matrix((point + 1) % matrix_count, 7'(point), 0);
    end

    $display("matrices checked: %0d, resets: %0d, cycles to inv_ready: %0d", matrices_checked, resets_applied,
             expected_cycles(0));
    if (matrices_checked != 2 * matrix_count + $size(reset_after)) begin
      fail("not every matrix was checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
