// Expansion at the built lane count with every input free, for property checks.
module expansion_top (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              held_valid,
  input  logic [1:0]        held_bank,
  input  logic [6:0]        held_seq,
  input  logic [63:0]       exp_rd_data,
  input  logic              inv_ready,
  input  logic [36*18-1:0]  inv_re,
  input  logic [36*18-1:0]  inv_im,
  input  logic [47:0]       inv_q,
  input  logic [39:0]       inv_u,
  input  logic [7:0]        inv_exp,
  input  logic [6:0]        inv_seq,
  input  logic              wb_free
);

  zfw_expansion_checked #(.LANES (3)) u_expansion (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .held_valid       (held_valid),
    .held_bank        (held_bank),
    .held_seq         (held_seq),
    .exp_take         (),
    .exp_release      (),
    .exp_release_bank (),
    .exp_rd_en        (),
    .exp_rd_bank      (),
    .exp_rd_addr      (),
    .exp_rd_data      (exp_rd_data),
    .inv_ready        (inv_ready),
    .inv_re           (inv_re),
    .inv_im           (inv_im),
    .inv_q            (inv_q),
    .inv_u            (inv_u),
    .inv_exp          (inv_exp),
    .inv_seq          (inv_seq),
    .copy             (),
    .wb_free          (wb_free),
    .wb_wr_en         (),
    .wb_wr_addr       (),
    .wb_wr_data       (),
    .wb_done          (),
    .wb_exp           (),
    .wb_seq           ()
  );

endmodule
