// Issue order of the factor unit's terms over Cholesky, triangular inverse and inverse product.
module zfw_factor_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,         // last entry written, first term offered next cycle
  input  logic       issue,         // offered term issues this cycle

  output logic       offer,
  output logic [1:0] phase,
  output logic [2:0] row,           // i, also the slot of y_i
  output logic       diagonal,      // op (i,i)
  output logic       init,          // Cholesky init term
  output logic       first,
  output logic       last,
  output logic       final_op,      // last op of the schedule
  output logic [5:0] dest,
  output logic [5:0] source_a,
  output logic [5:0] source_b,
  output logic       use_a,
  output logic       use_b,
  output logic       use_y
);

  localparam logic [1:0] PHASE_CHOLESKY = 2'd1;
  localparam logic [1:0] PHASE_INVERSE  = 2'd2;
  localparam logic [1:0] PHASE_PRODUCT  = 2'd3;

  typedef struct packed {
    logic [1:0] phase;
    logic [2:0] row;
    logic [2:0] column;
    logic [2:0] term;               // k in phase 1, m in phases 2 and 3
    logic       init;
  } position_t;

  typedef struct packed {
    logic       diagonal;
    logic       first;
    logic       last;
    logic       final_op;
    logic [5:0] dest;
    logic [5:0] source_a;
    logic [5:0] source_b;
    logic       use_a;
    logic       use_b;
    logic       use_y;
  } term_t;

  localparam position_t START = '{phase: PHASE_CHOLESKY, row: 3'd0, column: 3'd0, term: 3'd0, init: 1'b1};

  // Slot of entry (r, c) with r <= c: the diagonal first, then the upper triangle by rows.
  function automatic logic [5:0] slot(input logic [2:0] r, input logic [2:0] c);
    logic [5:0] row_base;
    case (r)
      3'd0: row_base = 6'd7;
      3'd1: row_base = 6'd13;
      3'd2: row_base = 6'd18;
      3'd3: row_base = 6'd22;
      3'd4: row_base = 6'd25;
      3'd5: row_base = 6'd27;
      default: row_base = 6'd28;
    endcase
    if (r == c) begin
      return {3'd0, r};
    end
    return row_base + {3'd0, c};
  endfunction

  // Sources, flags and destination of the term at a position.
  function automatic term_t describe(input position_t at);
    term_t      described;
    logic [2:0] a_row;
    logic [2:0] a_column;
    logic [2:0] b_row;
    logic [2:0] b_column;

    a_row = at.row;
    a_column = at.term;
    b_row = at.term;
    b_column = at.column;
    described.diagonal = (at.row == at.column);
    described.use_a = 1'b1;
    described.use_b = 1'b1;
    described.use_y = 1'b0;
    described.first = 1'b0;
    described.last = 1'b0;
    case (at.phase)
      PHASE_CHOLESKY: begin
        if (at.init) begin
          a_column = at.column;
          described.use_b = 1'b0;
          described.use_y = !described.diagonal;
          described.first = 1'b1;
          described.last = (at.row == 3'd0);
        end else begin
          a_row = at.term;
          a_column = at.row;
          described.last = (at.term == at.row - 3'd1);
        end
      end
      PHASE_INVERSE: begin
        if (described.diagonal) begin
          described.use_a = 1'b0;
          described.use_b = 1'b0;
          described.use_y = 1'b1;
          described.first = 1'b1;
          described.last = 1'b1;
        end else begin
          described.use_y = (at.term == at.row + 3'd1);
          described.first = (at.term == at.row + 3'd1);
          described.last = (at.term == at.column);
        end
      end
      default: begin
        b_row = at.column;
        b_column = at.term;
        described.first = (at.term == at.column);
        described.last = (at.term == 3'd7);
      end
    endcase
    described.source_a = slot(a_row, a_column);
    described.source_b = slot(b_row, b_column);
    described.dest = slot(at.row, at.column);
    described.final_op = (at.phase == PHASE_PRODUCT) && (at.row == 3'd7) && (at.column == 3'd7);
    return described;
  endfunction

  // NEXT TERM
  // The offered term's description is held in registers, so that the
  // register-file reads and the pending checks start from flops.
  position_t position;
  position_t following;
  term_t     offered;

  always_comb begin
    following = position;
    if (!offered.last) begin
      following.init = 1'b0;
      following.term = position.init ? 3'd0 : position.term + 3'd1;
    end else begin
      case (position.phase)
        PHASE_CHOLESKY: begin
          following.term = 3'd0;
          if (position.column != 3'd7) begin
            following.init = 1'b1;
            following.column = position.column + 3'd1;
          end else if (position.row != 3'd7) begin
            following.init = 1'b1;
            following.row = position.row + 3'd1;
            following.column = position.row + 3'd1;
          end else begin
            following.init = 1'b0;
            following.phase = PHASE_INVERSE;
            following.row = 3'd7;
            following.column = 3'd7;
          end
        end
        PHASE_INVERSE: begin
          if (!offered.diagonal) begin
            following.column = position.column - 3'd1;
            following.term = position.row + 3'd1;
          end else if (position.row != 3'd0) begin
            following.row = position.row - 3'd1;
            following.column = 3'd7;
            following.term = position.row;
          end else begin
            following.phase = PHASE_PRODUCT;
            following.column = 3'd0;
            following.term = 3'd0;
          end
        end
        default: begin
          if (position.column != 3'd7) begin
            following.column = position.column + 3'd1;
            following.term = position.column + 3'd1;
          end else begin
            following.row = position.row + 3'd1;
            following.column = position.row + 3'd1;
            following.term = position.row + 3'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer <= 1'b0;
      position <= START;
    end else if (start) begin
      offer <= 1'b1;
      position <= START;
    end else if (issue) begin
      offer <= !(offered.final_op && offered.last);
      position <= following;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      offered <= describe(START);
    end else if (issue) begin
      offered <= describe(following);
    end
  end

  // TERM
  assign phase = position.phase;
  assign row = position.row;
  assign init = position.init;
  assign diagonal = offered.diagonal;
  assign first = offered.first;
  assign last = offered.last;
  assign final_op = offered.final_op;
  assign dest = offered.dest;
  assign source_a = offered.source_a;
  assign source_b = offered.source_b;
  assign use_a = offered.use_a;
  assign use_b = offered.use_b;
  assign use_y = offered.use_y;

endmodule
