`timescale 1ns/1ps

module octans_xpf_tb;

  // ports
  logic        clk_core = 1'b0;
  logic        clk_axi = 1'b0;
  logic        clk_egr = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_axi_n = 1'b0;
  logic        rst_egr_n = 1'b0;

  logic        sym_h_valid = 1'b0;
  logic [9:0]  sym_h_i = '0;
  logic [9:0]  sym_h_q = '0;
  logic        sym_v_valid = 1'b0;
  logic [9:0]  sym_v_i = '0;
  logic [9:0]  sym_v_q = '0;

  logic        egr_valid;
  logic        egr_ready = 1'b0;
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
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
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

  // register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_SYNC_CFG    = 12'h008;
  localparam logic [11:0] REG_UW_I        = 12'h00C;
  localparam logic [11:0] REG_UW_Q        = 12'h010;
  localparam logic [11:0] REG_STATUS      = 12'h020;
  localparam logic [11:0] REG_MERGE       = 12'h024;
  localparam logic [11:0] REG_CMD         = 12'h030;
  localparam logic [11:0] REG_MBIST       = 12'h034;
  localparam logic [11:0] REG_PAIR_DROP   = 12'h040;
  localparam logic [11:0] REG_HDR_ERR_H   = 12'h044;
  localparam logic [11:0] REG_HDR_ERR_V   = 12'h048;
  localparam logic [11:0] REG_SEQ_REJ_H   = 12'h04C;
  localparam logic [11:0] REG_SEQ_REJ_V   = 12'h050;
  localparam logic [11:0] REG_OVERFLOW_H  = 12'h054;
  localparam logic [11:0] REG_OVERFLOW_V  = 12'h058;
  localparam logic [11:0] REG_LOCK_LOSS   = 12'h05C;
  localparam logic [11:0] REG_FRAMES_OUT  = 12'h060;
  localparam logic [11:0] REG_DISCARD_H   = 12'h064;
  localparam logic [11:0] REG_DISCARD_V   = 12'h068;
  localparam logic [11:0] REG_SEQ_SKIP    = 12'h06C;
  localparam logic [11:0] REG_EGR_DROP    = 12'h070;
  localparam logic [11:0] REG_COEF_H      = 12'h100;
  localparam logic [11:0] REG_COEF_V      = 12'h180;

  localparam logic [31:0] CTRL_RESET      = 32'h0000_0043;
  localparam logic [31:0] SYNC_CFG_RESET  = 32'h0004_303C;
  localparam logic [31:0] UW_I_RESET      = 32'h1E6A_2C47;
  localparam logic [31:0] UW_Q_RESET      = 32'hB38D_5F09;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // frame format
  localparam int FRAME_SYMBOLS = 1072;
  localparam int UW_SYMBOLS = 32;
  localparam int PAYLOAD_START = 48;
  localparam int PAYLOAD_SYMBOLS = 1024;
  localparam int MAX_HALF_WORDS = 160;

  // symbols are taken from the fourth clk_core edge after rst_core_n rises
  localparam int CORE_FIRST_EDGE = 4;

  // bench state
  string test_name = "";
  real   core_period = 7.353;
  int    errors = 0;
  int    core_cycles = 0;
  int unsigned tx_random = 32'h1357_9BDF;
  int unsigned sink_random = 32'h2468_ACE1;
  int unsigned axi_random = 32'h0F0F_3C3C;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("%t ERROR %s", $realtime, message);
  endtask

  task automatic note(string message);
    $display("%t %s", $realtime, message);
  endtask

  // AXI accesses drive 1 ns after a rising edge and sample after the falling edge
  localparam realtime DRIVE_DELAY = 1.0;
  localparam realtime SETTLE = 0.2;

  // clocks
  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
      if (clk_core)
        clk_axi = ~clk_axi;
    end
  end

  initial begin
    #2.3;
    forever #4.0 clk_egr = ~clk_egr;
  end

  always @(posedge clk_core)
    core_cycles <= core_cycles + 1;

  realtime egr_edge_time = 0;

  always @(posedge clk_egr)
    egr_edge_time = $realtime;

  // transmitter
  typedef struct {
    bit sent;
    bit good;
    bit ok;
    int seq;
    int gen;
    int profile;
    int epoch;
    int slot;
  } half_t;

  logic [31:0] tx_uw_i = UW_I_RESET;
  logic [31:0] tx_uw_q = UW_Q_RESET;

  int tx_slot = -2;
  int tx_pos = 0;
  int tx_build_slot = -2;
  int tx_preamble = 40;
  int tx_spacing_min = 4;
  int tx_spacing_max = 4;
  bit tx_skew_walk = 1'b0;
  int tx_offset [2] = '{0, 0};
  int tx_seq [2] = '{0, 0};
  int tx_gen = 1;
  int tx_profile [2] = '{4, 4};
  int tx_rot [2] = '{0, 0};
  int tx_coupling_re [2][3];
  int tx_coupling_im [2][3];
  int release_core_at = -1;
  bit tx_quiet = 1'b0;
  bit tx_resume = 1'b0;
  bit tx_resume_h = 1'b0;
  bit tx_lone_pair = 1'b0;
  bit tx_late [2] = '{1'b0, 1'b0};
  logic [9:0] late_i [2] = '{10'd0, 10'd0};
  logic [9:0] late_q [2] = '{10'd0, 10'd0};

  // plans keyed by slot * 2 + polarization
  bit header_bad_at [int];
  bit uw_bad_at [int];
  int bogus_seq_at [int];
  int profile_at [int];
  int rot_at [int];
  int omit_at [int];
  int late_at [int];
  int offset_at [int];

  // plans keyed by slot
  int restart_gen_at [int];
  int restart_h_at [int];
  int restart_v_at [int];
  bit not_ok_at [int];
  bit epoch_step_at [int];
  int ok_first = 3;

  int current_i [2][FRAME_SYMBOLS];
  int current_q [2][FRAME_SYMBOLS];
  int next_i [2][FRAME_SYMBOLS];
  int next_q [2][FRAME_SYMBOLS];
  int previous_i [2];
  int previous_q [2];
  half_t next_half [2];

  // good halves sent, keyed by polarization, generation and sequence
  half_t sent_halves [int];

  function automatic int half_key(int pol, int gen, int seq);
    return (pol << 24) | ((gen & 255) << 12) | (seq & 4095);
  endfunction

  function automatic int half_words(int profile);
    return 32 * (profile + 1);
  endfunction

  function automatic logic [63:0] half_word(int pol, int seq, int gen, int profile, int index);
    logic [63:0] word;
    word = mix64({8'(gen), 4'(profile), 1'(pol), 12'(seq), 8'h3C, 31'(index)});
    if (index == 0)
      word[31:0] = {8'hA5, 8'(gen), 3'(profile), 1'(pol), 12'(seq)};
    return word;
  endfunction

  function automatic logic [7:0] header_crc(logic [23:0] bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int k = 0; k < 24; k++) begin
      if (crc[7] ^ bits[k])
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      else
        crc = {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic int axis_level(int gray, int bits);
    int index;
    int levels;
    index = gray;
    for (int shift = 1; shift < bits; shift++)
      index ^= gray >> shift;
    levels = 1 << bits;
    return (2 * index - levels + 1) * (512 / levels);
  endfunction

  function automatic int qpsk(bit value);
    return value ? 256 : -256;
  endfunction

  task automatic set_coupling(bit heavy);
    if (heavy) begin
      tx_coupling_re[0] = '{123, 614, -82};
      tx_coupling_im[0] = '{-82, 287, 41};
      tx_coupling_re[1] = '{41, -246, 0};
      tx_coupling_im[1] = '{0, 164, -41};
    end else begin
      tx_coupling_re[0] = '{0, 49, -8};
      tx_coupling_im[0] = '{8, 25, 0};
      tx_coupling_re[1] = '{8, -33, 0};
      tx_coupling_im[1] = '{0, 41, -8};
    end
  endtask

  task automatic build_next(int slot);
    logic [63:0] words [MAX_HALF_WORDS];
    logic [31:0] header;
    half_t half;
    int key;
    int profile;
    int bits;
    int header_seq;
    bit bogus;

    if (slot >= 0 && restart_gen_at.exists(slot)) begin
      tx_gen = restart_gen_at[slot];
      tx_seq[0] = restart_h_at[slot];
      tx_seq[1] = restart_v_at[slot];
    end

    for (int pol = 0; pol < 2; pol++) begin
      if (slot < 0) begin
        for (int n = 0; n < FRAME_SYMBOLS; n++) begin
          next_i[pol][n] = qpsk(next_random(tx_random) % 2 != 0);
          next_q[pol][n] = qpsk(next_random(tx_random) % 2 != 0);
        end
        next_half[pol] = '{sent: 1'b0, good: 1'b0, ok: 1'b0, seq: 0, gen: 0, profile: 0, epoch: 0, slot: slot};
        continue;
      end

      key = slot * 2 + pol;
      profile = profile_at.exists(key) ? profile_at[key] : tx_profile[pol];
      bogus = bogus_seq_at.exists(key);
      half.sent = 1'b1;
      half.seq = tx_seq[pol];
      half.gen = tx_gen;
      half.profile = profile;
      half.epoch = 0;
      half.slot = slot;
      half.ok = 1'b0;
      half.good = !header_bad_at.exists(key) && profile <= 4 && !bogus;
      tx_seq[pol] = (tx_seq[pol] + 1) % 4096;
      next_half[pol] = half;

      // unique word
      for (int n = 0; n < UW_SYMBOLS; n++) begin
        if (uw_bad_at.exists(key)) begin
          next_i[pol][n] = qpsk(next_random(tx_random) % 2 != 0);
          next_q[pol][n] = qpsk(next_random(tx_random) % 2 != 0);
        end else begin
          next_i[pol][n] = qpsk(tx_uw_i[n]);
          next_q[pol][n] = qpsk(tx_uw_q[n]);
        end
      end

      // header
      header_seq = bogus ? bogus_seq_at[key] : half.seq;
      header[23:0] = {8'h00, 12'(header_seq), 4'(profile)};
      header[31:24] = header_crc(header[23:0]);
      if (header_bad_at.exists(key))
        header[24] = ~header[24];
      for (int k = 0; k < 16; k++) begin
        next_i[pol][UW_SYMBOLS + k] = qpsk(header[2 * k]);
        next_q[pol][UW_SYMBOLS + k] = qpsk(header[2 * k + 1]);
      end

      // payload, a bogus half carries generation 255
      bits = profile <= 4 ? profile + 1 : 1;
      for (int w = 0; w < MAX_HALF_WORDS; w++)
        words[w] = half_word(pol, header_seq, bogus ? 255 : half.gen, profile <= 4 ? profile : 0, w);
      for (int s = 0; s < PAYLOAD_SYMBOLS; s++) begin
        int gray_i;
        int gray_q;
        int base;
        gray_i = 0;
        gray_q = 0;
        base = s * 2 * bits;
        for (int t = 0; t < bits; t++) begin
          gray_i |= int'(words[(base + t) >> 6][(base + t) & 63]) << t;
          gray_q |= int'(words[(base + bits + t) >> 6][(base + bits + t) & 63]) << t;
        end
        next_i[pol][PAYLOAD_START + s] = axis_level(gray_i, bits);
        next_q[pol][PAYLOAD_START + s] = axis_level(gray_q, bits);
      end
    end
  endtask

  function automatic int sent_i(int pol, int n);
    if (n < 0)
      return previous_i[pol];
    if (n >= FRAME_SYMBOLS)
      return next_i[pol][n - FRAME_SYMBOLS];
    return current_i[pol][n];
  endfunction

  function automatic int sent_q(int pol, int n);
    if (n < 0)
      return previous_q[pol];
    if (n >= FRAME_SYMBOLS)
      return next_q[pol][n - FRAME_SYMBOLS];
    return current_q[pol][n];
  endfunction

  function automatic int saturate10(int value);
    if (value > 511)
      return 511;
    if (value < -511)
      return -511;
    return value;
  endfunction

  // received symbol: own plus coupled taps on the other polarization, then rotation
  task automatic channel(int pol, int n, output logic [9:0] out_i, output logic [9:0] out_q);
    int other;
    int acc_i;
    int acc_q;
    int value_i;
    int value_q;
    other = 1 - pol;
    acc_i = 0;
    acc_q = 0;
    for (int j = -1; j <= 1; j++) begin
      int re;
      int im;
      re = tx_coupling_re[pol][j + 1];
      im = tx_coupling_im[pol][j + 1];
      acc_i += re * sent_i(other, n + j) - im * sent_q(other, n + j);
      acc_q += re * sent_q(other, n + j) + im * sent_i(other, n + j);
    end
    value_i = sent_i(pol, n) + ((acc_i + 2048) >>> 12);
    value_q = sent_q(pol, n) + ((acc_q + 2048) >>> 12);
    case (tx_rot[pol])
      1: begin out_i = 10'(saturate10(-value_q)); out_q = 10'(saturate10(value_i)); end
      2: begin out_i = 10'(saturate10(-value_i)); out_q = 10'(saturate10(-value_q)); end
      3: begin out_i = 10'(saturate10(value_q)); out_q = 10'(saturate10(-value_i)); end
      default: begin out_i = 10'(saturate10(value_i)); out_q = 10'(saturate10(value_q)); end
    endcase
  endtask

  // one clk_core cycle of symbol ports, queued by the transmitter and driven by the block below
  typedef struct {
    bit         end_slot;
    bit         release_core;
    int         slot;
    int         pos;
    bit         h_valid;
    logic [9:0] h_i;
    logic [9:0] h_q;
    bit         v_valid;
    logic [9:0] v_i;
    logic [9:0] v_q;
  } port_cycle_t;

  port_cycle_t tx_queue [$];
  half_t slot_halves [int];
  event tx_refill;
  localparam int TX_REFILL_LEVEL = 2048;

  task automatic queue_pair(int n, logic [9:0] h_i, logic [9:0] h_q, logic [9:0] v_i, logic [9:0] v_q,
                            bit omit_h, bit omit_v);
    int length;
    port_cycle_t entry;
    length = tx_spacing_min + int'(next_random(tx_random) % (tx_spacing_max - tx_spacing_min + 1));
    for (int c = 0; c < length; c++) begin
      entry.end_slot = 1'b0;
      entry.slot = tx_build_slot;
      entry.pos = n;
      entry.h_valid = c == tx_offset[0] && !omit_h;
      entry.v_valid = c == tx_offset[1] && !omit_v;
      entry.h_i = c == tx_offset[0] ? h_i : 10'(next_random(tx_random));
      entry.h_q = c == tx_offset[0] ? h_q : 10'(next_random(tx_random));
      entry.v_i = c == tx_offset[1] ? v_i : 10'(next_random(tx_random));
      entry.v_q = c == tx_offset[1] ? v_q : 10'(next_random(tx_random));

      // core reset released so that the V strobe of this pair meets the first edge that takes symbols
      entry.release_core = release_core_at >= 0 && tx_build_slot == -1 && n == release_core_at &&
                           c == tx_offset[1] - (CORE_FIRST_EDGE - 1);
      tx_queue.push_back(entry);
    end

    // strobe slip: an offset moves by one, keeping every polarization at least four cycles apart
    if (tx_skew_walk && next_random(tx_random) % 24 == 0) begin
      int pol;
      int step;
      int offset;
      pol = int'(next_random(tx_random) & 1);
      step = (next_random(tx_random) & 1) != 0 ? 1 : -1;
      offset = tx_offset[pol] + step;
      if (offset >= 0 && offset <= 3 && (step > 0 || length >= 5))
        tx_offset[pol] = offset;
    end
  endtask

  // inputs change on falling edges, half a cycle from the edges that sample them, so that a netlist
  // with a buffered clock tree sees them at the same edge as the RTL does
  always @(negedge clk_core) begin
    if (tx_queue.size() == 0) begin
      sym_h_valid = 1'b0;
      sym_v_valid = 1'b0;
    end else begin
      port_cycle_t entry;
      entry = tx_queue.pop_front();

      // strobes are left out while quiet, up to the first V strobe (or H strobe) after a resume
      if (tx_quiet && tx_resume && (tx_resume_h ? entry.h_valid : entry.v_valid))
        tx_quiet = 1'b0;
      entry.h_valid &= !tx_quiet;
      entry.v_valid &= !tx_quiet;
      sym_h_valid = entry.h_valid;
      sym_h_i = entry.h_i;
      sym_h_q = entry.h_q;
      sym_v_valid = entry.v_valid;
      sym_v_i = entry.v_i;
      sym_v_q = entry.v_q;
      if (entry.release_core)
        rst_core_n = 1'b1;
      if (model_on && entry.h_valid && entry.v_valid)
        model_pair(entry.slot, entry.pos, int'($signed(entry.h_i)), int'($signed(entry.h_q)),
                   int'($signed(entry.v_i)), int'($signed(entry.v_q)), core_cycles + 1);
      tx_slot = entry.slot;
      tx_pos = entry.pos;
      if (entry.end_slot)
        record_slot(entry.slot);
      if (tx_queue.size() == TX_REFILL_LEVEL)
        -> tx_refill;
    end

    // one pair of fixed symbols while quiet, H at (+256, +256) and V at (-256, -256)
    if (tx_lone_pair) begin
      sym_h_valid = 1'b1;
      sym_h_i = 10'sd256;
      sym_h_q = 10'sd256;
      sym_v_valid = 1'b1;
      sym_v_i = -10'sd256;
      sym_v_q = -10'sd256;
      tx_lone_pair = 1'b0;
    end
  end

  function automatic int epoch_of(int slot);
    int epoch;
    epoch = 0;
    foreach (epoch_step_at[step])
      if (step <= slot)
        epoch++;
    return epoch;
  endfunction

  // expectations are taken when a slot ends, so a run can still mark the slot being sent
  task automatic record_slot(int slot);
    for (int pol = 0; pol < 2; pol++) begin
      half_t half;
      int partner;
      half = slot_halves[slot * 2 + pol];
      if (!half.sent || !half.good)
        continue;
      half.ok = half.slot >= ok_first && !not_ok_at.exists(half.slot);
      half.epoch = epoch_of(half.slot);
      sent_halves[half_key(pol, half.gen, half.seq)] = half;
      partner = half_key(1 - pol, half.gen, half.seq);
      if (sent_halves.exists(partner)) begin
        half_t other;
        other = sent_halves[partner];
        if (pol == 0)
          add_candidate(half, other);
        else
          add_candidate(other, half);
      end
    end
  endtask

  // a demodulator that repeats a symbol sends every later one a pair late
  task automatic send_late(int pol, int n, inout logic [9:0] out_i, inout logic [9:0] out_q);
    logic [9:0] held_i;
    logic [9:0] held_q;
    if (late_at.exists(tx_build_slot * 2 + pol) && late_at[tx_build_slot * 2 + pol] == n)
      tx_late[pol] = 1'b1;
    held_i = late_i[pol];
    held_q = late_q[pol];
    late_i[pol] = out_i;
    late_q[pol] = out_q;
    if (tx_late[pol]) begin
      out_i = held_i;
      out_q = held_q;
    end
  endtask

  // planned strobe offsets from the first pair of a slot, after idle cycles that keep each
  // polarization's strobes at least four cycles apart
  task automatic move_offsets(int slot);
    port_cycle_t entry;
    int idle;
    idle = 0;
    for (int pol = 0; pol < 2; pol++) begin
      if (!offset_at.exists(slot * 2 + pol))
        continue;
      if (tx_offset[pol] - offset_at[slot * 2 + pol] > idle)
        idle = tx_offset[pol] - offset_at[slot * 2 + pol];
      tx_offset[pol] = offset_at[slot * 2 + pol];
    end
    for (int c = 0; c < idle; c++) begin
      entry.end_slot = 1'b0;
      entry.release_core = 1'b0;
      entry.slot = slot;
      entry.pos = 0;
      entry.h_valid = 1'b0;
      entry.v_valid = 1'b0;
      entry.h_i = 10'(next_random(tx_random));
      entry.h_q = 10'(next_random(tx_random));
      entry.v_i = 10'(next_random(tx_random));
      entry.v_q = 10'(next_random(tx_random));
      tx_queue.push_back(entry);
    end
  endtask

  task automatic tx_run();
    int first;
    build_next(-1);
    current_i = next_i;
    current_q = next_q;
    build_next(0);
    previous_i = '{0, 0};
    previous_q = '{0, 0};
    first = FRAME_SYMBOLS - tx_preamble;
    tx_build_slot = -1;
    forever begin
      move_offsets(tx_build_slot);
      for (int n = first; n < FRAME_SYMBOLS; n++) begin
        logic [9:0] h_i;
        logic [9:0] h_q;
        logic [9:0] v_i;
        logic [9:0] v_q;
        channel(0, n, h_i, h_q);
        channel(1, n, v_i, v_q);
        send_late(0, n, h_i, h_q);
        send_late(1, n, v_i, v_q);
        queue_pair(n, h_i, h_q, v_i, v_q,
                   omit_at.exists(tx_build_slot * 2) && omit_at[tx_build_slot * 2] == n,
                   omit_at.exists(tx_build_slot * 2 + 1) && omit_at[tx_build_slot * 2 + 1] == n);
      end
      tx_queue[tx_queue.size() - 1].end_slot = tx_build_slot >= 0;
      previous_i = '{current_i[0][FRAME_SYMBOLS - 1], current_i[1][FRAME_SYMBOLS - 1]};
      previous_q = '{current_q[0][FRAME_SYMBOLS - 1], current_q[1][FRAME_SYMBOLS - 1]};
      current_i = next_i;
      current_q = next_q;
      tx_build_slot++;
      for (int pol = 0; pol < 2; pol++) begin
        slot_halves[tx_build_slot * 2 + pol] = next_half[pol];
        if (rot_at.exists(tx_build_slot * 2 + pol))
          tx_rot[pol] = rot_at[tx_build_slot * 2 + pol];
      end
      build_next(tx_build_slot + 1);
      first = 0;
      if (tx_queue.size() > TX_REFILL_LEVEL)
        @(tx_refill);
    end
  endtask

  // polled every 16 cycles, because a wait on these variables is evaluated at every simulator step
  task automatic wait_slot(int slot, int pos = 0);
    while (!(tx_slot > slot || (tx_slot == slot && tx_pos >= pos)))
      #(16 * core_period);
  endtask

  // waits until a frame sent by the slot or later has left whole, or the transmitter reaches the limit
  task automatic wait_frame_from(int slot, int limit_slot, int limit_pos, output bit seen);
    while (last_good_slot < slot && !(tx_slot > limit_slot || (tx_slot == limit_slot && tx_pos >= limit_pos)))
      #(16 * core_period);
    seen = last_good_slot >= slot;
  endtask

  task automatic wait_frame_open();
    while (!frame_open)
      @(posedge clk_egr);
  endtask

  // canceller reference
  // The canceller and slicer arithmetic of the specification, bit for bit, for H and V strobes that
  // come together every four cycles, every header good and the lock taken in model_lock_slot.
  // TAPS is the design's N_TAPS.
  localparam int TAPS = 6;
  localparam int DELAY = TAPS / 2;
  localparam int MODEL_DEPTH = 16;

  bit model_on = 1'b0;
  int model_lock_slot = 2;
  int model_mu_shift = 4;
  int model_pairs = 0;
  int model_own_i [2][DELAY + 1];
  int model_own_q [2][DELAY + 1];
  int model_tag_class [DELAY + 1];
  int model_tag_pos [DELAY + 1];
  int model_x_i [2][TAPS];
  int model_x_q [2][TAPS];
  int model_re [MODEL_DEPTH][2][TAPS];
  int model_im [MODEL_DEPTH][2][TAPS];
  int model_edge [MODEL_DEPTH];

  function automatic int saturate(int value, int bits);
    int high;
    high = (1 << (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic int round_shift(int value, int shift);
    if (shift == 0)
      return value;
    return (value + (1 << (shift - 1))) >>> shift;
  endfunction

  function automatic int decide_level(int value, int bits);
    int index;
    index = (value + 512) >>> (10 - bits);
    if (index < 0)
      index = 0;
    if (index > (1 << bits) - 1)
      index = (1 << bits) - 1;
    return (2 * index - (1 << bits) + 1) * (512 >> bits);
  endfunction

  // state m sits at m % MODEL_DEPTH, and state -1 is the reset state
  task automatic model_reset();
    model_pairs = 0;
    for (int pol = 0; pol < 2; pol++) begin
      for (int d = 0; d <= DELAY; d++) begin
        model_own_i[pol][d] = 0;
        model_own_q[pol][d] = 0;
      end
      for (int k = 0; k < TAPS; k++) begin
        model_x_i[pol][k] = 0;
        model_x_q[pol][k] = 0;
        for (int m = 0; m < MODEL_DEPTH; m++) begin
          model_re[m][pol][k] = 0;
          model_im[m][pol][k] = 0;
        end
      end
    end
    for (int d = 0; d <= DELAY; d++) begin
      model_tag_class[d] = 0;
      model_tag_pos[d] = 0;
    end
    for (int m = 0; m < MODEL_DEPTH; m++)
      model_edge[m] = -1000;
  endtask

  // one pair, whose strobes the clk_core edge numbered sample_edge takes
  task automatic model_pair(int slot, int pos, int h_i, int h_q, int v_i, int v_q, int sample_edge);
    int n;
    int own_i [2];
    int own_q [2];
    int tag_class;
    int tag_pos;
    int newest;
    n = model_pairs;
    newest = (n + MODEL_DEPTH - 1) % MODEL_DEPTH;

    // delay lines
    own_i = '{h_i, v_i};
    own_q = '{h_q, v_q};
    for (int pol = 0; pol < 2; pol++) begin
      for (int k = TAPS - 1; k > 0; k--) begin
        model_x_i[pol][k] = model_x_i[pol][k - 1];
        model_x_q[pol][k] = model_x_q[pol][k - 1];
      end
      model_x_i[pol][0] = own_i[1 - pol];
      model_x_q[pol][0] = own_q[1 - pol];
      for (int d = DELAY; d > 0; d--) begin
        model_own_i[pol][d] = model_own_i[pol][d - 1];
        model_own_q[pol][d] = model_own_q[pol][d - 1];
      end
      model_own_i[pol][0] = own_i[pol];
      model_own_q[pol][0] = own_q[pol];
    end
    for (int d = DELAY; d > 0; d--) begin
      model_tag_class[d] = model_tag_class[d - 1];
      model_tag_pos[d] = model_tag_pos[d - 1];
    end
    if (slot > model_lock_slot || (slot == model_lock_slot && pos >= UW_SYMBOLS)) begin
      model_tag_class[0] = pos < UW_SYMBOLS ? 1 : pos < PAYLOAD_START ? 2 : 3;
      model_tag_pos[0] = pos;
    end else begin
      model_tag_class[0] = 0;
      model_tag_pos[0] = 0;
    end
    tag_class = model_tag_class[DELAY];
    tag_pos = model_tag_pos[DELAY];

    // the new state starts as the newest one
    for (int pol = 0; pol < 2; pol++)
      for (int k = 0; k < TAPS; k++) begin
        model_re[n % MODEL_DEPTH][pol][k] = model_re[newest][pol][k];
        model_im[n % MODEL_DEPTH][pol][k] = model_im[newest][pol][k];
      end
    model_edge[n % MODEL_DEPTH] = sample_edge;

    for (int pol = 0; pol < 2; pol++) begin
      int acc_re;
      int acc_im;
      int y_i;
      int y_q;
      int bits;
      int d_i;
      int d_q;
      int e_i;
      int e_q;

      // taps k mod 4 = 0 see updates up to pair n - 3, the others up to pair n - 2
      acc_re = 0;
      acc_im = 0;
      for (int k = 0; k < TAPS; k++) begin
        int seen;
        int c_re;
        int c_im;
        seen = (n + MODEL_DEPTH - (k % 4 == 0 ? 3 : 2)) % MODEL_DEPTH;
        c_re = model_re[seen][pol][k];
        c_im = model_im[seen][pol][k];
        acc_re += c_re * model_x_i[pol][k] - c_im * model_x_q[pol][k];
        acc_im += c_re * model_x_q[pol][k] + c_im * model_x_i[pol][k];
      end
      y_i = saturate(model_own_i[pol][DELAY] - ((acc_re + 4096) >>> 13), 12);
      y_q = saturate(model_own_q[pol][DELAY] - ((acc_im + 4096) >>> 13), 12);

      // slicer
      if (tag_class == 1) begin
        d_i = tx_uw_i[tag_pos] ? 256 : -256;
        d_q = tx_uw_q[tag_pos] ? 256 : -256;
      end else begin
        bits = tag_class == 3 ? tx_profile[pol] + 1 : 1;
        d_i = decide_level(y_i, bits);
        d_q = decide_level(y_q, bits);
      end
      e_i = saturate(y_i - d_i, 12);
      e_q = saturate(y_q - d_q, 12);

      // update
      if (tag_class != 0) begin
        int mu;
        mu = model_mu_shift;
        for (int k = 0; k < TAPS; k++) begin
          int s_i;
          int s_q;
          s_i = model_x_i[pol][k] >= 0 ? 1 : -1;
          s_q = model_x_q[pol][k] >= 0 ? 1 : -1;
          model_re[n % MODEL_DEPTH][pol][k] = saturate(model_re[newest][pol][k] +
                                                       round_shift(e_i * s_i + e_q * s_q, mu), 14);
          model_im[n % MODEL_DEPTH][pol][k] = saturate(model_im[newest][pol][k] +
                                                       round_shift(e_q * s_i - e_i * s_q, mu), 14);
        end
      end
    end
    model_pairs++;
  endtask

  // A pair sampled at edge s is in the canceller in the cycle after edge s + 1 and writes its update
  // at edge s + 11. A read with its handshake at edge h samples COEF at edge h + 4, from the readback
  // register that edge h + 3 loaded with the taps after edge h + 2, so it sees pairs with s + 9 <= h.
  function automatic int model_state_for_read(int handshake);
    int best;
    best = -1;
    for (int m = 0; m < MODEL_DEPTH; m++)
      if (model_edge[m] + 9 <= handshake && (best < 0 || model_edge[m] > model_edge[best]))
        best = m;
    return best;
  endfunction

  // scoreboard
  typedef struct {
    int seq;
    int gen;
    int profile_h;
    int profile_v;
    bit must;
    int slot;
  } candidate_t;

  candidate_t expected [$];
  int next_expected = 0;
  int fence_slot = -1000;
  bit frames_barred = 1'b0;
  int frames_good = 0;
  int frames_aborted = 0;
  bit abort_allowed = 1'b0;
  int skips_allowed = 0;
  bit measure = 1'b0;
  int last_good_slot = -1000;
  realtime sof_times [$];
  int sof_bits [$];

  task automatic add_candidate(half_t half_h, half_t half_v);
    candidate_t entry;
    entry.seq = half_h.seq;
    entry.gen = half_h.gen;
    entry.profile_h = half_h.profile;
    entry.profile_v = half_v.profile;
    entry.must = half_h.ok && half_v.ok && half_h.epoch == half_v.epoch;
    entry.slot = half_h.slot > half_v.slot ? half_h.slot : half_v.slot;
    expected.push_back(entry);
  endtask

  // frames not yet out may be lost, for example at a reset
  task automatic demote_pending();
    for (int k = next_expected; k < expected.size(); k++)
      expected[k].must = 1'b0;
  endtask

  function automatic string frame_name(int gen, int seq);
    return $sformatf("gen %0d seq %0d", gen, seq);
  endfunction

  // frame words from beats, low half first
  logic [31:0] frame_beats [$];
  bit frame_open = 1'b0;

  function automatic logic [63:0] frame_word(int index);
    return {frame_beats[2 * index + 1], frame_beats[2 * index]};
  endfunction

  function automatic int find_candidate(int gen, int seq);
    for (int k = next_expected; k < expected.size(); k++)
      if (expected[k].gen == gen && expected[k].seq == seq)
        return k;
    return -1;
  endfunction

  // consume the candidate at index, checking that no required frame was skipped
  task automatic consume(int index);
    for (int k = next_expected; k < index; k++) begin
      if (expected[k].must) begin
        if (skips_allowed > 0)
          skips_allowed--;
        else
          fail($sformatf("egress: frame %s missing (sent by slot %0d), next seen is %s",
                         frame_name(expected[k].gen, expected[k].seq), expected[k].slot,
                         frame_name(expected[index].gen, expected[index].seq)));
      end
    end
    next_expected = index + 1;
  endtask

  task automatic check_frame(bit aborted, realtime sof_time);
    logic [63:0] first;
    int words;
    int gen;
    int seq;
    int index;
    int length_h;
    int length_v;
    int mismatches;
    string name;

    words = frame_beats.size() / 2;
    if (aborted) begin
      frames_aborted++;
      if (!abort_allowed)
        fail($sformatf("egress: frame ended with egr_err after %0d beats", frame_beats.size()));
      if (frame_beats[frame_beats.size() - 1] != 32'h0)
        fail($sformatf("egress: egr_err beat carries data %h, expected 0", frame_beats[frame_beats.size() - 1]));
      void'(frame_beats.pop_back());
      words = frame_beats.size() / 2;
      if (words == 0) begin
        skips_allowed++;
        return;
      end
    end else if (frame_beats.size() % 2 != 0) begin
      fail($sformatf("egress: frame of %0d beats, an odd count", frame_beats.size()));
      return;
    end

    first = frame_word(0);
    seq = int'(first[11:0]);
    gen = int'(first[23:16]);
    name = frame_name(gen, seq);
    if (first[31:24] != 8'hA5 || first[12] != 1'b0) begin
      fail($sformatf("egress: frame %0d does not start with an H half (first word %h)",
                     frames_good + frames_aborted, first));
      return;
    end
    if (gen == 255) begin
      fail($sformatf("egress: frame of a rejected header came out (seq %0d)", seq));
      return;
    end

    index = find_candidate(gen, seq);
    if (index >= 0 && expected[index].slot <= fence_slot) begin
      fail($sformatf("egress: frame %s of slot %0d came out after the memory test, which ended in slot %0d",
                     name, expected[index].slot, fence_slot));
      return;
    end
    if (index < 0) begin
      bit earlier;
      earlier = 1'b0;
      for (int k = 0; k < next_expected; k++)
        if (expected[k].gen == gen && expected[k].seq == seq)
          earlier = 1'b1;
      if (earlier)
        fail($sformatf("egress: frame %s repeated or out of order", name));
      else
        fail($sformatf("egress: frame %s was never sent complete with good headers", name));
      return;
    end
    consume(index);

    length_h = half_words(expected[index].profile_h);
    length_v = half_words(expected[index].profile_v);
    if (!aborted && words != length_h + length_v)
      fail($sformatf("egress: frame %s has %0d words, expected %0d", name, words, length_h + length_v));

    mismatches = 0;
    for (int w = 0; w < words && w < length_h + length_v; w++) begin
      logic [63:0] want;
      logic [63:0] seen;
      seen = frame_word(w);
      if (w < length_h)
        want = half_word(0, seq, gen, expected[index].profile_h, w);
      else
        want = half_word(1, seq, gen, expected[index].profile_v, w - length_h);
      if (seen != want) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("egress: frame %s beat %0d/%0d expected %h seen %h", name, 2 * w + (seen[31:0] == want[31:0] ? 1 : 0),
                         2 * (length_h + length_v), (seen[31:0] == want[31:0]) ? want[63:32] : want[31:0],
                         (seen[31:0] == want[31:0]) ? seen[63:32] : seen[31:0]));
      end
    end
    if (mismatches > 0 && words > length_h) begin
      logic [63:0] joined;
      joined = frame_word(length_h);
      if (joined[31:24] == 8'hA5 && (joined[11:0] != 12'(seq) || joined[23:16] != 8'(gen) || joined[12] != 1'b1))
        fail($sformatf("egress: frame %s carries the V half of gen %0d seq %0d", name,
                       int'(joined[23:16]), int'(joined[11:0])));
      fail($sformatf("egress: frame %s has %0d wrong words", name, mismatches));
    end

    if (!aborted && mismatches == 0) begin
      frames_good++;
      last_good_slot = expected[index].slot;
      if (measure) begin
        sof_times.push_back(sof_time);
        sof_bits.push_back(64 * (length_h + length_v));
      end
    end
  endtask

  // egress sink
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_STALL = 3;

  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  bit stalled = 1'b0;
  logic [34:0] stalled_beat = '0;
  realtime frame_sof_time = 0;
  int beats_total = 0;

  // egr_ready is set on the falling edge, and a beat offered then is taken at the next rising edge
  always @(negedge clk_egr) begin
    case (ready_mode)
      READY_RANDOM: egr_ready = (next_random(sink_random) % 100) < ready_percent;
      READY_TOGGLE: egr_ready = ~egr_ready;
      READY_STALL: egr_ready = 1'b0;
      default: egr_ready = 1'b1;
    endcase
    sink_cycle();
  end

  // outputs are judged only from the second edge in reset, once the reset has acted on them
  int egr_reset_edges = 0;
  int axi_reset_edges = 0;

  // a reset pulse between two sink samples counts as one cycle in reset
  bit egr_reset_pulse = 1'b0;
  int egr_release_edges = 100;

  always @(negedge rst_egr_n)
    egr_reset_pulse = 1'b1;

  task automatic sink_cycle();
    bit in_reset;
    in_reset = !rst_egr_n || egr_reset_pulse;
    egr_reset_pulse = 1'b0;
    egr_reset_edges = in_reset ? egr_reset_edges + 1 : 0;
    egr_release_edges = in_reset ? 0 : egr_release_edges + 1;

    // the read side stays blocked for four edges after its synchronized reset, so past the fifth
    if (egr_valid && egr_release_edges <= 5)
      fail($sformatf("egress: egr_valid %0d cycles after the egress reset ended", egr_release_edges));
    if (in_reset) begin
      if (egr_valid && egr_reset_edges >= 2)
        fail("egress: egr_valid high during egress reset");
      if (frame_open) begin
        note($sformatf("egress: open frame of %0d beats cut by egress reset", frame_beats.size()));
        frame_beats.push_back(32'h0);
        check_frame(1'b1, frame_sof_time);
      end
      frame_open = 1'b0;
      frame_beats.delete();
      stalled = 1'b0;
      return;
    end
    if (stalled && (!egr_valid || {egr_sof, egr_eof, egr_err, egr_data} != stalled_beat))
      fail("egress: beat withdrawn or changed before egr_ready took it");
    if (egr_valid && egr_err && !egr_eof)
      fail("egress: egr_err without egr_eof");
    if (egr_valid && egr_ready) begin
      beats_total++;
      if (!egr_err && (egr_data == 32'h0 || egr_data == 32'hFFFF_FFFF || egr_data == 32'h5555_5555 ||
                       egr_data == 32'hAAAA_AAAA))
        fail($sformatf("egress: beat %h is a memory-test word", egr_data));
      if (egr_sof && frames_barred)
        fail("egress: a frame started while the memory test held the datapath");
      if (egr_sof) begin
        if (frame_open)
          fail($sformatf("egress: egr_sof inside an open frame after %0d beats", frame_beats.size()));
        frame_beats.delete();
        frame_open = 1'b1;
        frame_sof_time = $realtime;
      end
      if (!frame_open) begin
        fail($sformatf("egress: beat %h outside a frame", egr_data));
      end else begin
        frame_beats.push_back(egr_data);
        if (egr_eof) begin
          check_frame(egr_err, frame_sof_time);
          frame_open = 1'b0;
          frame_beats.delete();
        end
      end
    end
    stalled = egr_valid && !egr_ready;
    stalled_beat = {egr_sof, egr_eof, egr_err, egr_data};
  endtask

  // AXI4-Lite master
  localparam int AXI_READY_HIGH = 0;
  localparam int AXI_READY_TOGGLE = 1;
  localparam int AXI_READY_RANDOM = 2;
  localparam int AXI_READY_MANUAL = 3;

  int axi_ready_mode = AXI_READY_HIGH;
  bit b_stalled = 1'b0;
  bit r_stalled = 1'b0;
  logic [1:0] b_stalled_resp = '0;
  logic [33:0] r_stalled_beat = '0;
  int writes_open = 0;
  int reads_open = 0;
  int read_handshake = 0;
  int write_handshake_cycle = 0;

  task automatic axi_cycle();
    @(posedge clk_axi);
    #(DRIVE_DELAY);
  endtask

  // after the falling edge the readies for the next rising edge are set
  task automatic axi_sample();
    @(negedge clk_axi);
    #(SETTLE);
  endtask

  // ready patterns, then protocol checks on the values that the next rising edge takes
  always @(negedge clk_axi) begin
    case (axi_ready_mode)
      AXI_READY_TOGGLE: begin
        axi_bready = ~axi_bready;
        axi_rready = ~axi_rready;
      end
      AXI_READY_RANDOM: begin
        axi_bready = next_random(axi_random) % 3 != 0;
        axi_rready = next_random(axi_random) % 3 != 0;
      end
      AXI_READY_MANUAL: ;
      default: begin
        axi_bready = 1'b1;
        axi_rready = 1'b1;
      end
    endcase
    axi_monitor_cycle();
  end

  task automatic axi_monitor_cycle();
    axi_reset_edges = rst_axi_n ? 0 : axi_reset_edges + 1;
    if (!rst_axi_n) begin
      if ((axi_bvalid || axi_rvalid) && axi_reset_edges >= 2)
        fail("axi: response valid during AXI reset");
      if ((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready) || (axi_arvalid && axi_arready))
        fail("axi: request taken during AXI reset");
      writes_open = 0;
      reads_open = 0;
      b_stalled = 1'b0;
      r_stalled = 1'b0;
      return;
    end
    if (b_stalled && (!axi_bvalid || axi_bresp != b_stalled_resp))
      fail("axi: write response withdrawn or changed before bready");
    if (r_stalled && (!axi_rvalid || {axi_rresp, axi_rdata} != r_stalled_beat))
      fail("axi: read response withdrawn or changed before rready");
    if (axi_awvalid && axi_awready && !(axi_wvalid && axi_wready))
      fail("axi: write address taken without its data");
    if (axi_wvalid && axi_wready && !(axi_awvalid && axi_awready))
      fail("axi: write data taken without its address");
    if (axi_bvalid && writes_open == 0)
      fail("axi: write response without a write");
    if (axi_rvalid && reads_open == 0)
      fail("axi: read response without a read");
    if (axi_awvalid && axi_awready)
      writes_open++;
    if (axi_arvalid && axi_arready)
      reads_open++;
    if (axi_bvalid && axi_bready)
      writes_open--;
    if (axi_rvalid && axi_rready)
      reads_open--;
    if (writes_open > 1)
      fail("axi: a second write taken before the first response");
    if (reads_open > 1)
      fail("axi: a second read taken before the first response");
    b_stalled = axi_bvalid && !axi_bready;
    b_stalled_resp = axi_bresp;
    r_stalled = axi_rvalid && !axi_rready;
    r_stalled_beat = {axi_rresp, axi_rdata};
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int cycles;
    response = 2'bxx;
    axi_cycle();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    cycles = 0;
    axi_sample();
    while (!(axi_awready && axi_wready) && cycles < 200) begin
      axi_cycle();
      axi_sample();
      cycles++;
    end
    axi_cycle();
    write_handshake_cycle = core_cycles;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (cycles >= 200) begin
      fail($sformatf("axi: write to %h not taken", address));
      return;
    end
    cycles = 0;
    axi_sample();
    while (!(axi_bvalid && axi_bready) && cycles < 200) begin
      axi_cycle();
      axi_sample();
      cycles++;
    end
    if (cycles >= 200)
      fail($sformatf("axi: no write response from %h", address));
    else
      response = axi_bresp;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;
    data = 'x;
    response = 2'bxx;
    axi_cycle();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    cycles = 0;
    axi_sample();
    while (!axi_arready && cycles < 200) begin
      axi_cycle();
      axi_sample();
      cycles++;
    end
    axi_cycle();
    read_handshake = core_cycles;
    axi_arvalid = 1'b0;
    if (cycles >= 200) begin
      fail($sformatf("axi: read of %h not taken", address));
      return;
    end
    cycles = 0;
    axi_sample();
    while (!(axi_rvalid && axi_rready) && cycles < 200) begin
      axi_cycle();
      axi_sample();
      cycles++;
    end
    if (cycles >= 200) begin
      fail($sformatf("axi: no read response from %h", address));
    end else begin
      data = axi_rdata;
      response = axi_rresp;
    end
  endtask

  // an access left in flight, returning one nanosecond after its handshake edge
  task automatic axi_write_request(input logic [11:0] address, input logic [31:0] data);
    axi_cycle();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_sample();
    while (!(axi_awready && axi_wready)) begin
      axi_cycle();
      axi_sample();
    end
    axi_cycle();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
  endtask

  task automatic axi_read_request(input logic [11:0] address);
    axi_cycle();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_sample();
    while (!axi_arready) begin
      axi_cycle();
      axi_sample();
    end
    axi_cycle();
    axi_arvalid = 1'b0;
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== OKAY)
      fail($sformatf("axi: write %h to %h answered %b", data, address, response));
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("axi: read of %h answered %b", address, response));
  endtask

  task automatic check_reg(logic [11:0] address, logic [31:0] mask, logic [31:0] want, string name);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("register %s (%h) reads %h, expected %h under mask %h", name, address, data, want, mask));
  endtask

  task automatic check_range(logic [11:0] address, int low, int high, string name);
    logic [31:0] data;
    read_reg(address, data);
    if (int'(data[15:0]) < low || int'(data[15:0]) > high)
      fail($sformatf("counter %s reads %0d, expected %0d to %0d", name, data[15:0], low, high));
  endtask

  task automatic command(int bit_index);
    write_reg(REG_CMD, 32'h1 << bit_index);
  endtask

  task automatic wait_mbist_done(int limit_cycles, output logic [31:0] status);
    int start;
    start = core_cycles;
    status = '0;
    while (core_cycles - start < limit_cycles) begin
      read_reg(REG_MBIST, status);
      if (status[0] && !status[1])
        return;
      repeat (64) @(posedge clk_axi);
    end
    fail($sformatf("memory test not done after %0d cycles (MBIST %h)", limit_cycles, status));
  endtask

  // run helpers
  task automatic bring_up();
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_egr_n = 1'b0;
    axi_ready_mode = AXI_READY_HIGH;
    ready_mode = READY_ALWAYS;
    repeat (6) @(posedge clk_core);
    #3.1 rst_egr_n = 1'b1;
    #5.3 rst_axi_n = 1'b1;
    if (release_core_at < 0)
      #7.9 rst_core_n = 1'b1;
    repeat (6) @(posedge clk_axi);
  endtask

  task automatic start_traffic();
    fork
      tx_run();
    join_none
    wait_slot(-1);
  endtask

  // waits until every required frame sent so far has left, or the limit passes
  task automatic drain(int limit_cycles);
    int last;
    int start;
    bit pending;
    last = expected.size();
    start = core_cycles;
    do begin
      pending = 1'b0;
      for (int k = next_expected; k < last; k++)
        if (expected[k].must)
          pending = 1'b1;
      if (pending)
        repeat (32) @(posedge clk_core);
    end while (pending && core_cycles - start < limit_cycles);
    for (int k = next_expected; k < last; k++)
      if (expected[k].must)
        fail($sformatf("egress: frame %s (sent by slot %0d) never came out",
                       frame_name(expected[k].gen, expected[k].seq), expected[k].slot));
    next_expected = last;
  endtask

  task automatic check_no_errors_counted();
    check_range(REG_PAIR_DROP, 0, 0, "PAIR_DROP");
    check_range(REG_HDR_ERR_H, 0, 0, "HDR_ERR_H");
    check_range(REG_HDR_ERR_V, 0, 0, "HDR_ERR_V");
    check_range(REG_SEQ_REJ_H, 0, 0, "SEQ_REJECT_H");
    check_range(REG_SEQ_REJ_V, 0, 0, "SEQ_REJECT_V");
    check_range(REG_OVERFLOW_H, 0, 0, "OVERFLOW_H");
    check_range(REG_OVERFLOW_V, 0, 0, "OVERFLOW_V");
    check_range(REG_LOCK_LOSS, 0, 0, "LOCK_LOSS");
    check_range(REG_EGR_DROP, 0, 0, "EGR_DROP");
  endtask

  task automatic check_locked(bit want, int rot_h, int rot_v, string where);
    logic [31:0] status;
    read_reg(REG_STATUS, status);
    if (status[0] !== want)
      fail($sformatf("%s: STATUS.locked is %b, expected %b", where, status[0], want));
    else if (want && (int'(status[2:1]) != rot_h || int'(status[4:3]) != rot_v))
      fail($sformatf("%s: rotations H %0d V %0d, expected H %0d V %0d", where, status[2:1], status[4:3], rot_h, rot_v));
  endtask

  // register snapshot for a failing run
  task automatic dump_registers();
    logic [11:0] addresses [$] = '{REG_STATUS, REG_MERGE, REG_MBIST};
    logic [31:0] data;
    logic [1:0] response;
    string line;
    for (int k = 0; k < 13; k++)
      addresses.push_back(REG_PAIR_DROP + 12'(4 * k));
    line = "";
    foreach (addresses[k]) begin
      axi_read(addresses[k], data, response);
      line = {line, $sformatf(" %h=%h", addresses[k], data)};
    end
    $display("registers:%s", line);
  endtask

  task automatic finish_run();
    if (errors > 0 && rst_axi_n && rst_core_n)
      dump_registers();
    $display("frames good %0d, aborted %0d, beats %0d, core cycles %0d", frames_good, frames_aborted,
             beats_total, core_cycles);
    $display("FIGURE cycles %0d", core_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // runs

  // both polarizations at 1024-QAM, H three frames ahead, egress mostly ready
  task automatic run_workload();
    realtime span;
    real mbps;
    int bits;
    set_coupling(1'b0);
    tx_profile = '{4, 4};
    tx_seq = '{103, 100};
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    bring_up();
    start_traffic();
    wait_slot(6);
    measure = 1'b1;
    wait_slot(16);
    drain(8000);
    check_locked(1'b1, 0, 0, "workload");
    check_no_errors_counted();
    check_range(REG_FRAMES_OUT, frames_good, frames_good, "FRAMES_OUT");
    if (sof_times.size() < 9) begin
      fail($sformatf("workload: only %0d frames measured", sof_times.size()));
    end else begin
      span = sof_times[sof_times.size() - 1] - sof_times[0];
      bits = 0;
      for (int k = 0; k < sof_times.size() - 1; k++)
        bits += sof_bits[k];
      mbps = real'(bits) / span * 1.0e3;
      $display("FIGURE payload_mbps %0.1f", mbps);
      $display("FIGURE busy_from_ns %0.0f", sof_times[0]);
      $display("FIGURE busy_to_ns %0.0f", sof_times[sof_times.size() - 1]);
      if (mbps < 645.0)
        fail($sformatf("workload: payload rate %0.1f Mbit/s below 645", mbps));
    end
  endtask

  // profiles change per frame and per polarization, strobes slip and spacing varies
  task automatic run_profiles();
    logic [31:0] status;
    set_coupling(1'b0);
    tx_seq = '{500, 501};
    tx_spacing_max = 6;
    tx_skew_walk = 1'b1;
    tx_offset = '{3, 0};
    for (int slot = 0; slot < 16; slot++) begin
      profile_at[slot * 2] = slot % 5;
      profile_at[slot * 2 + 1] = (3 * slot + 2) % 5;
    end
    // an invalid profile with a good CRC is dropped and counted
    profile_at[8 * 2] = 7;
    bring_up();
    start_traffic();
    wait_slot(11, 600);
    read_reg(REG_STATUS, status);
    if (status[0] !== 1'b1 || int'(status[7:5]) != 11 % 5 || int'(status[10:8]) != (3 * 11 + 2) % 5)
      fail($sformatf("profiles: STATUS %h, expected locked with profiles H %0d V %0d", status, 11 % 5, (3 * 11 + 2) % 5));
    wait_slot(14);
    drain(9000);
    check_range(REG_HDR_ERR_H, 1, 1, "HDR_ERR_H");
    check_range(REG_HDR_ERR_V, 0, 0, "HDR_ERR_V");
    check_range(REG_PAIR_DROP, 0, 0, "PAIR_DROP");
    check_range(REG_LOCK_LOSS, 0, 0, "LOCK_LOSS");
    check_range(REG_OVERFLOW_H, 0, 0, "OVERFLOW_H");
    check_range(REG_OVERFLOW_V, 0, 0, "OVERFLOW_V");
    check_range(REG_FRAMES_OUT, frames_good, frames_good, "FRAMES_OUT");
  endtask

  // coefficients against the coupling taps; H taps j = -1, 0, +1 sit at k = D + 1, D, D - 1
  task automatic check_coefficients(string where, int tolerance_main, int tolerance_rest);
    logic [31:0] data;
    int re [2][12];
    int im [2][12];
    for (int pol = 0; pol < 2; pol++) begin
      int peak;
      int best;
      for (int k = 0; k < 12; k++) begin
        read_reg((pol == 0 ? REG_COEF_H : REG_COEF_V) + 12'(4 * k), data);
        re[pol][k] = int'($signed(data[13:0]));
        im[pol][k] = int'($signed(data[29:16]));
        if (model_on)
          check_coefficient_exact(where, pol, k, data);
      end
      peak = 0;
      best = -1;
      for (int k = 0; k < 12; k++) begin
        int size;
        size = (re[pol][k] < 0 ? -re[pol][k] : re[pol][k]) + (im[pol][k] < 0 ? -im[pol][k] : im[pol][k]);
        if (size > best) begin
          best = size;
          peak = k;
        end
      end
      if (peak < 3 || peak > 6) begin
        fail($sformatf("%s: pol %0d main tap at k %0d, expected 3 to 6", where, pol, peak));
        continue;
      end
      for (int k = 0; k < 12; k++) begin
        int want_re;
        int want_im;
        int tolerance;
        int j;
        j = peak - k;
        want_re = 0;
        want_im = 0;
        tolerance = tolerance_rest;
        if (j >= -1 && j <= 1) begin
          want_re = 2 * tx_coupling_re[pol][j + 1];
          want_im = 2 * tx_coupling_im[pol][j + 1];
          tolerance = tolerance_main;
        end
        if (re[pol][k] - want_re > tolerance || want_re - re[pol][k] > tolerance ||
            im[pol][k] - want_im > tolerance || want_im - im[pol][k] > tolerance)
          fail($sformatf("%s: pol %0d tap %0d is (%0d, %0d), expected (%0d, %0d) within %0d", where, pol, k,
                         re[pol][k], im[pol][k], want_re, want_im, tolerance));
      end
      begin
        string taps;
        taps = "";
        for (int k = 0; k < 12; k++)
          taps = {taps, $sformatf(" (%0d,%0d)", re[pol][k], im[pol][k])};
        note($sformatf("%s: pol %0d main tap %0d, taps%s", where, pol, peak, taps));
      end
    end
  endtask

  // a read is compared with the reference state that it sampled
  task automatic check_coefficient_exact(string where, int pol, int k, logic [31:0] data);
    int state;
    logic [31:0] want;
    state = model_state_for_read(read_handshake);
    want = '0;
    if (k < TAPS && state >= 0)
      want = {2'b00, 14'(model_im[state][pol][k]), 2'b00, 14'(model_re[state][pol][k])};
    if (data !== want)
      fail($sformatf("%s: pol %0d COEF[%0d] reads %h, the reference gives %h", where, pol, k, data, want));
  endtask

  task automatic check_coefficients_zero(string where);
    logic [31:0] data;
    for (int k = 0; k < 12; k++) begin
      read_reg(REG_COEF_H + 12'(4 * k), data);
      if (data !== 32'h0)
        fail($sformatf("%s: COEF_H[%0d] reads %h, expected 0", where, k, data));
      read_reg(REG_COEF_V + 12'(4 * k), data);
      if (data !== 32'h0)
        fail($sformatf("%s: COEF_V[%0d] reads %h, expected 0", where, k, data));
    end
  endtask

  // strong coupling at 16-QAM, read back over AXI against the reference while the taps converge,
  // then frozen, cleared and adapted again
  task automatic run_convergence();
    logic [31:0] data;
    set_coupling(1'b1);
    tx_profile = '{1, 1};
    tx_seq = '{2000, 2000};
    model_reset();
    model_on = 1'b1;
    bring_up();
    start_traffic();

    // the reference takes the lock at the third unique word
    wait_slot(2, 40);
    check_locked(1'b1, 0, 0, "convergence");

    // taps on their way from zero, where most bit patterns pass
    for (int pos = 60; pos <= 460; pos += 200) begin
      wait_slot(2, pos);
      for (int k = 0; k < TAPS; k++) begin
        read_reg(REG_COEF_H + 12'(4 * k), data);
        check_coefficient_exact("convergence under way", 0, k, data);
        read_reg(REG_COEF_V + 12'(4 * k), data);
        check_coefficient_exact("convergence under way", 1, k, data);
      end
    end
    wait_slot(3, 500);
    for (int pol = 0; pol < 2; pol++)
      for (int k = 0; k < 12; k++) begin
        read_reg((pol == 0 ? REG_COEF_H : REG_COEF_V) + 12'(4 * k), data);
        check_coefficient_exact("convergence under way", pol, k, data);
      end
    wait_slot(6, 300);
    check_coefficients("convergence", 48, 32);
    model_on = 1'b0;

    write_reg(REG_CTRL, CTRL_RESET & ~32'h2);
    command(3);
    check_coefficients_zero("adaptation off and cleared");
    wait_slot(7, 600);
    check_coefficients_zero("adaptation off one frame later");

    write_reg(REG_CTRL, CTRL_RESET);
    wait_slot(10, 300);
    check_coefficients("converged again", 48, 32);
    wait_slot(10, 1000);
    drain(9000);
    check_no_errors_counted();
  endtask

  // acquisition after a reset released between H and V, rotation slips in lock,
  // flywheel over missed words, loss of lock, a counted pair drop, a symbol lost in lock by the
  // polarization that arrives first at each skew, and a failed confirmation
  task automatic run_sync();
    int locked_slot;
    int relock_slot;
    bit recovered;
    logic [31:0] status;
    set_coupling(1'b0);
    tx_profile = '{1, 1};
    tx_seq = '{1000, 1000};

    // After the release H meets the third clk_core edge, which takes no symbol, and V the fourth.
    tx_offset = '{2, 3};
    tx_rot = '{1, 2};
    release_core_at = FRAME_SYMBOLS - 36;
    ok_first = 5;

    // both polarizations slip, then V alone, then H alone
    rot_at[7 * 2] = 3;
    rot_at[7 * 2 + 1] = 1;
    not_ok_at[7] = 1'b1;
    rot_at[10 * 2 + 1] = 3;
    not_ok_at[10] = 1'b1;
    rot_at[13 * 2] = 2;
    not_ok_at[13] = 1'b1;

    // two missed words are bridged, four lose the lock
    for (int pol = 0; pol < 2; pol++) begin
      uw_bad_at[16 * 2 + pol] = 1'b1;
      uw_bad_at[17 * 2 + pol] = 1'b1;
      for (int slot = 19; slot <= 22; slot++)
        uw_bad_at[slot * 2 + pol] = 1'b1;
    end
    for (int slot = 21; slot <= 25; slot++)
      not_ok_at[slot] = 1'b1;
    epoch_step_at[22] = 1'b1;
    omit_at[22 * 2 + 1] = 600;

    bring_up();

    // a slip in lock trains the canceller on two unique words at the wrong rotation, so a small step keeps
    // that kick well inside the 16-QAM decision margin
    write_reg(REG_CTRL, 32'h0000_0073);
    start_traffic();

    locked_slot = -1;
    for (int slot = 1; slot <= 5 && locked_slot < 0; slot++) begin
      wait_slot(slot, 40);
      read_reg(REG_STATUS, status);
      if (status[0] === 1'b1)
        locked_slot = slot;
    end
    note($sformatf("sync: locked in slot %0d", locked_slot));

    // The first symbol after the release is a lone V, so H runs one symbol ahead. The near miss in
    // slot 0 slips V in slot 1, and slots 2 to 4 confirm.
    if (locked_slot < 0)
      fail("sync: no lock by slot 5");
    else if (locked_slot != 4)
      fail($sformatf("sync: locked in slot %0d, expected slot 4", locked_slot));
    wait_slot(5, 100);
    check_locked(1'b1, 1, 2, "sync after acquisition");
    wait_slot(9, 100);
    check_locked(1'b1, 3, 1, "sync after both slipped");
    wait_slot(12, 100);
    check_locked(1'b1, 3, 3, "sync after V slipped");
    wait_slot(15, 100);
    check_locked(1'b1, 2, 3, "sync after H slipped");
    wait_slot(17, 600);
    check_locked(1'b1, 2, 3, "sync over two missed words");

    abort_allowed = 1'b1;
    wait_slot(21, 600);
    check_locked(1'b1, 2, 3, "sync after three missed words");
    wait_slot(22, 600);
    check_locked(1'b0, 0, 0, "sync after four missed words");
    check_range(REG_LOCK_LOSS, 1, 1, "LOCK_LOSS");
    demote_pending();
    wait_slot(25, 600);
    abort_allowed = 1'b0;
    check_locked(1'b1, 2, 3, "sync after relock");
    wait_slot(28);
    drain(9000);
    check_range(REG_PAIR_DROP, 1, 1, "PAIR_DROP");
    check_range(REG_LOCK_LOSS, 1, 1, "LOCK_LOSS");

    // leading symbol lost at each skew, ending at the run's own offsets
    recovered = 1'b1;
    for (int skew = 3; skew >= 1 && recovered; skew--) begin
      lose_leading_symbol(3, 3 - skew, recovered);
      if (recovered)
        lose_leading_symbol(3 - skew, 3, recovered);
    end

    // counters of the relock alone
    command(0);

    // after a relock, V misses its unique word in the first confirming frame and H falls one symbol
    // behind, so H passes alone on the pair after a check that V missed
    relock_slot = tx_build_slot;
    late_at[(relock_slot + 1) * 2] = 600;
    uw_bad_at[(relock_slot + 2) * 2 + 1] = 1'b1;
    for (int slot = relock_slot; slot <= relock_slot + 7; slot++)
      not_ok_at[slot] = 1'b1;

    // relock, confirmation lost with no V pass at the check
    // The lone H pass on the next pair is no near miss, because V did not pass on the pair before.
    // The near miss of the next frame starts the watch, H slips a frame later, and a joint pass and
    // two confirming frames follow.
    wait_slot(relock_slot, 600);
    command(2);
    locked_slot = -1;
    for (int slot = relock_slot + 1; slot <= relock_slot + 8 && locked_slot < 0; slot++) begin
      wait_slot(slot, 40);
      read_reg(REG_STATUS, status);
      if (status[0] === 1'b1)
        locked_slot = slot;
    end
    note($sformatf("sync: locked again in slot %0d after the relock in slot %0d", locked_slot, relock_slot));
    if (locked_slot != relock_slot + 7)
      fail($sformatf("sync: locked in slot %0d after the failed confirmation, expected slot %0d", locked_slot,
                     relock_slot + 7));
    check_locked(1'b1, 2, 3, "sync after the H slip");
    wait_slot(relock_slot + 10);
    drain(9000);
    check_range(REG_PAIR_DROP, 0, 0, "PAIR_DROP after the H slip");
    check_range(REG_LOCK_LOSS, 1, 1, "LOCK_LOSS after the relock");
  endtask

  // The polarization that arrives first loses the symbol at position 0 of a slot, and its word then
  // passes one pair before every check. Two such checks lose the lock and slip the other polarization,
  // search finds the next word and two more confirm, so the first frame out is that of the second
  // confirming word. It must have left within five and a half frame times of the lost symbol, which
  // leaves half a frame for the merge and the egress.
  task automatic lose_leading_symbol(int offset_h, int offset_v, output bit recovered);
    logic [31:0] losses;
    logic [31:0] drops;
    string name;
    int lead;
    int slot;
    bit seen;
    lead = offset_h < offset_v ? 0 : 1;
    name = $sformatf("%s leading at skew %0d", lead == 0 ? "H" : "V",
                     lead == 0 ? offset_v - offset_h : offset_h - offset_v);
    recovered = 1'b1;
    read_reg(REG_LOCK_LOSS, losses);
    read_reg(REG_PAIR_DROP, drops);

    // new skew from the next slot built, and the lost symbol one slot later
    slot = tx_build_slot + 1;
    offset_at[(slot - 1) * 2] = offset_h;
    offset_at[(slot - 1) * 2 + 1] = offset_v;
    omit_at[slot * 2 + lead] = 0;
    for (int s = slot; s <= slot + 3; s++)
      not_ok_at[s] = 1'b1;
    note($sformatf("sync, %s: symbol withheld at position 0 of slot %0d", name, slot));

    // frames again without a command
    wait_frame_from(slot + 4, slot + 5, FRAME_SYMBOLS / 2, seen);
    if (seen)
      note($sformatf("sync, %s: frame of slot %0d out in slot %0d at position %0d", name, last_good_slot,
                     tx_slot, tx_pos));
    else
      fail($sformatf("sync, %s: no frame out by slot %0d position %0d, the last was sent by slot %0d", name,
                     slot + 5, FRAME_SYMBOLS / 2, last_good_slot));
    check_range(REG_LOCK_LOSS, int'(losses[15:0]) + 1, int'(losses[15:0]) + 1, $sformatf("LOCK_LOSS, %s", name));
    check_range(REG_PAIR_DROP, int'(drops[15:0]), int'(drops[15:0]), $sformatf("PAIR_DROP, %s", name));
    if (seen) begin
      check_locked(1'b1, tx_rot[0], tx_rot[1], $sformatf("sync, %s", name));
      return;
    end

    // A relock lets the next case start in lock. The watch slips the later polarization within two
    // frames, and three more lock again.
    demote_pending();
    for (int s = tx_slot; s <= tx_slot + 8; s++)
      not_ok_at[s] = 1'b1;
    slot = tx_slot;
    command(2);
    wait_frame_from(slot + 1, slot + 8, 0, seen);
    if (!seen) begin
      fail($sformatf("sync, %s: no frame out after CMD.relock in slot %0d", name, slot));
      recovered = 1'b0;
    end
  endtask

  // rotation slips in lock at 64-QAM and 256-QAM with the reset step size
  task automatic run_slip();
    set_coupling(1'b0);
    tx_profile = '{1, 1};
    tx_seq = '{1022, 1022};
    tx_rot = '{2, 3};

    // V slips at 64-QAM, H at 256-QAM
    for (int slot = 7; slot <= 16; slot++) begin
      profile_at[slot * 2] = slot < 11 ? 2 : 3;
      profile_at[slot * 2 + 1] = slot < 11 ? 2 : 3;
    end
    rot_at[9 * 2 + 1] = 0;
    not_ok_at[9] = 1'b1;
    rot_at[13 * 2] = 1;
    not_ok_at[13] = 1'b1;

    bring_up();
    start_traffic();
    wait_slot(5, 100);
    check_locked(1'b1, 2, 3, "slip after acquisition");
    wait_slot(6);
    drain(9000);
    command(0);

    // Only the frame in which a polarization slips may be lost. Its unique word and the next one
    // are decided at the old rotation, and the header after the second is decided at the new one.
    wait_slot(8, 100);
    check_locked(1'b1, 2, 3, "slip at 64-QAM");
    wait_slot(10, 100);
    check_locked(1'b1, 2, 0, "slip after V slipped at 64-QAM");
    wait_slot(14, 100);
    check_locked(1'b1, 1, 0, "slip after H slipped at 256-QAM");
    wait_slot(17);
    drain(9000);
    check_range(REG_HDR_ERR_H, 1, 1, "HDR_ERR_H after the slips");
    check_range(REG_HDR_ERR_V, 1, 1, "HDR_ERR_V after the slips");
    check_range(REG_SEQ_REJ_H, 0, 0, "SEQ_REJECT_H after the slips");
    check_range(REG_SEQ_REJ_V, 0, 0, "SEQ_REJECT_V after the slips");
    check_range(REG_LOCK_LOSS, 0, 0, "LOCK_LOSS after the slips");
    check_range(REG_PAIR_DROP, 0, 0, "PAIR_DROP after the slips");

    // each lost half leaves its partner alone and skips one sequence
    check_range(REG_DISCARD_H, 1, 1, "DISCARD_H after the slips");
    check_range(REG_DISCARD_V, 1, 1, "DISCARD_V after the slips");
    check_range(REG_SEQ_SKIP, 2, 2, "SEQ_SKIP after the slips");
  endtask

  // 190 us of differential delay at 1024-QAM with header errors, false and stale headers across the wrap
  task automatic run_bonding();
    logic [31:0] data;
    set_coupling(1'b0);
    tx_profile = '{4, 4};
    tx_seq = '{4091, 4085};

    // V lags by six frames (189 us), and seq 0 fails on the lagging side
    header_bad_at[11 * 2 + 1] = 1'b1;
    // seq 8 lost on both sides
    header_bad_at[13 * 2] = 1'b1;
    header_bad_at[19 * 2 + 1] = 1'b1;
    // seq 10 on H replaced by a header that passes CRC with a false sequence
    bogus_seq_at[15 * 2] = 1510;
    // seq 6 on V replaced by a stale sequence
    bogus_seq_at[17 * 2 + 1] = 4092;

    bring_up();
    start_traffic();
    wait_slot(12, 600);
    read_reg(REG_MERGE, data);
    if (data[12] !== 1'b1 || int'(data[11:0]) != (4085 + 12) % 4096)
      fail($sformatf("bonding: MERGE %h, expected seq %0d valid", data, (4085 + 12) % 4096));
    wait_slot(24);
    drain(9000);
    check_range(REG_HDR_ERR_H, 1, 1, "HDR_ERR_H");
    check_range(REG_HDR_ERR_V, 2, 2, "HDR_ERR_V");
    check_range(REG_SEQ_REJ_H, 1, 1, "SEQ_REJECT_H");
    check_range(REG_SEQ_REJ_V, 1, 1, "SEQ_REJECT_V");
    check_range(REG_OVERFLOW_H, 0, 0, "OVERFLOW_H");
    check_range(REG_OVERFLOW_V, 0, 0, "OVERFLOW_V");
    check_range(REG_LOCK_LOSS, 0, 0, "LOCK_LOSS");
    check_range(REG_FRAMES_OUT, frames_good, frames_good, "FRAMES_OUT");
    check_range(REG_DISCARD_H, 2, 30, "DISCARD_H");
    check_range(REG_DISCARD_V, 1, 30, "DISCARD_V");
    check_range(REG_SEQ_SKIP, 1, 30, "SEQ_SKIP");
  endtask

  // H headers fail for 14 frames, later V headers for 66 frames while H keeps the lock, then both
  // sides restart their sequences
  task automatic run_outage();
    logic [31:0] discard_before;
    set_coupling(1'b0);
    tx_profile = '{1, 1};
    tx_seq = '{302, 300};

    // H headers fail for 14 frames, so V fills its eight descriptors and then its deframe buffer
    for (int slot = 6; slot <= 21; slot++) begin
      if (slot <= 19)
        header_bad_at[slot * 2] = 1'b1;
      not_ok_at[slot] = 1'b1;
    end

    // V headers fail for 66 frames from slot 38, and the H halves held through it carry epoch stamps
    // from 18 on, with bit 4 set
    for (int slot = 38; slot <= 104; slot++) begin
      if (slot <= 103)
        header_bad_at[slot * 2 + 1] = 1'b1;
      not_ok_at[slot] = 1'b1;
    end

    // H also fails around the flush, so that no H frame is in reception when it happens
    for (int slot = 100; slot <= 103; slot++)
      header_bad_at[slot * 2] = 1'b1;
    epoch_step_at[100] = 1'b1;

    // both sides come back with sequences that H held before the outage
    restart_gen_at[104] = 2;
    restart_h_at[104] = 338;
    restart_v_at[104] = 336;
    bring_up();
    start_traffic();

    // the first held H half is given up at epoch 50, in slot 95
    wait_slot(38, 600);
    read_reg(REG_DISCARD_H, discard_before);
    wait_slot(94);
    check_range(REG_DISCARD_H, int'(discard_before[15:0]), int'(discard_before[15:0]), "DISCARD_H before the age limit");

    wait_slot(112);
    drain(9000);
    check_range(REG_HDR_ERR_H, 18, 18, "HDR_ERR_H");
    check_range(REG_HDR_ERR_V, 66, 66, "HDR_ERR_V");
    check_range(REG_SEQ_REJ_H, 1, 1, "SEQ_REJECT_H");
    check_range(REG_LOCK_LOSS, 0, 0, "LOCK_LOSS");
    check_range(REG_FRAMES_OUT, frames_good, frames_good, "FRAMES_OUT");

    // V: eight halves in the reassembly and two in the deframe buffer, so slots 18 and 19 overflow,
    // and slot 20 also when its header comes before the merge has freed a descriptor
    check_range(REG_OVERFLOW_V, 2, 3, "OVERFLOW_V");

    // H: halves of slots 36 to 45 take all room until the first ages out in slot 95, and H fails
    // from slot 100
    check_range(REG_OVERFLOW_H, 50, 54, "OVERFLOW_H");
  endtask

  // egr_ready toggling every cycle, then held low for four frames, and later held low until the V banks
  // are full when a V frame aborts
  task automatic run_backpressure();
    int frames_before;
    int beats_before;
    set_coupling(1'b0);
    tx_profile = '{4, 4};
    tx_seq = '{700, 701};

    // V half k pairs with H half k + 1. From slot 17 eight V halves at 256-QAM take all 1024 words,
    // and the first of them stalls in the merge behind a 1024-QAM H half.
    for (int slot = 17; slot <= 24; slot++) begin
      profile_at[slot * 2 + 1] = 3;
      profile_at[(slot + 1) * 2] = slot == 17 ? 4 : 2;
    end

    // The V half of slot 25 waits for a descriptor and overflows the deframe buffer, slot 26 is lost
    // behind it, and the V halves of slots 27 and 28 fit only into the room that its rollback leaves.
    profile_at[25 * 2 + 1] = 4;
    profile_at[27 * 2 + 1] = 3;
    profile_at[28 * 2 + 1] = 3;
    profile_at[28 * 2] = 2;
    profile_at[29 * 2] = 2;

    // H partners of the lost V halves fail their headers, so that no half waits alone
    header_bad_at[26 * 2] = 1'b1;
    header_bad_at[27 * 2] = 1'b1;
    header_bad_at[30 * 2] = 1'b1;
    bring_up();

    // unique words arrive clean, so acquisition asks for a perfect score
    write_reg(REG_SYNC_CFG, 32'h0004_3040);
    start_traffic();
    wait_slot(3);
    ready_mode = READY_TOGGLE;
    wait_slot(8);
    ready_mode = READY_STALL;
    wait_slot(12);
    ready_mode = READY_ALWAYS;
    wait_slot(15);
    drain(9000);
    check_no_errors_counted();
    check_range(REG_FRAMES_OUT, frames_good, frames_good, "FRAMES_OUT");

    // counters and frames of this part alone
    wait_slot(17, 500);
    command(0);
    frames_before = frames_good;

    // stall from slot 18 until V holds eight halves in 1024 words
    wait_slot(18, 500);
    ready_mode = READY_STALL;

    // 160 beats complete the stalled pair of 288 words but not the next one of 224. The 128 words
    // freed on V are the 128 that slot 25 left in the deframe buffer, so its abort arrives with all
    // 1024 words in use, and the rollback must still free them at once.
    wait_slot(26, 300);
    beats_before = beats_total;
    ready_mode = READY_ALWAYS;
    while (beats_total < beats_before + 160)
      @(posedge clk_egr);
    ready_mode = READY_STALL;

    // slot 29 is lost while the stall goes on
    wait_slot(29, 300);
    ready_mode = READY_ALWAYS;
    wait_slot(33);
    drain(9000);
    check_range(REG_OVERFLOW_V, 3, 3, "OVERFLOW_V");
    check_range(REG_OVERFLOW_H, 0, 0, "OVERFLOW_H");
    check_range(REG_HDR_ERR_H, 3, 3, "HDR_ERR_H");
    check_range(REG_HDR_ERR_V, 0, 0, "HDR_ERR_V");
    check_range(REG_SEQ_SKIP, 3, 3, "SEQ_SKIP");
    check_range(REG_DISCARD_H, 0, 0, "DISCARD_H");
    check_range(REG_DISCARD_V, 0, 0, "DISCARD_V");
    check_range(REG_FRAMES_OUT, frames_good - frames_before, frames_good - frames_before, "FRAMES_OUT");
  endtask

  // every register, reset values, strobes, same-cycle access, unmapped addresses and ready patterns
  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] old_data;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [11:0] unmapped [18] = '{12'h014, 12'h018, 12'h01C, 12'h028, 12'h02C, 12'h038, 12'h03C,
                                   12'h074, 12'h080, 12'h0FC, 12'h140, 12'h17C, 12'h1C0, 12'h1FC,
                                   12'h200, 12'h400, 12'h800, 12'hFFE};
    int cycles;
    bring_up();

    for (int mode = 0; mode < 3; mode++) begin
      axi_ready_mode = mode == 0 ? AXI_READY_HIGH : mode == 1 ? AXI_READY_TOGGLE : AXI_READY_RANDOM;

      // reset values, unlisted bits read 0
      check_reg(REG_ID, 32'hFFFF_FFFF, 32'h5846_0001, "ID");
      check_reg(REG_CTRL, 32'hFFFF_FFFF, CTRL_RESET, "CTRL");
      check_reg(REG_SYNC_CFG, 32'hFFFF_FFFF, SYNC_CFG_RESET, "SYNC_CFG");
      check_reg(REG_UW_I, 32'hFFFF_FFFF, UW_I_RESET, "UW_I");
      check_reg(REG_UW_Q, 32'hFFFF_FFFF, UW_Q_RESET, "UW_Q");
      check_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS");
      check_reg(REG_MERGE, 32'hFFFF_FFFF, 32'h0, "MERGE");
      check_reg(REG_MBIST, 32'hFFFF_FFFF, 32'h0, "MBIST");
      for (int k = 0; k < 13; k++)
        check_reg(REG_PAIR_DROP + 12'(4 * k), 32'hFFFF_FFFF, 32'h0, "counter");
      for (int k = 0; k < 16; k++) begin
        check_reg(REG_COEF_H + 12'(4 * k), 32'hFFFF_FFFF, 32'h0, "COEF_H");
        check_reg(REG_COEF_V + 12'(4 * k), 32'hFFFF_FFFF, 32'h0, "COEF_V");
      end
      axi_read(REG_CMD, data, response);
      if (response !== OKAY || data !== 32'h0)
        fail($sformatf("axi: read of CMD answered %b with %h, expected OKAY and 0", response, data));

      // read and write fields
      write_reg(REG_CTRL, 32'hFFFF_FFFF);
      check_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_00F3, "CTRL ones");
      write_reg(REG_CTRL, 32'h0000_0000);
      check_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL zeros");
      write_reg(REG_SYNC_CFG, 32'hFFFF_FFFF);
      check_reg(REG_SYNC_CFG, 32'hFFFF_FFFF, 32'h000F_7F7F, "SYNC_CFG ones");
      write_reg(REG_SYNC_CFG, 32'h0005_2A55);
      check_reg(REG_SYNC_CFG, 32'hFFFF_FFFF, 32'h0005_2A55, "SYNC_CFG pattern");
      axi_write(REG_SYNC_CFG, 32'h0000_3300, 4'b0010, response);
      check_reg(REG_SYNC_CFG, 32'hFFFF_FFFF, 32'h0005_3355, "SYNC_CFG byte 1 alone");
      write_reg(REG_UW_I, 32'hA5A5_5A5A);
      check_reg(REG_UW_I, 32'hFFFF_FFFF, 32'hA5A5_5A5A, "UW_I");
      write_reg(REG_UW_Q, 32'h0123_4567);
      check_reg(REG_UW_Q, 32'hFFFF_FFFF, 32'h0123_4567, "UW_Q");

      // byte strobes
      write_reg(REG_UW_I, 32'h0);
      axi_write(REG_UW_I, 32'hFFFF_FFFF, 4'b0101, response);
      check_reg(REG_UW_I, 32'hFFFF_FFFF, 32'h00FF_00FF, "UW_I strobes 0101");
      axi_write(REG_UW_I, 32'h1234_5678, 4'b1000, response);
      check_reg(REG_UW_I, 32'hFFFF_FFFF, 32'h12FF_00FF, "UW_I strobe 1000");

      // read-only registers ignore writes
      write_reg(REG_ID, 32'h0);
      check_reg(REG_ID, 32'hFFFF_FFFF, 32'h5846_0001, "ID after write");
      write_reg(REG_STATUS, 32'hFFFF_FFFF);
      check_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after write");
      write_reg(REG_FRAMES_OUT, 32'hFFFF_FFFF);
      check_reg(REG_FRAMES_OUT, 32'hFFFF_FFFF, 32'h0, "FRAMES_OUT after write");
      write_reg(REG_COEF_H, 32'hFFFF_FFFF);
      check_reg(REG_COEF_H, 32'hFFFF_FFFF, 32'h0, "COEF_H after write");
      write_reg(REG_MBIST, 32'hFFFF_FFFF);
      check_reg(REG_MBIST, 32'hFFFF_FFFF, 32'h0, "MBIST after write");

      // a command needs its byte lane, so this memory-test start is not taken
      axi_write(REG_CMD, 32'h0000_0002, 4'b1110, response);
      if (response !== OKAY)
        fail($sformatf("axi: CMD write without byte 0 answered %b", response));
      check_reg(REG_MBIST, 32'hFFFF_FFFF, 32'h0, "MBIST after a CMD write without byte 0");
      check_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a CMD write without byte 0");

      // unmapped addresses
      foreach (unmapped[k]) begin
        axi_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, response);
        if (response !== SLVERR)
          fail($sformatf("axi: write to unmapped %h answered %b", unmapped[k], response));
        axi_read(unmapped[k], data, response);
        if (response !== SLVERR || data !== 32'h0)
          fail($sformatf("axi: read of unmapped %h answered %b with %h", unmapped[k], response, data));
      end

      // write and read of one address in the same cycle, the read returns the old value
      write_reg(REG_UW_Q, 32'h0F0F_0F0F);
      fork
        axi_write(REG_UW_Q, 32'hF0F0_F0F0, 4'hF, response);
        axi_read(REG_UW_Q, old_data, read_response);
      join
      if (response !== OKAY || read_response !== OKAY || old_data !== 32'h0F0F_0F0F)
        fail($sformatf("axi: same-cycle write and read gave %b, %b, %h (old value 0f0f0f0f)", response,
                       read_response, old_data));
      check_reg(REG_UW_Q, 32'hFFFF_FFFF, 32'hF0F0_F0F0, "UW_Q after same-cycle write");
      fork
        axi_write(REG_CMD, 32'h1, 4'hF, response);
        axi_read(REG_FRAMES_OUT, old_data, read_response);
      join
      if (response !== OKAY || read_response !== OKAY)
        fail($sformatf("axi: command and counter read in one cycle answered %b, %b", response, read_response));

      // clear-coefficient and clear-counter commands are accepted
      command(3);
      command(0);

      // back to reset values
      write_reg(REG_CTRL, CTRL_RESET);
      write_reg(REG_SYNC_CFG, SYNC_CFG_RESET);
      write_reg(REG_UW_I, UW_I_RESET);
      write_reg(REG_UW_Q, UW_Q_RESET);
    end

    // address without data, and data without address, are not taken
    axi_ready_mode = AXI_READY_HIGH;
    axi_cycle();
    axi_awvalid = 1'b1;
    axi_awaddr = REG_UW_I;
    repeat (6) begin
      axi_sample();
      if (axi_awready)
        fail("axi: awready without wvalid");
      axi_cycle();
    end
    axi_wvalid = 1'b1;
    axi_wdata = 32'h5555_AAAA;
    axi_wstrb = 4'hF;
    wait_write_taken();
    check_reg(REG_UW_I, 32'hFFFF_FFFF, 32'h5555_AAAA, "UW_I after address-first write");
    axi_cycle();
    axi_wvalid = 1'b1;
    axi_wdata = UW_I_RESET;
    repeat (6) begin
      axi_sample();
      if (axi_wready)
        fail("axi: wready without awvalid");
      axi_cycle();
    end
    axi_awvalid = 1'b1;
    wait_write_taken();
    check_reg(REG_UW_I, 32'hFFFF_FFFF, UW_I_RESET, "UW_I after data-first write");

    // a second read waits while the first response is held by rready low
    axi_ready_mode = AXI_READY_MANUAL;
    axi_cycle();
    axi_rready = 1'b0;
    axi_arvalid = 1'b1;
    axi_araddr = REG_ID;
    axi_sample();
    while (!axi_arready) begin
      axi_cycle();
      axi_sample();
    end
    axi_cycle();
    axi_araddr = REG_CTRL;
    axi_sample();
    while (!axi_rvalid) begin
      if (axi_arready)
        fail("axi: second read taken before the first response");
      axi_cycle();
      axi_sample();
    end
    repeat (8) begin
      if (axi_arready)
        fail("axi: second read taken while the first response waits");
      axi_cycle();
      axi_sample();
    end
    if (axi_rdata !== 32'h5846_0001)
      fail($sformatf("axi: held read response %h, expected ID", axi_rdata));
    axi_cycle();
    axi_rready = 1'b1;
    cycles = 0;
    axi_sample();
    while (!axi_arready && cycles < 50) begin
      axi_cycle();
      axi_sample();
      cycles++;
    end
    axi_cycle();
    axi_arvalid = 1'b0;
    axi_sample();
    while (!axi_rvalid) begin
      axi_cycle();
      axi_sample();
    end
    if (axi_rdata !== CTRL_RESET)
      fail($sformatf("axi: second read returned %h, expected CTRL", axi_rdata));
    axi_ready_mode = AXI_READY_HIGH;
    repeat (4) axi_cycle();
  endtask

  task automatic wait_write_taken();
    int cycles;
    cycles = 0;
    axi_sample();
    while (!(axi_awready && axi_wready) && cycles < 50) begin
      axi_cycle();
      axi_sample();
      cycles++;
    end
    if (cycles >= 50)
      fail("axi: write not taken once both channels were valid");
    axi_cycle();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_sample();
    while (!axi_bvalid) begin
      axi_cycle();
      axi_sample();
    end
  endtask

  // memory test from the test port, then from the register over live traffic
  task automatic run_mbist();
    logic [31:0] status;
    logic [31:0] frames_before;
    logic [31:0] losses_before;
    logic [31:0] data;
    int cycles;
    int start_slot;
    int done_slot;
    int frames_after;
    set_coupling(1'b0);
    tx_profile = '{4, 4};
    tx_seq = '{903, 900};
    ok_first = 1000;
    bring_up();
    start_traffic();

    // test port, with the register command in the same cycle, and clk_egr running
    test_mbist_mode = 1'b1;
    repeat (4) @(posedge clk_axi);
    read_reg(REG_STATUS, status);
    if (status[13] !== 1'b1)
      fail($sformatf("mbist: STATUS %h does not show the test owning the macros", status));
    fork
      begin
        axi_cycle();
        test_mbist_start = 1'b1;
      end
      command(1);
    join
    cycles = 0;
    while (test_mbist_done !== 1'b1 && cycles < 30000) begin
      @(posedge clk_axi);
      cycles++;
    end
    test_mbist_start = 1'b0;
    if (test_mbist_done !== 1'b1)
      fail("mbist: test_mbist_done not raised");
    else if (test_mbist_fail !== 1'b0)
      fail("mbist: test_mbist_fail raised on good macros");
    note($sformatf("mbist: port-started test done after %0d clk_axi cycles", cycles));
    read_reg(REG_MBIST, status);
    if (status[2:0] !== 3'b001 || status[27:16] !== 12'h0)
      fail($sformatf("mbist: MBIST %h after the port-started test, expected done without fail", status));
    test_mbist_mode = 1'b0;

    // Traffic locks once the test lets go. The egress then stalls for a frame in mid-frame, so that
    // the egress FIFO, the reassembly and the deframe buffers hold words when a register-started test
    // cuts the open frame. V lags by three frames, so H halves are held throughout.
    ok_first = tx_slot + 4;
    wait_slot(ok_first + 2);
    wait_frame_open();
    repeat (20) @(posedge clk_egr);
    ready_mode = READY_STALL;
    wait_slot(tx_slot + 1, 200);
    read_reg(REG_FRAMES_OUT, frames_before);
    read_reg(REG_LOCK_LOSS, losses_before);
    start_slot = tx_slot;
    abort_allowed = 1'b1;
    demote_pending();
    epoch_step_at[start_slot] = 1'b1;
    for (int slot = start_slot; slot <= start_slot + 5; slot++)
      not_ok_at[slot] = 1'b1;
    frames_barred = 1'b1;
    command(1);
    repeat (40) @(posedge clk_egr);
    ready_mode = READY_ALWAYS;
    read_reg(REG_MBIST, status);
    if (status[1] !== 1'b1 && status[0] !== 1'b1)
      fail($sformatf("mbist: MBIST %h, register-started test not running", status));
    command(1);
    wait_mbist_done(60000, status);
    if (status[2] !== 1'b0 || status[27:16] !== 12'h0)
      fail($sformatf("mbist: MBIST %h, fail on good macros", status));
    if (frames_aborted == 0)
      fail("mbist: the open egress frame was not ended with egr_err");
    done_slot = tx_slot;
    frames_barred = 1'b0;
    fence_slot = done_slot;
    frames_after = frames_good;
    note($sformatf("mbist: register-started test ran from slot %0d to slot %0d, MBIST %h", start_slot, done_slot, status));

    // the datapath starts again from its reset state, counters kept
    check_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_1000, "STATUS after the register-started test");
    check_reg(REG_MERGE, 32'hFFFF_FFFF, 32'h0, "MERGE after the register-started test");
    read_reg(REG_FRAMES_OUT, data);
    if (data[15:0] < frames_before[15:0])
      fail($sformatf("mbist: FRAMES_OUT fell from %0d to %0d over the test", frames_before[15:0], data[15:0]));
    check_reg(REG_LOCK_LOSS, 32'hFFFF_FFFF, losses_before, "LOCK_LOSS after the register-started test");
    for (int k = 0; k < TAPS; k++) begin
      check_reg(REG_COEF_H + 12'(4 * k), 32'hFFFF_FFFF, 32'h0, "COEF_H after the register-started test");
      check_reg(REG_COEF_V + 12'(4 * k), 32'hFFFF_FFFF, 32'h0, "COEF_V after the register-started test");
    end

    // only frames sent after the test come out, whole
    for (int slot = start_slot; slot <= done_slot + 3; slot++)
      not_ok_at[slot] = 1'b1;
    wait_slot(done_slot + 1);
    abort_allowed = 1'b0;
    wait_slot(done_slot + 10);
    drain(9000);
    if (frames_good == frames_after)
      fail("mbist: no frame came out after the register-started test");

    // a third test with the symbols held off, then one pair at threshold 33 and a restart between
    // an H and a V strobe
    // The cleared windows score the H symbol 32 at every rotation and the V symbol 34 at rotation 1,
    // so V passes alone on the first pair. No pair comes before it, so the sync stays in search and
    // the near miss of the next unique word starts the watch.
    tx_offset = '{0, 3};
    tx_quiet = 1'b1;
    start_slot = tx_slot;
    abort_allowed = 1'b1;
    demote_pending();
    for (int slot = start_slot; slot <= start_slot + 4; slot++)
      not_ok_at[slot] = 1'b1;
    command(1);
    wait_mbist_done(60000, status);
    fence_slot = tx_slot;
    if (status[2] !== 1'b0)
      fail($sformatf("mbist: MBIST %h after the third test, fail on good macros", status));
    write_reg(REG_SYNC_CFG, {SYNC_CFG_RESET[31:7], 7'd33});
    tx_lone_pair = 1'b1;
    repeat (8) @(posedge clk_core);
    write_reg(REG_SYNC_CFG, SYNC_CFG_RESET);
    start_slot = tx_slot;
    for (int slot = start_slot; slot <= start_slot + 5; slot++)
      not_ok_at[slot] = 1'b1;
    wait_slot(start_slot, 100);
    tx_resume = 1'b1;

    // near miss in the next slot, slip one frame later, then joint pass and two confirming frames
    done_slot = -1;
    for (int slot = start_slot + 1; slot <= start_slot + 6 && done_slot < 0; slot++) begin
      wait_slot(slot, 40);
      read_reg(REG_STATUS, status);
      if (status[0] === 1'b1)
        done_slot = slot;
    end
    if (done_slot != start_slot + 5)
      fail($sformatf("mbist: locked in slot %0d after the restart in slot %0d, expected slot %0d", done_slot,
                     start_slot, start_slot + 5));
    abort_allowed = 1'b0;
    wait_slot(start_slot + 8);
    drain(9000);
  endtask

  // a core reset alone in mid-frame, after commands, with accesses during and just after it
  task automatic run_reset_core();
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] write_response;
    int write_handshake;
    int reset_cycle;
    int reset_slot;
    int second_slot;
    set_coupling(1'b0);
    tx_profile = '{3, 3};
    tx_seq = '{41, 40};
    tx_offset = '{3, 0};
    bring_up();

    // every command toggle is left at one before the traffic starts
    command(1);
    wait_mbist_done(60000, data);
    command(2);
    command(3);
    command(0);
    write_reg(REG_CTRL, 32'h0000_0033);
    start_traffic();

    reset_slot = 6;
    for (int slot = reset_slot; slot <= reset_slot + 3; slot++)
      not_ok_at[slot] = 1'b1;
    epoch_step_at[reset_slot] = 1'b1;
    restart_gen_at[reset_slot + 1] = 2;
    restart_h_at[reset_slot + 1] = 41;
    restart_v_at[reset_slot + 1] = 40;

    // the second reset comes just after an H symbol whose V partner is left out
    second_slot = reset_slot + 8;
    omit_at[second_slot * 2 + 1] = 500;
    for (int slot = second_slot; slot <= second_slot + 5; slot++)
      not_ok_at[slot] = 1'b1;
    epoch_step_at[second_slot] = 1'b1;
    restart_gen_at[second_slot + 1] = 3;
    restart_h_at[second_slot + 1] = 41;
    restart_v_at[second_slot + 1] = 40;
    wait_slot(reset_slot);
    wait_frame_open();
    repeat (12) @(posedge clk_egr);

    // A read and a CMD write are in flight when the reset asserts, and a V symbol waits for its
    // partner. Both answer SLVERR when the reset comes at most three clk_axi cycles after their
    // handshakes.
    abort_allowed = 1'b1;
    demote_pending();
    fork
      axi_read(REG_FRAMES_OUT, data, response);
      begin
        axi_write(REG_CMD, 32'h1, 4'hF, write_response);
        write_handshake = write_handshake_cycle;
      end
      begin
        repeat (2) @(posedge clk_axi);
        @(posedge clk_core iff sym_v_valid);
        @(posedge clk_core);
        #1.7 rst_core_n = 1'b0;
        reset_cycle = core_cycles;
        tx_quiet = 1'b1;
      end
    join
    note($sformatf("reset_core: read in flight answered %b, %0d core cycles after its handshake", response,
                   reset_cycle - read_handshake));
    note($sformatf("reset_core: CMD write in flight answered %b, %0d core cycles after its handshake", write_response,
                   reset_cycle - write_handshake));
    if (reset_cycle - read_handshake <= 6 && response !== SLVERR)
      fail($sformatf("reset_core: read in flight answered %b", response));
    if (reset_cycle - write_handshake <= 6 && write_response !== SLVERR)
      fail($sformatf("reset_core: CMD write in flight answered %b", write_response));
    repeat (6) @(posedge clk_axi);
    axi_read(REG_STATUS, data, response);
    if (response !== SLVERR)
      fail($sformatf("reset_core: STATUS read during core reset answered %b", response));
    axi_write(REG_CMD, 32'h2, 4'hF, response);
    if (response !== SLVERR)
      fail($sformatf("reset_core: CMD write during core reset answered %b", response));
    check_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h33, "CTRL kept through core reset");
    repeat (6) @(posedge clk_axi);
    if (frames_aborted == 0)
      fail("reset_core: the open egress frame was not ended with egr_err");

    // release, and read in the first clk_axi cycle after it
    // Symbols stay away until the synchronized reset has released and then start with a lone V, which
    // a V still held from before the reset would turn into a counted drop.
    @(posedge clk_axi);
    #2.1 rst_core_n = 1'b1;
    fork
      begin
        repeat (6) @(posedge clk_core);
        tx_resume = 1'b1;
      end
    join_none
    axi_read(REG_LOCK_LOSS, data, response);
    if (response === OKAY && data[15:0] !== 16'h0)
      fail($sformatf("reset_core: LOCK_LOSS reads %h just after reset", data));
    else if (response !== OKAY && response !== SLVERR)
      fail($sformatf("reset_core: read just after reset answered %b", response));
    repeat (8) @(posedge clk_axi);

    // core-owned registers start from zero
    check_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after core reset");
    check_reg(REG_MERGE, 32'hFFFF_FFFF, 32'h0, "MERGE after core reset");
    check_reg(REG_MBIST, 32'hFFFF_FFFF, 32'h0, "MBIST after core reset");
    for (int k = 0; k < 13; k++)
      check_reg(REG_PAIR_DROP + 12'(4 * k), 32'hFFFF_FFFF, 32'h0, "counter after core reset");
    check_reg(REG_COEF_H + 12'(4 * 4), 32'hFFFF_FFFF, 32'h0, "COEF_H[4] after core reset");

    // no memory test may be invented
    repeat (8) begin
      read_reg(REG_MBIST, data);
      if (data[1:0] !== 2'b00)
        fail($sformatf("reset_core: MBIST %h after core reset, a test was started", data));
      read_reg(REG_STATUS, data);
      if (data[13:11] !== 3'b000)
        fail($sformatf("reset_core: STATUS %h shows a memory test after core reset", data));
      repeat (40) @(posedge clk_axi);
    end
    wait_slot(reset_slot + 1, 100);
    abort_allowed = 1'b0;
    wait_slot(reset_slot + 5, 600);
    check_locked(1'b1, 0, 0, "reset_core after relock");
    check_range(REG_LOCK_LOSS, 0, 0, "LOCK_LOSS");
    wait_slot(reset_slot + 7);
    drain(9000);

    // Second reset, with a lone H held. Symbols start again with an H, which an H still held from
    // before the reset would turn into a counted drop.
    wait_slot(second_slot, 490);
    abort_allowed = 1'b1;
    demote_pending();
    tx_resume = 1'b0;
    tx_resume_h = 1'b1;
    @(posedge clk_core iff (sym_h_valid && tx_slot == second_slot && tx_pos == 500));
    @(posedge clk_core);
    #1.7 rst_core_n = 1'b0;
    tx_quiet = 1'b1;
    repeat (10) @(posedge clk_axi);
    #2.1 rst_core_n = 1'b1;
    repeat (6) @(posedge clk_core);
    tx_resume = 1'b1;
    repeat (60) @(posedge clk_axi);
    check_range(REG_PAIR_DROP, 0, 0, "PAIR_DROP after a core reset with an H held");
    wait_slot(second_slot + 1, 100);
    abort_allowed = 1'b0;
    wait_slot(second_slot + 6, 600);
    check_locked(1'b1, 0, 0, "reset_core after the second relock");
    check_range(REG_PAIR_DROP, 0, 0, "PAIR_DROP");
    check_range(REG_LOCK_LOSS, 0, 0, "LOCK_LOSS");
    wait_slot(second_slot + 7);
    drain(9000);
  endtask

  // an AXI reset alone: configuration returns to reset values and no command is invented
  task automatic run_reset_axi();
    logic [31:0] data;
    logic [31:0] frames_before;
    logic [31:0] coefficient_before;
    logic [1:0] response;
    int main_tap;
    set_coupling(1'b0);
    tx_profile = '{4, 4};
    tx_seq = '{3000, 3001};
    bring_up();

    // After a write and a read that answer SLVERR, an AXI reset: while it is asserted every AXI
    // output shows the reset value of the interface's port table, whatever was answered before
    // (printed in the order awready, wready, bvalid, bresp, arready, rvalid, rdata, rresp).
    axi_write(12'h014, 32'hFFFF_FFFF, 4'hF, response);
    if (response !== SLVERR)
      fail($sformatf("reset_axi: write to unmapped 014 answered %b", response));
    axi_read(12'h014, data, response);
    if (response !== SLVERR)
      fail($sformatf("reset_axi: read of unmapped 014 answered %b", response));
    repeat (3) @(posedge clk_axi);
    #1.0 rst_axi_n = 1'b0;
    repeat (4) @(posedge clk_axi);
    #1.0;
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_bvalid !== 1'b0 || axi_bresp !== OKAY ||
        axi_arready !== 1'b0 || axi_rvalid !== 1'b0 || axi_rdata !== 32'h0 || axi_rresp !== OKAY)
      fail($sformatf("reset_axi: AXI outputs during reset %b %b %b %b %b %b %h %b, expected 0 0 0 00 0 0 00000000 00",
                     axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata,
                     axi_rresp));
    #1.9 rst_axi_n = 1'b1;
    repeat (6) @(posedge clk_axi);

    command(1);
    wait_mbist_done(60000, data);
    command(2);
    command(3);
    command(0);
    write_reg(REG_CTRL, 32'h0000_0053);
    write_reg(REG_SYNC_CFG, 32'h0005_323C);
    start_traffic();
    wait_slot(6, 200);
    read_reg(REG_FRAMES_OUT, frames_before);

    // the largest H tap shows whether the coefficients survive
    main_tap = 0;
    coefficient_before = '0;
    for (int k = 0; k < 12; k++) begin
      read_reg(REG_COEF_H + 12'(4 * k), data);
      if ($signed(data[13:0]) > $signed(coefficient_before[13:0])) begin
        coefficient_before = data;
        main_tap = k;
      end
    end

    // a configuration write and a counter read in flight when the reset asserts get no response,
    // then a read is presented in the first cycle after release
    fork
      axi_write_request(REG_CTRL, 32'h0000_0063);
      axi_read_request(REG_FRAMES_OUT);
    join
    #1.0 rst_axi_n = 1'b0;
    if (writes_open != 1 || reads_open != 1)
      fail($sformatf("reset_axi: %0d writes and %0d reads in flight as the reset asserts, expected one each",
                     writes_open, reads_open));
    repeat (10) @(posedge clk_axi);
    if (test_mbist_done !== 1'b0 || test_mbist_fail !== 1'b0)
      fail("reset_axi: test_mbist_done or test_mbist_fail high during AXI reset");
    #1.9 rst_axi_n = 1'b1;
    axi_read(REG_CTRL, data, response);
    if (response !== OKAY || data !== CTRL_RESET)
      fail($sformatf("reset_axi: CTRL read just after reset gave %b %h, expected reset value", response, data));
    check_reg(REG_SYNC_CFG, 32'hFFFF_FFFF, SYNC_CFG_RESET, "SYNC_CFG after AXI reset");
    read_reg(REG_COEF_H + 12'(4 * main_tap), data);
    if (int'($signed(data[13:0])) - int'($signed(coefficient_before[13:0])) > 40 ||
        int'($signed(coefficient_before[13:0])) - int'($signed(data[13:0])) > 40)
      fail($sformatf("reset_axi: COEF_H[%0d] moved from %h to %h, coefficients were cleared", main_tap,
                     coefficient_before, data));
    read_reg(REG_FRAMES_OUT, data);
    if (data[15:0] < frames_before[15:0])
      fail($sformatf("reset_axi: FRAMES_OUT fell from %0d to %0d, counters were cleared", frames_before[15:0], data[15:0]));
    repeat (6) begin
      read_reg(REG_MBIST, data);
      if (data[1] !== 1'b0 || data[0] !== 1'b1)
        fail($sformatf("reset_axi: MBIST %h, a memory test was started", data));
      repeat (40) @(posedge clk_axi);
    end
    wait_slot(9);
    check_locked(1'b1, 0, 0, "reset_axi");
    check_range(REG_LOCK_LOSS, 0, 0, "LOCK_LOSS");
    drain(9000);
    check_no_errors_counted();
  endtask

  // an egress reset alone while a frame leaves; held halves survive it
  task automatic run_reset_egr();
    int reset_slot;
    realtime pulse;
    set_coupling(1'b0);
    tx_profile = '{4, 4};
    tx_seq = '{1200, 1202};

    // pairs after the first reset are shorter, so a length left from before the pulse would show
    for (int slot = 9; slot <= 15; slot++) begin
      profile_at[slot * 2] = 2;
      profile_at[slot * 2 + 1] = 3;
    end
    bring_up();
    start_traffic();
    reset_slot = 6;
    wait_slot(reset_slot);
    wait_frame_open();
    repeat (30) @(posedge clk_egr);
    abort_allowed = 1'b1;
    demote_pending();
    #1.3 rst_egr_n = 1'b0;
    repeat (9) @(posedge clk_egr);
    #2.2 rst_egr_n = 1'b1;
    wait_slot(reset_slot + 1);
    abort_allowed = 1'b0;
    wait_slot(reset_slot + 4);
    drain(9000);
    check_range(REG_EGR_DROP, 0, 1, "EGR_DROP");

    // A pulse of 0.5 to 2 ns while a frame leaves. It starts just after a clk_core edge and ends
    // just before a clk_egr edge, so the core side clears its pointers as late as it can and the read
    // side leaves reset as early as it can.
    wait_frame_open();
    repeat (30) @(posedge clk_egr);
    abort_allowed = 1'b1;
    demote_pending();
    reset_slot = tx_slot;
    do begin
      @(posedge clk_core);
      pulse = egr_edge_time + 8.0 - $realtime - 0.3;
    end while (pulse < 0.5 || pulse > 2.0);
    #0.2 rst_egr_n = 1'b0;
    #(pulse) rst_egr_n = 1'b1;
    wait_slot(reset_slot + 1);
    abort_allowed = 1'b0;
    wait_slot(reset_slot + 4);
    drain(9000);
    check_range(REG_EGR_DROP, 0, 2, "EGR_DROP");
    check_range(REG_LOCK_LOSS, 0, 0, "LOCK_LOSS");
    check_range(REG_OVERFLOW_H, 0, 0, "OVERFLOW_H");
    check_range(REG_OVERFLOW_V, 0, 0, "OVERFLOW_V");

    // pair held across an egress reset
    // The release is timed so that the merge starts as H writes its next half into the bank where the
    // held H half starts. The first read then waits a cycle behind that write, and at this clk_egr
    // phase the reader would reach the FIFO before the first word if it waited only for the length.
    wait_slot(16, 1040);
    @(posedge clk_core);
    #0.2 rst_egr_n = 1'b0;
    wait_slot(17, 52);
    while (tx_pos < 60)
      @(posedge clk_core);
    repeat (23) @(posedge clk_core);
    #0.2 rst_egr_n = 1'b1;
    wait_slot(19);
    drain(9000);
    check_range(REG_EGR_DROP, 0, 2, "EGR_DROP");
  endtask

  // run selection and watchdog
  int limit_us = 10;

  initial begin
    set_coupling(1'b0);
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload":     limit_us = 800;
      "profiles":     limit_us = 800;
      "convergence":  limit_us = 600;
      "sync":         limit_us = 4400;
      "slip":         limit_us = 800;
      "bonding":      limit_us = 1000;
      "outage":       limit_us = 4800;
      "backpressure": limit_us = 1400;
      "axi":          limit_us = 200;
      "mbist":        limit_us = 1400;
      "reset_core":   limit_us = 1000;
      "reset_axi":    limit_us = 600;
      "reset_egr":    limit_us = 700;
      default:        limit_us = 10;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        $display("watchdog: run %s passed %0d us", test_name, limit_us);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    case (test_name)
      "workload":     run_workload();
      "profiles":     run_profiles();
      "convergence":  run_convergence();
      "sync":         run_sync();
      "slip":         run_slip();
      "bonding":      run_bonding();
      "outage":       run_outage();
      "backpressure": run_backpressure();
      "axi":          run_axi();
      "mbist":        run_mbist();
      "reset_core":   run_reset_core();
      "reset_axi":    run_reset_axi();
      "reset_egr":    run_reset_egr();
      default:        fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
