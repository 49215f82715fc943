// Group sequencer: estimate bank queues, bank states, error counters and the
// group error flag.
module zfw_control (
  input  logic        clk,
  input  logic        rst_n,

  output logic        free_valid,
  output logic [1:0]  free_bank,
  input  logic        alloc,
  input  logic        fill_done,
  input  logic [1:0]  fill_bank,
  input  logic [6:0]  fill_seq,
  input  logic [31:0] fill_nv,

  output logic        full_valid,
  output logic [1:0]  full_bank,
  output logic [6:0]  full_seq,
  output logic [31:0] full_nv,
  input  logic        gram_take,
  input  logic        gram_release,
  input  logic [1:0]  gram_release_bank,

  output logic        held_valid,
  output logic [1:0]  held_bank,
  output logic [6:0]  held_seq,
  input  logic        exp_take,
  input  logic        exp_release,
  input  logic [1:0]  exp_release_bank,

  input  logic        ev_start,
  input  logic        ev_no_bank,
  input  logic        ev_aborted,
  input  logic        ev_late,
  input  logic        ev_ignored,
  input  logic        ev_sent,
  input  logic        ev_clamped,

  output logic [11:0] bank_state,
  output logic [15:0] groups_started,
  output logic [15:0] groups_sent,
  output logic [15:0] drop_no_bank,
  output logic [15:0] drop_aborted,
  output logic [15:0] drop_late,
  output logic [15:0] beats_ignored,
  output logic [15:0] groups_clamped,

  input  logic        clear_request,
  output logic        group_error
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] FILLING = 3'd1;
  localparam logic [2:0] FULL = 3'd2;
  localparam logic [2:0] GRAM = 3'd3;
  localparam logic [2:0] HELD = 3'd4;
  localparam logic [2:0] EXPANSION = 3'd5;

  // FREE QUEUE
  // Pointers carry one extra bit so that four entries and none differ.
  logic [1:0] free_slot [4];
  logic [2:0] free_head;
  logic [2:0] free_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        free_slot[i] <= 2'(i);
      end
      free_head <= 3'd0;
      free_tail <= 3'd4;
    end else begin
      if (exp_release) begin
        free_slot[free_tail[1:0]] <= exp_release_bank;
        free_tail <= free_tail + 3'd1;
      end
      if (alloc) begin
        free_head <= free_head + 3'd1;
      end
    end
  end

  assign free_valid = (free_head != free_tail);
  assign free_bank = free_slot[free_head[1:0]];

  // FULL QUEUE
  logic [1:0] full_slot [4];
  logic [2:0] full_head;
  logic [2:0] full_tail;

  always_ff @(posedge clk) begin
    if (fill_done) begin
      full_slot[full_tail[1:0]] <= fill_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_head <= 3'd0;
      full_tail <= 3'd0;
    end else begin
      if (fill_done) begin
        full_tail <= full_tail + 3'd1;
      end
      if (gram_take) begin
        full_head <= full_head + 3'd1;
      end
    end
  end

  assign full_valid = (full_head != full_tail);
  assign full_bank = full_slot[full_head[1:0]];

  // HELD QUEUE
  logic [1:0] held_slot [4];
  logic [2:0] held_head;
  logic [2:0] held_tail;

  always_ff @(posedge clk) begin
    if (gram_release) begin
      held_slot[held_tail[1:0]] <= gram_release_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_head <= 3'd0;
      held_tail <= 3'd0;
    end else begin
      if (gram_release) begin
        held_tail <= held_tail + 3'd1;
      end
      if (exp_take) begin
        held_head <= held_head + 3'd1;
      end
    end
  end

  assign held_valid = (held_head != held_tail);
  assign held_bank = held_slot[held_head[1:0]];

  // GROUP METADATA
  logic [6:0]  meta_seq [4];
  logic [31:0] meta_nv [4];

  always_ff @(posedge clk) begin
    if (fill_done) begin
      meta_seq[fill_bank] <= fill_seq;
      meta_nv[fill_bank] <= fill_nv;
    end
  end

  assign full_seq = meta_seq[full_bank];
  assign full_nv = meta_nv[full_bank];
  assign held_seq = meta_seq[held_bank];

  // BANK STATES
  // The states never steer the queues. At most one hand-over touches a bank
  // in a cycle, because every bank sits in one queue or stage at a time.
  logic [2:0] state [4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        state[b] <= FREE;
      end else if (alloc && free_bank == 2'(b)) begin
        state[b] <= FILLING;
      end else if (fill_done && fill_bank == 2'(b)) begin
        state[b] <= FULL;
      end else if (gram_take && full_bank == 2'(b)) begin
        state[b] <= GRAM;
      end else if (gram_release && gram_release_bank == 2'(b)) begin
        state[b] <= HELD;
      end else if (exp_take && held_bank == 2'(b)) begin
        state[b] <= EXPANSION;
      end else if (exp_release && exp_release_bank == 2'(b)) begin
        state[b] <= FREE;
      end
    end
  end

  assign bank_state = {state[3], state[2], state[1], state[0]};

  // ERROR COUNTERS
  logic [6:0]  event_pulse;
  logic [15:0] count [7];

  assign event_pulse = {ev_clamped, ev_ignored, ev_late, ev_aborted, ev_no_bank, ev_sent, ev_start};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      if (!rst_n) begin
        count[i] <= 16'd0;
      end else if (event_pulse[i] && count[i] != 16'hffff) begin
        count[i] <= count[i] + 16'd1;
      end
    end
  end

  assign groups_started = count[0];
  assign groups_sent = count[1];
  assign drop_no_bank = count[2];
  assign drop_aborted = count[3];
  assign drop_late = count[4];
  assign beats_ignored = count[5];
  assign groups_clamped = count[6];

  // GROUP ERROR FLAG
  // Set by every pulse that one of the four drop and clamp counters takes,
  // even at 0xffff. The clear request comes from the AXI clock, one AXI cycle
  // long, so it spans two core edges; its copy lets only the first one clear.
  // Setting wins over a clear on the same edge.
  logic error_event;
  logic clear_copy;

  assign error_event = ev_no_bank | ev_aborted | ev_late | ev_clamped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_copy <= 1'b0;
    end else begin
      clear_copy <= clear_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_error <= 1'b0;
    end else if (error_event) begin
      group_error <= 1'b1;
    end else if (clear_request && !clear_copy) begin
      group_error <= 1'b0;
    end
  end

endmodule
