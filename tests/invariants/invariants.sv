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

// every merged pair is a whole number of 32-word blocks
module egress_invariant (
  input logic       clk_core,
  input logic       rst_core_n,
  input logic       len_push,
  input logic [9:0] len_words
);

  int pushes = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && len_push) begin
      pushes++;
      if (len_words[4:0] != 5'd0) begin
        $error("invariant: %m pair of %0d words", len_words);
      end
    end
  end

  final begin
    $display("invariant: %0d pair lengths checked", pushes);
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
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .len_push   (len_push),
  .len_words  (len_words)
);
