module xpf_canceller #(
  parameter int N_TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_scan_en,
  input  logic        pair_valid,
  input  logic [9:0]  own_i,
  input  logic [9:0]  own_q,
  input  logic [9:0]  oth_i,
  input  logic [9:0]  oth_q,
  input  logic [1:0]  tag_class,
  input  logic [10:0] tag_pos,
  input  logic        locked,
  input  logic        adapt_hold,
  input  logic        uw_hold,
  input  logic        cfg_adapt,
  input  logic [3:0]  cfg_mu_shift,
  input  logic        cmd_coef_clear,
  input  logic        frame_ok,
  input  logic        err_valid,
  input  logic [11:0] err_i,
  input  logic [11:0] err_q,
  input  logic [3:0]  coef_sel,
  output logic        y_valid,
  output logic [11:0] y_i,
  output logic [11:0] y_q,
  output logic [1:0]  y_class,
  output logic [10:0] y_pos,
  output logic [13:0] coef_re,
  output logic [13:0] coef_im
);

  localparam int DELAY = N_TAPS / 2;
  localparam int MACS = (N_TAPS + 3) / 4;
  localparam int SLOTS = 4 * MACS;

  localparam logic [1:0] CLASS_UW = 2'd1;
  localparam logic [1:0] CLASS_HEADER = 2'd2;
  localparam logic [1:0] CLASS_PAYLOAD = 2'd3;

  if (N_TAPS < 6 || N_TAPS > 12) begin : g_taps_check
    $error("xpf_canceller: N_TAPS must lie in 6 to 12");
  end

  // symbol pipeline
  logic [6:1] stage;
  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      y_valid <= 1'b0;
    end else if (clear) begin
      stage <= '0;
      y_valid <= 1'b0;
    end else begin
      stage <= {stage[5:1], pair_valid};
      y_valid <= stage[6];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (pair_valid) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // delay lines
  logic line_clk;

  xpf_clock_gate u_line_gate (
    .clk     (clk),
    .en      (pair_valid | clear),
    .test_en (test_scan_en),
    .gclk    (line_clk)
  );

  logic [9:0]  sample_i [N_TAPS];
  logic [9:0]  sample_q [N_TAPS];
  logic [1:0]  spare_sign;
  logic [9:0]  own_line_i [DELAY + 1];
  logic [9:0]  own_line_q [DELAY + 1];
  logic [1:0]  own_line_class [DELAY + 1];
  logic [10:0] own_line_pos [DELAY + 1];

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < $size(sample_i); index++) begin
        sample_i[index] <= '0;
      end
      for (int index = 0; index < $size(sample_q); index++) begin
        sample_q[index] <= '0;
      end
      spare_sign <= '0;
      for (int index = 0; index < $size(own_line_i); index++) begin
        own_line_i[index] <= '0;
      end
      for (int index = 0; index < $size(own_line_q); index++) begin
        own_line_q[index] <= '0;
      end
      for (int index = 0; index < $size(own_line_class); index++) begin
        own_line_class[index] <= '0;
      end
      for (int index = 0; index < $size(own_line_pos); index++) begin
        own_line_pos[index] <= '0;
      end
    end else if (clear) begin
      for (int index = 0; index < $size(sample_i); index++) begin
        sample_i[index] <= '0;
      end
      for (int index = 0; index < $size(sample_q); index++) begin
        sample_q[index] <= '0;
      end
      spare_sign <= '0;
      for (int index = 0; index < $size(own_line_i); index++) begin
        own_line_i[index] <= '0;
      end
      for (int index = 0; index < $size(own_line_q); index++) begin
        own_line_q[index] <= '0;
      end
      for (int index = 0; index < $size(own_line_class); index++) begin
        own_line_class[index] <= '0;
      end
      for (int index = 0; index < $size(own_line_pos); index++) begin
        own_line_pos[index] <= '0;
      end
    end else begin
      sample_i[0] <= oth_i;
      sample_q[0] <= oth_q;
      for (int k = 1; k < N_TAPS; k++) begin
        sample_i[k] <= sample_i[k - 1];
        sample_q[k] <= sample_q[k - 1];
      end
      spare_sign <= {sample_q[N_TAPS - 1][9], sample_i[N_TAPS - 1][9]};

      own_line_i[0] <= own_i;
      own_line_q[0] <= own_q;
      own_line_class[0] <= tag_class;
      own_line_pos[0] <= tag_pos;
      for (int k = 1; k <= DELAY; k++) begin
        own_line_i[k] <= own_line_i[k - 1];
        own_line_q[k] <= own_line_q[k - 1];
        own_line_class[k] <= own_line_class[k - 1];
        own_line_pos[k] <= own_line_pos[k - 1];
      end
    end
  end

  // coefficient registers
  logic               coef_clk;
  logic               coef_zero;
  logic               update_valid;
  logic signed [13:0] tap_re [N_TAPS];
  logic signed [13:0] tap_im [N_TAPS];
  logic signed [13:0] tap_next_re [N_TAPS];
  logic signed [13:0] tap_next_im [N_TAPS];

  assign coef_zero = clear | cmd_coef_clear;

  xpf_clock_gate u_coef_gate (
    .clk     (clk),
    .en      (update_valid | coef_zero),
    .test_en (test_scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < $size(tap_re); index++) begin
        tap_re[index] <= '0;
      end
      for (int index = 0; index < $size(tap_im); index++) begin
        tap_im[index] <= '0;
      end
    end else if (coef_zero) begin
      for (int index = 0; index < $size(tap_re); index++) begin
        tap_re[index] <= '0;
      end
      for (int index = 0; index < $size(tap_im); index++) begin
        tap_im[index] <= '0;
      end
    end else begin
      tap_re <= tap_next_re;
      tap_im <= tap_next_im;
    end
  end

  // macs, four taps each
  // every booth row carries an inverted sign bit worth 2^14 * 4^j, for ten
  // rows a cycle over four cycles, and the carry start value of mac 0 takes
  // them out again while adding the 4095 that rounds y
  localparam int ROW_BIAS = 2 * (1 + 4 + 16 + 64 + 256) * 2 ** 14;
  localparam logic [27:0] START_CARRY = 28'(4095 - 4 * MACS * ROW_BIAS);

  logic [SLOTS-1:0][13:0] slot_coef_re;
  logic [SLOTS-1:0][13:0] slot_coef_im;
  logic [SLOTS-1:0][9:0]  slot_sample_i;
  logic [SLOTS-1:0][9:0]  slot_sample_q;
  logic [27:0]            sum_re [MACS];
  logic [27:0]            carry_re [MACS];
  logic [27:0]            sum_im [MACS];
  logic [27:0]            carry_im [MACS];

  always_comb begin
    slot_coef_re = '0;
    slot_coef_im = '0;
    slot_sample_i = '0;
    slot_sample_q = '0;
    for (int k = 0; k < N_TAPS; k++) begin
      slot_coef_re[k] = tap_re[k];
      slot_coef_im[k] = tap_im[k];
      slot_sample_i[k] = sample_i[k];
      slot_sample_q[k] = sample_q[k];
    end
  end

  for (genvar g = 0; g < MACS; g++) begin : g_mac
    logic [27:0] init_re;
    logic [27:0] init_im;
    logic [27:0] init_carry;

    if (g == 0) begin : g_own
      assign init_re = {{5{own_line_i[DELAY][9]}}, own_line_i[DELAY], 13'd0};
      assign init_im = {{5{own_line_q[DELAY][9]}}, own_line_q[DELAY], 13'd0};
      assign init_carry = START_CARRY;
    end else begin : g_zero
      assign init_re = '0;
      assign init_im = '0;
      assign init_carry = '0;
    end

    xpf_cmac u_mac (
      .clk        (clk),
      .rst_n      (rst_n),
      .phase      (phase),
      .first      (stage[2]),
      .init_re    (init_re),
      .init_im    (init_im),
      .init_carry (init_carry),
      .coef_re    (slot_coef_re[4 * g +: 4]),
      .coef_im    (slot_coef_im[4 * g +: 4]),
      .sample_i   (slot_sample_i[4 * g +: 4]),
      .sample_q   (slot_sample_q[4 * g +: 4]),
      .sum_re     (sum_re[g]),
      .carry_re   (carry_re[g]),
      .sum_im     (sum_im[g]),
      .carry_im   (carry_im[g])
    );
  end

  // tag of the own symbol
  logic [1:0]  tag_hold_class;
  logic [10:0] tag_hold_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_hold_class <= '0;
      tag_hold_pos <= '0;
    end else if (stage[4]) begin
      tag_hold_class <= own_line_class[DELAY];
      tag_hold_pos <= own_line_pos[DELAY];
    end
  end

  // output y
  // the total is split at bit 13, where y is rounded, and the upper part is
  // formed and saturated for both carries out of the lower part
  function automatic logic [1:0][27:0] add3(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    logic [1:0][27:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // carry out of a 13-bit sum, looked ahead over groups of four bits
  function automatic logic carry_out13(input logic [12:0] a, input logic [12:0] b);
    logic [12:0] generate_bit;
    logic [12:0] propagate_bit;
    logic [3:0]  group_generate;
    logic [3:0]  group_propagate;
    generate_bit = a & b;
    propagate_bit = a | b;
    for (int group = 0; group < 4; group++) begin
      group_generate[group] = 1'b0;
      group_propagate[group] = 1'b1;
      for (int bit_index = 4 * group; bit_index < 4 * group + 4 && bit_index < 13; bit_index++) begin
        group_generate[group] = generate_bit[bit_index] | (propagate_bit[bit_index] & group_generate[group]);
        group_propagate[group] = group_propagate[group] & propagate_bit[bit_index];
      end
    end
    return group_generate[3] | (group_propagate[3] & (group_generate[2] | (group_propagate[2] & (group_generate[1] | (group_propagate[1] & group_generate[0])))));
  endfunction

  // rows are reduced three into two, oldest first, which builds a tree
  localparam int ROWS = 2 * MACS;
  localparam int QUEUE = 6 * MACS - 4;

  logic [QUEUE-1:0][27:0] queue_re;
  logic [QUEUE-1:0][27:0] queue_im;
  logic [1:0][27:0]       total_re;
  logic [1:0][27:0]       total_im;
  logic                   round_carry_re;
  logic                   round_carry_im;
  logic [14:0]            upper_re;
  logic [14:0]            upper_im;
  logic [14:0]            upper_next_re;
  logic [14:0]            upper_next_im;

  always_comb begin
    queue_re = '0;
    queue_im = '0;
    for (int g = 0; g < MACS; g++) begin
      queue_re[2 * g] = sum_re[g];
      queue_re[2 * g + 1] = carry_re[g];
      queue_im[2 * g] = sum_im[g];
      queue_im[2 * g + 1] = carry_im[g];
    end
    for (int step = 0; step < ROWS - 2; step++) begin
      queue_re[ROWS + 2 * step +: 2] = add3(queue_re[3 * step], queue_re[3 * step + 1], queue_re[3 * step + 2]);
      queue_im[ROWS + 2 * step +: 2] = add3(queue_im[3 * step], queue_im[3 * step + 1], queue_im[3 * step + 2]);
    end
  end

  assign total_re = queue_re[QUEUE-1 -: 2];
  assign total_im = queue_im[QUEUE-1 -: 2];

  assign round_carry_re = carry_out13(total_re[0][12:0], total_re[1][12:0]);
  assign round_carry_im = carry_out13(total_im[0][12:0], total_im[1][12:0]);
  assign upper_re = total_re[0][27:13] + total_re[1][27:13];
  assign upper_im = total_im[0][27:13] + total_im[1][27:13];
  assign upper_next_re = total_re[0][27:13] + total_re[1][27:13] + 15'd1;
  assign upper_next_im = total_im[0][27:13] + total_im[1][27:13] + 15'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_i <= '0;
      y_q <= '0;
      y_class <= '0;
      y_pos <= '0;
    end else begin
      y_i <= round_carry_re ? saturate12(upper_next_re) : saturate12(upper_re);
      y_q <= round_carry_im ? saturate12(upper_next_im) : saturate12(upper_im);
      y_class <= tag_hold_class;
      y_pos <= tag_hold_pos;
    end
  end

  function automatic logic [11:0] saturate12(input logic signed [14:0] value);
    logic [11:0] result;
    if (value > 15'sd2047) begin
      result = 12'h7ff;
    end else if (value < -15'sd2048) begin
      result = 12'h800;
    end else begin
      result = value[11:0];
    end
    return result;
  endfunction

  // update enable and step values
  // rounding adds bit mu-1 of the shifted value as the carry into the
  // coefficient adder, so no adder follows the shifter
  logic [1:0]         err_class;
  logic               update_enable;
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;
  logic signed [15:0] value_sum;
  logic signed [15:0] value_sum_neg;
  logic signed [15:0] value_diff;
  logic signed [15:0] value_diff_neg;
  logic signed [13:0] step_sum;
  logic signed [13:0] step_sum_neg;
  logic signed [13:0] step_diff;
  logic signed [13:0] step_diff_neg;
  logic               round_sum;
  logic               round_sum_neg;
  logic               round_diff;
  logic               round_diff_neg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_class <= '0;
    end else begin
      err_class <= y_class;
    end
  end

  assign update_enable = err_valid & cfg_adapt & locked & ~adapt_hold & ~uw_hold & ((err_class == CLASS_UW) | (err_class == CLASS_HEADER) | ((err_class == CLASS_PAYLOAD) & frame_ok));

  assign error_i = 16'($signed(err_i));
  assign error_q = 16'($signed(err_q));
  assign value_sum = error_i + error_q;
  assign value_sum_neg = -error_i - error_q;
  assign value_diff = error_i - error_q;
  assign value_diff_neg = error_q - error_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (clear) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= update_enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_sum <= '0;
      step_sum_neg <= '0;
      step_diff <= '0;
      step_diff_neg <= '0;
      round_sum <= 1'b0;
      round_sum_neg <= 1'b0;
      round_diff <= 1'b0;
      round_diff_neg <= 1'b0;
    end else begin
      step_sum <= 14'(value_sum >>> cfg_mu_shift);
      step_sum_neg <= 14'(value_sum_neg >>> cfg_mu_shift);
      step_diff <= 14'(value_diff >>> cfg_mu_shift);
      step_diff_neg <= 14'(value_diff_neg >>> cfg_mu_shift);
      round_sum <= (cfg_mu_shift != 4'd0) & value_sum[cfg_mu_shift - 4'd1];
      round_sum_neg <= (cfg_mu_shift != 4'd0) & value_sum_neg[cfg_mu_shift - 4'd1];
      round_diff <= (cfg_mu_shift != 4'd0) & value_diff[cfg_mu_shift - 4'd1];
      round_diff_neg <= (cfg_mu_shift != 4'd0) & value_diff_neg[cfg_mu_shift - 4'd1];
    end
  end

  // signs of the samples that produced y
  // a pair that entered in cycles 4 to 7 of this symbol has moved its
  // samples one place down the line, and a pair in cycle 8 moves them only
  // at the edge that takes the signs
  logic [N_TAPS:0]   line_sign_i;
  logic [N_TAPS:0]   line_sign_q;
  logic [N_TAPS-1:0] update_sign_i;
  logic [N_TAPS-1:0] update_sign_q;

  always_comb begin
    for (int k = 0; k < N_TAPS; k++) begin
      line_sign_i[k] = sample_i[k][9];
      line_sign_q[k] = sample_q[k][9];
    end
    line_sign_i[N_TAPS] = spare_sign[0];
    line_sign_q[N_TAPS] = spare_sign[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_sign_i <= '0;
      update_sign_q <= '0;
    end else if (|stage[4:1]) begin
      update_sign_i <= line_sign_i[N_TAPS:1];
      update_sign_q <= line_sign_q[N_TAPS:1];
    end else begin
      update_sign_i <= line_sign_i[N_TAPS-1:0];
      update_sign_q <= line_sign_q[N_TAPS-1:0];
    end
  end

  // coefficient update
  always_comb begin
    for (int k = 0; k < N_TAPS; k++) begin
      logic signed [13:0] delta_re;
      logic signed [13:0] delta_im;
      logic               round_re;
      logic               round_im;
      case ({update_sign_i[k], update_sign_q[k]})
        2'b00: begin
          delta_re = step_sum;
          round_re = round_sum;
          delta_im = step_diff_neg;
          round_im = round_diff_neg;
        end
        2'b01: begin
          delta_re = step_diff;
          round_re = round_diff;
          delta_im = step_sum;
          round_im = round_sum;
        end
        2'b10: begin
          delta_re = step_diff_neg;
          round_re = round_diff_neg;
          delta_im = step_sum_neg;
          round_im = round_sum_neg;
        end
        default: begin
          delta_re = step_sum_neg;
          round_re = round_sum_neg;
          delta_im = step_diff;
          round_im = round_diff;
        end
      endcase
      tap_next_re[k] = saturate14(15'(tap_re[k]) + 15'(delta_re) + 15'(round_re));
      tap_next_im[k] = saturate14(15'(tap_im[k]) + 15'(delta_im) + 15'(round_im));
    end
  end

  function automatic logic signed [13:0] saturate14(input logic signed [14:0] value);
    logic signed [13:0] result;
    if (value > 15'sd8191) begin
      result = 14'sd8191;
    end else if (value < -15'sd8192) begin
      result = -14'sd8192;
    end else begin
      result = value[13:0];
    end
    return result;
  endfunction

  // coefficient readback
  logic [13:0] readback_re;
  logic [13:0] readback_im;

  always_comb begin
    readback_re = '0;
    readback_im = '0;
    for (int k = 0; k < N_TAPS; k++) begin
      if (coef_sel == 4'(k)) begin
        readback_re = tap_re[k];
        readback_im = tap_im[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_re <= '0;
      coef_im <= '0;
    end else begin
      coef_re <= readback_re;
      coef_im <= readback_im;
    end
  end

endmodule
