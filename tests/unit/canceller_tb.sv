module canceller_tb;

  parameter int N_TAPS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        pair_valid = 1'b0;
  logic [9:0]  own_i = '0;
  logic [9:0]  own_q = '0;
  logic [9:0]  oth_i = '0;
  logic [9:0]  oth_q = '0;
  logic [1:0]  tag_class = '0;
  logic [10:0] tag_pos = '0;
  logic        locked = 1'b0;
  logic        adapt_hold = 1'b0;
  logic        other_uw_miss = 1'b0;
  logic        cfg_adapt = 1'b0;
  logic [3:0]  cfg_mu_shift = '0;
  logic        frame_ok = 1'b0;
  logic [2:0]  profile = '0;
  logic [3:0]  coef_sel = '0;
  logic        cmd_coef_clear = 1'b0;
  logic        clear = 1'b0;
  logic [31:0] uw_i = 32'h1E6A_2C47;
  logic [31:0] uw_q = 32'hB38D_5F09;

  logic        y_valid;
  logic [11:0] y_i;
  logic [11:0] y_q;
  logic [1:0]  y_class;
  logic [10:0] y_pos;
  logic [13:0] coef_re;
  logic [13:0] coef_im;
  logic        err_valid;
  logic [11:0] err_i;
  logic [11:0] err_q;
  logic        uw_miss;
  logic        dec_valid;
  logic [1:0]  dec_class;
  logic [10:0] dec_pos;
  logic [9:0]  dec_bits;
  logic [3:0]  dec_nbits;

  xpf_canceller #(.N_TAPS(N_TAPS)) u_canceller (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .test_scan_en   (1'b0),
    .pair_valid     (pair_valid),
    .own_i          (own_i),
    .own_q          (own_q),
    .oth_i          (oth_i),
    .oth_q          (oth_q),
    .tag_class      (tag_class),
    .tag_pos        (tag_pos),
    .locked         (locked),
    .adapt_hold     (adapt_hold),
    .uw_hold        (uw_miss | other_uw_miss),
    .cfg_adapt      (cfg_adapt),
    .cfg_mu_shift   (cfg_mu_shift),
    .cmd_coef_clear (cmd_coef_clear),
    .frame_ok       (frame_ok),
    .err_valid      (err_valid),
    .err_i          (err_i),
    .err_q          (err_q),
    .coef_sel       (coef_sel),
    .y_valid        (y_valid),
    .y_i            (y_i),
    .y_q            (y_q),
    .y_class        (y_class),
    .y_pos          (y_pos),
    .coef_re        (coef_re),
    .coef_im        (coef_im)
  );

  xpf_slicer u_slicer (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .y_valid   (y_valid),
    .y_i       (y_i),
    .y_q       (y_q),
    .y_class   (y_class),
    .y_pos     (y_pos),
    .profile   (profile),
    .cfg_uw_i  (uw_i),
    .cfg_uw_q  (uw_q),
    .err_valid (err_valid),
    .err_i     (err_i),
    .err_q     (err_q),
    .uw_miss   (uw_miss),
    .dec_valid (dec_valid),
    .dec_class (dec_class),
    .dec_pos   (dec_pos),
    .dec_bits  (dec_bits),
    .dec_nbits (dec_nbits)
  );

  string vector_path;
  string result_path;
  int    vectors;
  int    results;
  int    cycle;
  int    fields;
  logic [31:0] value [17];

  // cycle c runs from one rising edge to the next, and its outputs are logged and its inputs
  // applied at the falling edge inside it
  initial begin
    if (!$value$plusargs("vectors=%s", vector_path) || !$value$plusargs("results=%s", result_path)) begin
      $fatal(1, "canceller_tb needs +vectors= and +results=");
    end
    void'($value$plusargs("uw_i=%h", uw_i));
    void'($value$plusargs("uw_q=%h", uw_q));
    vectors = $fopen(vector_path, "r");
    results = $fopen(result_path, "w");
    if (vectors == 0 || results == 0) begin
      $fatal(1, "cannot open %s or %s", vector_path, result_path);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    cycle = 0;
    while (!$feof(vectors)) begin
      @(negedge clk);
      $fwrite(results, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", cycle,
              y_valid, y_i, y_q, y_class, y_pos,
              err_valid, err_i, err_q, uw_miss,
              dec_valid, dec_class, dec_pos, dec_bits, dec_nbits,
              coef_re, coef_im);
      for (int k = 0; k < N_TAPS; k++) begin
        $fwrite(results, " %h %h", u_canceller.tap_re[k], u_canceller.tap_im[k]);
      end
      $fwrite(results, "\n");

      fields = $fscanf(vectors, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       value[0], value[1], value[2], value[3], value[4], value[5], value[6],
                       value[7], value[8], value[9], value[10], value[11], value[12], value[13],
                       value[14], value[15], value[16]);
      if (fields != 17) begin
        break;
      end
      pair_valid = value[0][0];
      own_i = value[1][9:0];
      own_q = value[2][9:0];
      oth_i = value[3][9:0];
      oth_q = value[4][9:0];
      tag_class = value[5][1:0];
      tag_pos = value[6][10:0];
      locked = value[7][0];
      cfg_adapt = value[8][0];
      cfg_mu_shift = value[9][3:0];
      frame_ok = value[10][0];
      profile = value[11][2:0];
      coef_sel = value[12][3:0];
      cmd_coef_clear = value[13][0];
      clear = value[14][0];
      adapt_hold = value[15][0];
      other_uw_miss = value[16][0];
      cycle++;
    end

    $fclose(results);
    $display("canceller_tb: %0d cycles", cycle);
    $finish;
  end

endmodule
