// Reset synchronizer: asynchronous assertion, two-flop release, then two plain flops.
module zfw_reset_sync (
  input  logic clk,
  input  logic rst_n_in,     // raw reset from the pin
  output logic rst_n_out     // synchronous reset for the domain
);

  logic first_qn;
  logic second_qn;
  logic assert_delay;

  // SYNCHRONIZER
  // Only these two cells see the raw reset. The first is set and the second
  // cleared by it, so second_qn is high while the reset is asserted.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (rst_n_in),
    .RESETN (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_qn),
    .SETN   (1'b1),
    .RESETN (rst_n_in),
    .QN     (second_qn)
  );

  // SYNCHRONOUS ASSERTION
  // Two plain flops delay the assertion by two edges as well, so every flop
  // of the domain enters reset on the same edge.
  always_ff @(posedge clk) begin
    assert_delay <= ~second_qn;
    rst_n_out <= assert_delay;
  end

endmodule
