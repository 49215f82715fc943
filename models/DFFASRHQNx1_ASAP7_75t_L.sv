// Behavioural model of the kit's flop with asynchronous set and clear, for project simulations.
module DFFASRHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic SETN,
  input  logic RESETN,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!RESETN) begin
      state <= 1'b0;
    end else if (!SETN) begin
      state <= 1'b1;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;

endmodule
