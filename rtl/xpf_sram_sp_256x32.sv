// Kept apart in synthesis, because the memory-test registers of every wrapper take the same inputs and
// would otherwise be merged into one register far from most of the macros.
(* keep_hierarchy *)
module xpf_sram_sp_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_code,
  output logic        bist_fail
);

  localparam logic [31:0] CHECKERBOARD = {16{2'b01}};

  // memory-test word from {checkerboard, invert} and the address parity
  function automatic logic [31:0] test_word(input logic [1:0] code, input logic odd);
    logic [31:0] word;
    word = code[1] ? (odd ? ~CHECKERBOARD : CHECKERBOARD) : '0;
    return code[0] ? ~word : word;
  endfunction

  // memory-test operation
  logic        op_en;
  logic        op_men;
  logic        op_wen;
  logic        op_ren;
  logic [7:0]  op_addr;
  logic [1:0]  op_code;
  logic [31:0] op_din;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_en <= 1'b0;
      op_men <= 1'b0;
      op_wen <= 1'b0;
      op_ren <= 1'b0;
      op_addr <= 8'd0;
      op_code <= 2'd0;
    end else begin
      op_en <= bist_en;
      op_men <= bist_men;
      op_wen <= bist_wen;
      op_ren <= bist_ren;
      op_addr <= bist_addr;
      op_code <= bist_code;
    end
  end

  assign op_din = test_word(op_code, op_addr[0]);

  // macro
  logic [31:0] dout;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (op_en),
    .A_BIST_MEN  (op_men),
    .A_BIST_WEN  (op_wen),
    .A_BIST_REN  (op_ren),
    .A_BIST_ADDR (op_addr),
    .A_BIST_DIN  (op_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // clock to output is 5.2 ns at the slow corner, so nothing but this register sees dout
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // read check
  // The expected word follows the read to the read register as its code and address parity.
  logic [1:0] check_read;
  logic [1:0] check_odd;
  logic [1:0] check_code [2];
  logic [31:0] expected;

  assign expected = test_word(check_code[1], check_odd[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= 2'd0;
      check_odd <= 2'd0;
      check_code[0] <= 2'd0;
      check_code[1] <= 2'd0;
      bist_fail <= 1'b0;
    end else begin
      check_read <= {check_read[0], op_ren};
      check_odd <= {check_odd[0], op_addr[0]};
      check_code[0] <= op_code;
      check_code[1] <= check_code[0];
      bist_fail <= check_read[1] && rdata != expected;
    end
  end

endmodule
