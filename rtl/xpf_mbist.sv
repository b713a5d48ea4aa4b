module xpf_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         test_mbist_mode,
  input  logic         test_mbist_start,
  input  logic         egress_switch_ack,

  output logic         own,
  output logic         dp_clear,
  output logic         busy,
  output logic         done,
  output logic [11:0]  fail,

  output logic         bist_en,
  output logic         bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [7:0]   bist_addr,
  output logic [1:0]   bist_code,
  input  logic [11:0]  bist_fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  // The last read reaches fail five cycles after it leaves here: the wrapper's operation register, the
  // macro, its read register, the wrapper's compare register and fail.
  localparam logic [2:0] FLUSH_LAST = 3'd5;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CLAIM,
    STATE_RUN,
    STATE_FLUSH,
    STATE_RELEASE
  } state_t;

  state_t     state;
  logic       register_run;
  logic       go;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;
  logic       checkerboard;
  logic [2:0] wait_count;

  // March C- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic       element_down;
  logic       element_single;
  logic       op_write;
  logic       op_value;
  logic       element_last_address;
  logic [7:0] next_first_address;

  assign element_down = element == 3'd3 || element == 3'd4;
  assign element_single = element == 3'd0 || element == LAST_ELEMENT;
  assign op_write = element == 3'd0 || second_op;
  assign op_value = (element == 3'd2 || element == 3'd4) ^ second_op;
  assign element_last_address = element_down ? address == 8'd0 : address == 8'd255;

  always_comb begin
    if (element == 3'd2 || element == 3'd3) begin
      next_first_address = 8'd255;
    end else begin
      next_first_address = 8'd0;
    end
  end

  // control
  assign go = test_mbist_mode ? test_mbist_start : start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      register_run <= 1'b0;
      done <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'd0;
      checkerboard <= 1'b0;
      wait_count <= 3'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (go) begin
            state <= STATE_CLAIM;
            register_run <= !test_mbist_mode;
            done <= 1'b0;
            wait_count <= 3'd0;
          end
        end
        // Hold the claim for eight cycles before trusting the acknowledge, which can still be high
        // from a test that has just ended while the egress side switches back.
        STATE_CLAIM: begin
          if (wait_count != 3'd7) begin
            wait_count <= wait_count + 3'd1;
          end else if (egress_switch_ack) begin
            state <= STATE_RUN;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= 8'd0;
            checkerboard <= 1'b0;
          end
        end
        STATE_RUN: begin
          if (!element_single && !second_op) begin
            second_op <= 1'b1;
          end else if (!element_last_address) begin
            second_op <= 1'b0;
            address <= element_down ? address - 8'd1 : address + 8'd1;
          end else if (element != LAST_ELEMENT) begin
            second_op <= 1'b0;
            element <= element + 3'd1;
            address <= next_first_address;
          end else if (!checkerboard) begin
            second_op <= 1'b0;
            element <= 3'd0;
            address <= 8'd0;
            checkerboard <= 1'b1;
          end else begin
            state <= STATE_FLUSH;
            wait_count <= 3'd0;
          end
        end
        STATE_FLUSH: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == FLUSH_LAST) begin
            state <= STATE_RELEASE;
          end
        end
        default: begin
          state <= STATE_IDLE;
          register_run <= 1'b0;
          done <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own <= 1'b0;
    end else begin
      own <= test_mbist_mode || register_run;
    end
  end

  assign dp_clear = own;

  assign busy = state != STATE_IDLE;

  // operation registers
  // Each macro wrapper registers the operation, builds the word from the code and checks its own
  // read data.
  logic running;

  assign running = state == STATE_RUN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 8'd0;
      bist_code <= 2'd0;
    end else begin
      bist_en <= running || state == STATE_FLUSH;
      bist_men <= running;
      bist_wen <= running && op_write;
      bist_ren <= running && !op_write;
      bist_addr <= address;
      bist_code <= {checkerboard, op_value};
    end
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 12'd0;
    end else if (state == STATE_IDLE && go) begin
      fail <= 12'd0;
    end else begin
      fail <= fail | bist_fail;
    end
  end

endmodule
