module xpf_regs (
  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  logic        core_in_reset,
  input  logic        test_scan_en,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        test_mbist_mode,
  input  logic        test_mbist_start,
  output logic        test_mbist_done,
  output logic        test_mbist_fail,

  output logic        cfg_enable,
  output logic        cfg_adapt,
  output logic [3:0]  cfg_mu_shift,
  output logic [6:0]  cfg_acq_thr,
  output logic [6:0]  cfg_trk_thr,
  output logic [3:0]  cfg_miss_limit,
  output logic [31:0] cfg_uw_i,
  output logic [31:0] cfg_uw_q,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        axi_in_reset,

  output logic        cmd_mbist_start,
  output logic        cmd_relock,
  output logic        cmd_coef_clear,
  output logic        mbist_test_start,

  input  logic        locked,
  input  logic [1:0]  rot_h,
  input  logic [1:0]  rot_v,
  input  logic [2:0]  profile_h,
  input  logic [2:0]  profile_v,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_own,
  input  logic [11:0] mbist_fail,
  input  logic [11:0] expected_seq,
  input  logic        expected_valid,

  input  logic        pair_drop,
  input  logic        hdr_err_h,
  input  logic        hdr_err_v,
  input  logic        seq_reject_h,
  input  logic        seq_reject_v,
  input  logic        overflow_h,
  input  logic        overflow_v,
  input  logic        lock_lost,
  input  logic        frames_out,
  input  logic        discard_h,
  input  logic        discard_v,
  input  logic        seq_skip,
  input  logic        egr_drop,

  output logic [3:0]  coef_sel,
  input  logic [13:0] coef_h_re,
  input  logic [13:0] coef_h_im,
  input  logic [13:0] coef_v_re,
  input  logic [13:0] coef_v_im
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CTRL = 10'd1;
  localparam logic [9:0] INDEX_SYNC_CFG = 10'd2;
  localparam logic [9:0] INDEX_UW_I = 10'd3;
  localparam logic [9:0] INDEX_UW_Q = 10'd4;
  localparam logic [9:0] INDEX_STATUS = 10'd8;
  localparam logic [9:0] INDEX_MERGE = 10'd9;
  localparam logic [9:0] INDEX_CMD = 10'd12;
  localparam logic [9:0] INDEX_MBIST = 10'd13;
  localparam logic [9:0] INDEX_COUNTER = 10'd16;
  localparam logic [9:0] INDEX_COEF_H = 10'd64;
  localparam logic [9:0] INDEX_COEF_V = 10'd96;

  localparam int COUNTERS = 13;

  localparam logic [31:0] ID_VALUE = 32'h5846_0001;

  // address classes
  function automatic logic is_local(input logic [9:0] index);
    is_local = index <= INDEX_UW_Q;
  endfunction

  function automatic logic is_config(input logic [9:0] index);
    is_config = index >= INDEX_CTRL && index <= INDEX_UW_Q;
  endfunction

  function automatic logic is_counter(input logic [9:0] index);
    is_counter = index >= INDEX_COUNTER && index < INDEX_COUNTER + 10'(COUNTERS);
  endfunction

  function automatic logic is_coef(input logic [9:0] index);
    is_coef = index[9:4] == INDEX_COEF_H[9:4] || index[9:4] == INDEX_COEF_V[9:4];
  endfunction

  function automatic logic is_core(input logic [9:0] index);
    is_core = index == INDEX_STATUS || index == INDEX_MERGE || index == INDEX_CMD
              || index == INDEX_MBIST || is_counter(index) || is_coef(index);
  endfunction

  // write address channel
  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_WAIT,
    WRITE_RESPOND
  } write_state_t;

  write_state_t write_state;
  logic         write_ready;
  logic         write_take;
  logic [9:0]   write_index;
  logic         write_cmd;
  logic         write_error;
  logic [2:0]   write_count;
  logic         write_done;
  logic [1:0]   write_resp;
  logic         response_load;
  logic         config_write;
  logic         config_clock;

  logic        cmd_toggle;
  logic [3:0]  cmd_bits;
  logic        cmd_echo_meta;
  logic        cmd_echo;
  logic        cmd_echo_settled;
  logic [2:0]  settle_count;
  logic        cmd_copy;

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;
  assign write_index = axi_awaddr[11:2];
  assign write_take = write_ready && axi_awvalid && axi_wvalid;

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= !write_ready && write_state == WRITE_IDLE && !axi_bvalid && axi_awvalid && axi_wvalid;
    end
  end

  // command toggle
  // A write of CMD flips the toggle only while the core is out of reset. Its bits stay put until
  // the core has echoed the toggle, because the next write waits for that echo. The core samples
  // the bits directly, so an AXI reset leaves them alone and the core's own flag blocks them.
  logic cmd_write;

  assign cmd_write = write_take && write_index == INDEX_CMD && axi_wstrb[0] && axi_wdata[3:0] != 4'd0
                     && !core_in_reset;

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      cmd_toggle <= 1'b0;
    end else if (cmd_write) begin
      cmd_toggle <= !cmd_toggle;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (cmd_write) begin
      cmd_bits <= axi_wdata[3:0];
    end
  end

  // echo of the core copy, one stage more than the reset flag
  xpf_sync u_echo_sync (
    .clk   (clk_axi),
    .rst_n (rst_axi_n),
    .d     (cmd_copy),
    .q     (cmd_echo_meta)
  );

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      cmd_echo <= 1'b0;
    end else begin
      cmd_echo <= cmd_echo_meta;
    end
  end

  // After a core reset the echo still shows the copy's reset value until the core has adopted the
  // toggle, so it is not trusted for eight cycles after the flag falls.
  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      settle_count <= 3'd0;
    end else if (core_in_reset) begin
      settle_count <= 3'd0;
    end else if (settle_count != 3'd7) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign cmd_echo_settled = settle_count == 3'd7;

  // write sequencing
  // Accesses to core-owned registers wait three cycles, so that a core reset asserted while they
  // are in flight has reached core_in_reset and turns the response into SLVERR.
  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      write_state <= WRITE_IDLE;
      write_cmd <= 1'b0;
      write_error <= 1'b0;
      write_count <= 3'd0;
      write_resp <= RESP_OKAY;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (write_take) begin
            write_count <= 3'd0;
            write_error <= core_in_reset;
            write_cmd <= write_index == INDEX_CMD && axi_wstrb[0] && axi_wdata[3:0] != 4'd0;
            if (is_core(write_index)) begin
              write_state <= WRITE_WAIT;
            end else begin
              write_state <= WRITE_RESPOND;
              write_resp <= is_local(write_index) ? RESP_OKAY : RESP_SLVERR;
            end
          end
        end
        WRITE_WAIT: begin
          write_count <= write_count + 3'd1;
          write_error <= write_error || core_in_reset;
          if (write_done) begin
            write_state <= WRITE_RESPOND;
            write_resp <= write_error || core_in_reset ? RESP_SLVERR : RESP_OKAY;
          end
        end
        default: begin
          if (response_load) begin
            write_state <= WRITE_IDLE;
          end
        end
      endcase
    end
  end

  assign write_done = write_count >= 3'd3
                      && (write_error || core_in_reset || !write_cmd || (cmd_echo_settled && cmd_echo == cmd_toggle));

  // write response
  assign response_load = !axi_bvalid || axi_bready;

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (response_load) begin
      axi_bvalid <= write_state == WRITE_RESPOND;
      axi_bresp <= write_resp;
    end
  end

  // configuration registers
  // The reset values are loaded on clock edges while rst_axi_n is asserted and for one cycle after,
  // never asynchronously, because the core samples these registers on every cycle and an AXI reset
  // alone must not change them in the middle of a core cycle. The gate is open for those edges.
  logic config_settle;

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      config_settle <= 1'b1;
    end else begin
      config_settle <= 1'b0;
    end
  end

  assign config_write = write_take && is_config(write_index);

  xpf_clock_gate u_config_gate (
    .clk     (clk_axi),
    .en      (config_write || config_settle),
    .test_en (test_scan_en),
    .gclk    (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (config_settle) begin
      cfg_enable <= 1'b1;
      cfg_adapt <= 1'b1;
      cfg_mu_shift <= 4'd4;
      cfg_acq_thr <= 7'd60;
      cfg_trk_thr <= 7'd48;
      cfg_miss_limit <= 4'd4;
      cfg_uw_i <= 32'h1E6A_2C47;
      cfg_uw_q <= 32'hB38D_5F09;
    end else if (config_write) begin
      case (write_index)
        INDEX_CTRL: begin
          if (axi_wstrb[0]) begin
            cfg_enable <= axi_wdata[0];
            cfg_adapt <= axi_wdata[1];
            cfg_mu_shift <= axi_wdata[7:4];
          end
        end
        INDEX_SYNC_CFG: begin
          if (axi_wstrb[0]) begin
            cfg_acq_thr <= axi_wdata[6:0];
          end
          if (axi_wstrb[1]) begin
            cfg_trk_thr <= axi_wdata[14:8];
          end
          if (axi_wstrb[2]) begin
            cfg_miss_limit <= axi_wdata[19:16];
          end
        end
        INDEX_UW_I: begin
          for (int lane = 0; lane < 4; lane++) begin
            if (axi_wstrb[lane]) begin
              cfg_uw_i[8 * lane +: 8] <= axi_wdata[8 * lane +: 8];
            end
          end
        end
        default: begin
          for (int lane = 0; lane < 4; lane++) begin
            if (axi_wstrb[lane]) begin
              cfg_uw_q[8 * lane +: 8] <= axi_wdata[8 * lane +: 8];
            end
          end
        end
      endcase
    end
  end

  // read channel
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WAIT,
    READ_RESPOND
  } read_state_t;

  read_state_t read_state;
  logic        read_ready;
  logic        read_take;
  logic [9:0]  read_port_index;
  logic [9:0]  read_index;
  logic        read_core;
  logic        read_local;
  logic        read_error;
  logic [2:0]  read_count;
  logic [31:0] local_data;
  logic [31:0] read_local_data;
  logic [31:0] core_data;
  logic [31:0] read_core_data;
  logic        read_load;
  logic [31:0] read_data;
  logic [1:0]  read_resp;

  logic [COUNTERS-1:0][15:0] counter;

  assign axi_arready = read_ready;
  assign read_port_index = axi_araddr[11:2];
  assign read_take = read_ready && axi_arvalid;

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= !read_ready && read_state == READ_IDLE && !axi_rvalid && axi_arvalid;
    end
  end

  // Local registers are sampled at the address handshake, so a write taken in the same cycle
  // leaves the read with the old value.
  always_comb begin
    case (read_port_index)
      INDEX_ID:       local_data = ID_VALUE;
      INDEX_CTRL:     local_data = {24'd0, cfg_mu_shift, 2'd0, cfg_adapt, cfg_enable};
      INDEX_SYNC_CFG: local_data = {12'd0, cfg_miss_limit, 1'b0, cfg_trk_thr, 1'b0, cfg_acq_thr};
      INDEX_UW_I:     local_data = cfg_uw_i;
      INDEX_UW_Q:     local_data = cfg_uw_q;
      default:        local_data = 32'd0;
    endcase
  end

  assign coef_sel = read_index[3:0];

  always_comb begin
    core_data = 32'd0;
    if (read_index == INDEX_STATUS) begin
      core_data[0] = locked;
      core_data[2:1] = rot_h;
      core_data[4:3] = rot_v;
      core_data[7:5] = profile_h;
      core_data[10:8] = profile_v;
      core_data[11] = mbist_busy;
      core_data[12] = mbist_done;
      core_data[13] = mbist_own;
    end else if (read_index == INDEX_MERGE) begin
      core_data[11:0] = expected_seq;
      core_data[12] = expected_valid;
    end else if (read_index == INDEX_MBIST) begin
      core_data[0] = mbist_done;
      core_data[1] = mbist_busy;
      core_data[2] = |mbist_fail;
      core_data[27:16] = mbist_fail;
    end else if (is_counter(read_index)) begin
      core_data[15:0] = counter[read_index[3:0]];
    end else if (read_index[9:4] == INDEX_COEF_H[9:4]) begin
      core_data[13:0] = coef_h_re;
      core_data[29:16] = coef_h_im;
    end else if (read_index[9:4] == INDEX_COEF_V[9:4]) begin
      core_data[13:0] = coef_v_re;
      core_data[29:16] = coef_v_im;
    end
  end

  // read index
  // The core copies the coefficient that read_index selects on every cycle, so an AXI reset loads
  // it on clock edges only, as it does the configuration registers.
  always_ff @(posedge clk_axi) begin
    if (config_settle) begin
      read_index <= 10'd0;
    end else if (read_state == READ_IDLE && read_take) begin
      read_index <= read_port_index;
    end
  end

  // read sequencing
  // Core values are sampled in the second cycle after the handshake (coef_sel has settled by then)
  // and answered in the fifth, so that core_in_reset has caught up with a reset asserted before
  // the sample.
  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      read_state <= READ_IDLE;
      read_core <= 1'b0;
      read_local <= 1'b0;
      read_error <= 1'b0;
      read_count <= 3'd0;
      read_local_data <= 32'd0;
      read_core_data <= 32'd0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_take) begin
            read_state <= READ_WAIT;
            read_core <= is_core(read_port_index);
            read_local <= is_local(read_port_index);
            read_error <= core_in_reset;
            read_count <= 3'd0;
            read_local_data <= local_data;
          end
        end
        READ_WAIT: begin
          read_count <= read_count + 3'd1;
          read_error <= read_error || core_in_reset;
          if (read_count == 3'd1) begin
            read_core_data <= core_data;
          end
          if (read_count == 3'd3) begin
            read_state <= READ_RESPOND;
          end
        end
        default: begin
          if (read_load) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    if (read_local) begin
      read_data = read_local_data;
      read_resp = RESP_OKAY;
    end else if (read_core && !read_error && !core_in_reset) begin
      read_data = read_core_data;
      read_resp = RESP_OKAY;
    end else begin
      read_data = 32'd0;
      read_resp = RESP_SLVERR;
    end
  end

  // read response
  assign read_load = !axi_rvalid || axi_rready;

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      axi_rvalid <= 1'b0;
      axi_rdata <= 32'd0;
      axi_rresp <= RESP_OKAY;
    end else if (read_load) begin
      axi_rvalid <= read_state == READ_RESPOND;
      axi_rdata <= read_state == READ_RESPOND ? read_data : 32'd0;
      axi_rresp <= read_resp;
    end
  end

  // memory test port
  logic test_start_port;
  logic test_start_last;
  logic test_toggle;

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      test_start_port <= 1'b0;
      test_start_last <= 1'b0;
      test_toggle <= 1'b0;
      test_mbist_done <= 1'b0;
      test_mbist_fail <= 1'b0;
    end else begin
      test_start_port <= test_mbist_start;
      test_start_last <= test_start_port;
      if (test_start_port && !test_start_last && test_mbist_mode) begin
        test_toggle <= !test_toggle;
      end
      test_mbist_done <= mbist_done;
      test_mbist_fail <= |mbist_fail;
    end
  end

  // core side of the toggles
  // A constant one runs beside the toggles and marks when the stages hold sampled values. Until
  // then, and while the AXI side is in reset, the copies follow the toggles without a command, so
  // a reset on either side neither invents nor replays one.
  logic [2:0] toggle_meta;
  logic [2:0] toggle_stage;
  logic       test_copy;
  logic       stage_valid;
  logic       cmd_clear_counters;
  logic       toggle_valid;
  logic       cmd_seen;
  logic       test_seen;

  xpf_sync #(
    .WIDTH (3)
  ) u_toggle_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     ({1'b1, test_toggle, cmd_toggle}),
    .q     (toggle_meta)
  );

  // the marker is read a cycle late, so the copies already hold a sampled toggle when it rises
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      toggle_stage <= 3'd0;
      stage_valid <= 1'b0;
    end else begin
      toggle_stage <= toggle_meta;
      stage_valid <= toggle_stage[2];
    end
  end

  assign toggle_valid = stage_valid && !axi_in_reset;
  assign cmd_seen = toggle_valid && toggle_stage[0] != cmd_copy;
  assign test_seen = toggle_valid && toggle_stage[1] != test_copy;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cmd_copy <= 1'b0;
      test_copy <= 1'b0;
      cmd_clear_counters <= 1'b0;
      cmd_mbist_start <= 1'b0;
      cmd_relock <= 1'b0;
      cmd_coef_clear <= 1'b0;
      mbist_test_start <= 1'b0;
    end else begin
      cmd_copy <= toggle_stage[0];
      test_copy <= toggle_stage[1];
      cmd_clear_counters <= cmd_seen && cmd_bits[0];
      cmd_mbist_start <= cmd_seen && cmd_bits[1];
      cmd_relock <= cmd_seen && cmd_bits[2];
      cmd_coef_clear <= cmd_seen && cmd_bits[3];
      mbist_test_start <= test_seen;
    end
  end

  // counters
  logic [COUNTERS-1:0] count_event;

  assign count_event = {egr_drop, seq_skip, discard_v, discard_h, frames_out, lock_lost, overflow_v,
                        overflow_h, seq_reject_v, seq_reject_h, hdr_err_v, hdr_err_h, pair_drop};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      counter <= '0;
    end else if (cmd_clear_counters) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (count_event[index] && counter[index] != 16'hFFFF) begin
          counter[index] <= counter[index] + 16'd1;
        end
      end
    end
  end

endmodule
