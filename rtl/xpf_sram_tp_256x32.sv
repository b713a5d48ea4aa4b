// Kept apart in synthesis, because the memory-test registers of both wrappers take the same inputs and
// would otherwise be merged.
(* keep_hierarchy *)
module xpf_sram_tp_256x32 (
  input  logic        clk_a,
  input  logic        rst_a_n,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,

  input  logic        clk_b,
  input  logic        rst_b_n,
  input  logic        clk_alt,
  input  logic        use_alt,
  output logic        b_clk_sel_ack,
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_rdata,

  input  logic        bist_en,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_code,
  output logic        bist_fail,

  input  logic        test_en,
  input  logic        test_mbist_mode
);

  logic        alt_request;
  logic        alt_enable;
  logic [3:0]  alt_idle_count;
  logic        b_grant_seen;
  logic        b_request_seen;
  logic        b_request_valid;
  logic        b_enable;
  logic        b_grant;
  logic        alt_gate_enable;
  logic        b_gated_clock;
  logic        alt_gated_clock;
  logic        switched_clock;
  logic        b_clock;
  logic [31:0] b_dout;

  localparam logic [31:0] CHECKERBOARD = {16{2'b01}};

  // memory-test word from {checkerboard, invert} and the address parity
  function automatic logic [31:0] test_word(input logic [1:0] code, input logic odd);
    logic [31:0] word;
    word = code[1] ? (odd ? ~CHECKERBOARD : CHECKERBOARD) : '0;
    return code[0] ? ~word : word;
  endfunction

  // memory-test operation, port A writes and port B reads
  logic        op_en;
  logic        op_wen;
  logic        op_ren;
  logic [7:0]  op_addr;
  logic [1:0]  op_code;
  logic [31:0] op_din;

  always_ff @(posedge clk_alt or negedge rst_a_n) begin
    if (!rst_a_n) begin
      op_en <= 1'b0;
      op_wen <= 1'b0;
      op_ren <= 1'b0;
      op_addr <= 8'd0;
      op_code <= 2'd0;
    end else begin
      op_en <= bist_en;
      op_wen <= bist_wen;
      op_ren <= bist_ren;
      op_addr <= bist_addr;
      op_code <= bist_code;
    end
  end

  assign op_din = test_word(op_code, op_addr[0]);

  // clk_alt side (clk_alt and clk_a are one clock)
  xpf_sync u_grant_sync (
    .clk   (clk_alt),
    .rst_n (rst_a_n),
    .d     (b_grant),
    .q     (b_grant_seen)
  );

  // A new request waits 16 idle cycles, so that a grant still in flight from an earlier request or
  // from before a reset has arrived and cleared. This assumes a clk_b period below about 30 ns.
  always_ff @(posedge clk_alt or negedge rst_a_n) begin
    if (!rst_a_n) begin
      alt_idle_count <= 4'd0;
    end else if (alt_request) begin
      alt_idle_count <= 4'd0;
    end else if (alt_idle_count != 4'd15) begin
      alt_idle_count <= alt_idle_count + 4'd1;
    end
  end

  always_ff @(posedge clk_alt or negedge rst_a_n) begin
    if (!rst_a_n) begin
      alt_request <= 1'b0;
    end else if (use_alt && alt_idle_count == 4'd15 && !b_grant_seen) begin
      alt_request <= 1'b1;
    end else if (!use_alt && !alt_enable) begin
      alt_request <= 1'b0;
    end
  end

  // the gate turns off a cycle before the request drops, and stays on through a clk_b reset
  always_ff @(posedge clk_alt or negedge rst_a_n) begin
    if (!rst_a_n) begin
      alt_enable <= 1'b0;
    end else begin
      alt_enable <= use_alt && alt_request && (alt_enable || b_grant_seen);
    end
  end

  assign b_clk_sel_ack = alt_enable;

  // clk_b side
  // A constant one runs beside the request through the synchronizer and marks when the request
  // holds a sampled value, since its reset value would read as no request and open the gate.
  xpf_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     ({1'b1, alt_request}),
    .q     ({b_request_valid, b_request_seen})
  );

  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      b_enable <= 1'b0;
      b_grant  <= 1'b0;
    end else begin
      b_enable <= b_request_valid && !b_request_seen;
      b_grant  <= b_request_valid && b_request_seen && !b_enable;
    end
  end

  // clock switch
  // During shift the B gate is forced open by test_en and the alternate gate is held closed, because
  // the enable flops carry scan data then.
  assign alt_gate_enable = alt_enable && !test_en;

  xpf_clock_gate u_gate_b (
    .clk     (clk_b),
    .en      (b_enable),
    .test_en (test_en),
    .gclk    (b_gated_clock)
  );

  xpf_clock_gate u_gate_alt (
    .clk     (clk_alt),
    .en      (alt_gate_enable),
    .test_en (1'b0),
    .gclk    (alt_gated_clock)
  );

  sg13g2_or2_1 u_clock_or (
    .A (b_gated_clock),
    .B (alt_gated_clock),
    .X (switched_clock)
  );

  // test_mbist_mode selects clk_alt behind the gates, so case analysis leaves only clk_alt on B_CLK
  sg13g2_mux2_1 u_clock_mux (
    .A0 (switched_clock),
    .A1 (clk_alt),
    .S  (test_mbist_mode),
    .X  (b_clock)
  );

  // macro
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk_a),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk_a),
    .A_BIST_EN   (op_en),
    .A_BIST_MEN  (op_wen),
    .A_BIST_WEN  (op_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (op_addr),
    .A_BIST_DIN  (op_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clock),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk_alt),
    .B_BIST_EN   (op_en),
    .B_BIST_MEN  (op_ren),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (op_ren),
    .B_BIST_ADDR (op_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  always_ff @(posedge b_clock) begin
    b_rdata <= b_dout;
  end

  // read check
  // The compare register runs on clk_alt and reads b_rdata only after a memory-test read, which runs
  // while the switch gives port B clk_alt.
  logic [1:0]  check_read;
  logic [1:0]  check_odd;
  logic [1:0]  check_code [2];
  logic [31:0] expected;

  assign expected = test_word(check_code[1], check_odd[1]);

  always_ff @(posedge clk_alt or negedge rst_a_n) begin
    if (!rst_a_n) begin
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
      bist_fail <= check_read[1] && b_rdata != expected;
    end
  end

endmodule
