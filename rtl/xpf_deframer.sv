module xpf_deframer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        locked,

  input  logic        dec_valid,
  input  logic [1:0]  dec_class,
  input  logic [10:0] dec_pos,
  input  logic [9:0]  dec_bits,

  output logic [2:0]  profile,
  output logic        frame_ok,
  output logic        hdr_err,
  output logic        seq_reject,
  output logic        overflow,

  output logic        df_valid,
  input  logic        df_ready,
  output logic [1:0]  df_kind,
  output logic [11:0] df_seq,
  output logic [8:0]  df_len,
  output logic [63:0] df_data,
  output logic        df_hist_lost,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_code,
  output logic        bist_fail
);

  localparam logic [1:0] CLASS_HEADER = 2'd2;
  localparam logic [1:0] CLASS_PAYLOAD = 2'd3;

  localparam logic [1:0] KIND_WORD = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  localparam logic [10:0] POS_HEADER_FIRST = 11'd32;
  localparam logic [10:0] POS_HEADER_LAST = 11'd47;
  localparam logic [10:0] POS_LAST = 11'd1071;

  localparam logic [6:0] HISTORY_FRAMES = 7'd64;

  function automatic logic [7:0] crc_step(input logic [7:0] crc, input logic bit_in);
    logic [7:0] shifted;
    shifted = {crc[6:0], 1'b0};
    if (crc[7] ^ bit_in) begin
      shifted = shifted ^ 8'h07;
    end
    return shifted;
  endfunction

  // position tracking
  logic        position_valid;
  logic [10:0] position_next;
  logic        take;
  logic        jump;
  logic        lock_drop;
  logic        at_frame_start;
  logic        is_header;
  logic        is_payload;

  assign take = dec_valid && locked;
  assign jump = take && position_valid && (dec_pos != position_next);
  assign lock_drop = !locked && position_valid;
  assign at_frame_start = take && (dec_pos == 11'd0);
  assign is_header = take
                     && (dec_class == CLASS_HEADER)
                     && (dec_pos[10:4] == POS_HEADER_FIRST[10:4]);
  assign is_payload = take && (dec_class == CLASS_PAYLOAD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
      position_next <= '0;
    end else if (clear || !locked) begin
      position_valid <= 1'b0;
      position_next <= '0;
    end else if (take) begin
      position_valid <= 1'b1;
      if (dec_pos == POS_LAST) begin
        position_next <= '0;
      end else begin
        position_next <= dec_pos + 11'd1;
      end
    end
  end

  // header collection and check
  logic        header_intact;
  logic [15:0] header_fields;
  logic [7:0]  header_crc;
  logic        crc_mismatch;
  logic [1:0]  crc_expected;
  logic        header_last;
  logic        header_pass_now;

  assign crc_expected = header_crc[{dec_pos[1:0], 1'b0} +: 2];
  assign header_last = is_header && (dec_pos == POS_HEADER_LAST);
  assign header_pass_now = !crc_mismatch
                           && (dec_bits[1:0] == crc_expected)
                           && (header_fields[3:0] <= 4'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_intact <= 1'b0;
      header_fields <= '0;
      header_crc <= '0;
      crc_mismatch <= 1'b0;
    end else if (clear || !locked) begin
      header_intact <= 1'b0;
      header_fields <= '0;
      header_crc <= '0;
      crc_mismatch <= 1'b0;
    end else if (is_header) begin
      if (dec_pos == POS_HEADER_FIRST) begin
        header_intact <= 1'b1;
        header_crc <= crc_step(crc_step(8'h00, dec_bits[0]), dec_bits[1]);
        crc_mismatch <= 1'b0;
      end else begin
        if (jump) begin
          header_intact <= 1'b0;
        end
        if (dec_pos[3:0] < 4'd12) begin
          header_crc <= crc_step(crc_step(header_crc, dec_bits[0]), dec_bits[1]);
        end else if (dec_bits[1:0] != crc_expected) begin
          crc_mismatch <= 1'b1;
        end
      end
      if (dec_pos[3] == 1'b0) begin
        header_fields <= {dec_bits[1:0], header_fields[15:2]};
      end
    end else if (jump) begin
      header_intact <= 1'b0;
    end
  end

  // header result, registered with the position-47 decision
  logic        header_done;
  logic        header_pass;
  logic [2:0]  header_profile;
  logic [11:0] header_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_done <= 1'b0;
      header_pass <= 1'b0;
      header_profile <= '0;
      header_seq <= '0;
      profile <= '0;
      frame_ok <= 1'b0;
      hdr_err <= 1'b0;
    end else if (clear || !locked) begin
      header_done <= 1'b0;
      header_pass <= 1'b0;
      header_profile <= '0;
      header_seq <= '0;
      profile <= '0;
      frame_ok <= 1'b0;
      hdr_err <= 1'b0;
    end else begin
      header_done <= header_last && header_intact && !jump;
      header_pass <= header_pass_now;
      header_profile <= header_fields[2:0];
      header_seq <= header_fields[15:4];
      hdr_err <= header_last && header_intact && !jump && !header_pass_now;
      if (header_last) begin
        frame_ok <= header_intact && !jump && header_pass_now;
        if (header_intact && !jump && header_pass_now) begin
          profile <= header_fields[2:0];
        end else begin
          profile <= '0;
        end
      end
    end
  end

  // sequence history
  logic        history_valid;
  logic [6:0]  frames_since;
  logic [11:0] seq_expected;
  logic        candidate_valid;
  logic [11:0] candidate_next;
  logic        header_ready;
  logic        sequence_ok;
  logic        accept;
  logic        reject;
  logic        history_expire;

  // a header registered just before lock is lost opens no frame
  assign header_ready = header_done && header_pass && locked;
  assign sequence_ok = !history_valid
                       || (header_seq == seq_expected)
                       || (candidate_valid && (header_seq == candidate_next));
  assign accept = header_ready && sequence_ok;
  assign reject = header_ready && !sequence_ok;
  assign history_expire = at_frame_start && history_valid && (frames_since == HISTORY_FRAMES - 7'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
      frames_since <= '0;
      seq_expected <= '0;
      candidate_valid <= 1'b0;
      candidate_next <= '0;
      seq_reject <= 1'b0;
      df_hist_lost <= 1'b0;
    end else if (clear) begin
      history_valid <= 1'b0;
      frames_since <= '0;
      seq_expected <= '0;
      candidate_valid <= 1'b0;
      candidate_next <= '0;
      seq_reject <= 1'b0;
      df_hist_lost <= 1'b0;
    end else begin
      seq_reject <= reject;
      df_hist_lost <= (lock_drop && history_valid) || history_expire;
      if (lock_drop || history_expire) begin
        history_valid <= 1'b0;
        candidate_valid <= 1'b0;
      end else if (accept) begin
        history_valid <= 1'b1;
        frames_since <= '0;
        seq_expected <= header_seq;
        candidate_valid <= 1'b0;
      end else if (reject) begin
        candidate_valid <= 1'b1;
        candidate_next <= header_seq + 12'd1;
      end else if (at_frame_start && history_valid) begin
        frames_since <= frames_since + 7'd1;
        seq_expected <= seq_expected + 12'd1;
      end
    end
  end

  // frame state
  logic        entry_valid;
  logic        frame_open;
  logic        close_pending;
  logic [1:0]  close_kind;
  logic        marker_room;
  logic        open_now;
  logic        abort_now;
  logic        entry_full;
  logic        frame_last;

  assign open_now = accept && marker_room && !close_pending;
  assign frame_last = is_payload && frame_open && !jump && (dec_pos == POS_LAST);
  assign abort_now = frame_open && (lock_drop || jump || at_frame_start || entry_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      close_pending <= 1'b0;
      close_kind <= KIND_END;
      overflow <= 1'b0;
    end else if (clear) begin
      frame_open <= 1'b0;
      close_pending <= 1'b0;
      close_kind <= KIND_END;
      overflow <= 1'b0;
    end else begin
      overflow <= (accept && !open_now) || entry_full;
      if (open_now) begin
        frame_open <= 1'b1;
      end else if (abort_now) begin
        frame_open <= 1'b0;
        close_pending <= 1'b1;
        close_kind <= KIND_ABORT;
      end else if (frame_last) begin
        frame_open <= 1'b0;
        close_pending <= 1'b1;
        close_kind <= KIND_END;
      end else if (close_pending && !entry_valid) begin
        close_pending <= 1'b0;
      end
    end
  end

  // payload packing into 32-bit entries
  logic [8:0]  entry_ptr;
  logic [31:0] mem_din;
  logic [31:0] pack_acc;
  logic [4:0]  pack_fill;
  logic [41:0] pack_wide;
  logic [5:0]  pack_total;
  logic        pack_take;
  logic        pack_emit;
  logic [3:0]  pack_width;
  logic [7:0]  read_ptr;
  logic [7:0]  words_used;
  logic        write_grant;

  assign pack_take = is_payload && frame_open && !jump && !lock_drop;
  assign pack_wide = {10'd0, pack_acc} | ({32'd0, dec_bits} << pack_fill);
  assign pack_total = {1'b0, pack_fill} + {2'b00, pack_width};
  assign words_used = entry_ptr[8:1] - read_ptr;
  assign entry_full = pack_take && pack_emit && !entry_ptr[0] && (words_used == 8'd128);

  // symbols of a frame are at least four cycles apart, which leaves time to register whether the
  // next one completes an entry, and the shifter select does not wait for the adder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_acc <= '0;
      pack_fill <= '0;
      pack_width <= '0;
      pack_emit <= 1'b0;
    end else if (clear) begin
      pack_acc <= '0;
      pack_fill <= '0;
      pack_width <= '0;
      pack_emit <= 1'b0;
    end else if (open_now) begin
      pack_acc <= '0;
      pack_fill <= '0;
      pack_width <= {header_profile + 3'd1, 1'b0};
      pack_emit <= 1'b0;
    end else begin
      pack_emit <= pack_total[5];
      if (pack_take) begin
        pack_fill <= pack_total[4:0];
        if (pack_emit) begin
          pack_acc <= {22'd0, pack_wide[41:32]};
        end else begin
          pack_acc <= pack_wide[31:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (clear) begin
      entry_valid <= 1'b0;
    end else if (pack_take && pack_emit && !entry_full) begin
      entry_valid <= 1'b1;
    end else if (write_grant) begin
      entry_valid <= 1'b0;
    end
  end

  // the entry waits in the macro data register until written, since a read delays the write by one
  // cycle at most and the next entry comes four cycles later at the earliest
  always_ff @(posedge clk) begin
    if (pack_take && pack_emit) begin
      mem_din <= pack_wide[31:0];
    end
  end

  // entry pointer, back to the word boundary after an early close
  logic push_close;

  assign push_close = close_pending && !entry_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_ptr <= '0;
    end else if (clear) begin
      entry_ptr <= '0;
    end else if (write_grant) begin
      entry_ptr <= entry_ptr + 9'd1;
    end else if (push_close) begin
      entry_ptr[0] <= 1'b0;
    end
  end

  // marker fifo
  localparam int MARKER_DEPTH = 4;

  logic [1:0]  marker_kind [MARKER_DEPTH];
  logic [7:0]  marker_tag [MARKER_DEPTH];
  logic [11:0] marker_seq [MARKER_DEPTH];
  logic [2:0]  marker_profile [MARKER_DEPTH];
  logic [2:0]  marker_wr;
  logic [2:0]  marker_rd;
  logic [2:0]  marker_count;
  logic        marker_push;
  logic        marker_pop;
  logic        marker_due;
  logic [1:0]  marker_head;

  assign marker_count = marker_wr - marker_rd;
  assign marker_room = (marker_count <= 3'(MARKER_DEPTH - 2));
  assign marker_push = open_now || push_close;
  assign marker_head = marker_rd[1:0];
  assign marker_due = (marker_count != 3'd0) && (marker_tag[marker_head] == read_ptr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_wr <= '0;
      marker_rd <= '0;
    end else if (clear) begin
      marker_wr <= '0;
      marker_rd <= '0;
    end else begin
      if (marker_push) begin
        marker_wr <= marker_wr + 3'd1;
      end
      if (marker_pop) begin
        marker_rd <= marker_rd + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (marker_push) begin
      marker_tag[marker_wr[1:0]] <= entry_ptr[8:1];
      marker_seq[marker_wr[1:0]] <= header_seq;
      marker_profile[marker_wr[1:0]] <= header_profile;
      if (push_close) begin
        marker_kind[marker_wr[1:0]] <= close_kind;
      end else begin
        marker_kind[marker_wr[1:0]] <= KIND_START;
      end
    end
  end

  // buffer port, writes first
  logic        read_second;
  logic        read_first;
  logic [2:0]  read_pipe;
  logic [2:0]  read_half;
  logic        words_ready;
  logic        out_idle;

  assign words_ready = (entry_ptr[8:1] != read_ptr);
  assign out_idle = !df_valid && (read_pipe == 3'd0) && !read_second;
  assign write_grant = entry_valid && !read_second;
  assign marker_pop = out_idle && marker_due;
  assign read_first = out_idle && !marker_due && words_ready && !entry_valid;

  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [7:0]  mem_addr;
  logic [31:0] mem_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      mem_addr <= '0;
      read_second <= 1'b0;
      read_ptr <= '0;
      read_pipe <= '0;
      read_half <= '0;
    end else if (clear) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      mem_addr <= '0;
      read_second <= 1'b0;
      read_ptr <= '0;
      read_pipe <= '0;
      read_half <= '0;
    end else begin
      mem_men <= write_grant || read_first || read_second;
      mem_wen <= write_grant;
      mem_ren <= read_first || read_second;
      read_second <= read_first;
      read_pipe <= {read_pipe[1:0], read_first || read_second};
      read_half <= {read_half[1:0], read_second};
      if (write_grant) begin
        mem_addr <= entry_ptr[7:0];
      end else if (read_first) begin
        mem_addr <= {read_ptr[6:0], 1'b0};
      end else if (read_second) begin
        mem_addr <= {read_ptr[6:0], 1'b1};
      end
      if (read_second) begin
        read_ptr <= read_ptr + 8'd1;
      end
    end
  end

  xpf_sram_sp_256x32 u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (mem_men),
    .wen       (mem_wen),
    .ren       (mem_ren),
    .addr      (mem_addr),
    .din       (mem_din),
    .rdata     (mem_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_code (bist_code),
    .bist_fail (bist_fail)
  );

  // stream to reassembly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      df_valid <= 1'b0;
      df_kind <= KIND_WORD;
      df_seq <= '0;
      df_len <= '0;
    end else if (clear) begin
      df_valid <= 1'b0;
      df_kind <= KIND_WORD;
      df_seq <= '0;
      df_len <= '0;
    end else if (marker_pop) begin
      df_valid <= 1'b1;
      df_kind <= marker_kind[marker_head];
      df_seq <= marker_seq[marker_head];
      df_len <= {1'b0, marker_profile[marker_head] + 3'd1, 5'd0};
    end else if (read_pipe[2] && read_half[2]) begin
      df_valid <= 1'b1;
      df_kind <= KIND_WORD;
    end else if (df_ready) begin
      df_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      df_data <= '0;
    end else if (read_pipe[2]) begin
      if (read_half[2]) begin
        df_data[63:32] <= mem_rdata;
      end else begin
        df_data[31:0] <= mem_rdata;
      end
    end
  end

endmodule
