// Estimate banks with their port multiplexers, read registers and reader selects.
module zfw_bank_switch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wr_en,
  input  logic [1:0]  wr_bank,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        gram_rd_en,
  input  logic [1:0]  gram_rd_bank,
  input  logic [6:0]  gram_rd_addr,
  output logic [63:0] gram_rd_data,

  input  logic        exp_rd_en,
  input  logic [1:0]  exp_rd_bank,
  input  logic [6:0]  exp_rd_addr,
  output logic [63:0] exp_rd_data
);

  // PORT MULTIPLEXERS
  // The bank states give each bank at most one port in a cycle, so the
  // address is a plain AND-OR of the port that hits it.
  logic [3:0]  write_hit;
  logic [3:0]  gram_hit;
  logic [3:0]  exp_hit;
  logic [3:0]  bank_enable;
  logic [6:0]  bank_address [4];
  logic [63:0] bank_out [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_hit[b] = wr_en && wr_bank == 2'(b);
      gram_hit[b] = gram_rd_en && gram_rd_bank == 2'(b);
      exp_hit[b] = exp_rd_en && exp_rd_bank == 2'(b);
      bank_enable[b] = write_hit[b] || gram_hit[b] || exp_hit[b];
      bank_address[b] = ({7{write_hit[b]}} & wr_addr)
                      | ({7{gram_hit[b]}} & gram_rd_addr)
                      | ({7{exp_hit[b]}} & exp_rd_addr);
    end
  end

  // BANKS
  zfw_sram u_bank_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (write_hit[0]),
    .address    (bank_address[0]),
    .write_data (wr_data),
    .read_data  (bank_out[0])
  );

  zfw_sram u_bank_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (write_hit[1]),
    .address    (bank_address[1]),
    .write_data (wr_data),
    .read_data  (bank_out[1])
  );

  zfw_sram u_bank_2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[2]),
    .write      (write_hit[2]),
    .address    (bank_address[2]),
    .write_data (wr_data),
    .read_data  (bank_out[2])
  );

  zfw_sram u_bank_3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[3]),
    .write      (write_hit[3]),
    .address    (bank_address[3]),
    .write_data (wr_data),
    .read_data  (bank_out[3])
  );

  // READ REGISTERS
  logic [3:0]  read_pending;
  logic [63:0] read_data [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= gram_hit | exp_hit;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_read
    logic        read_clk;
    logic [63:0] held;

    zfw_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_pending[b]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      held <= bank_out[b];
    end

    assign read_data[b] = held;
  end

  // READER SELECTS
  logic [1:0] gram_bank_pipe;
  logic [1:0] gram_bank_data;
  logic [1:0] exp_bank_pipe;
  logic [1:0] exp_bank_data;

  always_ff @(posedge clk) begin
    gram_bank_pipe <= gram_rd_bank;
    gram_bank_data <= gram_bank_pipe;
    exp_bank_pipe <= exp_rd_bank;
    exp_bank_data <= exp_bank_pipe;
  end

  assign gram_rd_data = read_data[gram_bank_data];
  assign exp_rd_data = read_data[exp_bank_data];

endmodule
