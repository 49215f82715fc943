// Gram unit, normalizer and factor unit with the queue, read data and copy free, for property checks.
module scale_feed_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        full_valid,
  input  logic [1:0]  full_bank,
  input  logic [6:0]  full_seq,
  input  logic [31:0] full_nv,
  input  logic [63:0] gram_rd_data,
  input  logic        copy
);

  logic         load_ready;
  logic         ret_valid;
  logic [5:0]   ret_index;
  logic [39:0]  ret_re;
  logic [39:0]  ret_im;
  logic [31:0]  ret_nv;
  logic [6:0]   ret_seq;
  logic         ld_valid;
  logic [5:0]   ld_index;
  logic [17:0]  ld_re;
  logic [17:0]  ld_im;
  logic         ld_last;
  logic [39:0]  ld_shift;
  logic [135:0] ld_gain;
  logic [6:0]   ld_seq;

  zfw_gram u_gram (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .full_valid        (full_valid),
    .full_bank         (full_bank),
    .full_seq          (full_seq),
    .full_nv           (full_nv),
    .gram_take         (),
    .gram_release      (),
    .gram_release_bank (),
    .gram_rd_en        (),
    .gram_rd_bank      (),
    .gram_rd_addr      (),
    .gram_rd_data      (gram_rd_data),
    .load_ready        (load_ready),
    .ret_valid         (ret_valid),
    .ret_index         (ret_index),
    .ret_re            (ret_re),
    .ret_im            (ret_im),
    .ret_nv            (ret_nv),
    .ret_seq           (ret_seq)
  );

  zfw_normalize u_normalize (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .ret_valid (ret_valid),
    .ret_index (ret_index),
    .ret_re    (ret_re),
    .ret_im    (ret_im),
    .ret_nv    (ret_nv),
    .ret_seq   (ret_seq),
    .ld_valid  (ld_valid),
    .ld_index  (ld_index),
    .ld_re     (ld_re),
    .ld_im     (ld_im),
    .ld_last   (ld_last),
    .ld_shift  (ld_shift),
    .ld_gain   (ld_gain),
    .ld_seq    (ld_seq)
  );

  zfw_factor_checked u_factor (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .ld_valid   (ld_valid),
    .ld_index   (ld_index),
    .ld_re      (ld_re),
    .ld_im      (ld_im),
    .ld_last    (ld_last),
    .ld_shift   (ld_shift),
    .ld_gain    (ld_gain),
    .ld_seq     (ld_seq),
    .load_ready (load_ready),
    .inv_ready  (),
    .inv_re     (),
    .inv_im     (),
    .inv_q      (),
    .inv_u      (),
    .inv_exp    (),
    .inv_seq    (),
    .copy       (copy)
  );

endmodule
