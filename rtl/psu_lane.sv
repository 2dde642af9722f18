// One scoring lane: mismatch of a pattern under the best relabeling.
module psu_lane
  import psu_pkg::*;
(
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     test_enable,
  input  logic [LABEL_BITS-1:0]    labels,
  input  logic [PATTERN_BITS-1:0]  pattern,
  output logic [MISMATCH_BITS-1:0] mismatch
);

  localparam int PARTS = 4;
  localparam int PAIRS = 6;        // unordered pairs of partitions
  localparam int COUNT_BITS = MISMATCH_BITS;

  typedef logic [COUNT_BITS-1:0] count_t;

  // Pair s and pair PAIRS-1-s together hold all four partitions
  localparam int PAIR_LOW [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_HIGH [PAIRS] = '{1, 2, 3, 2, 3, 3};

  function automatic count_t count_ones(input logic [TEXELS-1:0] bits);
    logic [1:0] sum2 [8];
    logic [2:0] sum4 [4];
    logic [3:0] sum8 [2];
    for (int n = 0; n < 8; n++) begin
      sum2[n] = {1'b0, bits[2*n]} + {1'b0, bits[2*n+1]};
    end
    for (int n = 0; n < 4; n++) begin
      sum4[n] = {1'b0, sum2[2*n]} + {1'b0, sum2[2*n+1]};
    end
    for (int n = 0; n < 2; n++) begin
      sum8[n] = {1'b0, sum4[2*n]} + {1'b0, sum4[2*n+1]};
    end
    return {1'b0, sum8[0]} + {1'b0, sum8[1]};
  endfunction

  function automatic count_t larger(input count_t a, input count_t b);
    return (a > b) ? a : b;
  endfunction

  logic gclk;

  psu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // STAGE 1: OVERLAP COUNTS
  // overlap[i][j] counts the texels with label i and pattern partition j
  logic [TEXELS-1:0] hits [PARTS][PARTS];
  count_t            overlap_d [PARTS][PARTS];
  count_t            overlap_q [PARTS][PARTS];

  always_comb begin
    for (int i = 0; i < PARTS; i++) begin
      for (int j = 0; j < PARTS; j++) begin
        for (int t = 0; t < TEXELS; t++) begin
          hits[i][j][t] = (labels[2*t +: 2] == 2'(i)) && (pattern[2*t +: 2] == 2'(j));
        end
        overlap_d[i][j] = count_ones(hits[i][j]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    overlap_q <= overlap_d;
  end

  // STAGE 2: BEST ORDER WITHIN EACH ROW PAIR
  // A permutation gives labels 0 and 1 one pair of partitions and labels 2 and 3
  // the other pair, so the best of the 24 is the best over the 6 pairs of the two
  // best orders. Sums never exceed 16 because the texel sets are disjoint.
  count_t upper_d [PAIRS];         // labels 0 and 1 on partition pair s
  count_t lower_d [PAIRS];         // labels 2 and 3 on partition pair s
  count_t upper_q [PAIRS];
  count_t lower_q [PAIRS];

  always_comb begin
    for (int s = 0; s < PAIRS; s++) begin
      upper_d[s] = larger(overlap_q[0][PAIR_LOW[s]] + overlap_q[1][PAIR_HIGH[s]],
                          overlap_q[0][PAIR_HIGH[s]] + overlap_q[1][PAIR_LOW[s]]);
      lower_d[s] = larger(overlap_q[2][PAIR_LOW[s]] + overlap_q[3][PAIR_HIGH[s]],
                          overlap_q[2][PAIR_HIGH[s]] + overlap_q[3][PAIR_LOW[s]]);
    end
  end

  always_ff @(posedge gclk) begin
    upper_q <= upper_d;
    lower_q <= lower_d;
  end

  // STAGE 3: SPLITS AND FIRST MAXIMUM
  count_t split [PAIRS];
  count_t partial_best_d [PAIRS/2];
  count_t partial_best_q [PAIRS/2];

  always_comb begin
    for (int s = 0; s < PAIRS; s++) begin
      split[s] = upper_q[s] + lower_q[PAIRS-1-s];
    end
    for (int n = 0; n < PAIRS/2; n++) begin
      partial_best_d[n] = larger(split[2*n], split[2*n+1]);
    end
  end

  always_ff @(posedge gclk) begin
    partial_best_q <= partial_best_d;
  end

  // STAGE 4: MISMATCH
  count_t best;
  count_t mismatch_q;

  assign best = larger(larger(partial_best_q[0], partial_best_q[1]), partial_best_q[2]);

  always_ff @(posedge gclk) begin
    mismatch_q <= COUNT_BITS'(TEXELS) - best;
  end

  assign mismatch = mismatch_q;

endmodule
