module xpf_frame_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        pair_valid,
  input  logic [9:0]  raw_h_i,
  input  logic [9:0]  raw_h_q,
  input  logic [9:0]  raw_v_i,
  input  logic [9:0]  raw_v_q,
  input  logic [31:0] cfg_uw_i,
  input  logic [31:0] cfg_uw_q,
  input  logic [6:0]  cfg_acq_thr,
  input  logic [6:0]  cfg_trk_thr,
  input  logic [3:0]  cfg_miss_limit,
  input  logic        cmd_relock,
  output logic        locked,
  output logic [1:0]  rot_h,
  output logic [1:0]  rot_v,
  output logic        slip_h,
  output logic        slip_v,
  output logic        lock_lost,
  output logic        adapt_hold,
  output logic [1:0]  tag_class,
  output logic [10:0] tag_pos
);

  typedef enum logic [2:0] {
    SEARCH,
    WATCH,
    CONFIRM_FIRST,
    CONFIRM_SECOND,
    LOCK
  } state_t;

  localparam logic [10:0] LAST_POSITION = 11'd1071;
  localparam logic [10:0] EARLY_POSITION = 11'd30;
  localparam logic [10:0] CHECK_POSITION = 11'd31;
  localparam logic [10:0] HEADER_POSITION = 11'd32;
  localparam logic [10:0] RELEASE_POSITION = 11'd47;

  function automatic logic [1:0] lowest(input logic [3:0] bits);
    logic [1:0] result;
    if (bits[0]) begin
      result = 2'd0;
    end else if (bits[1]) begin
      result = 2'd1;
    end else if (bits[2]) begin
      result = 2'd2;
    end else begin
      result = 2'd3;
    end
    return result;
  endfunction

  state_t      state;
  logic [10:0] position;
  logic [1:0]  candidate_h;
  logic [1:0]  candidate_v;
  logic        watch_v_later;
  logic        before_h;
  logic        before_v;
  logic [3:0]  last_pass_h;
  logic [3:0]  last_pass_v;
  logic [3:0]  miss_count;
  logic        hold_h;
  logic        hold_v;
  logic        early_h;
  logic        early_v;
  logic        shifted_h;
  logic        shifted_v;

  // correlators
  logic [6:0] threshold;
  logic [3:0] pass_h;
  logic [3:0] pass_v;

  assign threshold = (state == LOCK) ? cfg_trk_thr : cfg_acq_thr;

  xpf_uw_correlator u_corr_h (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .shift     (pair_valid),
    .sign_i    (~raw_h_i[9]),
    .sign_q    (~raw_h_q[9]),
    .cfg_uw_i  (cfg_uw_i),
    .cfg_uw_q  (cfg_uw_q),
    .threshold (threshold),
    .pass      (pass_h)
  );

  xpf_uw_correlator u_corr_v (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .shift     (pair_valid),
    .sign_i    (~raw_v_i[9]),
    .sign_q    (~raw_v_q[9]),
    .cfg_uw_i  (cfg_uw_i),
    .cfg_uw_q  (cfg_uw_q),
    .threshold (threshold),
    .pass      (pass_v)
  );

  // result pipeline
  // results are applied at the end of the second cycle after pair_valid, the latest point at which
  // a new rotation still reaches the input before it can form the next pair
  logic count_valid;
  logic result_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (clear) begin
      count_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      count_valid <= pair_valid;
      result_valid <= count_valid;
    end
  end

  // tag from the state before this pair's result
  assign locked = (state == LOCK);
  assign tag_pos = locked ? position : 11'd0;

  always_comb begin
    if (!locked) begin
      tag_class = 2'd0;
    end else if (position[10:5] == 6'd0) begin
      tag_class = 2'd1;
    end else if (position[10:4] == 7'd2) begin
      tag_class = 2'd2;
    end else begin
      tag_class = 2'd3;
    end
  end

  // A unique word that passes at another rotation holds adaptation in both cancellers, because each
  // trains on the other's symbols. A reload ends the hold only at the last header pair, when no
  // symbol derotated the old way is left in a canceller at any tap count up to 12.
  assign adapt_hold = hold_h | hold_v;

  // decision terms
  logic        any_h;
  logic        any_v;
  logic [1:0]  first_h;
  logic [1:0]  first_v;
  logic        check;
  logic        joint;
  logic        h_then_v;
  logic        v_then_h;
  logic        repeated;
  logic        confirmed;
  logic        reload_h;
  logic        reload_v;
  logic        missed;
  logic        miss_out;
  logic        seen_h;
  logic        seen_v;
  logic        later_h;
  logic        later_v;
  logic [10:0] position_next;

  assign any_h = |pass_h;
  assign any_v = |pass_v;
  assign first_h = lowest(pass_h);
  assign first_v = lowest(pass_v);
  assign check = (position == CHECK_POSITION);
  assign joint = any_h & any_v;
  assign h_then_v = any_v & ~any_h & before_h;
  assign v_then_h = any_h & ~any_v & before_v;
  assign repeated = (state == WATCH) & check & (watch_v_later ? h_then_v : v_then_h);
  assign confirmed = pass_h[candidate_h] & pass_v[candidate_v];
  assign reload_h = ~pass_h[rot_h] & any_h & last_pass_h[first_h];
  assign reload_v = ~pass_v[rot_v] & any_v & last_pass_v[first_v];
  assign missed = ~(any_h | any_v);
  assign miss_out = ({1'b0, miss_count} + 5'd1) >= {1'b0, cfg_miss_limit};
  // in lock, a word one pair off position 31 on one polarization while the other is seen there
  assign seen_h = |last_pass_h;
  assign seen_v = |last_pass_v;
  assign later_h = (~seen_h & seen_v & any_h) | (~seen_v & seen_h & early_v);
  assign later_v = (~seen_v & seen_h & any_v) | (~seen_h & seen_v & early_h);
  assign position_next = (position == LAST_POSITION) ? 11'd0 : position + 11'd1;

  // state update, one result per pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      position <= '0;
      candidate_h <= '0;
      candidate_v <= '0;
      watch_v_later <= 1'b0;
      before_h <= 1'b0;
      before_v <= 1'b0;
      last_pass_h <= '0;
      last_pass_v <= '0;
      miss_count <= '0;
      hold_h <= 1'b0;
      hold_v <= 1'b0;
      early_h <= 1'b0;
      early_v <= 1'b0;
      shifted_h <= 1'b0;
      shifted_v <= 1'b0;
      rot_h <= '0;
      rot_v <= '0;
      slip_h <= 1'b0;
      slip_v <= 1'b0;
      lock_lost <= 1'b0;
    end else if (clear) begin
      state <= SEARCH;
      position <= '0;
      candidate_h <= '0;
      candidate_v <= '0;
      watch_v_later <= 1'b0;
      before_h <= 1'b0;
      before_v <= 1'b0;
      last_pass_h <= '0;
      last_pass_v <= '0;
      miss_count <= '0;
      hold_h <= 1'b0;
      hold_v <= 1'b0;
      early_h <= 1'b0;
      early_v <= 1'b0;
      shifted_h <= 1'b0;
      shifted_v <= 1'b0;
      rot_h <= '0;
      rot_v <= '0;
      slip_h <= 1'b0;
      slip_v <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      slip_h <= 1'b0;
      slip_v <= 1'b0;
      lock_lost <= 1'b0;

      // a relock discards the result that lands in the same cycle
      if (cmd_relock) begin
        state <= SEARCH;
        before_h <= 1'b0;
        before_v <= 1'b0;
        hold_h <= 1'b0;
        hold_v <= 1'b0;
        shifted_h <= 1'b0;
        shifted_v <= 1'b0;
        lock_lost <= locked;
      end else if (result_valid) begin
        position <= position_next;
        case (state)

          // search and slip watch
          SEARCH, WATCH: begin
            before_h <= any_h;
            before_v <= any_v;
            if (joint) begin
              state <= CONFIRM_FIRST;
              candidate_h <= first_h;
              candidate_v <= first_v;
              position <= HEADER_POSITION;
            end else if (repeated) begin
              state <= SEARCH;
              slip_h <= ~watch_v_later;
              slip_v <= watch_v_later;
              before_h <= 1'b0;
              before_v <= 1'b0;
            end else if ((state == SEARCH || check) && (h_then_v || v_then_h)) begin
              state <= WATCH;
              watch_v_later <= h_then_v;
              position <= HEADER_POSITION;
            end else if (check) begin
              state <= SEARCH;
            end
          end

          // two confirming frames
          CONFIRM_FIRST, CONFIRM_SECOND: begin
            before_h <= 1'b0;
            before_v <= 1'b0;
            if (check) begin
              if (!confirmed) begin
                state <= SEARCH;
              end else if (state == CONFIRM_FIRST) begin
                state <= CONFIRM_SECOND;
              end else begin
                state <= LOCK;
                rot_h <= candidate_h;
                rot_v <= candidate_v;
                miss_count <= '0;
                last_pass_h <= '0;
                last_pass_v <= '0;
                shifted_h <= 1'b0;
                shifted_v <= 1'b0;
              end
            end
          end

          // flywheel
          default: begin
            if (position == EARLY_POSITION) begin
              early_h <= any_h;
              early_v <= any_v;
            end
            if (position == RELEASE_POSITION) begin
              hold_h <= hold_h & ~last_pass_h[rot_h];
              hold_v <= hold_v & ~last_pass_v[rot_v];
            end
            if (check) begin
              last_pass_h <= pass_h;
              last_pass_v <= pass_v;
              hold_h <= ~pass_h[rot_h] & (any_h | hold_h);
              hold_v <= ~pass_v[rot_v] & (any_v | hold_v);
              if (reload_h) begin
                rot_h <= first_h;
              end
              if (reload_v) begin
                rot_v <= first_v;
              end
              if (!missed) begin
                miss_count <= '0;
              end else if (miss_out) begin
                state <= SEARCH;
                hold_h <= 1'b0;
                hold_v <= 1'b0;
                lock_lost <= 1'b1;
              end else begin
                miss_count <= miss_count + 4'd1;
              end
            end

            // A polarization that lost a symbol while it arrived first pairs one symbol off for
            // good. After two such frames the lock is given up and the later polarization slips.
            if (position == HEADER_POSITION) begin
              shifted_h <= later_h & ~later_v;
              shifted_v <= later_v & ~later_h;
              if ((later_h & ~later_v & shifted_h) | (later_v & ~later_h & shifted_v)) begin
                state <= SEARCH;
                slip_h <= later_h;
                slip_v <= later_v;
                shifted_h <= 1'b0;
                shifted_v <= 1'b0;
                hold_h <= 1'b0;
                hold_v <= 1'b0;
                lock_lost <= 1'b1;
              end
            end
          end

        endcase
      end
    end
  end

endmodule
