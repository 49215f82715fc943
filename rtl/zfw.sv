// Zero-forcing beamforming weight engine for one carrier.
module zfw #(
  parameter int LANES = 3
) (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,

  input  logic [63:0] west_data,
  input  logic        west_valid,
  input  logic        west_start,
  input  logic [1:0]  west_carrier,

  output logic [63:0] east_data,
  output logic        east_valid,
  output logic        east_start,
  output logic [1:0]  east_carrier,

  output logic [63:0] north_data,
  output logic        north_valid,
  input  logic        north_ready,
  output logic        north_last,
  output logic [7:0]  north_exponent,
  output logic [6:0]  north_group,

  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // SCAN
  // The chains are stitched in the layout, which connects scan_in and
  // drives scan_out. The RTL only reserves the pins.
  assign scan_out = 8'd0;

  // RESETS
  logic core_rst_sync_n;
  logic axi_rst_sync_n;

  zfw_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  zfw_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .rst_n_out (axi_rst_sync_n)
  );

  // FORWARD PATH
  logic [63:0] cap_data;
  logic        cap_valid;
  logic        cap_start;
  logic [1:0]  cap_carrier;

  zfw_forward u_forward (
    .clk          (core_clk),
    .west_data    (west_data),
    .west_valid   (west_valid),
    .west_start   (west_start),
    .west_carrier (west_carrier),
    .east_data    (east_data),
    .east_valid   (east_valid),
    .east_start   (east_start),
    .east_carrier (east_carrier),
    .cap_data     (cap_data),
    .cap_valid    (cap_valid),
    .cap_start    (cap_start),
    .cap_carrier  (cap_carrier)
  );

  // INGRESS
  logic        cfg_enable;
  logic [1:0]  cfg_carrier;
  logic [31:0] cfg_noise_var;
  logic        free_valid;
  logic [1:0]  free_bank;
  logic        alloc;
  logic        fill_done;
  logic [1:0]  fill_bank;
  logic [6:0]  fill_seq;
  logic [31:0] fill_nv;
  logic        wr_en;
  logic [1:0]  wr_bank;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;
  logic        ev_start;
  logic        ev_no_bank;
  logic        ev_aborted;
  logic        ev_late;
  logic        ev_ignored;

  zfw_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .cap_data      (cap_data),
    .cap_valid     (cap_valid),
    .cap_start     (cap_start),
    .cap_carrier   (cap_carrier),
    .cfg_enable    (cfg_enable),
    .cfg_carrier   (cfg_carrier),
    .cfg_noise_var (cfg_noise_var),
    .free_valid    (free_valid),
    .free_bank     (free_bank),
    .alloc         (alloc),
    .fill_done     (fill_done),
    .fill_bank     (fill_bank),
    .fill_seq      (fill_seq),
    .fill_nv       (fill_nv),
    .wr_en         (wr_en),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .ev_start      (ev_start),
    .ev_no_bank    (ev_no_bank),
    .ev_aborted    (ev_aborted),
    .ev_late       (ev_late),
    .ev_ignored    (ev_ignored)
  );

  // SEQUENCER
  logic        full_valid;
  logic [1:0]  full_bank;
  logic [6:0]  full_seq;
  logic [31:0] full_nv;
  logic        gram_take;
  logic        gram_release;
  logic [1:0]  gram_release_bank;
  logic        held_valid;
  logic [1:0]  held_bank;
  logic [6:0]  held_seq;
  logic        exp_take;
  logic        exp_release;
  logic [1:0]  exp_release_bank;
  logic        ev_sent;
  logic        ev_clamped;
  logic [11:0] bank_state;
  logic [1:0]  weight_full;
  logic [15:0] groups_started;
  logic [15:0] groups_sent;
  logic [15:0] drop_no_bank;
  logic [15:0] drop_aborted;
  logic [15:0] drop_late;
  logic [15:0] beats_ignored;
  logic [15:0] groups_clamped;
  logic        clear_request;
  logic        group_error;

  zfw_control u_control (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .free_valid        (free_valid),
    .free_bank         (free_bank),
    .alloc             (alloc),
    .fill_done         (fill_done),
    .fill_bank         (fill_bank),
    .fill_seq          (fill_seq),
    .fill_nv           (fill_nv),
    .full_valid        (full_valid),
    .full_bank         (full_bank),
    .full_seq          (full_seq),
    .full_nv           (full_nv),
    .gram_take         (gram_take),
    .gram_release      (gram_release),
    .gram_release_bank (gram_release_bank),
    .held_valid        (held_valid),
    .held_bank         (held_bank),
    .held_seq          (held_seq),
    .exp_take          (exp_take),
    .exp_release       (exp_release),
    .exp_release_bank  (exp_release_bank),
    .ev_start          (ev_start),
    .ev_no_bank        (ev_no_bank),
    .ev_aborted        (ev_aborted),
    .ev_late           (ev_late),
    .ev_ignored        (ev_ignored),
    .ev_sent           (ev_sent),
    .ev_clamped        (ev_clamped),
    .bank_state        (bank_state),
    .groups_started    (groups_started),
    .groups_sent       (groups_sent),
    .drop_no_bank      (drop_no_bank),
    .drop_aborted      (drop_aborted),
    .drop_late         (drop_late),
    .beats_ignored     (beats_ignored),
    .groups_clamped    (groups_clamped),
    .clear_request     (clear_request),
    .group_error       (group_error)
  );

  // ESTIMATE BANKS
  logic        gram_rd_en;
  logic [1:0]  gram_rd_bank;
  logic [6:0]  gram_rd_addr;
  logic [63:0] gram_rd_data;
  logic        exp_rd_en;
  logic [1:0]  exp_rd_bank;
  logic [6:0]  exp_rd_addr;
  logic [63:0] exp_rd_data;

  zfw_bank_switch u_bank_switch (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .wr_en        (wr_en),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .gram_rd_en   (gram_rd_en),
    .gram_rd_bank (gram_rd_bank),
    .gram_rd_addr (gram_rd_addr),
    .gram_rd_data (gram_rd_data),
    .exp_rd_en    (exp_rd_en),
    .exp_rd_bank  (exp_rd_bank),
    .exp_rd_addr  (exp_rd_addr),
    .exp_rd_data  (exp_rd_data)
  );

  // GRAM AND NORMALIZE
  logic        load_ready;
  logic        ret_valid;
  logic [5:0]  ret_index;
  logic [39:0] ret_re;
  logic [39:0] ret_im;
  logic [31:0] ret_nv;
  logic [6:0]  ret_seq;

  zfw_gram u_gram (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .full_valid        (full_valid),
    .full_bank         (full_bank),
    .full_seq          (full_seq),
    .full_nv           (full_nv),
    .gram_take         (gram_take),
    .gram_release      (gram_release),
    .gram_release_bank (gram_release_bank),
    .gram_rd_en        (gram_rd_en),
    .gram_rd_bank      (gram_rd_bank),
    .gram_rd_addr      (gram_rd_addr),
    .gram_rd_data      (gram_rd_data),
    .load_ready        (load_ready),
    .ret_valid         (ret_valid),
    .ret_index         (ret_index),
    .ret_re            (ret_re),
    .ret_im            (ret_im),
    .ret_nv            (ret_nv),
    .ret_seq           (ret_seq)
  );

  logic         ld_valid;
  logic [5:0]   ld_index;
  logic [17:0]  ld_re;
  logic [17:0]  ld_im;
  logic         ld_last;
  logic [39:0]  ld_shift;
  logic [135:0] ld_gain;
  logic [6:0]   ld_seq;

  zfw_normalize u_normalize (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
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

  // FACTOR
  logic         inv_ready;
  logic [647:0] inv_re;      // slot e in bits 18e+17:18e
  logic [647:0] inv_im;
  logic [47:0]  inv_q;       // q_l in bits 6l+5:6l
  logic [39:0]  inv_u;       // u_j in bits 5j+4:5j
  logic [7:0]   inv_exp;
  logic [6:0]   inv_seq;
  logic         inv_clamped;
  logic         copy;

  zfw_factor u_factor (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .ld_valid    (ld_valid),
    .ld_index    (ld_index),
    .ld_re       (ld_re),
    .ld_im       (ld_im),
    .ld_last     (ld_last),
    .ld_shift    (ld_shift),
    .ld_gain     (ld_gain),
    .ld_seq      (ld_seq),
    .load_ready  (load_ready),
    .inv_ready   (inv_ready),
    .inv_re      (inv_re),
    .inv_im      (inv_im),
    .inv_q       (inv_q),
    .inv_u       (inv_u),
    .inv_exp     (inv_exp),
    .inv_seq     (inv_seq),
    .inv_clamped (inv_clamped),
    .copy        (copy)
  );

  // EXPANSION
  logic        wb_free;
  logic        wb_wr_en;
  logic [6:0]  wb_wr_addr;
  logic [63:0] wb_wr_data;
  logic        wb_done;
  logic [7:0]  wb_exp;
  logic [6:0]  wb_seq;
  logic        wb_clamped;

  zfw_expansion #(
    .LANES (LANES)
  ) u_expansion (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .held_valid       (held_valid),
    .held_bank        (held_bank),
    .held_seq         (held_seq),
    .exp_take         (exp_take),
    .exp_release      (exp_release),
    .exp_release_bank (exp_release_bank),
    .exp_rd_en        (exp_rd_en),
    .exp_rd_bank      (exp_rd_bank),
    .exp_rd_addr      (exp_rd_addr),
    .exp_rd_data      (exp_rd_data),
    .inv_ready        (inv_ready),
    .inv_re           (inv_re),
    .inv_im           (inv_im),
    .inv_q            (inv_q),
    .inv_u            (inv_u),
    .inv_exp          (inv_exp),
    .inv_seq          (inv_seq),
    .inv_clamped      (inv_clamped),
    .copy             (copy),
    .wb_free          (wb_free),
    .wb_wr_en         (wb_wr_en),
    .wb_wr_addr       (wb_wr_addr),
    .wb_wr_data       (wb_wr_data),
    .wb_done          (wb_done),
    .wb_exp           (wb_exp),
    .wb_seq           (wb_seq),
    .wb_clamped       (wb_clamped)
  );

  assign ev_clamped = wb_done && wb_clamped;

  // WEIGHT STREAM
  zfw_weight_out u_weight_out (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .wb_wr_en       (wb_wr_en),
    .wb_wr_addr     (wb_wr_addr),
    .wb_wr_data     (wb_wr_data),
    .wb_done        (wb_done),
    .wb_exp         (wb_exp),
    .wb_seq         (wb_seq),
    .wb_free        (wb_free),
    .north_data     (north_data),
    .north_valid    (north_valid),
    .north_ready    (north_ready),
    .north_last     (north_last),
    .north_exponent (north_exponent),
    .north_group    (north_group),
    .weight_full    (weight_full),
    .ev_sent        (ev_sent)
  );

  // REGISTERS
  zfw_axi_regs u_axi_regs (
    .clk            (axi_clk),
    .rst_n          (axi_rst_sync_n),
    .scan_en        (scan_en),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .cfg_enable     (cfg_enable),
    .cfg_carrier    (cfg_carrier),
    .cfg_noise_var  (cfg_noise_var),
    .lanes          (2'(LANES)),
    .core_in_reset  (~core_rst_sync_n),
    .bank_state     (bank_state),
    .weight_full    (weight_full),
    .groups_started (groups_started),
    .groups_sent    (groups_sent),
    .drop_no_bank   (drop_no_bank),
    .drop_aborted   (drop_aborted),
    .drop_late      (drop_late),
    .beats_ignored  (beats_ignored),
    .groups_clamped (groups_clamped),
    .clear_request  (clear_request),
    .group_error    (group_error)
  );

endmodule
