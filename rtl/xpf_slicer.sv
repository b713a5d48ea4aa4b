module xpf_slicer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        y_valid,
  input  logic [11:0] y_i,
  input  logic [11:0] y_q,
  input  logic [1:0]  y_class,
  input  logic [10:0] y_pos,
  input  logic [2:0]  profile,
  input  logic [31:0] cfg_uw_i,
  input  logic [31:0] cfg_uw_q,
  output logic        err_valid,
  output logic [11:0] err_i,
  output logic [11:0] err_q,
  output logic        uw_miss,
  output logic        dec_valid,
  output logic [1:0]  dec_class,
  output logic [10:0] dec_pos,
  output logic [9:0]  dec_bits,
  output logic [3:0]  dec_nbits
);

  localparam logic [1:0] CLASS_NONE = 2'd0;
  localparam logic [1:0] CLASS_UW = 2'd1;
  localparam logic [1:0] CLASS_PAYLOAD = 2'd3;

  // nearest level on the offset value y + 512, where a level is the top
  // log2(M) bits followed by a one, so clamping and the known unique-word
  // symbol only change the offset and the error takes one subtraction
  function automatic logic [9:0] level(input logic [11:0] value, input logic [9:0] keep, input logic [9:0] half);
    logic [9:0] offset;
    if (!value[11] && (value[10:9] != 2'b00)) begin
      offset = '1;
    end else if (value[11] && (value[10:9] != 2'b11)) begin
      offset = '0;
    end else begin
      offset = {~value[9], value[8:0]};
    end
    return (offset & keep) | half;
  endfunction

  function automatic logic [11:0] error(input logic [11:0] value, input logic [9:0] offset);
    logic [12:0] target;
    logic [12:0] difference;
    logic [11:0] result;
    target = {{4{~offset[9]}}, offset[8:0]};
    difference = {value[11], value} - target;
    if (!difference[12] && difference[11]) begin
      result = 12'h7ff;
    end else if (difference[12] && !difference[11]) begin
      result = 12'h800;
    end else begin
      result = difference[11:0];
    end
    return result;
  endfunction

  // constellation of this symbol
  logic [2:0] width;
  logic [9:0] keep;
  logic [9:0] half;

  always_comb begin
    if ((y_class == CLASS_PAYLOAD) && (profile <= 3'd4)) begin
      width = profile + 3'd1;
    end else begin
      width = 3'd1;
    end
  end

  assign keep = ~(10'h3ff >> width);
  assign half = 10'h200 >> width;

  // decision per axis
  logic       uw_bit_i;
  logic       uw_bit_q;
  logic [9:0] offset_i;
  logic [9:0] offset_q;
  logic [9:0] gray_i;
  logic [9:0] gray_q;

  assign uw_bit_i = cfg_uw_i[y_pos[4:0]];
  assign uw_bit_q = cfg_uw_q[y_pos[4:0]];

  always_comb begin
    if (y_class == CLASS_UW) begin
      offset_i = {uw_bit_i, 9'h100};
      offset_q = {uw_bit_q, 9'h100};
    end else begin
      offset_i = level(y_i, keep, half);
      offset_q = level(y_q, keep, half);
    end
  end

  assign gray_i = (offset_i ^ (offset_i >> 1)) & keep;
  assign gray_q = (offset_q ^ (offset_q >> 1)) & keep;

  // A unique-word symbol whose QPSK decision differs from the known symbol is flagged. Either
  // polarization's flag holds the pair's update in both cancellers. In lock this happens on every
  // unique-word symbol after a rotation slip.
  logic uw_differs;

  assign uw_differs = {~y_i[11], ~y_q[11]} != {uw_bit_i, uw_bit_q};

  // registered outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      uw_miss <= 1'b0;
      dec_valid <= 1'b0;
    end else if (clear) begin
      err_valid <= 1'b0;
      uw_miss <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      err_valid <= y_valid;
      uw_miss <= y_valid & (y_class == CLASS_UW) & uw_differs;
      dec_valid <= y_valid & (y_class != CLASS_NONE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_i <= '0;
      err_q <= '0;
      dec_class <= '0;
      dec_pos <= '0;
      dec_bits <= '0;
      dec_nbits <= '0;
    end else begin
      err_i <= error(y_i, offset_i);
      err_q <= error(y_q, offset_q);
      dec_class <= y_class;
      dec_pos <= y_pos;
      dec_bits <= (gray_i >> (4'd10 - {1'b0, width})) | (gray_q >> (4'd10 - {1'b0, width, 1'b0}));
      dec_nbits <= {width, 1'b0};
    end
  end

endmodule
