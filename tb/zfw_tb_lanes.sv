// The top-level testbench with the engine built for one or two lanes.
config zfw_tb_lanes1;
  design zfw_tb;
  instance zfw_tb.dut use #(.LANES(1));
endconfig

config zfw_tb_lanes2;
  design zfw_tb;
  instance zfw_tb.dut use #(.LANES(2));
endconfig
