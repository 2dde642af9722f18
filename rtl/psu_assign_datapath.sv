// Assignment of eight texels to the nearest of four centroids, with member sums.
module psu_assign_datapath
  import psu_pkg::*;
#(
  parameter int TAG_WIDTH = 1,
  localparam int CLUSTERS = 4,
  localparam int CHANNELS = TEXEL_BITS / CHANNEL_BITS,
  localparam int HALF_TEXELS = TEXELS / 2,
  localparam int SUM_BITS = CHANNEL_BITS + $clog2(TEXELS),
  localparam int COUNT_BITS = $clog2(TEXELS + 1)
) (
  input  logic                                           clk,
  input  logic                                           rst,

  input  logic                                           issue_valid,
  input  logic [TAG_WIDTH-1:0]                           issue_tag,
  input  logic                                           issue_half,      // texels 8h to 8h+7
  input  logic                                           issue_update,    // member sums wanted
  input  logic [CLUSTERS-1:0]                            issue_enable,    // centroids in use
  input  logic [HALF_TEXELS-1:0][TEXEL_BITS-1:0]         issue_texels,
  input  logic [CLUSTERS-1:0][TEXEL_BITS-1:0]            issue_centroids,

  output logic [TAG_WIDTH-1:0]                           reload_tag,
  output logic                                           reload_half,
  input  logic [HALF_TEXELS-1:0][TEXEL_BITS-1:0]         reload_texels,

  output logic                                           label_valid,
  output logic [TAG_WIDTH-1:0]                           label_tag,
  output logic                                           label_half,
  output logic [HALF_TEXELS-1:0][1:0]                    labels,

  output logic                                           sums_valid,
  output logic [TAG_WIDTH-1:0]                           sums_tag,
  output logic [CLUSTERS-1:0][CHANNELS-1:0][SUM_BITS-1:0] sums,
  output logic [CLUSTERS-1:0][COUNT_BITS-1:0]            counts
);

  localparam int DISTANCE_BITS = CHANNEL_BITS + $clog2(CHANNELS);
  localparam int PAIRS = CHANNELS / 2;
  localparam int PAIR_BITS = CHANNEL_BITS + 1;
  localparam int PARTIAL_SUM_BITS = CHANNEL_BITS + $clog2(HALF_TEXELS);
  localparam int PARTIAL_COUNT_BITS = $clog2(HALF_TEXELS + 1);
  localparam int GROUPS = 2;
  localparam int GROUP_TEXELS = HALF_TEXELS / GROUPS;
  localparam int GROUP_SUM_BITS = CHANNEL_BITS + $clog2(GROUP_TEXELS);
  localparam int GROUP_COUNT_BITS = $clog2(GROUP_TEXELS + 1);

  function automatic logic [CHANNEL_BITS-1:0] absolute_difference(
    input logic [CHANNEL_BITS-1:0] a,
    input logic [CHANNEL_BITS-1:0] b
  );
    return (a > b) ? a - b : b - a;
  endfunction

  // OPERAND STAGE
  logic                                    s1_valid;
  logic [TAG_WIDTH-1:0]                    s1_tag;
  logic                                    s1_half;
  logic                                    s1_update;
  logic [CLUSTERS-1:0]                     s1_enable;
  logic [HALF_TEXELS-1:0][TEXEL_BITS-1:0]  s1_texels;
  logic [CLUSTERS-1:0][TEXEL_BITS-1:0]     s1_centroids;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_tag <= issue_tag;
    s1_half <= issue_half;
    s1_update <= issue_update;
    s1_enable <= issue_enable;
    s1_texels <= issue_texels;
    s1_centroids <= issue_centroids;
  end

  // MANHATTAN DISTANCES
  // A distance leaves this stage as two sums of two channels each. The comparisons
  // below add the pairs up in their own adder trees, which keeps the final carry
  // out of this stage.
  logic [HALF_TEXELS-1:0][CLUSTERS-1:0][PAIRS-1:0][PAIR_BITS-1:0] pair_distance;

  always_comb begin
    for (int t = 0; t < HALF_TEXELS; t++) begin
      for (int i = 0; i < CLUSTERS; i++) begin
        for (int p = 0; p < PAIRS; p++) begin
          pair_distance[t][i][p] = '0;
          for (int c = 2 * p; c < 2 * p + 2; c++) begin
            pair_distance[t][i][p] += PAIR_BITS'(absolute_difference(s1_texels[t][c*CHANNEL_BITS +: CHANNEL_BITS],
                                                                     s1_centroids[i][c*CHANNEL_BITS +: CHANNEL_BITS]));
          end
        end
      end
    end
  end

  logic                                                           s2_valid;
  logic [TAG_WIDTH-1:0]                                           s2_tag;
  logic                                                           s2_half;
  logic                                                           s2_update;
  logic [CLUSTERS-1:0]                                            s2_enable;
  logic [HALF_TEXELS-1:0][CLUSTERS-1:0][PAIRS-1:0][PAIR_BITS-1:0] s2_pair_distance;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_tag <= s1_tag;
    s2_half <= s1_half;
    s2_update <= s1_update;
    s2_enable <= s1_enable;
    s2_pair_distance <= pair_distance;
  end

  // NEAREST CENTROID
  // Centroids in use are always the lowest ones, so centroid i beats a later
  // centroid j that is not in use. Ties go to the lower centroid.
  logic [HALF_TEXELS-1:0][CLUSTERS-1:0] nearest;

  always_comb begin
    for (int t = 0; t < HALF_TEXELS; t++) begin
      logic [CLUSTERS-1:0][CLUSTERS-1:0] not_above;   // [i][j]: distance i <= distance j
      not_above = '0;
      for (int i = 0; i < CLUSTERS; i++) begin
        for (int j = i + 1; j < CLUSTERS; j++) begin
          not_above[i][j] = !s2_enable[j]
                            || DISTANCE_BITS'(s2_pair_distance[t][i][0]) + DISTANCE_BITS'(s2_pair_distance[t][i][1])
                               <= DISTANCE_BITS'(s2_pair_distance[t][j][0]) + DISTANCE_BITS'(s2_pair_distance[t][j][1]);
        end
      end
      for (int i = 0; i < CLUSTERS; i++) begin
        nearest[t][i] = s2_enable[i];
        for (int j = 0; j < CLUSTERS; j++) begin
          if (j < i) begin
            nearest[t][i] &= !not_above[j][i];
          end else if (j > i) begin
            nearest[t][i] &= not_above[i][j];
          end
        end
      end
    end
  end

  // The block context holds its texels until its labels leave, so the texels for
  // the sums are read from it again rather than carried down the pipeline.
  assign reload_tag = s2_tag;
  assign reload_half = s2_half;

  logic                                    s3_valid;
  logic [TAG_WIDTH-1:0]                    s3_tag;
  logic                                    s3_half;
  logic                                    s3_update;
  logic [HALF_TEXELS-1:0][CLUSTERS-1:0]    s3_nearest;
  logic [HALF_TEXELS-1:0][TEXEL_BITS-1:0]  s3_texels;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_tag <= s2_tag;
    s3_half <= s2_half;
    s3_update <= s2_update;
    s3_nearest <= nearest;
    s3_texels <= reload_texels;
  end

  // LABELS OF THE LAST ASSIGNMENT
  assign label_valid = s3_valid && !s3_update;
  assign label_tag = s3_tag;
  assign label_half = s3_half;

  always_comb begin
    for (int t = 0; t < HALF_TEXELS; t++) begin
      labels[t][1] = s3_nearest[t][3] | s3_nearest[t][2];
      labels[t][0] = s3_nearest[t][3] | s3_nearest[t][1];
    end
  end

  // MEMBER SUMS AND COUNTS
  // Each half is summed in two groups of four texels, and the groups are added to
  // the sums of the first half one cycle later, to split the 9-row sum.
  logic [GROUPS-1:0][CLUSTERS-1:0][CHANNELS-1:0][GROUP_SUM_BITS-1:0] group_sum;
  logic [GROUPS-1:0][CLUSTERS-1:0][GROUP_COUNT_BITS-1:0]             group_count;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < CLUSTERS; i++) begin
        group_count[g][i] = '0;
        for (int t = g * GROUP_TEXELS; t < (g + 1) * GROUP_TEXELS; t++) begin
          group_count[g][i] += GROUP_COUNT_BITS'(s3_nearest[t][i]);
        end
        for (int c = 0; c < CHANNELS; c++) begin
          group_sum[g][i][c] = '0;
          for (int t = g * GROUP_TEXELS; t < (g + 1) * GROUP_TEXELS; t++) begin
            if (s3_nearest[t][i]) begin
              group_sum[g][i][c] += GROUP_SUM_BITS'(s3_texels[t][c*CHANNEL_BITS +: CHANNEL_BITS]);
            end
          end
        end
      end
    end
  end

  logic                                                               s4_valid;
  logic [TAG_WIDTH-1:0]                                               s4_tag;
  logic                                                               s4_half;
  logic [GROUPS-1:0][CLUSTERS-1:0][CHANNELS-1:0][GROUP_SUM_BITS-1:0]  s4_group_sum;
  logic [GROUPS-1:0][CLUSTERS-1:0][GROUP_COUNT_BITS-1:0]              s4_group_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && s3_update;
    end
  end

  always_ff @(posedge clk) begin
    s4_tag <= s3_tag;
    s4_half <= s3_half;
    s4_group_sum <= group_sum;
    s4_group_count <= group_count;
  end

  logic [CLUSTERS-1:0][CHANNELS-1:0][PARTIAL_SUM_BITS-1:0] partial_sum;
  logic [CLUSTERS-1:0][PARTIAL_COUNT_BITS-1:0]             partial_count;

  always_ff @(posedge clk) begin
    if (s4_valid && !s4_half) begin
      for (int i = 0; i < CLUSTERS; i++) begin
        partial_count[i] <= PARTIAL_COUNT_BITS'(s4_group_count[0][i]) + PARTIAL_COUNT_BITS'(s4_group_count[1][i]);
        for (int c = 0; c < CHANNELS; c++) begin
          partial_sum[i][c] <= PARTIAL_SUM_BITS'(s4_group_sum[0][i][c]) + PARTIAL_SUM_BITS'(s4_group_sum[1][i][c]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid && s4_half) begin
      sums_tag <= s4_tag;
      for (int i = 0; i < CLUSTERS; i++) begin
        counts[i] <= COUNT_BITS'(partial_count[i]) + COUNT_BITS'(s4_group_count[0][i])
                     + COUNT_BITS'(s4_group_count[1][i]);
        for (int c = 0; c < CHANNELS; c++) begin
          sums[i][c] <= SUM_BITS'(partial_sum[i][c]) + SUM_BITS'(s4_group_sum[0][i][c])
                        + SUM_BITS'(s4_group_sum[1][i][c]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= s4_valid && s4_half;
    end
  end

endmodule
