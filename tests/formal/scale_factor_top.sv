// Factor unit with every input free, for property checks.
module scale_factor_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ld_valid,
  input  logic [5:0]    ld_index,
  input  logic [17:0]   ld_re,
  input  logic [17:0]   ld_im,
  input  logic          ld_last,
  input  logic [39:0]   ld_shift,
  input  logic [135:0]  ld_gain,
  input  logic [6:0]    ld_seq,
  input  logic          copy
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
    .load_ready (),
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
