module xpf_input (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       sym_h_valid,
  input  logic [9:0] sym_h_i,
  input  logic [9:0] sym_h_q,
  input  logic       sym_v_valid,
  input  logic [9:0] sym_v_i,
  input  logic [9:0] sym_v_q,
  input  logic       enable,
  input  logic [1:0] rot_h,
  input  logic [1:0] rot_v,
  input  logic       slip_h,
  input  logic       slip_v,
  output logic       pair_valid,
  output logic [9:0] raw_h_i,
  output logic [9:0] raw_h_q,
  output logic [9:0] raw_v_i,
  output logic [9:0] raw_v_q,
  output logic [9:0] pair_h_i,
  output logic [9:0] pair_h_q,
  output logic [9:0] pair_v_i,
  output logic [9:0] pair_v_q,
  output logic       pair_drop
);

  // negation with -512 mapped to +511
  function automatic logic [9:0] negate(input logic [9:0] value);
    logic [9:0] result;
    if (value == 10'h200) begin
      result = 10'h1ff;
    end else begin
      result = ~value + 10'd1;
    end
    return result;
  endfunction

  // rotation removal, multiply by j^-r
  function automatic logic [19:0] derotate(input logic [1:0] rotation, input logic [9:0] in_i, input logic [9:0] in_q);
    logic [19:0] result;
    case (rotation)
      2'd1: result = {in_q, negate(in_i)};
      2'd2: result = {negate(in_i), negate(in_q)};
      2'd3: result = {negate(in_q), in_i};
      default: result = {in_i, in_q};
    endcase
    return result;
  endfunction

  // port registers
  logic       port_h_valid;
  logic [9:0] port_h_i;
  logic [9:0] port_h_q;
  logic       port_v_valid;
  logic [9:0] port_v_i;
  logic [9:0] port_v_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_h_valid <= 1'b0;
      port_h_i <= '0;
      port_h_q <= '0;
      port_v_valid <= 1'b0;
      port_v_i <= '0;
      port_v_q <= '0;
    end else begin
      port_h_valid <= sym_h_valid;
      port_h_i <= sym_h_i;
      port_h_q <= sym_h_q;
      port_v_valid <= sym_v_valid;
      port_v_i <= sym_v_i;
      port_v_q <= sym_v_q;
    end
  end

  // accepted arrivals
  logic flush;
  logic slip_pending_h;
  logic slip_pending_v;
  logic arrive_h;
  logic arrive_v;

  assign flush = clear | ~enable;
  assign arrive_h = port_h_valid & ~flush & ~slip_pending_h;
  assign arrive_v = port_v_valid & ~flush & ~slip_pending_v;

  // a slip discards the first symbol that reaches the port register after the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_pending_h <= 1'b0;
      slip_pending_v <= 1'b0;
    end else if (flush) begin
      slip_pending_h <= 1'b0;
      slip_pending_v <= 1'b0;
    end else begin
      slip_pending_h <= slip_h | (slip_pending_h & ~port_h_valid);
      slip_pending_v <= slip_v | (slip_pending_v & ~port_v_valid);
    end
  end

  // pairing
  logic       held_h_valid;
  logic [9:0] held_h_i;
  logic [9:0] held_h_q;
  logic       held_v_valid;
  logic [9:0] held_v_i;
  logic [9:0] held_v_q;
  logic       pair_ready;
  logic       both;
  logic       drop;
  logic [9:0] next_h_i;
  logic [9:0] next_h_q;
  logic [9:0] next_v_i;
  logic [9:0] next_v_q;

  assign both = arrive_h & arrive_v;
  assign pair_ready = both | (arrive_h & held_v_valid) | (arrive_v & held_h_valid);

  // Symbols that arrive together always pair, because the skew is at most three cycles, so a symbol
  // held since the previous strobe has lost its partner and is dropped.
  assign drop = (arrive_h & held_h_valid & ~arrive_v) | (arrive_v & held_v_valid & ~arrive_h) |
                (both & (held_h_valid | held_v_valid));

  assign next_h_i = (held_h_valid & ~both) ? held_h_i : port_h_i;
  assign next_h_q = (held_h_valid & ~both) ? held_h_q : port_h_q;
  assign next_v_i = (held_v_valid & ~both) ? held_v_i : port_v_i;
  assign next_v_q = (held_v_valid & ~both) ? held_v_q : port_v_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_h_valid <= 1'b0;
      held_v_valid <= 1'b0;
    end else if (flush) begin
      held_h_valid <= 1'b0;
      held_v_valid <= 1'b0;
    end else begin
      held_h_valid <= arrive_h ? ~(arrive_v | held_v_valid) : (held_h_valid & ~arrive_v);
      held_v_valid <= arrive_v ? ~(arrive_h | held_h_valid) : (held_v_valid & ~arrive_h);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_h_i <= '0;
      held_h_q <= '0;
      held_v_i <= '0;
      held_v_q <= '0;
    end else begin
      if (arrive_h) begin
        held_h_i <= port_h_i;
        held_h_q <= port_h_q;
      end
      if (arrive_v) begin
        held_v_i <= port_v_i;
        held_v_q <= port_v_q;
      end
    end
  end

  // pair output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_drop <= 1'b0;
    end else begin
      pair_valid <= pair_ready;
      pair_drop <= drop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_h_i <= '0;
      raw_h_q <= '0;
      raw_v_i <= '0;
      raw_v_q <= '0;
      pair_h_i <= '0;
      pair_h_q <= '0;
      pair_v_i <= '0;
      pair_v_q <= '0;
    end else if (pair_ready) begin
      raw_h_i <= next_h_i;
      raw_h_q <= next_h_q;
      raw_v_i <= next_v_i;
      raw_v_q <= next_v_q;
      {pair_h_i, pair_h_q} <= derotate(rot_h, next_h_i, next_h_q);
      {pair_v_i, pair_v_q} <= derotate(rot_v, next_v_i, next_v_q);
    end
  end

endmodule
