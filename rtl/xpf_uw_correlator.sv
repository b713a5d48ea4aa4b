module xpf_uw_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        shift,
  input  logic        sign_i,
  input  logic        sign_q,
  input  logic [31:0] cfg_uw_i,
  input  logic [31:0] cfg_uw_q,
  input  logic [6:0]  threshold,
  output logic [3:0]  pass
);

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [1:0] level_1 [8];
    logic [2:0] level_2 [4];
    logic [3:0] level_3 [2];
    for (int k = 0; k < 8; k++) begin
      level_1[k] = {1'b0, bits[2 * k]} + {1'b0, bits[2 * k + 1]};
    end
    for (int k = 0; k < 4; k++) begin
      level_2[k] = {1'b0, level_1[2 * k]} + {1'b0, level_1[2 * k + 1]};
    end
    for (int k = 0; k < 2; k++) begin
      level_3[k] = {1'b0, level_2[2 * k]} + {1'b0, level_2[2 * k + 1]};
    end
    return {1'b0, level_3[0]} + {1'b0, level_3[1]};
  endfunction

  // sign window, newest symbol at bit 31
  logic [30:0] history_i;
  logic [30:0] history_q;
  logic [31:0] window_i;
  logic [31:0] window_q;

  assign window_i = {sign_i, history_i};
  assign window_q = {sign_q, history_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_i <= '0;
      history_q <= '0;
    end else if (clear) begin
      history_i <= '0;
      history_q <= '0;
    end else if (shift) begin
      history_i <= window_i[31:1];
      history_q <= window_q[31:1];
    end
  end

  // agreement with the unique word, straight and swapped with I inverted
  logic [63:0] agree_straight;
  logic [63:0] agree_swapped;

  assign agree_straight = {~(window_q ^ cfg_uw_q), ~(window_i ^ cfg_uw_i)};
  assign agree_swapped = {window_i ^ cfg_uw_q, ~(window_q ^ cfg_uw_i)};

  // partial counts
  // these see the incoming sign ahead of the shift, so they are right in the cycle after it
  // they and pass load every cycle without an enable and are read only in that pair's cycles
  logic [4:0] part_straight [4];
  logic [4:0] part_swapped [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        part_straight[k] <= '0;
        part_swapped[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        part_straight[k] <= count_ones(agree_straight[16 * k +: 16]);
        part_swapped[k] <= count_ones(agree_swapped[16 * k +: 16]);
      end
    end
  end

  // scores and threshold
  logic [6:0] score_straight;
  logic [6:0] score_swapped;
  logic [7:0] sum_straight;
  logic [7:0] sum_swapped;

  assign score_straight = {2'b0, part_straight[0]} + {2'b0, part_straight[1]} + {2'b0, part_straight[2]} + {2'b0, part_straight[3]};
  assign score_swapped = {2'b0, part_swapped[0]} + {2'b0, part_swapped[1]} + {2'b0, part_swapped[2]} + {2'b0, part_swapped[3]};
  assign sum_straight = {1'b0, score_straight} + {1'b0, threshold};
  assign sum_swapped = {1'b0, score_swapped} + {1'b0, threshold};

  // rotations 2 and 3 score 64 less the count and pass when count + threshold <= 64
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= '0;
    end else begin
      pass[0] <= score_straight >= threshold;
      pass[1] <= score_swapped >= threshold;
      pass[2] <= sum_straight <= 8'd64;
      pass[3] <= sum_swapped <= 8'd64;
    end
  end

endmodule
