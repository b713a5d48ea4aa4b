`timescale 1ps/1ps

module mbist_tb;

  localparam int BANK_H2 = 2;
  localparam int BUFFER_V = 9;
  localparam int FIFO_HI = 11;

  logic clk_core = 1'b0;
  logic clk_egr = 1'b0;
  logic rst_n = 1'b0;

  always #3677 clk_core = ~clk_core;
  always #4000 clk_egr = ~clk_egr;

  logic         start = 1'b0;
  logic         test_mbist_mode = 1'b0;
  logic         test_mbist_start = 1'b0;
  logic         own;
  logic         dp_clear;
  logic         busy;
  logic         done;
  logic [11:0]  fail;
  logic         bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [7:0]   bist_addr;
  logic [63:0]  bist_din;
  logic [511:0] bank_rdata;
  logic [63:0]  buffer_rdata;
  logic [63:0]  fifo_rdata;

  // port B clock switch as the egress does it
  logic use_alt = 1'b0;
  logic ack_lo;
  logic ack_hi;
  logic switch_ack = 1'b0;

  always_ff @(posedge clk_core) begin
    use_alt <= own;
    switch_ack <= test_mbist_mode || (use_alt && ack_lo && ack_hi);
  end

  xpf_mbist u_mbist (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .start             (start),
    .test_mbist_mode   (test_mbist_mode),
    .test_mbist_start  (test_mbist_start),
    .egress_switch_ack (switch_ack),
    .own               (own),
    .dp_clear          (dp_clear),
    .busy              (busy),
    .done              (done),
    .fail              (fail),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_din          (bist_din),
    .bank_rdata        (bank_rdata),
    .buffer_rdata      (buffer_rdata),
    .fifo_rdata        (fifo_rdata)
  );

  // reassembly banks h0 to h3, v0 to v3
  for (genvar b = 0; b < 8; b++) begin : g_bank
    xpf_sram_sp_256x64 u_bank (
      .clk       (clk_core),
      .men       (1'b0),
      .wen       (1'b0),
      .ren       (1'b0),
      .addr      (8'd0),
      .din       (64'd0),
      .rdata     (bank_rdata[64 * b +: 64]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );
  end

  // deframe buffers h, v
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    xpf_sram_sp_256x32 u_buffer (
      .clk       (clk_core),
      .men       (1'b0),
      .wen       (1'b0),
      .ren       (1'b0),
      .addr      (8'd0),
      .din       (32'd0),
      .rdata     (buffer_rdata[32 * b +: 32]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din[31:0])
    );
  end

  // egress fifo lo, hi with port B on the asynchronous clk_egr outside the test
  logic [1:0] switch_acks;

  assign ack_lo = switch_acks[0];
  assign ack_hi = switch_acks[1];

  for (genvar b = 0; b < 2; b++) begin : g_fifo
    xpf_sram_tp_256x32 u_fifo (
      .clk_a           (clk_core),
      .rst_a_n         (rst_n),
      .a_men           (1'b0),
      .a_wen           (1'b0),
      .a_addr          (8'd0),
      .a_din           (32'd0),
      .clk_b           (clk_egr),
      .rst_b_n         (rst_n),
      .clk_alt         (clk_core),
      .use_alt         (use_alt),
      .b_clk_sel_ack   (switch_acks[b]),
      .b_men           (1'b0),
      .b_ren           (1'b0),
      .b_addr          (8'd0),
      .b_rdata         (fifo_rdata[32 * b +: 32]),
      .bist_en         (bist_en),
      .bist_a_men      (bist_wen),
      .bist_a_wen      (bist_wen),
      .bist_a_addr     (bist_addr),
      .bist_a_din      (bist_din[31:0]),
      .bist_b_men      (bist_ren),
      .bist_b_ren      (bist_ren),
      .bist_b_addr     (bist_addr),
      .test_en         (1'b0),
      .test_mbist_mode (test_mbist_mode)
    );
  end

  // planted faults
  // the faulty cell is forced back on every falling edge, after any write has landed and before
  // the next read samples it
  string run;
  int    planted = -1;

  always @(negedge clk_core) begin
    case (run)
      "fault_sp64": g_bank[BANK_H2].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h5A][37] = 1'b1;
      "fault_sp32": g_buffer[1].u_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'hC3][6] = 1'b0;
      "fault_tp", "fault_tp_port": g_fifo[1].u_fifo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8'h11][30] = 1'b1;
      default: ;
    endcase
  end

  int   cycles;
  int   own_cycles;
  logic from_port;
  logic [11:0] expected;

  initial begin
    if (!$value$plusargs("run=%s", run)) begin
      $fatal(1, "mbist_tb needs +run=");
    end
    case (run)
      "clean": planted = -1;
      "clean_port": planted = -1;
      "fault_sp64": planted = BANK_H2;
      "fault_sp32": planted = BUFFER_V;
      "fault_tp": planted = FIFO_HI;
      "fault_tp_port": planted = FIFO_HI;
      default: $fatal(1, "unknown run %s", run);
    endcase
    from_port = run == "clean_port" || run == "fault_sp32" || run == "fault_tp_port";
    expected = planted < 0 ? 12'd0 : 12'd1 << planted;

    repeat (4) @(posedge clk_core);
    rst_n = 1'b1;
    repeat (20) @(posedge clk_core);

    // start from the register command or from the test port
    @(negedge clk_core);
    if (from_port) begin
      test_mbist_mode = 1'b1;
      repeat (3) @(negedge clk_core);
      test_mbist_start = 1'b1;
      @(negedge clk_core);
      test_mbist_start = 1'b0;
    end else begin
      start = 1'b1;
      @(negedge clk_core);
      start = 1'b0;
    end

    cycles = 0;
    own_cycles = 0;
    while (!done && cycles < 20000) begin
      @(posedge clk_core);
      cycles++;
      own_cycles += int'(own);
    end

    if (!done) begin
      $fatal(1, "%s: memory test not done after %0d cycles", run, cycles);
    end
    repeat (4) @(posedge clk_core);
    if (busy) begin
      $fatal(1, "%s: busy after done", run);
    end
    if (own_cycles < 5000) begin
      $fatal(1, "%s: macros owned for %0d cycles only", run, own_cycles);
    end
    if (!from_port && own) begin
      $fatal(1, "%s: macros still owned after a register-started test", run);
    end
    if (fail !== expected) begin
      $fatal(1, "%s: fail bits %012b, expected %012b", run, fail, expected);
    end
    $display("%s: done after %0d cycles, fail bits %012b", run, cycles, fail);
    $finish;
  end

endmodule
