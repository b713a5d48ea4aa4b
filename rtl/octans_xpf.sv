module octans_xpf #(
  parameter int N_TAPS = 6
) (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        clk_egr,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        rst_egr_n,

  input  logic        sym_h_valid,
  input  logic [9:0]  sym_h_i,
  input  logic [9:0]  sym_h_q,
  input  logic        sym_v_valid,
  input  logic [9:0]  sym_v_i,
  input  logic [9:0]  sym_v_q,

  output logic        egr_valid,
  input  logic        egr_ready,
  output logic [31:0] egr_data,
  output logic        egr_sof,
  output logic        egr_eof,
  output logic        egr_err,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic [7:0]  test_scan_in,
  output logic [7:0]  test_scan_out,
  input  logic        test_mbist_mode,
  input  logic        test_mbist_start,
  output logic        test_mbist_done,
  output logic        test_mbist_fail
);

  // scan chains are stitched by the flow
  assign test_scan_out = 8'd0;

  // resets
  logic core_root_n;
  logic axi_reset_n;
  logic egr_reset_n;

  xpf_reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_root_n)
  );

  xpf_reset_sync u_reset_axi (
    .clk        (clk_axi),
    .rst_n      (rst_axi_n),
    .test_mode  (test_mode),
    .rst_sync_n (axi_reset_n)
  );

  xpf_reset_sync u_reset_egr (
    .clk        (clk_egr),
    .rst_n      (rst_egr_n),
    .test_mode  (test_mode),
    .rst_sync_n (egr_reset_n)
  );

  // core reset release
  // One register per unit takes the root's release, so every core register leaves reset on the
  // same edge and recovery is timed from a nearby driver.
  logic input_reset_n;
  logic sync_reset_n;
  logic canceller_h_reset_n;
  logic canceller_v_reset_n;
  logic slicer_h_reset_n;
  logic slicer_v_reset_n;
  logic deframe_h_reset_n;
  logic deframe_v_reset_n;
  logic reasm_reset_n;
  logic egress_reset_n;
  logic regs_reset_n;
  logic mbist_reset_n;

  xpf_reset_release u_release_input (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .root_n     (core_root_n),
    .test_mode  (test_mode),
    .unit_rst_n (input_reset_n)
  );

  xpf_reset_release u_release_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .root_n     (core_root_n),
    .test_mode  (test_mode),
    .unit_rst_n (sync_reset_n)
  );

  xpf_reset_release u_release_canceller_h (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .root_n     (core_root_n),
    .test_mode  (test_mode),
    .unit_rst_n (canceller_h_reset_n)
  );

  xpf_reset_release u_release_canceller_v (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .root_n     (core_root_n),
    .test_mode  (test_mode),
    .unit_rst_n (canceller_v_reset_n)
  );

  xpf_reset_release u_release_slicer_h (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .root_n     (core_root_n),
    .test_mode  (test_mode),
    .unit_rst_n (slicer_h_reset_n)
  );

  xpf_reset_release u_release_slicer_v (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .root_n     (core_root_n),
    .test_mode  (test_mode),
    .unit_rst_n (slicer_v_reset_n)
  );

  xpf_reset_release u_release_deframe_h (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .root_n     (core_root_n),
    .test_mode  (test_mode),
    .unit_rst_n (deframe_h_reset_n)
  );

  xpf_reset_release u_release_deframe_v (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .root_n     (core_root_n),
    .test_mode  (test_mode),
    .unit_rst_n (deframe_v_reset_n)
  );

  xpf_reset_release u_release_reasm (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .root_n     (core_root_n),
    .test_mode  (test_mode),
    .unit_rst_n (reasm_reset_n)
  );

  xpf_reset_release u_release_egress (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .root_n     (core_root_n),
    .test_mode  (test_mode),
    .unit_rst_n (egress_reset_n)
  );

  xpf_reset_release u_release_regs (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .root_n     (core_root_n),
    .test_mode  (test_mode),
    .unit_rst_n (regs_reset_n)
  );

  xpf_reset_release u_release_mbist (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .root_n     (core_root_n),
    .test_mode  (test_mode),
    .unit_rst_n (mbist_reset_n)
  );

  // foreign reset flags between clk_core and clk_axi
  logic core_seen_n;
  logic core_in_reset;
  logic axi_seen_n;
  logic axi_in_reset;

  xpf_reset_sync u_core_flag_reset (
    .clk        (clk_axi),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_seen_n)
  );

  xpf_sync u_core_flag_sync (
    .clk   (clk_axi),
    .rst_n (axi_reset_n),
    .d     (!core_seen_n),
    .q     (core_in_reset)
  );

  xpf_reset_sync u_axi_flag_reset (
    .clk        (clk_core),
    .rst_n      (rst_axi_n),
    .test_mode  (test_mode),
    .rst_sync_n (axi_seen_n)
  );

  xpf_sync u_axi_flag_sync (
    .clk   (clk_core),
    .rst_n (regs_reset_n),
    .d     (!axi_seen_n),
    .q     (axi_in_reset)
  );

  // configuration and commands
  logic        cfg_enable;
  logic        cfg_adapt;
  logic [3:0]  cfg_mu_shift;
  logic [6:0]  cfg_acq_thr;
  logic [6:0]  cfg_trk_thr;
  logic [3:0]  cfg_miss_limit;
  logic [31:0] cfg_uw_i;
  logic [31:0] cfg_uw_q;
  logic        cmd_mbist_start;
  logic        cmd_relock;
  logic        cmd_coef_clear;
  logic        mbist_test_start;
  logic [3:0]  coef_sel;

  // memory test
  logic          dp_clear;
  logic          mbist_own;
  logic          mbist_busy;
  logic          mbist_done;
  logic [11:0]   mbist_fail;
  logic          bist_en;
  logic          bist_men;
  logic          bist_wen;
  logic          bist_ren;
  logic [7:0]    bist_addr;
  logic [1:0]    bist_code;
  logic [11:0]   bist_fail;
  logic          switch_ack;

  // input
  logic       pair_valid;
  logic [9:0] raw_h_i;
  logic [9:0] raw_h_q;
  logic [9:0] raw_v_i;
  logic [9:0] raw_v_q;
  logic [9:0] pair_h_i;
  logic [9:0] pair_h_q;
  logic [9:0] pair_v_i;
  logic [9:0] pair_v_q;
  logic       pair_drop;

  // frame sync
  logic        locked;
  logic [1:0]  rot_h;
  logic [1:0]  rot_v;
  logic        slip_h;
  logic        slip_v;
  logic        lock_lost;
  logic        adapt_hold;
  logic [1:0]  tag_class;
  logic [10:0] tag_pos;

  xpf_input u_input (
    .clk         (clk_core),
    .rst_n       (input_reset_n),
    .clear       (dp_clear),
    .sym_h_valid (sym_h_valid),
    .sym_h_i     (sym_h_i),
    .sym_h_q     (sym_h_q),
    .sym_v_valid (sym_v_valid),
    .sym_v_i     (sym_v_i),
    .sym_v_q     (sym_v_q),
    .enable      (cfg_enable),
    .rot_h       (rot_h),
    .rot_v       (rot_v),
    .slip_h      (slip_h),
    .slip_v      (slip_v),
    .pair_valid  (pair_valid),
    .raw_h_i     (raw_h_i),
    .raw_h_q     (raw_h_q),
    .raw_v_i     (raw_v_i),
    .raw_v_q     (raw_v_q),
    .pair_h_i    (pair_h_i),
    .pair_h_q    (pair_h_q),
    .pair_v_i    (pair_v_i),
    .pair_v_q    (pair_v_q),
    .pair_drop   (pair_drop)
  );

  xpf_frame_sync u_sync (
    .clk            (clk_core),
    .rst_n          (sync_reset_n),
    .clear          (dp_clear),
    .pair_valid     (pair_valid),
    .raw_h_i        (raw_h_i),
    .raw_h_q        (raw_h_q),
    .raw_v_i        (raw_v_i),
    .raw_v_q        (raw_v_q),
    .cfg_uw_i       (cfg_uw_i),
    .cfg_uw_q       (cfg_uw_q),
    .cfg_acq_thr    (cfg_acq_thr),
    .cfg_trk_thr    (cfg_trk_thr),
    .cfg_miss_limit (cfg_miss_limit),
    .cmd_relock     (cmd_relock),
    .locked         (locked),
    .rot_h          (rot_h),
    .rot_v          (rot_v),
    .slip_h         (slip_h),
    .slip_v         (slip_v),
    .lock_lost      (lock_lost),
    .adapt_hold     (adapt_hold),
    .tag_class      (tag_class),
    .tag_pos        (tag_pos)
  );

  // unique-word hold of the pair
  logic uw_miss_h;
  logic uw_miss_v;
  logic uw_hold;

  assign uw_hold = uw_miss_h | uw_miss_v;

  // H polarization
  logic        y_h_valid;
  logic [11:0] y_h_i;
  logic [11:0] y_h_q;
  logic [1:0]  y_h_class;
  logic [10:0] y_h_pos;
  logic [13:0] coef_h_re;
  logic [13:0] coef_h_im;
  logic        err_h_valid;
  logic [11:0] err_h_i;
  logic [11:0] err_h_q;
  logic        dec_h_valid;
  logic [1:0]  dec_h_class;
  logic [10:0] dec_h_pos;
  logic [9:0]  dec_h_bits;
  logic [2:0]  profile_h;
  logic        frame_ok_h;
  logic        hdr_err_h;
  logic        seq_reject_h;
  logic        overflow_h;
  logic        df_h_valid;
  logic        df_h_ready;
  logic [1:0]  df_h_kind;
  logic [11:0] df_h_seq;
  logic [8:0]  df_h_len;
  logic [63:0] df_h_data;
  logic        df_h_hist_lost;

  xpf_canceller #(
    .N_TAPS (N_TAPS)
  ) u_xpic_h (
    .clk            (clk_core),
    .rst_n          (canceller_h_reset_n),
    .clear          (dp_clear),
    .test_scan_en   (test_scan_en),
    .pair_valid     (pair_valid),
    .own_i          (pair_h_i),
    .own_q          (pair_h_q),
    .oth_i          (pair_v_i),
    .oth_q          (pair_v_q),
    .tag_class      (tag_class),
    .tag_pos        (tag_pos),
    .locked         (locked),
    .adapt_hold     (adapt_hold),
    .uw_hold        (uw_hold),
    .cfg_adapt      (cfg_adapt),
    .cfg_mu_shift   (cfg_mu_shift),
    .cmd_coef_clear (cmd_coef_clear),
    .frame_ok       (frame_ok_h),
    .err_valid      (err_h_valid),
    .err_i          (err_h_i),
    .err_q          (err_h_q),
    .coef_sel       (coef_sel),
    .y_valid        (y_h_valid),
    .y_i            (y_h_i),
    .y_q            (y_h_q),
    .y_class        (y_h_class),
    .y_pos          (y_h_pos),
    .coef_re        (coef_h_re),
    .coef_im        (coef_h_im)
  );

  // the deframer sizes each symbol from its own profile, so dec_nbits is not used
  xpf_slicer u_slicer_h (
    .clk       (clk_core),
    .rst_n     (slicer_h_reset_n),
    .clear     (dp_clear),
    .y_valid   (y_h_valid),
    .y_i       (y_h_i),
    .y_q       (y_h_q),
    .y_class   (y_h_class),
    .y_pos     (y_h_pos),
    .profile   (profile_h),
    .cfg_uw_i  (cfg_uw_i),
    .cfg_uw_q  (cfg_uw_q),
    .err_valid (err_h_valid),
    .err_i     (err_h_i),
    .err_q     (err_h_q),
    .uw_miss   (uw_miss_h),
    .dec_valid (dec_h_valid),
    .dec_class (dec_h_class),
    .dec_pos   (dec_h_pos),
    .dec_bits  (dec_h_bits),
    .dec_nbits ()
  );

  xpf_deframer u_deframe_h (
    .clk          (clk_core),
    .rst_n        (deframe_h_reset_n),
    .clear        (dp_clear),
    .locked       (locked),
    .dec_valid    (dec_h_valid),
    .dec_class    (dec_h_class),
    .dec_pos      (dec_h_pos),
    .dec_bits     (dec_h_bits),
    .profile      (profile_h),
    .frame_ok     (frame_ok_h),
    .hdr_err      (hdr_err_h),
    .seq_reject   (seq_reject_h),
    .overflow     (overflow_h),
    .df_valid     (df_h_valid),
    .df_ready     (df_h_ready),
    .df_kind      (df_h_kind),
    .df_seq       (df_h_seq),
    .df_len       (df_h_len),
    .df_data      (df_h_data),
    .df_hist_lost (df_h_hist_lost),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_code    (bist_code),
    .bist_fail    (bist_fail[8])
  );

  // V polarization
  logic        y_v_valid;
  logic [11:0] y_v_i;
  logic [11:0] y_v_q;
  logic [1:0]  y_v_class;
  logic [10:0] y_v_pos;
  logic [13:0] coef_v_re;
  logic [13:0] coef_v_im;
  logic        err_v_valid;
  logic [11:0] err_v_i;
  logic [11:0] err_v_q;
  logic        dec_v_valid;
  logic [1:0]  dec_v_class;
  logic [10:0] dec_v_pos;
  logic [9:0]  dec_v_bits;
  logic [2:0]  profile_v;
  logic        frame_ok_v;
  logic        hdr_err_v;
  logic        seq_reject_v;
  logic        overflow_v;
  logic        df_v_valid;
  logic        df_v_ready;
  logic [1:0]  df_v_kind;
  logic [11:0] df_v_seq;
  logic [8:0]  df_v_len;
  logic [63:0] df_v_data;
  logic        df_v_hist_lost;

  xpf_canceller #(
    .N_TAPS (N_TAPS)
  ) u_xpic_v (
    .clk            (clk_core),
    .rst_n          (canceller_v_reset_n),
    .clear          (dp_clear),
    .test_scan_en   (test_scan_en),
    .pair_valid     (pair_valid),
    .own_i          (pair_v_i),
    .own_q          (pair_v_q),
    .oth_i          (pair_h_i),
    .oth_q          (pair_h_q),
    .tag_class      (tag_class),
    .tag_pos        (tag_pos),
    .locked         (locked),
    .adapt_hold     (adapt_hold),
    .uw_hold        (uw_hold),
    .cfg_adapt      (cfg_adapt),
    .cfg_mu_shift   (cfg_mu_shift),
    .cmd_coef_clear (cmd_coef_clear),
    .frame_ok       (frame_ok_v),
    .err_valid      (err_v_valid),
    .err_i          (err_v_i),
    .err_q          (err_v_q),
    .coef_sel       (coef_sel),
    .y_valid        (y_v_valid),
    .y_i            (y_v_i),
    .y_q            (y_v_q),
    .y_class        (y_v_class),
    .y_pos          (y_v_pos),
    .coef_re        (coef_v_re),
    .coef_im        (coef_v_im)
  );

  xpf_slicer u_slicer_v (
    .clk       (clk_core),
    .rst_n     (slicer_v_reset_n),
    .clear     (dp_clear),
    .y_valid   (y_v_valid),
    .y_i       (y_v_i),
    .y_q       (y_v_q),
    .y_class   (y_v_class),
    .y_pos     (y_v_pos),
    .profile   (profile_v),
    .cfg_uw_i  (cfg_uw_i),
    .cfg_uw_q  (cfg_uw_q),
    .err_valid (err_v_valid),
    .err_i     (err_v_i),
    .err_q     (err_v_q),
    .uw_miss   (uw_miss_v),
    .dec_valid (dec_v_valid),
    .dec_class (dec_v_class),
    .dec_pos   (dec_v_pos),
    .dec_bits  (dec_v_bits),
    .dec_nbits ()
  );

  xpf_deframer u_deframe_v (
    .clk          (clk_core),
    .rst_n        (deframe_v_reset_n),
    .clear        (dp_clear),
    .locked       (locked),
    .dec_valid    (dec_v_valid),
    .dec_class    (dec_v_class),
    .dec_pos      (dec_v_pos),
    .dec_bits     (dec_v_bits),
    .profile      (profile_v),
    .frame_ok     (frame_ok_v),
    .hdr_err      (hdr_err_v),
    .seq_reject   (seq_reject_v),
    .overflow     (overflow_v),
    .df_valid     (df_v_valid),
    .df_ready     (df_v_ready),
    .df_kind      (df_v_kind),
    .df_seq       (df_v_seq),
    .df_len       (df_v_len),
    .df_data      (df_v_data),
    .df_hist_lost (df_v_hist_lost),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_code    (bist_code),
    .bist_fail    (bist_fail[9])
  );

  // reassembly and egress
  logic        wr_valid;
  logic [63:0] wr_data;
  logic        wr_ready;
  logic        len_push;
  logic [9:0]  len_words;
  logic        egr_in_reset;
  logic [11:0] expected_seq;
  logic        expected_valid;
  logic        discard_h;
  logic        discard_v;
  logic        seq_skip;
  logic        frames_out;
  logic        egr_drop;

  xpf_reassembly u_reasm (
    .clk            (clk_core),
    .rst_n          (reasm_reset_n),
    .clear          (dp_clear),
    .locked         (locked),
    .df_h_valid     (df_h_valid),
    .df_h_ready     (df_h_ready),
    .df_h_kind      (df_h_kind),
    .df_h_seq       (df_h_seq),
    .df_h_len       (df_h_len),
    .df_h_data      (df_h_data),
    .df_h_hist_lost (df_h_hist_lost),
    .df_v_valid     (df_v_valid),
    .df_v_ready     (df_v_ready),
    .df_v_kind      (df_v_kind),
    .df_v_seq       (df_v_seq),
    .df_v_len       (df_v_len),
    .df_v_data      (df_v_data),
    .df_v_hist_lost (df_v_hist_lost),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data),
    .wr_ready       (wr_ready),
    .len_push       (len_push),
    .len_words      (len_words),
    .egr_in_reset   (egr_in_reset),
    .expected_seq   (expected_seq),
    .expected_valid (expected_valid),
    .discard_h      (discard_h),
    .discard_v      (discard_v),
    .seq_skip       (seq_skip),
    .frames_out     (frames_out),
    .egr_drop       (egr_drop),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_code      (bist_code),
    .bist_fail      (bist_fail[7:0])
  );

  xpf_egress u_egress (
    .clk_core        (clk_core),
    .rst_core_n      (egress_reset_n),
    .rst_core_raw_n  (rst_core_n),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_ready        (wr_ready),
    .len_push        (len_push),
    .len_words       (len_words),
    .mbist_own       (mbist_own),
    .egr_in_reset    (egr_in_reset),
    .switch_ack      (switch_ack),
    .clk_egr         (clk_egr),
    .rst_egr_n       (egr_reset_n),
    .rst_egr_raw_n   (rst_egr_n),
    .egr_valid       (egr_valid),
    .egr_ready       (egr_ready),
    .egr_data        (egr_data),
    .egr_sof         (egr_sof),
    .egr_eof         (egr_eof),
    .egr_err         (egr_err),
    .test_mode       (test_mode),
    .test_scan_en    (test_scan_en),
    .test_mbist_mode (test_mbist_mode),
    .bist_en         (bist_en),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_code       (bist_code),
    .bist_fail       (bist_fail[11:10])
  );

  // registers and memory test
  xpf_regs u_regs (
    .clk_axi            (clk_axi),
    .rst_axi_n          (axi_reset_n),
    .core_in_reset      (core_in_reset),
    .test_scan_en       (test_scan_en),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .test_mbist_mode    (test_mbist_mode),
    .test_mbist_start   (test_mbist_start),
    .test_mbist_done    (test_mbist_done),
    .test_mbist_fail    (test_mbist_fail),
    .cfg_enable         (cfg_enable),
    .cfg_adapt          (cfg_adapt),
    .cfg_mu_shift       (cfg_mu_shift),
    .cfg_acq_thr        (cfg_acq_thr),
    .cfg_trk_thr        (cfg_trk_thr),
    .cfg_miss_limit     (cfg_miss_limit),
    .cfg_uw_i           (cfg_uw_i),
    .cfg_uw_q           (cfg_uw_q),
    .clk_core           (clk_core),
    .rst_core_n         (regs_reset_n),
    .axi_in_reset       (axi_in_reset),
    .cmd_mbist_start    (cmd_mbist_start),
    .cmd_relock         (cmd_relock),
    .cmd_coef_clear     (cmd_coef_clear),
    .mbist_test_start   (mbist_test_start),
    .locked             (locked),
    .rot_h              (rot_h),
    .rot_v              (rot_v),
    .profile_h          (profile_h),
    .profile_v          (profile_v),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_own          (mbist_own),
    .mbist_fail         (mbist_fail),
    .expected_seq       (expected_seq),
    .expected_valid     (expected_valid),
    .pair_drop          (pair_drop),
    .hdr_err_h          (hdr_err_h),
    .hdr_err_v          (hdr_err_v),
    .seq_reject_h       (seq_reject_h),
    .seq_reject_v       (seq_reject_v),
    .overflow_h         (overflow_h),
    .overflow_v         (overflow_v),
    .lock_lost          (lock_lost),
    .frames_out         (frames_out),
    .discard_h          (discard_h),
    .discard_v          (discard_v),
    .seq_skip           (seq_skip),
    .egr_drop           (egr_drop),
    .coef_sel           (coef_sel),
    .coef_h_re          (coef_h_re),
    .coef_h_im          (coef_h_im),
    .coef_v_re          (coef_v_re),
    .coef_v_im          (coef_v_im)
  );

  xpf_mbist u_mbist (
    .clk               (clk_core),
    .rst_n             (mbist_reset_n),
    .start             (cmd_mbist_start),
    .test_mbist_mode   (test_mbist_mode),
    .test_mbist_start  (mbist_test_start),
    .egress_switch_ack (switch_ack),
    .own               (mbist_own),
    .dp_clear          (dp_clear),
    .busy              (mbist_busy),
    .done              (mbist_done),
    .fail              (mbist_fail),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_code         (bist_code),
    .bist_fail         (bist_fail)
  );

endmodule
