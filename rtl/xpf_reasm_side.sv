module xpf_reasm_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        flush,

  input  logic        df_valid,
  output logic        df_ready,
  input  logic [1:0]  df_kind,
  input  logic [11:0] df_seq,
  input  logic [63:0] df_data,

  output logic        write_valid,
  output logic [9:0]  write_addr,
  output logic [63:0] write_data,

  output logic        head_present,
  output logic        head_committed,
  output logic        head_flushed,
  output logic [11:0] head_seq,
  output logic [9:0]  head_start,
  output logic [8:0]  head_len,
  input  logic        head_free
);

  localparam logic [1:0] KIND_WORD  = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  // frame descriptors, oldest at head
  logic [11:0] desc_seq [8];
  logic [9:0]  desc_start [8];
  logic [8:0]  desc_len [8];
  logic [7:0]  desc_committed;
  logic [7:0]  desc_flushed;
  logic [2:0]  head_index;
  logic [2:0]  tail_index;
  logic [3:0]  count;

  // frame being received
  logic        receiving;
  logic [9:0]  write_pointer;
  logic [9:0]  frame_start;
  logic [8:0]  frame_words;
  logic [10:0] used_words;

  logic        transfer;
  logic        take_start;
  logic        take_word;
  logic        take_end;
  logic        take_abort;
  logic        word_room;
  logic        descriptor_room;
  logic        room;
  logic [2:0]  last_index;
  logic [10:0] freed_words;
  logic [10:0] added_words;
  logic [10:0] removed_words;

  assign transfer   = df_valid && df_ready;
  assign take_start = transfer && (df_kind == KIND_START);
  assign take_word  = transfer && (df_kind == KIND_WORD) && receiving;
  assign take_end   = transfer && (df_kind == KIND_END) && receiving;
  assign take_abort = transfer && (df_kind == KIND_ABORT) && receiving;
  assign last_index = tail_index - 3'd1;

  // room for the event on offer
  // Without a valid event the kind is unknown, so both kinds of room are asked for.
  assign word_room       = used_words < 11'd1024;
  assign descriptor_room = count < 4'd8;

  always_comb begin
    if (!df_valid) begin
      room = word_room && descriptor_room;
    end else begin
      case (df_kind)
        KIND_WORD:  room = word_room || !receiving;
        KIND_START: room = descriptor_room;
        default:    room = 1'b1;
      endcase
    end
  end

  // at most one event every two cycles, so a bank read waits at most one cycle behind a write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      df_ready <= 1'b0;
    end else if (clear) begin
      df_ready <= 1'b0;
    end else begin
      df_ready <= !transfer && room;
    end
  end

  // bank write
  assign write_valid = take_word;
  assign write_addr  = write_pointer;
  assign write_data  = df_data;

  // occupancy
  assign freed_words   = head_free ? {2'b00, desc_len[head_index]} : 11'd0;
  assign added_words   = take_word ? 11'd1 : 11'd0;
  assign removed_words = take_abort ? {2'b00, frame_words} : 11'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_words <= '0;
    end else if (clear) begin
      used_words <= '0;
    end else begin
      used_words <= used_words + added_words - freed_words - removed_words;
    end
  end

  // receiver
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving     <= 1'b0;
      write_pointer <= '0;
      frame_start   <= '0;
      frame_words   <= '0;
    end else if (clear) begin
      receiving     <= 1'b0;
      write_pointer <= '0;
      frame_start   <= '0;
      frame_words   <= '0;
    end else if (take_start) begin
      receiving   <= 1'b1;
      frame_start <= write_pointer;
      frame_words <= '0;
    end else if (take_word) begin
      write_pointer <= write_pointer + 10'd1;
      frame_words   <= frame_words + 9'd1;
    end else if (take_end) begin
      receiving <= 1'b0;
    end else if (take_abort) begin
      receiving     <= 1'b0;
      write_pointer <= frame_start;
    end
  end

  // descriptor queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_index <= '0;
      tail_index <= '0;
      count      <= '0;
    end else if (clear) begin
      head_index <= '0;
      tail_index <= '0;
      count      <= '0;
    end else begin
      if (head_free) begin
        head_index <= head_index + 3'd1;
      end
      if (take_start) begin
        tail_index <= tail_index + 3'd1;
      end else if (take_abort) begin
        tail_index <= last_index;
      end
      count <= count + {3'b000, take_start} - {3'b000, take_abort} - {3'b000, head_free};
    end
  end

  always_ff @(posedge clk) begin
    if (take_start) begin
      desc_seq[tail_index]   <= df_seq;
      desc_start[tail_index] <= write_pointer;
    end
    if (take_end) begin
      desc_len[last_index] <= frame_words;
    end
  end

  // An event taken in the cycle of a flush counts as before it, so a start in that cycle is
  // flushed too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_committed <= '0;
      desc_flushed   <= '0;
    end else if (clear) begin
      desc_committed <= '0;
      desc_flushed   <= '0;
    end else begin
      if (flush) begin
        desc_flushed <= '1;
      end else if (take_start) begin
        desc_flushed[tail_index] <= 1'b0;
      end
      if (take_start) begin
        desc_committed[tail_index] <= 1'b0;
      end
      if (take_end) begin
        desc_committed[last_index] <= 1'b1;
      end
    end
  end

  // oldest half
  assign head_present   = count != 4'd0;
  assign head_committed = desc_committed[head_index];
  assign head_flushed   = desc_flushed[head_index];
  assign head_seq       = desc_seq[head_index];
  assign head_start     = desc_start[head_index];
  assign head_len       = desc_len[head_index];

endmodule
