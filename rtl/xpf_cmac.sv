module xpf_cmac (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       phase,
  input  logic             first,
  input  logic [27:0]      init_re,
  input  logic [27:0]      init_im,
  input  logic [27:0]      init_carry,
  input  logic [3:0][13:0] coef_re,
  input  logic [3:0][13:0] coef_im,
  input  logic [3:0][9:0]  sample_i,
  input  logic [3:0][9:0]  sample_q,
  output logic [27:0]      sum_re,
  output logic [27:0]      carry_re,
  output logic [27:0]      sum_im,
  output logic [27:0]      carry_im
);

  // radix-4 booth digit of bits {b[2j+1], b[2j], b[2j-1]}
  typedef struct packed {
    logic one;
    logic two;
    logic negative;
  } digit_t;

  function automatic digit_t encode(input logic [2:0] bits);
    digit_t digit;
    digit.one = bits[1] ^ bits[0];
    digit.two = (bits == 3'b011) | (bits == 3'b100);
    digit.negative = bits[2];
    return digit;
  endfunction

  // one partial product row with its sign bit inverted, which adds 2^14 to
  // the row and saves the sign extension (the start value takes it out)
  function automatic logic [14:0] booth_row(input logic [13:0] multiplicand, input logic one, input logic two, input logic invert);
    logic [14:0] magnitude;
    logic [14:0] row;
    magnitude = ({15{one}} & {multiplicand[13], multiplicand}) | ({15{two}} & {multiplicand, 1'b0});
    row = magnitude ^ {15{invert}};
    row[14] = ~row[14];
    return row;
  endfunction

  // rows of two products, each negated row completed by a one in the free
  // low bits of the next row
  function automatic logic [10:0][27:0] product_rows(
    input logic [13:0]      multiplicand_a,
    input logic [4:0]       one_a,
    input logic [4:0]       two_a,
    input logic [4:0]       invert_a,
    input logic [13:0]      multiplicand_b,
    input logic [4:0]       one_b,
    input logic [4:0]       two_b,
    input logic [4:0]       invert_b
  );
    logic [10:0][27:0] rows;
    rows = '0;
    for (int j = 0; j < 5; j++) begin
      rows[j] = 28'(booth_row(multiplicand_a, one_a[j], two_a[j], invert_a[j])) << (2 * j);
      rows[5 + j] = 28'(booth_row(multiplicand_b, one_b[j], two_b[j], invert_b[j])) << (2 * j);
    end
    for (int j = 0; j < 4; j++) begin
      rows[j + 1][2 * j] = invert_a[j];
      rows[6 + j][2 * j] = invert_b[j];
    end
    rows[10][9:8] = {1'b0, invert_a[4]} + {1'b0, invert_b[4]};
    return rows;
  endfunction

  function automatic logic [1:0][27:0] add3(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    logic [1:0][27:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // thirteen rows to two in five carry-save levels
  function automatic logic [1:0][27:0] compress(input logic [12:0][27:0] rows);
    logic [8:0][27:0] level1;
    logic [5:0][27:0] level2;
    logic [3:0][27:0] level3;
    logic [2:0][27:0] level4;
    logic [1:0][27:0] sum;
    for (int k = 0; k < 4; k++) begin
      sum = add3(rows[3 * k], rows[3 * k + 1], rows[3 * k + 2]);
      level1[2 * k] = sum[0];
      level1[2 * k + 1] = sum[1];
    end
    level1[8] = rows[12];
    for (int k = 0; k < 3; k++) begin
      sum = add3(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]);
      level2[2 * k] = sum[0];
      level2[2 * k + 1] = sum[1];
    end
    for (int k = 0; k < 2; k++) begin
      sum = add3(level2[3 * k], level2[3 * k + 1], level2[3 * k + 2]);
      level3[2 * k] = sum[0];
      level3[2 * k + 1] = sum[1];
    end
    sum = add3(level3[0], level3[1], level3[2]);
    level4[0] = sum[0];
    level4[1] = sum[1];
    level4[2] = level3[3];
    return add3(level4[0], level4[1], level4[2]);
  endfunction

  // operand select, with the samples booth coded
  logic [13:0] op_coef_re;
  logic [13:0] op_coef_im;
  digit_t      op_digit_i [5];
  digit_t      op_digit_q [5];
  logic [10:0] bits_i;
  logic [10:0] bits_q;

  assign bits_i = {sample_i[phase], 1'b0};
  assign bits_q = {sample_q[phase], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_coef_re <= '0;
      op_coef_im <= '0;
      for (int index = 0; index < $size(op_digit_i); index++) begin
        op_digit_i[index] <= '0;
      end
      for (int index = 0; index < $size(op_digit_q); index++) begin
        op_digit_q[index] <= '0;
      end
    end else begin
      op_coef_re <= coef_re[phase];
      op_coef_im <= coef_im[phase];
      for (int j = 0; j < 5; j++) begin
        op_digit_i[j] <= encode(bits_i[2 * j +: 3]);
        op_digit_q[j] <= encode(bits_q[2 * j +: 3]);
      end
    end
  end

  logic [4:0] one_i;
  logic [4:0] two_i;
  logic [4:0] negative_i;
  logic [4:0] one_q;
  logic [4:0] two_q;
  logic [4:0] negative_q;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      one_i[j] = op_digit_i[j].one;
      two_i[j] = op_digit_i[j].two;
      negative_i[j] = op_digit_i[j].negative;
      one_q[j] = op_digit_q[j].one;
      two_q[j] = op_digit_q[j].two;
      negative_q[j] = op_digit_q[j].negative;
    end
  end

  // accumulate the negated product in carry-save form
  logic [10:0][27:0] rows_re;
  logic [10:0][27:0] rows_im;
  logic [27:0]       start_sum_re;
  logic [27:0]       start_carry_re;
  logic [27:0]       start_sum_im;
  logic [27:0]       start_carry_im;
  logic [1:0][27:0]  next_re;
  logic [1:0][27:0]  next_im;

  assign rows_re = product_rows(op_coef_re, one_i, two_i, ~negative_i, op_coef_im, one_q, two_q, negative_q);
  assign rows_im = product_rows(op_coef_re, one_q, two_q, ~negative_q, op_coef_im, one_i, two_i, ~negative_i);

  assign start_sum_re = first ? init_re : sum_re;
  assign start_carry_re = first ? init_carry : carry_re;
  assign start_sum_im = first ? init_im : sum_im;
  assign start_carry_im = first ? init_carry : carry_im;

  assign next_re = compress({start_carry_re, start_sum_re, rows_re});
  assign next_im = compress({start_carry_im, start_sum_im, rows_im});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      carry_re <= '0;
      sum_im <= '0;
      carry_im <= '0;
    end else begin
      sum_re <= next_re[0];
      carry_re <= next_re[1];
      sum_im <= next_im[0];
      carry_im <= next_im[1];
    end
  end

endmodule
