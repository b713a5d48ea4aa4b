`timescale 1ns/1ps

module reset_readback_tb;

  // ports
  logic        clk_core = 1'b0;
  logic        clk_axi = 1'b0;
  logic        clk_egr = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_axi_n = 1'b1;
  logic        rst_egr_n = 1'b1;

  logic        sym_h_valid = 1'b0;
  logic [9:0]  sym_h_i = '0;
  logic [9:0]  sym_h_q = '0;
  logic        sym_v_valid = 1'b0;
  logic [9:0]  sym_v_i = '0;
  logic [9:0]  sym_v_q = '0;

  logic        egr_valid;
  logic        egr_ready = 1'b1;
  logic [31:0] egr_data;
  logic        egr_sof;
  logic        egr_eof;
  logic        egr_err;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic        test_mode = 1'b0;
  logic        test_scan_en = 1'b0;
  logic [7:0]  test_scan_in = '0;
  logic [7:0]  test_scan_out;
  logic        test_mbist_mode = 1'b0;
  logic        test_mbist_start = 1'b0;
  logic        test_mbist_done;
  logic        test_mbist_fail;

  octans_xpf dut (
    .clk_core         (clk_core),
    .clk_axi          (clk_axi),
    .clk_egr          (clk_egr),
    .rst_core_n       (rst_core_n),
    .rst_axi_n        (rst_axi_n),
    .rst_egr_n        (rst_egr_n),
    .sym_h_valid      (sym_h_valid),
    .sym_h_i          (sym_h_i),
    .sym_h_q          (sym_h_q),
    .sym_v_valid      (sym_v_valid),
    .sym_v_i          (sym_v_i),
    .sym_v_q          (sym_v_q),
    .egr_valid        (egr_valid),
    .egr_ready        (egr_ready),
    .egr_data         (egr_data),
    .egr_sof          (egr_sof),
    .egr_eof          (egr_eof),
    .egr_err          (egr_err),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .test_mode        (test_mode),
    .test_scan_en     (test_scan_en),
    .test_scan_in     (test_scan_in),
    .test_scan_out    (test_scan_out),
    .test_mbist_mode  (test_mbist_mode),
    .test_mbist_start (test_mbist_start),
    .test_mbist_done  (test_mbist_done),
    .test_mbist_fail  (test_mbist_fail)
  );

  localparam realtime CORE_PERIOD = 7.353;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam int RESPONSE_CYCLES = 64;
  localparam int RESET_EDGES = 8;
  localparam int AXI_RESET_EDGES = 4;
  localparam int UNPAIRED_SYMBOLS = 5;
  localparam logic [1:0] OKAY = 2'b00;

  // register map
  localparam int REGISTERS = 54;
  localparam int LOCAL_REGISTERS = 5;
  localparam int CONFIG_FIRST = 1;
  localparam int CONFIG_LAST = 4;
  localparam int PAIR_DROP_INDEX = 9;

  string       names [REGISTERS];
  logic [11:0] addresses [REGISTERS];
  logic [31:0] reset_values [REGISTERS];
  logic [31:0] written_values [REGISTERS];
  logic [31:0] kept_values [REGISTERS];

  task automatic add_register(int index, string name, logic [11:0] address, logic [31:0] reset_value,
                              logic [31:0] written_value);
    names[index] = name;
    addresses[index] = address;
    reset_values[index] = reset_value;
    written_values[index] = written_value;
  endtask

  // Registers 0 to 4 are owned by clk_axi and listed first. The written values invert every writable
  // bit of the reset value, so each configuration flop must change at every reset. CMD is never
  // written, because its bits act on the core and it reads 0 in any case.
  task automatic build_map();
    string counters [13];
    counters = '{"PAIR_DROP", "HDR_ERR_H", "HDR_ERR_V", "SEQ_REJECT_H", "SEQ_REJECT_V", "OVERFLOW_H",
                 "OVERFLOW_V", "LOCK_LOSS", "FRAMES_OUT", "DISCARD_H", "DISCARD_V", "SEQ_SKIP", "EGR_DROP"};
    add_register(0, "ID", 12'h000, 32'h5846_0001, 32'h5846_0001);
    add_register(1, "CTRL", 12'h004, 32'h0000_0043, 32'h0000_00B0);
    add_register(2, "SYNC_CFG", 12'h008, 32'h0004_303C, 32'h000B_4F43);
    add_register(3, "UW_I", 12'h00C, 32'h1E6A_2C47, 32'hE195_D3B8);
    add_register(4, "UW_Q", 12'h010, 32'hB38D_5F09, 32'h4C72_A0F6);
    add_register(5, "STATUS", 12'h020, 32'h0, 32'h0);
    add_register(6, "MERGE", 12'h024, 32'h0, 32'h0);
    add_register(7, "CMD", 12'h030, 32'h0, 32'h0);
    add_register(8, "MBIST", 12'h034, 32'h0, 32'h0);
    for (int i = 0; i < 13; i++)
      add_register(9 + i, counters[i], 12'h040 + 12'(4 * i), 32'h0, 32'h0);
    for (int k = 0; k < 16; k++) begin
      add_register(22 + k, $sformatf("COEF_H[%0d]", k), 12'h100 + 12'(4 * k), 32'h0, 32'h0);
      add_register(38 + k, $sformatf("COEF_V[%0d]", k), 12'h180 + 12'(4 * k), 32'h0, 32'h0);
    end
  endtask

  // clocks
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = ~clk_core;
      if (clk_core)
        clk_axi = ~clk_axi;
    end
  end

  initial begin
    wait (clocks_on);
    #2.3;
    forever #4.0 clk_egr = ~clk_egr;
  end

  // power-up state
  integer seed = 1;

  task automatic randomize_state();
    integer value;
    `include "power_up_state.svh"
  endtask

  // results
  int passed = 0;
  int failed = 0;

  task automatic report(string phase, int index, logic [31:0] data, logic [1:0] response, logic [31:0] want,
                        string expectation);
    bit good;
    string answer;
    string verdict;
    good = data === want && response === OKAY;
    answer = $sformatf("%b", response);
    if (response === OKAY)
      answer = "OKAY";
    verdict = "FAIL";
    if (good)
      verdict = "pass";
    $display("reset_readback: %-10s %-12s %03h read %08h %-6s want %08h (%s) %s", phase, names[index],
             addresses[index], data, answer, want, expectation, verdict);
    if (good)
      passed++;
    else
      failed++;
  endtask

  task automatic problem(string message);
    $display("reset_readback: FAIL %s", message);
    failed++;
  endtask

  // AXI4-Lite master
  // Tasks start DRIVE_DELAY after a clk_axi edge and end there. Readies are sampled at the falling
  // edge, where they are settled for the next rising edge.
  task automatic axi_cycle();
    @(posedge clk_axi);
    #(DRIVE_DELAY);
  endtask

  task automatic axi_read(int index, output logic [31:0] data, output logic [1:0] response);
    int cycles;
    data = 'x;
    response = 'x;
    axi_arvalid = 1'b1;
    axi_araddr = addresses[index];
    cycles = 0;
    @(negedge clk_axi);
    while (!axi_arready && cycles < RESPONSE_CYCLES) begin
      @(negedge clk_axi);
      cycles++;
    end
    axi_cycle();
    axi_arvalid = 1'b0;
    if (cycles >= RESPONSE_CYCLES) begin
      problem($sformatf("read of %s not taken", names[index]));
      return;
    end

    cycles = 0;
    @(negedge clk_axi);
    while (!axi_rvalid && cycles < RESPONSE_CYCLES) begin
      @(negedge clk_axi);
      cycles++;
    end
    if (cycles >= RESPONSE_CYCLES) begin
      problem($sformatf("no read response from %s", names[index]));
      return;
    end
    data = axi_rdata;
    response = axi_rresp;
    axi_cycle();
  endtask

  task automatic axi_write(int index, logic [31:0] data);
    int cycles;
    axi_awvalid = 1'b1;
    axi_awaddr = addresses[index];
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    cycles = 0;
    @(negedge clk_axi);
    while (!(axi_awready && axi_wready) && cycles < RESPONSE_CYCLES) begin
      @(negedge clk_axi);
      cycles++;
    end
    axi_cycle();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (cycles >= RESPONSE_CYCLES) begin
      problem($sformatf("write to %s not taken", names[index]));
      return;
    end

    cycles = 0;
    @(negedge clk_axi);
    while (!axi_bvalid && cycles < RESPONSE_CYCLES) begin
      @(negedge clk_axi);
      cycles++;
    end
    if (cycles >= RESPONSE_CYCLES)
      problem($sformatf("no write response from %s", names[index]));
    else if (axi_bresp !== OKAY)
      problem($sformatf("write to %s answered %b", names[index], axi_bresp));
    axi_cycle();
  endtask

  // checks
  task automatic check(string phase, int index, logic [31:0] want, string expectation);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(index, data, response);
    report(phase, index, data, response, want, expectation);
  endtask

  task automatic write_config();
    for (int index = CONFIG_FIRST; index <= CONFIG_LAST; index++)
      axi_write(index, written_values[index]);
  endtask

  // Each polarization's symbol drops the one before it while the other polarization stays silent,
  // so H symbols alone give PAIR_DROP a count that no reset of the AXI side may touch.
  task automatic offer_unpaired_symbols();
    for (int n = 0; n < UNPAIRED_SYMBOLS; n++) begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
      sym_h_valid = 1'b1;
      sym_h_i = 10'(37 * n + 100);
      sym_h_q = 10'(-23 * n - 60);
      @(posedge clk_core);
      #(DRIVE_DELAY);
      sym_h_valid = 1'b0;
      repeat (2) @(posedge clk_core);
    end
    axi_cycle();
  endtask

  // phases
  task automatic power_up();
    randomize_state();
    #5;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_egr_n = 1'b0;
    #5;
    clocks_on = 1'b1;
    repeat (RESET_EDGES) @(posedge clk_axi);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_egr_n = 1'b1;

    for (int index = 0; index < REGISTERS; index++)
      check("power_up", index, reset_values[index], "reset");
  endtask

  task automatic axi_reset();
    logic [31:0] data;
    logic [1:0] response;
    offer_unpaired_symbols();
    write_config();
    for (int index = CONFIG_FIRST; index <= CONFIG_LAST; index++)
      check("written", index, written_values[index], "written");
    for (int index = LOCAL_REGISTERS; index < REGISTERS; index++) begin
      axi_read(index, data, response);
      if (response !== OKAY)
        problem($sformatf("%s answered %b before the AXI reset", names[index], response));
      kept_values[index] = data;
    end
    if (kept_values[PAIR_DROP_INDEX] === 32'h0)
      problem("PAIR_DROP counted nothing, so the core registers hold no value to keep");

    rst_axi_n = 1'b0;
    repeat (AXI_RESET_EDGES) @(posedge clk_axi);
    #(DRIVE_DELAY);
    rst_axi_n = 1'b1;

    for (int index = 0; index < LOCAL_REGISTERS; index++)
      check("axi_reset", index, reset_values[index], "reset");
    for (int index = LOCAL_REGISTERS; index < REGISTERS; index++)
      check("axi_reset", index, kept_values[index], "kept");
  endtask

  // A pulse between two clk_axi edges still resets the configuration, on the edges that follow it
  // while the synchronized reset is asserted.
  task automatic axi_pulse();
    write_config();
    rst_axi_n = 1'b0;
    #2;
    rst_axi_n = 1'b1;
    axi_cycle();
    for (int index = 0; index < LOCAL_REGISTERS; index++)
      check("axi_pulse", index, reset_values[index], "reset");
  endtask

  task automatic core_reset();
    write_config();
    rst_core_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk_axi);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    for (int index = 0; index < LOCAL_REGISTERS; index++)
      check("core_reset", index, written_values[index], "kept");
    for (int index = LOCAL_REGISTERS; index < REGISTERS; index++)
      check("core_reset", index, reset_values[index], "reset");
  endtask

  // watchdog on simulated time, beside the wall-clock limit of the script
  initial begin
    #200_000;
    problem("simulation time limit reached");
    $display("reset_readback: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    build_map();
    power_up();
    axi_reset();
    axi_pulse();
    core_reset();
    $display("reset_readback: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
