// words, ends and aborts reach a reassembly side only between a start and its end or abort
module reasm_side_invariant (
  input logic       clk,
  input logic       rst_n,
  input logic       clear,
  input logic       df_valid,
  input logic [1:0] df_kind,
  input logic       event_valid,
  input logic [1:0] event_kind,
  input logic       receiving
);

  localparam logic [1:0] KIND_START = 2'd1;

  always @(posedge clk) begin
    if (rst_n && !clear && !receiving && df_valid && df_kind != KIND_START) begin
      $error("invariant: %m offered kind %0d outside a frame", df_kind);
    end
    if (rst_n && !clear && !receiving && event_valid && event_kind != KIND_START) begin
      $error("invariant: %m took kind %0d outside a frame", event_kind);
    end
  end

endmodule

// Every merged pair is a whole number of 32-word blocks. When the reader waits for the write
// pointer to cross, the word that it waits for is already in the macros by the clk_egr edge at
// which a read issued at once would reach them.
module egress_invariant (
  input logic       clk_core,
  input logic       rst_core_n,
  input logic       core_clear,
  input logic       a_write,
  input logic       clk_egr,
  input logic       rst_egr_n,
  input logic       len_push,
  input logic [9:0] len_words,
  input logic       blocked,
  input logic       frame_active,
  input logic       credit,
  input logic       words_ready,
  input logic [8:0] read_ptr
);

  int pushes = 0;
  int waits = 0;
  logic [8:0] written = '0;
  logic       early_read = 1'b0;
  logic [8:0] early_address;

  always @(posedge clk_core) begin
    if (rst_core_n && len_push) begin
      pushes++;
      if (len_words[4:0] != 5'd0) begin
        $error("invariant: %m pair of %0d words", len_words);
      end
    end
  end

  // words in the macros, counted at the clk_core edges that write them
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      written <= '0;
    end else if (core_clear) begin
      written <= '0;
    end else if (a_write) begin
      written <= written + 9'd1;
    end
  end

  always @(posedge clk_egr) begin
    if (early_read && rst_egr_n && !blocked && (9'(written - early_address) == 9'd0 ||
                                                 9'(written - early_address) > 9'd256)) begin
      $error("invariant: %m word %0d read before it was written", early_address);
    end
    early_read <= rst_egr_n && !blocked && frame_active && credit && !words_ready;
    early_address <= read_ptr;
    if (rst_egr_n && !blocked && frame_active && credit && !words_ready) begin
      waits++;
    end
  end

  final begin
    $display("invariant: %0d pair lengths checked, %0d waits for the write pointer", pushes, waits);
  end

endmodule

bind xpf_reasm_side reasm_side_invariant u_invariant (
  .clk         (clk),
  .rst_n       (rst_n),
  .clear       (clear),
  .df_valid    (df_valid),
  .df_kind     (df_kind),
  .event_valid (event_valid),
  .event_kind  (event_kind),
  .receiving   (receiving)
);

bind xpf_egress egress_invariant u_invariant (
  .clk_core     (clk_core),
  .rst_core_n   (rst_core_n),
  .core_clear   (core_clear),
  .a_write      (a_write),
  .clk_egr      (clk_egr),
  .rst_egr_n    (rst_egr_n),
  .len_push     (len_push),
  .len_words    (len_words),
  .blocked      (blocked),
  .frame_active (frame_active),
  .credit       (credit),
  .words_ready  (words_ready),
  .read_ptr     (read_ptr)
);
