module xpf_egress (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_raw_n,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic        wr_ready,
  input  logic        len_push,
  input  logic [9:0]  len_words,
  input  logic        mbist_own,
  output logic        egr_in_reset,
  output logic        switch_ack,

  input  logic        clk_egr,
  input  logic        rst_egr_n,
  input  logic        rst_egr_raw_n,
  output logic        egr_valid,
  input  logic        egr_ready,
  output logic [31:0] egr_data,
  output logic        egr_sof,
  output logic        egr_eof,
  output logic        egr_err,

  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic        test_mbist_mode,

  input  logic        bist_en,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_code,
  output logic [1:0]  bist_fail
);

  function automatic logic [8:0] to_gray9(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray9(input logic [8:0] value);
    logic [8:0] result;
    result[8] = value[8];
    for (int k = 7; k >= 0; k--) begin
      result[k] = result[k + 1] ^ value[k];
    end
    return result;
  endfunction

  function automatic logic [3:0] to_gray4(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  localparam int LENGTH_DEPTH = 8;
  localparam int LANDING_DEPTH = 4;
  localparam logic [8:0] READY_LIMIT = 9'd240;

  // other side's reset, as a flag in each domain
  logic egr_reset_seen_n;
  logic egr_flag;
  logic core_reset_seen_n;
  logic core_flag;
  logic core_settled;
  logic egr_settle_first;
  logic egr_settled;

  xpf_reset_sync u_egr_reset_core (
    .clk        (clk_core),
    .rst_n      (rst_egr_raw_n),
    .test_mode  (test_mode),
    .rst_sync_n (egr_reset_seen_n)
  );

  xpf_sync u_egr_flag_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (!egr_reset_seen_n),
    .q     (egr_flag)
  );

  xpf_reset_sync u_core_reset_egr (
    .clk        (clk_egr),
    .rst_n      (rst_core_raw_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_seen_n)
  );

  xpf_sync u_core_flag_sync (
    .clk   (clk_egr),
    .rst_n (rst_egr_n),
    .d     (!core_reset_seen_n),
    .q     (core_flag)
  );

  // each side stays cleared for a few cycles after its own reset ends, because a short pulse must
  // have cleared the other side's pointers before this side samples them again
  xpf_sync u_core_settle (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (core_settled)
  );

  xpf_sync u_egr_settle_first (
    .clk   (clk_egr),
    .rst_n (rst_egr_n),
    .d     (1'b1),
    .q     (egr_settle_first)
  );

  xpf_sync u_egr_settle_second (
    .clk   (clk_egr),
    .rst_n (rst_egr_n),
    .d     (egr_settle_first),
    .q     (egr_settled)
  );

  // memory test stop, clk_core side
  logic       core_clear;
  logic       stop_request;
  logic       stopped;
  logic       stopped_seen;
  logic       use_alt;
  logic       ack_lo;
  logic       ack_hi;
  logic [3:0] release_count;

  assign core_clear = !core_settled || egr_flag || mbist_own;

  xpf_sync u_stopped_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (stopped),
    .q     (stopped_seen)
  );

  // the wrapper does not report when port B is back on clk_egr (within three clk_core and four
  // clk_egr cycles of the acknowledge falling), and the reader waits 16 clk_core cycles instead
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      use_alt <= 1'b0;
      stop_request <= 1'b0;
      release_count <= '0;
      switch_ack <= 1'b0;
      egr_in_reset <= 1'b1;
    end else begin
      use_alt <= mbist_own && (use_alt || stopped_seen);
      switch_ack <= test_mbist_mode || (use_alt && ack_lo && ack_hi);
      egr_in_reset <= !core_settled || egr_flag;
      if (mbist_own || use_alt || ack_lo || ack_hi) begin
        stop_request <= 1'b1;
        release_count <= '0;
      end else if (release_count != 4'd15) begin
        release_count <= release_count + 4'd1;
      end else begin
        stop_request <= 1'b0;
      end
    end
  end

  // write side
  logic [8:0]  write_ptr;
  logic [8:0]  write_gray;
  logic [8:0]  read_gray_sync;
  logic [8:0]  read_ptr_seen;
  logic [8:0]  occupancy;
  logic        a_write;
  logic [7:0]  a_addr;
  logic [63:0] a_din;
  logic [3:0]  length_wr;
  logic [3:0]  length_gray;
  logic [9:0]  length_entry [LENGTH_DEPTH];

  assign occupancy = write_ptr - read_ptr_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_ptr <= '0;
      write_gray <= '0;
      read_ptr_seen <= '0;
      a_write <= 1'b0;
      a_addr <= '0;
      length_wr <= '0;
      length_gray <= '0;
      wr_ready <= 1'b0;
    end else if (core_clear) begin
      write_ptr <= '0;
      write_gray <= '0;
      read_ptr_seen <= '0;
      a_write <= 1'b0;
      a_addr <= '0;
      length_wr <= '0;
      length_gray <= '0;
      wr_ready <= 1'b0;
    end else begin
      a_write <= wr_valid;
      if (wr_valid) begin
        a_addr <= write_ptr[7:0];
        write_ptr <= write_ptr + 9'd1;
      end
      write_gray <= to_gray9(write_ptr);
      read_ptr_seen <= from_gray9(read_gray_sync);
      if (len_push) begin
        length_wr <= length_wr + 4'd1;
      end
      length_gray <= to_gray4(length_wr);
      if (wr_valid) begin
        wr_ready <= (occupancy < READY_LIMIT);
      end else begin
        wr_ready <= (occupancy <= READY_LIMIT);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (wr_valid) begin
      a_din <= wr_data;
    end
  end

  // the egress reads an entry directly, so a core reset leaves the entries alone
  always_ff @(posedge clk_core) begin
    if (len_push && !core_clear) begin
      length_entry[length_wr[2:0]] <= len_words;
    end
  end

  // pointer synchronizers, one register more than the reset flags
  logic [8:0] write_gray_sync;
  logic [3:0] length_gray_sync;
  logic [8:0] read_gray;
  logic [8:0] read_gray_out;

  xpf_sync #(.WIDTH(9)) u_write_sync (
    .clk   (clk_egr),
    .rst_n (rst_egr_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  xpf_sync #(.WIDTH(4)) u_length_sync (
    .clk   (clk_egr),
    .rst_n (rst_egr_n),
    .d     (length_gray),
    .q     (length_gray_sync)
  );

  xpf_sync #(.WIDTH(9)) u_read_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (read_gray_out),
    .q     (read_gray_sync)
  );

  // read side state
  logic        stop_seen;
  logic        blocked;
  logic [8:0]  write_gray_seen;
  logic [3:0]  length_gray_seen;
  logic [8:0]  read_ptr;
  logic [3:0]  length_rd;
  logic [3:0]  length_rd_gray;
  logic        words_ready;
  logic        length_ready;
  logic        frame_active;
  logic        frame_started;
  logic        beat_high;
  logic [10:0] beats_left;
  logic        err_pending;
  logic        frame_start;
  logic        issue;
  logic        err_insert;
  logic        credit;
  logic [2:0]  landing_count;
  logic [2:0]  landing_used;
  logic        landing_pop;
  logic [2:0]  flight_valid;
  logic [2:0]  flight_high;
  logic [2:0]  flight_sof;
  logic [2:0]  flight_eof;

  xpf_sync u_stop_sync (
    .clk   (clk_egr),
    .rst_n (rst_egr_n),
    .d     (stop_request),
    .q     (stop_seen)
  );

  assign blocked = core_flag || stop_seen || !egr_settled;
  assign words_ready = (write_gray_seen != read_gray);
  assign length_ready = (length_gray_seen != length_rd_gray);
  assign credit = (landing_used < 3'(LANDING_DEPTH)) || landing_pop;
  assign frame_start = !blocked && !frame_active && !err_pending && length_ready;
  assign issue = !blocked && frame_active && words_ready && credit;
  assign err_insert = err_pending && (flight_valid == 3'd0) && credit;

  always_ff @(posedge clk_egr or negedge rst_egr_n) begin
    if (!rst_egr_n) begin
      write_gray_seen <= '0;
      length_gray_seen <= '0;
      read_ptr <= '0;
      read_gray <= '0;
      read_gray_out <= '0;
      length_rd <= '0;
      length_rd_gray <= '0;
    end else if (blocked) begin
      write_gray_seen <= '0;
      length_gray_seen <= '0;
      read_ptr <= '0;
      read_gray <= '0;
      read_gray_out <= '0;
      length_rd <= '0;
      length_rd_gray <= '0;
    end else begin
      write_gray_seen <= write_gray_sync;
      length_gray_seen <= length_gray_sync;
      read_gray_out <= read_gray;
      if (issue && beat_high) begin
        read_ptr <= read_ptr + 9'd1;
        read_gray <= to_gray9(read_ptr + 9'd1);
      end
      if (frame_start) begin
        length_rd <= length_rd + 4'd1;
        length_rd_gray <= to_gray4(length_rd + 4'd1);
      end
    end
  end

  // frame reader
  always_ff @(posedge clk_egr or negedge rst_egr_n) begin
    if (!rst_egr_n) begin
      frame_active <= 1'b0;
      frame_started <= 1'b0;
      beat_high <= 1'b0;
      beats_left <= '0;
      err_pending <= 1'b0;
      stopped <= 1'b0;
    end else begin
      stopped <= stop_seen && (flight_valid == 3'd0);
      if (blocked) begin
        frame_active <= 1'b0;
        if (frame_active && frame_started) begin
          err_pending <= 1'b1;
        end else if (err_insert) begin
          err_pending <= 1'b0;
        end
      end else if (frame_start) begin
        frame_active <= 1'b1;
        frame_started <= 1'b0;
        beat_high <= 1'b0;
        beats_left <= {length_entry[length_rd[2:0]], 1'b0};
      end else if (issue) begin
        frame_started <= 1'b1;
        beat_high <= !beat_high;
        beats_left <= beats_left - 11'd1;
        if (beats_left == 11'd1) begin
          frame_active <= 1'b0;
        end
      end else if (err_insert) begin
        err_pending <= 1'b0;
      end
    end
  end

  // port B commands and beats in flight
  logic       b_ren_lo;
  logic       b_ren_hi;
  logic [7:0] b_addr;

  always_ff @(posedge clk_egr or negedge rst_egr_n) begin
    if (!rst_egr_n) begin
      b_ren_lo <= 1'b0;
      b_ren_hi <= 1'b0;
      b_addr <= '0;
      flight_valid <= '0;
      flight_high <= '0;
      flight_sof <= '0;
      flight_eof <= '0;
    end else begin
      b_ren_lo <= issue && !beat_high;
      b_ren_hi <= issue && beat_high;
      if (issue) begin
        b_addr <= read_ptr[7:0];
      end
      flight_valid <= {flight_valid[1:0], issue};
      flight_high <= {flight_high[1:0], beat_high};
      flight_sof <= {flight_sof[1:0], !frame_started};
      flight_eof <= {flight_eof[1:0], beats_left == 11'd1};
    end
  end

  // macros
  logic [31:0] b_rdata_lo;
  logic [31:0] b_rdata_hi;

  xpf_sram_tp_256x32 u_fifo_lo (
    .clk_a           (clk_core),
    .rst_a_n         (rst_core_n),
    .a_men           (a_write),
    .a_wen           (a_write),
    .a_addr          (a_addr),
    .a_din           (a_din[31:0]),
    .clk_b           (clk_egr),
    .rst_b_n         (rst_egr_n),
    .clk_alt         (clk_core),
    .use_alt         (use_alt),
    .b_clk_sel_ack   (ack_lo),
    .b_men           (b_ren_lo),
    .b_ren           (b_ren_lo),
    .b_addr          (b_addr),
    .b_rdata         (b_rdata_lo),
    .bist_en         (bist_en),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_code       (bist_code),
    .bist_fail       (bist_fail[0]),
    .test_en         (test_scan_en),
    .test_mbist_mode (test_mbist_mode)
  );

  xpf_sram_tp_256x32 u_fifo_hi (
    .clk_a           (clk_core),
    .rst_a_n         (rst_core_n),
    .a_men           (a_write),
    .a_wen           (a_write),
    .a_addr          (a_addr),
    .a_din           (a_din[63:32]),
    .clk_b           (clk_egr),
    .rst_b_n         (rst_egr_n),
    .clk_alt         (clk_core),
    .use_alt         (use_alt),
    .b_clk_sel_ack   (ack_hi),
    .b_men           (b_ren_hi),
    .b_ren           (b_ren_hi),
    .b_addr          (b_addr),
    .b_rdata         (b_rdata_hi),
    .bist_en         (bist_en),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_code       (bist_code),
    .bist_fail       (bist_fail[1]),
    .test_en         (test_scan_en),
    .test_mbist_mode (test_mbist_mode)
  );

  // landing fifo behind the read latency
  logic [31:0] landing_data [LANDING_DEPTH];
  logic [2:0]  landing_flags [LANDING_DEPTH];
  logic [1:0]  landing_wr;
  logic [1:0]  landing_rd;
  logic        landing_push;
  logic [31:0] beat_read;
  logic [31:0] beat_data;
  logic [2:0]  beat_flags;
  logic        skid_valid;
  logic        in_valid;

  assign landing_push = flight_valid[2] || err_insert;
  assign in_valid = (landing_count != 3'd0) && !skid_valid;
  assign landing_pop = in_valid;

  assign beat_read = flight_high[2] ? b_rdata_hi : b_rdata_lo;
  assign beat_data = err_insert ? 32'd0 : beat_read;
  assign beat_flags = err_insert ? 3'b011 : {flight_sof[2], flight_eof[2], 1'b0};

  always_ff @(posedge clk_egr or negedge rst_egr_n) begin
    if (!rst_egr_n) begin
      landing_wr <= '0;
      landing_rd <= '0;
      landing_count <= '0;
      landing_used <= '0;
    end else begin
      if (landing_push) begin
        landing_wr <= landing_wr + 2'd1;
      end
      if (landing_pop) begin
        landing_rd <= landing_rd + 2'd1;
      end
      landing_count <= landing_count + {2'd0, landing_push} - {2'd0, landing_pop};
      landing_used <= landing_used + {2'd0, issue || err_insert} - {2'd0, landing_pop};
    end
  end

  always_ff @(posedge clk_egr or negedge rst_egr_n) begin
    if (!rst_egr_n) begin
      for (int k = 0; k < LANDING_DEPTH; k++) begin
        landing_data[k] <= '0;
        landing_flags[k] <= '0;
      end
    end else if (landing_push) begin
      landing_data[landing_wr] <= beat_data;
      landing_flags[landing_wr] <= beat_flags;
    end
  end

  // two-entry output buffer
  // egr_ready arrives late in the cycle and drives nothing but the output register enables and the
  // valid bits
  logic        output_load;
  logic [31:0] skid_data;
  logic [2:0]  skid_flags;

  assign output_load = !egr_valid || egr_ready;

  always_ff @(posedge clk_egr or negedge rst_egr_n) begin
    if (!rst_egr_n) begin
      skid_data <= '0;
      skid_flags <= '0;
    end else if (in_valid) begin
      skid_data <= landing_data[landing_rd];
      skid_flags <= landing_flags[landing_rd];
    end
  end

  always_ff @(posedge clk_egr or negedge rst_egr_n) begin
    if (!rst_egr_n) begin
      skid_valid <= 1'b0;
      egr_valid <= 1'b0;
    end else begin
      if (output_load) begin
        skid_valid <= 1'b0;
        egr_valid <= skid_valid || in_valid;
      end else if (in_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_egr or negedge rst_egr_n) begin
    if (!rst_egr_n) begin
      egr_data <= '0;
      egr_sof <= 1'b0;
      egr_eof <= 1'b0;
      egr_err <= 1'b0;
    end else if (output_load) begin
      if (skid_valid) begin
        egr_data <= skid_data;
        egr_sof <= skid_flags[2];
        egr_eof <= skid_flags[1];
        egr_err <= skid_flags[0];
      end else begin
        egr_data <= landing_data[landing_rd];
        egr_sof <= landing_flags[landing_rd][2];
        egr_eof <= landing_flags[landing_rd][1];
        egr_err <= landing_flags[landing_rd][0];
      end
    end
  end

endmodule
