`timescale 1ns/1ps
// Scan shift testbench that passes known patterns through every chain of the placed netlist.
module zfw_scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 32;               // bits beyond the longest chain in each pattern
  localparam int ERROR_LIMIT = 4;           // reported mismatches per chain
  localparam real HALF_PERIOD = 5.0;        // 100 MHz shift clock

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

  zfw dut (.*);

  // CHAIN DESCRIPTION
  // One word a chain: bit 16 is set where the chain inverts, bits 15:0
  // hold its length in flops.
  logic [31:0] description [CHAINS];
  int          length [CHAINS];
  bit          inverts [CHAINS];
  int          longest = 0;
  int          shortest = 0;

  initial begin
    string path;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no chain description (+chains=FILE)");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      description[chain] = 'x;
    end
    $readmemh(path, description);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(description[chain]) || description[chain][15:0] == 0) begin
        $fatal(1, "SCAN FAIL: %s holds no length for chain %0d", path, chain);
      end
      length[chain] = int'(description[chain][15:0]);
      inverts[chain] = description[chain][16];
      longest = (chain == 0 || length[chain] > longest) ? length[chain] : longest;
      shortest = (chain == 0 || length[chain] < shortest) ? length[chain] : shortest;
    end
  end

  // CLOCKS
  // Both shift clocks come from one root and rise together.
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      core_clk = ~core_clk;
      axi_clk = core_clk;
    end
  end

  // PATTERNS
  // An alternating pattern, offset by one bit between neighbouring chains,
  // then a single one at a different place in every chain. The one arrives
  // at scan_out exactly one chain length after it entered.
  int pattern_bits;

  function automatic logic pattern(int chain, int bit_index);
    int alternating = longest + MARGIN;
    if (bit_index < alternating) begin
      return 1'((bit_index + chain) % 2);
    end
    return 1'(bit_index - alternating == 3 * chain + 1);
  endfunction

  // SHIFT AND COMPARE
  // scan_out is sampled and scan_in driven at the falling edge, so after
  // edge k the last flop holds the bit that entered at edge k - length.
  int errors [CHAINS];
  int compared [CHAINS];

  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    west_data = '0;
    west_valid = 1'b0;
    west_start = 1'b0;
    west_carrier = '0;
    north_ready = 1'b1;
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
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
    end

    #1;                                    // the description is read at time zero
    if (longest - shortest > 1) begin
      $display("SCAN ERROR: chain lengths from %0d to %0d differ by more than one flop", shortest, longest);
      errors[0]++;
    end
    pattern_bits = 2 * (longest + MARGIN);

    for (int cycle = 0; cycle < pattern_bits; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern(chain, cycle - length[chain]) ^ inverts[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= ERROR_LIMIT) begin
              $display("SCAN ERROR: chain %0d, shift %0d: scan_out %b, expected %b (bit %0d in)", chain, cycle,
                       scan_out[chain], expected, cycle - length[chain]);
            end
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    // VERDICT
    begin
      int total;
      total = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("SCAN chain %0d length %0d %s: %0d bits compared, %0d wrong", chain, length[chain],
                 inverts[chain] ? "inverting" : "non-inverting", compared[chain], errors[chain]);
        total += errors[chain];
      end
      if (total == 0) begin
        $display("SCAN PASS");
      end else begin
        $fatal(1, "SCAN FAIL: %0d wrong bits", total);
      end
    end
    $finish;
  end

endmodule
