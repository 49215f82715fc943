// Estimate pass-through from the west pins to the east pins, two cycles in every state.
module zfw_forward (
  input  logic        clk,

  input  logic [63:0] west_data,
  input  logic        west_valid,
  input  logic        west_start,
  input  logic [1:0]  west_carrier,

  output logic [63:0] east_data,
  output logic        east_valid,
  output logic        east_start,
  output logic [1:0]  east_carrier,

  output logic [63:0] cap_data,
  output logic        cap_valid,
  output logic        cap_start,
  output logic [1:0]  cap_carrier
);

  // CAPTURE RANK
  // No reset on either rank: the carriers of the instances further east keep
  // flowing while this instance's core is held in reset.
  always_ff @(posedge clk) begin
    cap_data <= west_data;
    cap_valid <= west_valid;
    cap_start <= west_start;
    cap_carrier <= west_carrier;
  end

  // LAUNCH RANK
  always_ff @(posedge clk) begin
    east_data <= cap_data;
    east_valid <= cap_valid;
    east_start <= cap_start;
    east_carrier <= cap_carrier;
  end

endmodule
