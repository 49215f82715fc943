module zfw_tb_east_monitor (
  input  logic        clk,
  input  logic [63:0] west_data,
  input  logic        west_valid,
  input  logic        west_start,
  input  logic [1:0]  west_carrier,
  input  logic [63:0] east_data,
  input  logic        east_valid,
  input  logic        east_start,
  input  logic [1:0]  east_carrier,
  output int          errors,
  output longint      checked
);

  logic [67:0] previous = '0;
  int          edges = 0;

  initial begin
    errors = 0;
    checked = 0;
  end

  always @(posedge clk) begin
    if (edges < 2) begin
      edges <= edges + 1;
    end
  end

  // Sampled between edges, so west holds the beat captured at the last edge
  // and east must hold the one captured an edge before.
  always @(negedge clk) begin
    if (edges >= 2) begin
      checked <= checked + 1;
      if ({east_valid, east_start, east_carrier, east_data} !== previous) begin
        errors <= errors + 1;
        $display("BENCH FAIL %t: east {valid,start,carrier,data} %b %b %0d %h, expected %b %b %0d %h (west two cycles before)",
                 $realtime, east_valid, east_start, east_carrier, east_data,
                 previous[67], previous[66], previous[65:64], previous[63:0]);
      end
    end
    if (edges >= 1) begin
      previous <= {west_valid, west_start, west_carrier, west_data};
    end
  end

endmodule
