module zfw_tb_reset_model (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n,           // the domain's internal reset
  output logic reset_applied    // the domain's flops saw rst_n low at the last edge
);

  logic [1:0] sync = 2'b00;
  logic       delay = 1'b0;

  initial begin
    rst_n = 1'b0;
    reset_applied = 1'b1;
  end

  // Assertion is asynchronous at the pin, release takes two edges, and two
  // plain flops follow in both directions.
  always @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      sync <= 2'b00;
    end else begin
      sync <= {sync[0], 1'b1};
    end
  end

  always @(posedge clk) begin
    delay <= sync[1];
    rst_n <= delay;
    reset_applied <= !rst_n;
  end

endmodule
