module xpf_reassembly (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         locked,

  input  logic         df_h_valid,
  output logic         df_h_ready,
  input  logic [1:0]   df_h_kind,
  input  logic [11:0]  df_h_seq,
  input  logic [8:0]   df_h_len,
  input  logic [63:0]  df_h_data,
  input  logic         df_h_hist_lost,
  input  logic         df_v_valid,
  output logic         df_v_ready,
  input  logic [1:0]   df_v_kind,
  input  logic [11:0]  df_v_seq,
  input  logic [8:0]   df_v_len,
  input  logic [63:0]  df_v_data,
  input  logic         df_v_hist_lost,

  output logic         wr_valid,
  output logic [63:0]  wr_data,
  input  logic         wr_ready,
  output logic         len_push,
  output logic [9:0]   len_words,
  input  logic         egr_in_reset,

  output logic [11:0]  expected_seq,
  output logic         expected_valid,
  output logic         discard_h,
  output logic         discard_v,
  output logic         seq_skip,
  output logic         frames_out,
  output logic         egr_drop,

  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_code,
  output logic [7:0]   bist_fail
);

  // flush on loss of history or lock
  logic locked_before;
  logic flush;

  // registered, because locked and the history strobes come from the far side of the die
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_before <= 1'b0;
      flush         <= 1'b0;
    end else if (clear) begin
      locked_before <= 1'b0;
      flush         <= 1'b0;
    end else begin
      locked_before <= locked;
      flush         <= df_h_hist_lost || df_v_hist_lost || (locked_before && !locked);
    end
  end

  // age of held halves
  // a half held 2^18 cycles (about 61 frames) is given up, because a half that outlives the
  // sequence window during a long egress stall would meet a new half with its number
  logic [12:0] epoch_prescale;
  logic [5:0]  epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_prescale <= '0;
      epoch          <= '0;
    end else if (clear) begin
      epoch_prescale <= '0;
      epoch          <= '0;
    end else begin
      epoch_prescale <= epoch_prescale + 13'd1;
      if (epoch_prescale == '1) begin
        epoch <= epoch + 6'd1;
      end
    end
  end

  // one writer and descriptor queue per polarization
  logic        write_valid [2];
  logic [9:0]  write_addr [2];
  logic [63:0] write_data [2];
  logic        head_present [2];
  logic        head_committed [2];
  logic        head_flushed [2];
  logic        head_aged [2];
  logic [11:0] head_seq [2];
  logic [9:0]  head_start [2];
  logic [8:0]  head_len [2];
  logic        head_free [2];
  logic        head_event [2];
  logic [8:0]  head_len_q [2];

  xpf_reasm_side u_side_h (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .flush          (flush),
    .epoch          (epoch),
    .df_valid       (df_h_valid),
    .df_ready       (df_h_ready),
    .df_kind        (df_h_kind),
    .df_seq         (df_h_seq),
    .df_data        (df_h_data),
    .write_valid    (write_valid[0]),
    .write_addr     (write_addr[0]),
    .write_data     (write_data[0]),
    .head_present   (head_present[0]),
    .head_committed (head_committed[0]),
    .head_flushed   (head_flushed[0]),
    .head_aged      (head_aged[0]),
    .head_seq       (head_seq[0]),
    .head_start     (head_start[0]),
    .head_len       (head_len[0]),
    .head_event     (head_event[0]),
    .head_free      (head_free[0]),
    .free_len       (head_len_q[0])
  );

  xpf_reasm_side u_side_v (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .flush          (flush),
    .epoch          (epoch),
    .df_valid       (df_v_valid),
    .df_ready       (df_v_ready),
    .df_kind        (df_v_kind),
    .df_seq         (df_v_seq),
    .df_data        (df_v_data),
    .write_valid    (write_valid[1]),
    .write_addr     (write_addr[1]),
    .write_data     (write_data[1]),
    .head_present   (head_present[1]),
    .head_committed (head_committed[1]),
    .head_flushed   (head_flushed[1]),
    .head_aged      (head_aged[1]),
    .head_seq       (head_seq[1]),
    .head_start     (head_start[1]),
    .head_len       (head_len[1]),
    .head_event     (head_event[1]),
    .head_free      (head_free[1]),
    .free_len       (head_len_q[1])
  );

  // heads against the expected sequence
  // later means (seq - s) mod 4096 in 1..2048, so a head exactly 2048 away still compares
  // the result is registered, and idle actions wait for a cycle in which nothing changed it
  logic [11:0] expected;
  logic        expected_known;
  logic [11:0] distance [2];
  logic [11:0] head_gap;
  logic        changed;
  logic        fresh;
  logic        head_equal [2];
  logic        head_later [2];
  logic        head_older [2];
  logic        head_present_q [2];
  logic        head_committed_q [2];
  logic        head_flushed_q [2];
  logic        head_aged_q [2];
  logic [9:0]  head_start_q [2];
  logic [11:0] oldest_head;

  for (genvar side = 0; side < 2; side++) begin : g_compare
    assign distance[side] = head_seq[side] - expected;
  end

  assign head_gap = head_seq[1] - head_seq[0];

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      head_equal[side]       <= head_present[side] && (distance[side] == 12'd0);
      head_later[side]       <= head_present[side] && (distance[side] != 12'd0) &&
                                (!distance[side][11] || distance[side] == 12'd2048);
      head_older[side]       <= head_present[side] && distance[side][11] && (distance[side] != 12'd2048);
      head_present_q[side]   <= head_present[side];
      head_committed_q[side] <= head_committed[side];
      head_flushed_q[side]   <= head_flushed[side];
      head_aged_q[side]      <= head_aged[side];
      head_start_q[side]     <= head_start[side];
      head_len_q[side]       <= head_len[side];
    end
    oldest_head <= (head_gap != 12'd0 && head_gap <= 12'd2048) ? head_seq[0] : head_seq[1];
  end

  // merge engine
  typedef enum logic [1:0] {
    MERGE_IDLE,
    MERGE_READ_H,
    MERGE_READ_V,
    MERGE_DONE
  } merge_state_t;

  merge_state_t state;
  logic [9:0]   read_addr;
  logic [8:0]   read_left;
  logic         read_side;
  logic         read_issue;
  logic         read_blocked;
  logic         start_merge;
  logic         drop_pair;
  logic         pair_ready;
  logic [1:0]   read_bank;

  assign read_bank    = read_addr[9:8];
  assign read_blocked = write_valid[read_side] && (write_addr[read_side][9:8] == read_bank);
  assign read_issue   = (state == MERGE_READ_H || state == MERGE_READ_V) && (read_left != 9'd0) &&
                        wr_ready && !read_blocked && !egr_in_reset;
  assign pair_ready   = head_equal[0] && head_equal[1] && head_committed_q[0] && head_committed_q[1];
  assign drop_pair    = (state == MERGE_READ_H || state == MERGE_READ_V) && egr_in_reset;
  // A pair whose reads have started always completes, also past the age limit. Its halves are already
  // matched, so only a held half can go stale, and the egress never sees a pair cut short by the merge.

  // actions in the idle state, one per cycle, in order of priority
  logic action_flushed_h;
  logic action_flushed_v;
  logic both_older;
  logic action_first;
  logic action_older_h;
  logic action_older_v;
  logic action_skip;

  assign changed = flush || head_free[0] || head_free[1] || head_event[0] || head_event[1] ||
                   action_first || action_skip || (state != MERGE_IDLE);

  // both heads older than expected means expected is wrong (a false first header or a restarted
  // far end), so it restarts from the heads rather than discarding both sides for up to 2048 frames
  assign both_older = expected_known && head_older[0] && head_older[1] &&
                      !head_flushed_q[0] && !head_flushed_q[1];

  always_comb begin
    action_flushed_h = 1'b0;
    action_flushed_v = 1'b0;
    action_first     = 1'b0;
    action_older_h   = 1'b0;
    action_older_v   = 1'b0;
    start_merge      = 1'b0;
    action_skip      = 1'b0;
    if (state == MERGE_IDLE && !flush && fresh) begin
      if (head_present_q[0] && head_committed_q[0] && (head_flushed_q[0] || head_aged_q[0])) begin
        action_flushed_h = 1'b1;
      end else if (head_present_q[1] && head_committed_q[1] && (head_flushed_q[1] || head_aged_q[1])) begin
        action_flushed_v = 1'b1;
      end else if (head_present_q[0] && head_flushed_q[0] || head_present_q[1] && head_flushed_q[1]) begin
        // a flushed half still being received waits for its end or abort
      end else if (!expected_known || both_older) begin
        action_first = head_present_q[0] && head_present_q[1];
      end else if (head_older[0] && head_committed_q[0]) begin
        action_older_h = 1'b1;
      end else if (head_older[1] && head_committed_q[1]) begin
        action_older_v = 1'b1;
      end else if (pair_ready) begin
        start_merge = !egr_in_reset;
      end else if ((head_later[0] || head_equal[0]) && (head_later[1] || head_equal[1]) &&
                   (head_later[0] || head_later[1])) begin
        action_skip = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else if (clear) begin
      fresh <= 1'b0;
    end else begin
      fresh <= !changed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= MERGE_IDLE;
      expected       <= '0;
      expected_known <= 1'b0;
      read_addr      <= '0;
      read_left      <= '0;
      read_side      <= 1'b0;
    end else if (clear) begin
      state          <= MERGE_IDLE;
      expected       <= '0;
      expected_known <= 1'b0;
      read_addr      <= '0;
      read_left      <= '0;
      read_side      <= 1'b0;
    end else begin
      if (flush) begin
        expected_known <= 1'b0;
      end

      case (state)
        MERGE_IDLE: begin
          if (action_first) begin
            expected       <= oldest_head;
            expected_known <= 1'b1;
          end
          if (action_skip) begin
            expected <= expected + 12'd1;
          end
          if (start_merge) begin
            state     <= MERGE_READ_H;
            read_side <= 1'b0;
            read_addr <= head_start_q[0];
            read_left <= head_len_q[0];
          end
        end
        MERGE_READ_H: begin
          if (drop_pair) begin
            state <= MERGE_DONE;
          end else if (read_left == 9'd0) begin
            state     <= MERGE_READ_V;
            read_side <= 1'b1;
            read_addr <= head_start_q[1];
            read_left <= head_len_q[1];
          end else if (read_issue) begin
            read_addr <= read_addr + 10'd1;
            read_left <= read_left - 9'd1;
          end
        end
        MERGE_READ_V: begin
          if (drop_pair || read_left == 9'd0) begin
            state <= MERGE_DONE;
          end else if (read_issue) begin
            read_addr <= read_addr + 10'd1;
            read_left <= read_left - 9'd1;
          end
        end
        MERGE_DONE: begin
          state <= MERGE_IDLE;
          if (!flush) begin
            expected <= expected + 12'd1;
          end
        end
        default: begin
          state <= MERGE_IDLE;
        end
      endcase
    end
  end

  // a pair cut by an egress reset is freed like a sent one and counted as dropped
  logic pair_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_dropped <= 1'b0;
    end else if (clear || state == MERGE_IDLE) begin
      pair_dropped <= 1'b0;
    end else if (drop_pair) begin
      pair_dropped <= 1'b1;
    end
  end

  assign head_free[0] = action_flushed_h || action_older_h || (state == MERGE_DONE);
  assign head_free[1] = action_flushed_v || action_older_v || (state == MERGE_DONE);

  // counter strobes and length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_h  <= 1'b0;
      discard_v  <= 1'b0;
      seq_skip   <= 1'b0;
      frames_out <= 1'b0;
      egr_drop   <= 1'b0;
      len_push   <= 1'b0;
      len_words  <= '0;
    end else begin
      discard_h  <= action_flushed_h || action_older_h;
      discard_v  <= action_flushed_v || action_older_v;
      seq_skip   <= action_skip;
      frames_out <= (state == MERGE_DONE) && !pair_dropped;
      egr_drop   <= (state == MERGE_DONE) && pair_dropped;
      len_push   <= start_merge;
      len_words  <= {1'b0, head_len_q[0]} + {1'b0, head_len_q[1]};
    end
  end

  assign expected_seq   = expected;
  assign expected_valid = expected_known;

  // banks
  // write first, a read of the bank being written waits one cycle
  logic [7:0]  bank_men;
  logic [7:0]  bank_wen;
  logic [7:0]  bank_ren;
  logic [7:0]  bank_addr [8];
  logic [63:0] bank_rdata [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam int SIDE = bank / 4;
    logic write_hit;
    logic read_hit;

    assign write_hit = write_valid[SIDE] && (write_addr[SIDE][9:8] == 2'(bank % 4));
    assign read_hit  = read_issue && (read_side == 1'(SIDE)) && (read_bank == 2'(bank % 4));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_men[bank] <= 1'b0;
        bank_wen[bank] <= 1'b0;
        bank_ren[bank] <= 1'b0;
      end else begin
        bank_men[bank] <= write_hit || read_hit;
        bank_wen[bank] <= write_hit;
        bank_ren[bank] <= read_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (write_hit || read_hit) begin
        bank_addr[bank] <= write_hit ? write_addr[SIDE][7:0] : read_addr[7:0];
      end
    end
  end

  xpf_sram_sp_256x64 u_bank_h0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (bank_men[0]),
    .wen       (bank_wen[0]),
    .ren       (bank_ren[0]),
    .addr      (bank_addr[0]),
    .din       (write_data[0]),
    .rdata     (bank_rdata[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_code (bist_code),
    .bist_fail (bist_fail[0])
  );

  xpf_sram_sp_256x64 u_bank_h1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (bank_men[1]),
    .wen       (bank_wen[1]),
    .ren       (bank_ren[1]),
    .addr      (bank_addr[1]),
    .din       (write_data[0]),
    .rdata     (bank_rdata[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_code (bist_code),
    .bist_fail (bist_fail[1])
  );

  xpf_sram_sp_256x64 u_bank_h2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (bank_men[2]),
    .wen       (bank_wen[2]),
    .ren       (bank_ren[2]),
    .addr      (bank_addr[2]),
    .din       (write_data[0]),
    .rdata     (bank_rdata[2]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_code (bist_code),
    .bist_fail (bist_fail[2])
  );

  xpf_sram_sp_256x64 u_bank_h3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (bank_men[3]),
    .wen       (bank_wen[3]),
    .ren       (bank_ren[3]),
    .addr      (bank_addr[3]),
    .din       (write_data[0]),
    .rdata     (bank_rdata[3]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_code (bist_code),
    .bist_fail (bist_fail[3])
  );

  xpf_sram_sp_256x64 u_bank_v0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (bank_men[4]),
    .wen       (bank_wen[4]),
    .ren       (bank_ren[4]),
    .addr      (bank_addr[4]),
    .din       (write_data[1]),
    .rdata     (bank_rdata[4]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_code (bist_code),
    .bist_fail (bist_fail[4])
  );

  xpf_sram_sp_256x64 u_bank_v1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (bank_men[5]),
    .wen       (bank_wen[5]),
    .ren       (bank_ren[5]),
    .addr      (bank_addr[5]),
    .din       (write_data[1]),
    .rdata     (bank_rdata[5]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_code (bist_code),
    .bist_fail (bist_fail[5])
  );

  xpf_sram_sp_256x64 u_bank_v2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (bank_men[6]),
    .wen       (bank_wen[6]),
    .ren       (bank_ren[6]),
    .addr      (bank_addr[6]),
    .din       (write_data[1]),
    .rdata     (bank_rdata[6]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_code (bist_code),
    .bist_fail (bist_fail[6])
  );

  xpf_sram_sp_256x64 u_bank_v3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (bank_men[7]),
    .wen       (bank_wen[7]),
    .ren       (bank_ren[7]),
    .addr      (bank_addr[7]),
    .din       (write_data[1]),
    .rdata     (bank_rdata[7]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_code (bist_code),
    .bist_fail (bist_fail[7])
  );

  // read path: wrapper register, side select, egress word
  logic       read_valid [4];
  logic [1:0] read_bank_stage [4];
  logic       read_side_stage [4];
  logic [63:0] side_word [2];
  logic        side_word_valid;
  logic        side_word_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        read_valid[stage] <= 1'b0;
      end
    end else if (clear || egr_in_reset) begin
      for (int stage = 0; stage < 4; stage++) begin
        read_valid[stage] <= 1'b0;
      end
    end else begin
      read_valid[0] <= read_issue;
      for (int stage = 1; stage < 4; stage++) begin
        read_valid[stage] <= read_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_bank_stage[0] <= read_bank;
    read_side_stage[0] <= read_side;
    for (int stage = 1; stage < 4; stage++) begin
      read_bank_stage[stage] <= read_bank_stage[stage-1];
      read_side_stage[stage] <= read_side_stage[stage-1];
    end
  end

  // a read issued in cycle c is in the wrapper register in c+3, the side word in c+4, wr_data in c+5
  always_ff @(posedge clk) begin
    side_word[0] <= bank_rdata[{1'b0, read_bank_stage[2]}];
    side_word[1] <= bank_rdata[{1'b1, read_bank_stage[2]}];
  end

  assign side_word_valid = read_valid[3];
  assign side_word_side  = read_side_stage[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (clear) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= side_word_valid && !egr_in_reset;
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= side_word[side_word_side];
  end

endmodule
