module xpf_reasm_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        flush,
  input  logic [5:0]  epoch,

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
  output logic        head_aged,
  output logic [11:0] head_seq,
  output logic [9:0]  head_start,
  output logic [8:0]  head_len,
  output logic        head_event,
  input  logic        head_free,
  input  logic [8:0]  free_len
);

  localparam logic [1:0] KIND_WORD  = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  // frame descriptors, oldest at head
  logic [11:0] desc_seq [8];
  logic [9:0]  desc_start [8];
  logic [8:0]  desc_len [8];
  logic [5:0]  desc_epoch [8];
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

  // input register
  logic        event_valid;
  logic [1:0]  event_kind;
  logic [11:0] event_seq;
  logic [63:0] event_data;

  assign transfer = df_valid && df_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else if (clear) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      event_kind <= df_kind;
      event_seq  <= df_seq;
      event_data <= df_data;
    end
  end

  assign take_start = event_valid && (event_kind == KIND_START);
  assign take_word  = event_valid && (event_kind == KIND_WORD) && receiving;
  assign take_end   = event_valid && (event_kind == KIND_END) && receiving;
  assign take_abort = event_valid && (event_kind == KIND_ABORT) && receiving;
  assign last_index = tail_index - 3'd1;
  assign head_event = take_start || take_end || take_abort;

  // room for the event on offer
  // without a valid event the kind is unknown, so both kinds of room are asked for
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

  // one event every three cycles at most, because room is known only once the event before is done
  // this also keeps a bank read from waiting more than one cycle behind a write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      df_ready <= 1'b0;
    end else if (clear) begin
      df_ready <= 1'b0;
    end else begin
      df_ready <= !transfer && !event_valid && room;
    end
  end

  // bank write
  assign write_valid = take_word;
  assign write_addr  = write_pointer;
  // event_data holds until the bank write lands, because nothing else is taken for two cycles
  assign write_data  = event_data;

  // occupancy
  assign freed_words   = head_free ? {2'b00, free_len} : 11'd0;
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

  // written entry by entry so synthesis keeps flops, since as a memory the head register would move
  // in front of the read mux and put the mux back into the merge path
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (take_start && tail_index == 3'(entry)) begin
        desc_seq[entry]   <= event_seq;
        desc_start[entry] <= write_pointer;
        desc_epoch[entry] <= epoch;
      end
      if (take_end && last_index == 3'(entry)) begin
        desc_len[entry] <= frame_words;
      end
    end
  end

  // age of every held half
  // Each entry is marked once it is 32 epochs old and stays marked, because an entry can wait behind
  // a stalled pair for longer than the 64 epochs that its 6-bit stamp can count.
  logic [7:0] desc_aged;
  logic [7:0] desc_old;

  for (genvar entry = 0; entry < 8; entry++) begin : g_age
    logic [5:0] age;

    assign age = epoch - desc_epoch[entry];
    assign desc_old[entry] = age[5];
  end

  // an event taken in the cycle of a flush counts as before it, so a start in that cycle is flushed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_committed <= '0;
      desc_flushed   <= '0;
      desc_aged      <= '0;
    end else if (clear) begin
      desc_committed <= '0;
      desc_flushed   <= '0;
      desc_aged      <= '0;
    end else begin
      desc_aged <= desc_aged | desc_old;
      if (take_start) begin
        desc_aged[tail_index] <= 1'b0;
      end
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
  // wide head fields are registered from the next head index, bypassed when that entry is written at
  // the same edge, so the merge compares flops and not an 8-way mux
  logic [2:0]  next_head_index;
  logic [11:0] head_seq_q;
  logic [9:0]  head_start_q;
  logic [8:0]  head_len_q;

  assign next_head_index = head_free ? head_index + 3'd1 : head_index;

  always_ff @(posedge clk) begin
    if (take_start && tail_index == next_head_index) begin
      head_seq_q   <= event_seq;
      head_start_q <= write_pointer;
    end else begin
      head_seq_q   <= desc_seq[next_head_index];
      head_start_q <= desc_start[next_head_index];
    end
    if (take_end && last_index == next_head_index) begin
      head_len_q <= frame_words;
    end else begin
      head_len_q <= desc_len[next_head_index];
    end
  end

  assign head_present   = count != 4'd0;
  assign head_committed = desc_committed[head_index];
  assign head_flushed   = desc_flushed[head_index];
  assign head_seq       = head_seq_q;
  assign head_start     = head_start_q;
  assign head_len       = head_len_q;
  assign head_aged      = desc_aged[head_index];

endmodule
