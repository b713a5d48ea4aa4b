`timescale 1ps/1ps

module mbist_tb;

  localparam int BANK_H1 = 1;
  localparam int BANK_H2 = 2;
  localparam int BANK_V1 = 5;
  localparam int BUFFER_H = 8;
  localparam int BUFFER_V = 9;
  localparam int FIFO_LO = 10;
  localparam int FIFO_HI = 11;
  localparam int MACROS = 12;
  localparam int OPERATIONS = 2 * 2560;
  localparam logic [63:0] CHECKERBOARD = 64'h5555_5555_5555_5555;

  string run;
  int    errors = 0;
  int    egr_edges = 0;
  realtime egr_edge_time = 0;

  // clocks, at the shift period for the shift run
  logic clk_core = 1'b0;
  logic clk_egr = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    int core_half;
    int egr_half;
    int egr_phase;
    core_half = 3677;
    egr_half = 4000;
    egr_phase = 1500;
    if ($test$plusargs("run=shift")) begin
      core_half = 20000;
      egr_half = 20000;
      egr_phase = 7000;
    end
    fork
      forever #(core_half) clk_core = ~clk_core;
      begin
        #(egr_phase);
        forever begin
          #(egr_half);
          clk_egr = ~clk_egr;
          if (clk_egr) begin
            egr_edges++;
            egr_edge_time = $realtime;
          end
        end
      end
    join_none
  end

  logic        start = 1'b0;
  logic        test_mbist_mode = 1'b0;
  logic        test_mbist_start = 1'b0;
  logic        test_en = 1'b0;
  logic        own;
  logic        dp_clear;
  logic        busy;
  logic        done;
  logic [11:0] fail;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [1:0]  bist_code;
  logic [11:0] bist_fail;

  // port B clock switch handshake as the egress does it
  logic use_alt = 1'b0;
  logic ack_lo;
  logic ack_hi;
  logic switch_ack = 1'b0;

  always @(posedge clk_core) begin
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
    .bist_code         (bist_code),
    .bist_fail         (bist_fail)
  );

  // operations at the macro BIST pins
  logic [MACROS-1:0] pin_write;
  logic [MACROS-1:0] pin_read;
  logic [7:0]        pin_write_address [MACROS];
  logic [7:0]        pin_read_address [MACROS];
  logic [63:0]       pin_word [MACROS];

  // reassembly banks h0 to h3, v0 to v3
  logic [63:0] bank_rdata [8];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    xpf_sram_sp_256x64 u_bank (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .men       (1'b0),
      .wen       (1'b0),
      .ren       (1'b0),
      .addr      (8'd0),
      .din       (64'd0),
      .rdata     (bank_rdata[b]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_code (bist_code),
      .bist_fail (bist_fail[b])
    );

    assign pin_write[b] = u_bank.u_macro.A_BIST_EN && u_bank.u_macro.A_BIST_MEN && u_bank.u_macro.A_BIST_WEN;
    assign pin_read[b] = u_bank.u_macro.A_BIST_EN && u_bank.u_macro.A_BIST_MEN && u_bank.u_macro.A_BIST_REN;
    assign pin_write_address[b] = u_bank.u_macro.A_BIST_ADDR;
    assign pin_read_address[b] = u_bank.u_macro.A_BIST_ADDR;
    assign pin_word[b] = u_bank.u_macro.A_BIST_DIN;
  end

  // deframe buffers h, v
  logic [31:0] buffer_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    xpf_sram_sp_256x32 u_buffer (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .men       (1'b0),
      .wen       (1'b0),
      .ren       (1'b0),
      .addr      (8'd0),
      .din       (32'd0),
      .rdata     (buffer_rdata[b]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_code (bist_code),
      .bist_fail (bist_fail[BUFFER_H + b])
    );

    assign pin_write[BUFFER_H + b] = u_buffer.u_macro.A_BIST_EN && u_buffer.u_macro.A_BIST_MEN &&
                                     u_buffer.u_macro.A_BIST_WEN;
    assign pin_read[BUFFER_H + b] = u_buffer.u_macro.A_BIST_EN && u_buffer.u_macro.A_BIST_MEN &&
                                    u_buffer.u_macro.A_BIST_REN;
    assign pin_write_address[BUFFER_H + b] = u_buffer.u_macro.A_BIST_ADDR;
    assign pin_read_address[BUFFER_H + b] = u_buffer.u_macro.A_BIST_ADDR;
    assign pin_word[BUFFER_H + b] = {32'd0, u_buffer.u_macro.A_BIST_DIN};
  end

  // egress fifo lo, hi with port B on the asynchronous clk_egr outside the test
  logic [1:0]  switch_acks;
  logic [1:0]  b_clock;
  logic [31:0] fifo_rdata [2];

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
      .b_rdata         (fifo_rdata[b]),
      .bist_en         (bist_en),
      .bist_wen        (bist_wen),
      .bist_ren        (bist_ren),
      .bist_addr       (bist_addr),
      .bist_code       (bist_code),
      .bist_fail       (bist_fail[FIFO_LO + b]),
      .test_en         (test_en),
      .test_mbist_mode (test_mbist_mode)
    );

    assign pin_write[FIFO_LO + b] = u_fifo.u_macro.A_BIST_EN && u_fifo.u_macro.A_BIST_MEN &&
                                    u_fifo.u_macro.A_BIST_WEN;
    assign pin_read[FIFO_LO + b] = u_fifo.u_macro.B_BIST_EN && u_fifo.u_macro.B_BIST_MEN &&
                                   u_fifo.u_macro.B_BIST_REN;
    assign pin_write_address[FIFO_LO + b] = u_fifo.u_macro.A_BIST_ADDR;
    assign pin_read_address[FIFO_LO + b] = u_fifo.u_macro.B_BIST_ADDR;
    assign pin_word[FIFO_LO + b] = {32'd0, u_fifo.u_macro.A_BIST_DIN};
    assign b_clock[b] = u_fifo.u_macro.B_CLK;
  end

  int printed = 0;

  task automatic fail_check(string message);
    errors++;
    if (printed < 40) begin
      printed++;
      $display("%t ERROR %s: %s", $realtime, run, message);
    end
  endtask

  function automatic string macro_name(int m);
    string names [MACROS] = '{"bank h0", "bank h1", "bank h2", "bank h3", "bank v0", "bank v1", "bank v2",
                              "bank v3", "buffer h", "buffer v", "fifo lo", "fifo hi"};
    return names[m];
  endfunction

  // March C- reference
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0, solid then checkerboard
  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [63:0] word;
  } operation_t;

  operation_t march [OPERATIONS];

  function automatic logic [63:0] pattern_word(bit checkerboard, bit invert, logic [7:0] address);
    logic [63:0] word;
    word = checkerboard ? (address[0] ? ~CHECKERBOARD : CHECKERBOARD) : 64'd0;
    return invert ? ~word : word;
  endfunction

  initial begin
    int n;
    n = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int element = 0; element < 6; element++) begin
        for (int step = 0; step < 256; step++) begin
          logic [7:0] address;
          bit read_value;
          address = (element == 3 || element == 4) ? 8'(255 - step) : 8'(step);
          read_value = element == 2 || element == 4;
          if (element != 0) begin
            march[n] = '{write: 1'b0, address: address, word: pattern_word(pass == 1, read_value, address)};
            n++;
          end
          if (element != 5) begin
            march[n] = '{write: 1'b1, address: address, word: pattern_word(pass == 1, element != 0 && !read_value, address)};
            n++;
          end
        end
      end
    end
  end

  // every operation of every macro against the reference, a half cycle before the macro takes it
  bit armed = 1'b0;
  int operation_count [MACROS];
  int stream_errors [MACROS];

  always @(negedge clk_core) begin
    for (int m = 0; m < MACROS; m++) begin
      logic [63:0] mask;
      string problem;
      mask = m < BUFFER_H ? {64{1'b1}} : {32'd0, {32{1'b1}}};
      if (!pin_write[m] && !pin_read[m]) begin
        continue;
      end
      problem = "";
      if (!armed) begin
        problem = "operation before the test was started";
      end else if (pin_write[m] && pin_read[m]) begin
        problem = "read and write in one cycle";
      end else if (operation_count[m] >= OPERATIONS) begin
        problem = $sformatf("operation %0d beyond the %0d of the test", operation_count[m], OPERATIONS);
      end else begin
        operation_t want;
        want = march[operation_count[m]];
        if (pin_write[m] != want.write ||
            (want.write ? pin_write_address[m] : pin_read_address[m]) != want.address ||
            (want.write && (pin_word[m] & mask) != (want.word & mask))) begin
          problem = $sformatf("operation %0d is %s %h word %h, expected %s %h word %h", operation_count[m],
                              pin_write[m] ? "write" : "read", pin_write[m] ? pin_write_address[m] : pin_read_address[m],
                              pin_word[m] & mask, want.write ? "write" : "read", want.address, want.word & mask);
        end
      end
      if (problem != "") begin
        stream_errors[m]++;
        if (stream_errors[m] <= 2) begin
          fail_check($sformatf("%s %s", macro_name(m), problem));
        end else begin
          errors++;
        end
      end
      operation_count[m]++;
    end
  end

  // planted faults
  // A faulty cell is forced on every falling edge, after any write has landed and before the next
  // read samples it.
  logic coupling_last = 1'b0;
  logic [31:0] alias_last = '0;
  int   cycle = 0;
  int   retention_written = 0;

  always @(posedge clk_core) begin
    cycle++;
  end

  always @(negedge clk_core) begin
    case (run)

      // stuck at 1 and at 0
      "stuck_bank": g_bank[BANK_H2].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h5A][37] = 1'b1;
      "stuck_buffer_port": g_buffer[1].u_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'hC3][6] = 1'b0;
      "stuck_fifo", "stuck_fifo_port": g_fifo[1].u_fifo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8'h11][30] = 1'b1;

      // a rising cell 0x40 bit 12 sets cell 0x47 bit 12 above it
      "coupling_bank_port": begin
        logic aggressor;
        aggressor = g_bank[BANK_V1].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h40][12];
        if (aggressor === 1'b1 && coupling_last !== 1'b1) begin
          g_bank[BANK_V1].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h47][12] = 1'b1;
        end
        coupling_last = aggressor;
      end

      // a falling cell 0x80 bit 3 clears cell 0x7F bit 3 below it
      "coupling_fifo": begin
        logic aggressor;
        aggressor = g_fifo[0].u_fifo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8'h80][3];
        if (aggressor === 1'b0 && coupling_last === 1'b1) begin
          g_fifo[0].u_fifo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8'h7F][3] = 1'b0;
        end
        coupling_last = aggressor;
      end

      // address 0x7C decodes to the row of 0x3C, so both read and write that one row
      "address_buffer": begin
        if (g_buffer[0].u_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h7C] !== alias_last) begin
          g_buffer[0].u_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h3C] =
            g_buffer[0].u_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h7C];
        end
        g_buffer[0].u_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h7C] =
          g_buffer[0].u_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h3C];
        alias_last = g_buffer[0].u_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h7C];
      end
      "address_fifo_port": begin
        if (g_fifo[0].u_fifo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8'h7C] !== alias_last) begin
          g_fifo[0].u_fifo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8'h3C] =
            g_fifo[0].u_fifo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8'h7C];
        end
        g_fifo[0].u_fifo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8'h7C] =
          g_fifo[0].u_fifo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8'h3C];
        alias_last = g_fifo[0].u_fifo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8'h7C];
      end

      // a 1 in cell 0xFF bit 1 leaks away 700 cycles after its write, which only the last read of the
      // checkerboard pass sees
      "retention_bank": begin
        if (pin_write[BANK_H1] && pin_write_address[BANK_H1] == 8'hFF) begin
          retention_written = cycle;
        end
        if (cycle - retention_written > 700) begin
          g_bank[BANK_H1].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'hFF][1] = 1'b0;
        end
      end
      "retention_fifo_port": begin
        if (pin_write[FIFO_HI] && pin_write_address[FIFO_HI] == 8'hFF) begin
          retention_written = cycle;
        end
        if (cycle - retention_written > 700) begin
          g_fifo[1].u_fifo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8'hFF][1] = 1'b0;
        end
      end

      default: ;
    endcase
  end

  // contents after a test, the checkerboard written by the last element
  event content_request;
  logic [MACROS-1:0] content_good;

  for (genvar b = 0; b < 8; b++) begin : g_bank_content
    always @(content_request) begin
      content_good[b] = 1'b1;
      for (int a = 0; a < 256; a++) begin
        if (g_bank[b].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !== pattern_word(1'b1, 1'b0, 8'(a))) begin
          content_good[b] = 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer_content
    always @(content_request) begin
      content_good[BUFFER_H + b] = 1'b1;
      for (int a = 0; a < 256; a++) begin
        if (g_buffer[b].u_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !== 32'(pattern_word(1'b1, 1'b0, 8'(a)))) begin
          content_good[BUFFER_H + b] = 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_fifo_content
    always @(content_request) begin
      content_good[FIFO_LO + b] = 1'b1;
      for (int a = 0; a < 256; a++) begin
        if (g_fifo[b].u_fifo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] !== 32'(pattern_word(1'b1, 1'b0, 8'(a)))) begin
          content_good[FIFO_LO + b] = 1'b0;
        end
      end
    end
  end

  // one memory test from the register command or the test port
  int   planted = -1;
  bit   from_port = 1'b0;

  task automatic pulse_start(bit port);
    @(negedge clk_core);
    if (port) begin
      test_mbist_start = 1'b1;
    end else begin
      start = 1'b1;
    end
    @(negedge clk_core);
    start = 1'b0;
    test_mbist_start = 1'b0;
  endtask

  task automatic memory_test(int number, logic [11:0] expected, int gap);
    int cycles;
    int own_cycles;
    string label;
    label = $sformatf("test %0d", number);

    for (int m = 0; m < MACROS; m++) begin
      operation_count[m] = 0;
      stream_errors[m] = 0;
    end
    armed = 1'b1;
    pulse_start(from_port);

    // starting clears the result
    repeat (3) @(negedge clk_core);
    if (done !== 1'b0 || fail !== 12'd0 || busy !== 1'b1) begin
      fail_check($sformatf("%s: done %b fail %012b busy %b just after the start", label, done, fail, busy));
    end

    // starts halfway through, of either kind, are ignored
    cycles = 3;
    own_cycles = 0;
    while (done !== 1'b1 && cycles < 20000) begin
      @(negedge clk_core);
      cycles++;
      own_cycles += int'(own === 1'b1);
      if (cycles == 2600) begin
        fork
          pulse_start(1'b0);
          pulse_start(1'b1);
        join
      end
    end

    if (done !== 1'b1) begin
      fail_check($sformatf("%s: not done after %0d cycles", label, cycles));
      return;
    end
    if (fail !== expected) begin
      fail_check($sformatf("%s: fail bits %012b as done rises, expected %012b", label, fail, expected));
    end
    for (int m = 0; m < MACROS; m++) begin
      if (operation_count[m] != OPERATIONS) begin
        fail_check($sformatf("%s: %s took %0d operations, expected %0d", label, macro_name(m), operation_count[m], OPERATIONS));
      end
    end
    if (own_cycles < OPERATIONS) begin
      fail_check($sformatf("%s: macros owned for %0d cycles only", label, own_cycles));
    end

    // a test followed at once by the next leaves the release checks to the last one
    if (gap < 64) begin
      repeat (gap) @(negedge clk_core);
      armed = 1'b0;
      $display("%s %s: done after %0d cycles, fail bits %012b", run, label, cycles, fail);
      return;
    end

    // the result holds, the macros and the egress are given back after a register start
    repeat (64) @(negedge clk_core);
    if (busy !== 1'b0 || done !== 1'b1) begin
      fail_check($sformatf("%s: busy %b done %b after the end", label, busy, done));
    end
    if (fail !== expected) begin
      fail_check($sformatf("%s: fail bits %012b, expected %012b", label, fail, expected));
    end
    if (from_port && own !== 1'b1) begin
      fail_check($sformatf("%s: macros let go while test_mbist_mode is set", label));
    end
    if (!from_port && (own !== 1'b0 || dp_clear !== 1'b0 || ack_lo !== 1'b0 || ack_hi !== 1'b0)) begin
      fail_check($sformatf("%s: own %b clear %b port B switch %b%b after a register-started test", label, own,
                           dp_clear, ack_hi, ack_lo));
    end
    content_good = '0;
    -> content_request;
    #1;
    for (int m = 0; m < MACROS; m++) begin
      if (m != planted && !content_good[m]) begin
        fail_check($sformatf("%s: %s does not hold the checkerboard after the test", label, macro_name(m)));
      end
    end
    armed = 1'b0;
    $display("%s %s: done after %0d cycles, fail bits %012b", run, label, cycles, fail);
  endtask

  // port B clock in scan shift
  // The switch flops hold chain data in shift, so they are loaded with random values after every edge,
  // and port B must still see each clk_egr edge and no clk_core edge.
  int b_edges [2];
  int off_edges [2];

  for (genvar b = 0; b < 2; b++) begin : g_b_clock
    always @(posedge b_clock[b]) begin
      b_edges[b]++;
      off_edges[b] += int'($realtime != egr_edge_time);
    end
  end

  // port B clock pulses, high or low, are never shorter than the shorter half period
  realtime b_change_time [2] = '{-1.0e6, -1.0e6};
  int short_pulses [2];

  for (genvar b = 0; b < 2; b++) begin : g_b_pulse
    always @(b_clock[b]) begin
      short_pulses[b] += int'($realtime - b_change_time[b] < 3600);
      b_change_time[b] = $realtime;
    end
  end

  task automatic scramble_switches();
    use_alt <= 1'($urandom);
    g_fifo[0].u_fifo.alt_request = 1'($urandom);
    g_fifo[0].u_fifo.alt_enable = 1'($urandom);
    g_fifo[0].u_fifo.b_enable = 1'($urandom);
    g_fifo[0].u_fifo.b_grant = 1'($urandom);
    g_fifo[1].u_fifo.alt_request = 1'($urandom);
    g_fifo[1].u_fifo.alt_enable = 1'($urandom);
    g_fifo[1].u_fifo.b_enable = 1'($urandom);
    g_fifo[1].u_fifo.b_grant = 1'($urandom);
  endtask

  task automatic shift_run();
    int first_egr;
    int first_b [2];
    test_en = 1'b1;
    repeat (4) @(posedge clk_core);
    first_egr = egr_edges;
    first_b = b_edges;
    off_edges = '{0, 0};
    repeat (1000) begin
      @(posedge clk_core or posedge clk_egr);
      #1000;
      scramble_switches();
    end
    @(negedge clk_egr);
    for (int b = 0; b < 2; b++) begin
      if (off_edges[b] != 0) begin
        fail_check($sformatf("fifo %0d port B clocked off a clk_egr edge %0d times in shift", b, off_edges[b]));
      end
      if (b_edges[b] - first_b[b] != egr_edges - first_egr) begin
        fail_check($sformatf("fifo %0d port B took %0d edges in shift, clk_egr gave %0d", b, b_edges[b] - first_b[b],
                             egr_edges - first_egr));
      end
    end
    $display("%s: port B edges %0d and %0d for %0d clk_egr edges", run, b_edges[0] - first_b[0], b_edges[1] - first_b[1],
             egr_edges - first_egr);
  endtask

  initial begin
    logic [11:0] expected;
    if (!$value$plusargs("run=%s", run)) begin
      $fatal(1, "mbist_tb needs +run=");
    end
    case (run)
      "clean", "clean_port", "back_to_back", "shift": planted = -1;
      "stuck_bank": planted = BANK_H2;
      "stuck_buffer_port": planted = BUFFER_V;
      "stuck_fifo", "stuck_fifo_port": planted = FIFO_HI;
      "coupling_bank_port": planted = BANK_V1;
      "coupling_fifo": planted = FIFO_LO;
      "address_buffer": planted = BUFFER_H;
      "address_fifo_port": planted = FIFO_LO;
      "retention_bank": planted = BANK_H1;
      "retention_fifo_port": planted = FIFO_HI;
      default: $fatal(1, "unknown run %s", run);
    endcase
    from_port = run.len() > 5 && run.substr(run.len() - 5, run.len() - 1) == "_port";
    expected = planted < 0 ? 12'd0 : 12'd1 << planted;

    repeat (4) @(posedge clk_core);
    rst_n = 1'b1;
    repeat (20) @(posedge clk_core);

    if (run == "shift") begin
      shift_run();
    end else begin
      // the multiplexer behind the switch may cut one pulse as test_mbist_mode rises, which is
      // allowed while no frame leaves the egress
      if (from_port) begin
        @(negedge clk_core);
        test_mbist_mode = 1'b1;
        repeat (3) @(negedge clk_core);
        short_pulses = '{0, 0};
      end
      memory_test(1, expected, run == "back_to_back" ? 8 : 64);
      memory_test(2, expected, 64);
    end

    for (int b = 0; b < 2; b++) begin
      if (short_pulses[b] != 0) begin
        fail_check($sformatf("fifo %0d port B clock had %0d pulses shorter than 3.6 ns", b, short_pulses[b]));
      end
    end
    if (errors > 0) begin
      $fatal(1, "%s: %0d errors", run, errors);
    end
    $display("%s: pass", run);
    $finish;
  end

endmodule
