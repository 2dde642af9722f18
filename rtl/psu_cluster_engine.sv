// K-means clustering of two blocks at a time into two, three and four partitions.
module psu_cluster_engine
  import psu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  blk_valid,
  output logic                  blk_ready,
  input  logic [BLOCK_BITS-1:0] blk_texels,

  output logic                  lbl_valid,
  input  logic                  lbl_ready,
  output logic [LABEL_BITS-1:0] lbl_k2,
  output logic [LABEL_BITS-1:0] lbl_k3,
  output logic [LABEL_BITS-1:0] lbl_k4,

  output logic                  engine_idle
);

  localparam int CONTEXTS = 2;
  localparam int KCODES = 3;
  localparam int CLUSTERS = 4;
  localparam int SLOTS = 9;                      // centroids of one block for k = 2, 3 and 4
  localparam int CHANNELS = TEXEL_BITS / CHANNEL_BITS;
  localparam int HALF_TEXELS = TEXELS / 2;
  localparam int SUM_BITS = CHANNEL_BITS + $clog2(TEXELS);
  localparam int COUNT_BITS = $clog2(TEXELS + 1);
  localparam int UPDATE_BITS = $clog2(ITERATIONS + 1);
  localparam int CLUSTER_BITS = $clog2(CLUSTERS);
  localparam int THREAD_BITS = 1 + KCODE_BITS;   // {context, k code}
  localparam int DIVIDER_TAG_BITS = THREAD_BITS + CLUSTER_BITS + 2;
  localparam int RANK_BITS = UPDATE_BITS + 1 + KCODE_BITS;
  localparam int LABEL_QUEUE_DEPTH = 2;

  // Centroid i of k code q sits in slot q(q+3)/2 + i: 0-1, 2-4 and 5-8.
  function automatic int slot_of(input int kcode, input int cluster);
    return kcode * (kcode + 3) / 2 + cluster;
  endfunction

  // BLOCK CONTEXTS
  logic [CONTEXTS-1:0]               context_busy;
  logic                              oldest_context;   // labels leave from here
  logic                              next_context;     // next block goes here
  logic [TEXELS-1:0][TEXEL_BITS-1:0] texels    [CONTEXTS];
  logic [TEXEL_BITS-1:0]             centroid  [CONTEXTS][SLOTS];
  logic [LABEL_BITS-1:0]             label_set [CONTEXTS][KCODES];
  logic                              accept;
  logic                              retire;
  logic                              queue_ready;
  logic                              queue_empty;

  assign blk_ready = !context_busy[next_context];
  assign accept = blk_valid && blk_ready;

  // THREADS
  // One thread per context and k code runs assign, update, assign, update,
  // assign, update, assign. A thread is ready while it may issue its next pass.
  logic [CONTEXTS-1:0][KCODES-1:0]   thread_ready;
  logic [CONTEXTS-1:0][KCODES-1:0]   thread_done;
  logic [UPDATE_BITS-1:0]            thread_updates [CONTEXTS][KCODES];

  // ARBITER
  // An update pass reserves the divider for k cycles that start a fixed delay after
  // its issue, so update passes are issued at least k cycles apart and the member
  // sums of a pass stay in the datapath until the divider has taken them.
  logic [CONTEXTS-1:0][KCODES-1:0]   final_pass;       // the next pass is the fourth
  logic [CONTEXTS-1:0][KCODES-1:0]   eligible;
  logic [CONTEXTS-1:0][KCODES-1:0]   grant;
  logic [CONTEXTS-1:0][KCODES-1:0]   second_select;    // thread of the second half
  logic [RANK_BITS-1:0]              rank [CONTEXTS][KCODES];   // lower goes first
  logic [1:0]                        divider_hold;
  logic [1:0]                        grant_hold;       // k - 1 of the granted thread
  logic                              second_half;
  logic                              start_pass;
  logic                              start_update;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int q = 0; q < KCODES; q++) begin
        final_pass[c][q] = thread_updates[c][q] == UPDATE_BITS'(ITERATIONS);
        eligible[c][q] = context_busy[c] && thread_ready[c][q] && (final_pass[c][q] || divider_hold == '0);
      end
    end
  end

  // Fewest updates first, so that the threads of both blocks advance together and
  // the younger block is not left to run whole chains alone once the older one is
  // done. Then the oldest context, then k = 4, as it has the longest chain.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int q = 0; q < KCODES; q++) begin
        rank[c][q] = {thread_updates[c][q], 1'(c) != oldest_context, KCODE_BITS'(KCODES - 1 - q)};
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int q = 0; q < KCODES; q++) begin
        grant[c][q] = eligible[c][q] && !second_half;
        for (int d = 0; d < CONTEXTS; d++) begin
          for (int p = 0; p < KCODES; p++) begin
            if (d != c || p != q) begin
              grant[c][q] &= !eligible[d][p] || rank[c][q] < rank[d][p];
            end
          end
        end
      end
    end
  end

  assign start_pass = |grant;
  assign start_update = |(grant & ~final_pass);

  always_comb begin
    grant_hold = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int q = 0; q < KCODES; q++) begin
        if (grant[c][q]) begin
          grant_hold |= 2'(q + 1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_half <= 1'b0;
      divider_hold <= '0;
    end else begin
      second_half <= start_pass;
      if (start_update) begin
        divider_hold <= grant_hold;
      end else if (divider_hold != '0) begin
        divider_hold <= divider_hold - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_pass) begin
      second_select <= grant;
    end
  end

  // OPERANDS
  logic [CONTEXTS-1:0][KCODES-1:0]       issue_select;
  logic                                  issue_valid;
  logic                                  issue_context;
  logic [KCODE_BITS-1:0]                 issue_kcode;
  logic                                  issue_half;
  logic                                  issue_update;
  logic [CLUSTERS-1:0]                   issue_enable;
  logic [HALF_TEXELS-1:0][TEXEL_BITS-1:0] issue_texels;
  logic [CLUSTERS-1:0][TEXEL_BITS-1:0]   issue_centroids;

  assign issue_select = second_half ? second_select : grant;
  assign issue_valid = |issue_select;
  assign issue_half = second_half;
  assign issue_update = |(issue_select & ~final_pass);
  assign issue_context = |issue_select[1];

  always_comb begin
    issue_kcode = '0;
    issue_enable = '0;
    issue_texels = '0;
    issue_centroids = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (|issue_select[c]) begin
        if (issue_half) begin
          issue_texels |= texels[c][TEXELS-1:HALF_TEXELS];
        end else begin
          issue_texels |= texels[c][HALF_TEXELS-1:0];
        end
      end
      for (int q = 0; q < KCODES; q++) begin
        if (issue_select[c][q]) begin
          issue_kcode |= KCODE_BITS'(q);
          for (int i = 0; i < q + 2; i++) begin
            issue_enable[i] = 1'b1;
            issue_centroids[i] |= centroid[c][slot_of(q, i)];
          end
        end
      end
    end
  end

  // ASSIGNMENT DATAPATH
  logic [THREAD_BITS-1:0]                               reload_tag;
  logic                                                 reload_half;
  logic [HALF_TEXELS-1:0][TEXEL_BITS-1:0]               reload_texels;
  logic                                                 label_valid;
  logic [THREAD_BITS-1:0]                               label_tag;
  logic                                                 label_half;
  logic [HALF_TEXELS-1:0][1:0]                          labels;
  logic                                                 sums_valid;
  logic [THREAD_BITS-1:0]                               sums_tag;
  logic [CLUSTERS-1:0][CHANNELS-1:0][SUM_BITS-1:0]      sums;
  logic [CLUSTERS-1:0][COUNT_BITS-1:0]                  counts;

  psu_assign_datapath #(
    .TAG_WIDTH (THREAD_BITS)
  ) u_datapath (
    .clk             (clk),
    .rst             (rst),
    .issue_valid     (issue_valid),
    .issue_tag       ({issue_context, issue_kcode}),
    .issue_half      (issue_half),
    .issue_update    (issue_update),
    .issue_enable    (issue_enable),
    .issue_texels    (issue_texels),
    .issue_centroids (issue_centroids),
    .reload_tag      (reload_tag),
    .reload_half     (reload_half),
    .reload_texels   (reload_texels),
    .label_valid     (label_valid),
    .label_tag       (label_tag),
    .label_half      (label_half),
    .labels          (labels),
    .sums_valid      (sums_valid),
    .sums_tag        (sums_tag),
    .sums            (sums),
    .counts          (counts)
  );

  assign reload_texels = reload_half ? texels[reload_tag[KCODE_BITS]][TEXELS-1:HALF_TEXELS]
                                     : texels[reload_tag[KCODE_BITS]][HALF_TEXELS-1:0];

  // DIVIDER ISSUE
  // The divider takes cluster 0 in the cycle in which the sums arrive and the other
  // clusters of the pass in the cycles after it.
  logic                                window_active;
  logic [CLUSTER_BITS-1:0]             window_cluster;
  logic                                division_valid;
  logic [CLUSTER_BITS-1:0]             division_cluster;
  logic                                division_last;
  logic                                division_empty;
  logic [KCODE_BITS-1:0]               sums_kcode;

  assign sums_kcode = sums_tag[KCODE_BITS-1:0];
  assign division_valid = sums_valid || window_active;
  assign division_cluster = window_active ? window_cluster : '0;
  assign division_last = division_cluster == CLUSTER_BITS'(sums_kcode + 1'b1);
  assign division_empty = counts[division_cluster] == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_active <= 1'b0;
    end else begin
      window_active <= division_valid && !division_last;
    end
  end

  always_ff @(posedge clk) begin
    window_cluster <= division_cluster + 1'b1;
  end

  logic                                      result_valid;
  logic [DIVIDER_TAG_BITS-1:0]               result_tag;
  logic [CHANNELS-1:0][CHANNEL_BITS-1:0]     result_quotients;
  logic                                      result_context;
  logic [KCODE_BITS-1:0]                     result_kcode;
  logic [CLUSTER_BITS-1:0]                   result_cluster;
  logic                                      result_last;
  logic                                      result_empty;

  psu_divider #(
    .TAG_WIDTH (DIVIDER_TAG_BITS)
  ) u_divider (
    .clk              (clk),
    .rst              (rst),
    .issue_valid      (division_valid),
    .issue_tag        ({sums_tag, division_cluster, division_last, division_empty}),
    .issue_sums       (sums[division_cluster]),
    .issue_count      (counts[division_cluster]),
    .result_valid     (result_valid),
    .result_tag       (result_tag),
    .result_quotients (result_quotients)
  );

  assign {result_context, result_kcode, result_cluster, result_last, result_empty} = result_tag;

  // CONTEXT STORAGE
  // An empty cluster keeps its centroid, so its quotient is not written.
  always_ff @(posedge clk) begin
    if (accept) begin
      texels[next_context] <= blk_texels;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int q = 0; q < KCODES; q++) begin
        for (int i = 0; i < q + 2; i++) begin
          if (accept && next_context == 1'(c)) begin
            centroid[c][slot_of(q, i)] <= blk_texels[initial_texel(i) * TEXEL_BITS +: TEXEL_BITS];
          end else if (result_valid && !result_empty && result_context == 1'(c)
                       && result_kcode == KCODE_BITS'(q) && result_cluster == CLUSTER_BITS'(i)) begin
            centroid[c][slot_of(q, i)] <= result_quotients;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int q = 0; q < KCODES; q++) begin
        if (label_valid && label_tag == {1'(c), KCODE_BITS'(q)}) begin
          if (label_half) begin
            label_set[c][q][LABEL_BITS-1:LABEL_BITS/2] <= labels;
          end else begin
            label_set[c][q][LABEL_BITS/2-1:0] <= labels;
          end
        end
      end
    end
  end

  // THREAD AND CONTEXT STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      context_busy <= '0;
      oldest_context <= 1'b0;
      next_context <= 1'b0;
      thread_ready <= '0;
      thread_done <= '0;
    end else begin
      if (accept) begin
        context_busy[next_context] <= 1'b1;
        next_context <= !next_context;
      end
      if (retire) begin
        context_busy[oldest_context] <= 1'b0;
        oldest_context <= !oldest_context;
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int q = 0; q < KCODES; q++) begin
          if (accept && next_context == 1'(c)) begin
            thread_ready[c][q] <= 1'b1;
            thread_done[c][q] <= 1'b0;
          end else begin
            if (grant[c][q]) begin
              thread_ready[c][q] <= 1'b0;
            end
            if (result_valid && result_last && result_context == 1'(c) && result_kcode == KCODE_BITS'(q)) begin
              thread_ready[c][q] <= 1'b1;
            end
            if (label_valid && label_half && label_tag == {1'(c), KCODE_BITS'(q)}) begin
              thread_done[c][q] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int q = 0; q < KCODES; q++) begin
        if (accept && next_context == 1'(c)) begin
          thread_updates[c][q] <= '0;
        end else if (result_valid && result_last && result_context == 1'(c) && result_kcode == KCODE_BITS'(q)) begin
          thread_updates[c][q] <= thread_updates[c][q] + 1'b1;
        end
      end
    end
  end

  // LABEL QUEUE
  assign retire = context_busy[oldest_context] && (&thread_done[oldest_context]) && queue_ready;

  psu_label_queue #(
    .WIDTH (KCODES * LABEL_BITS),
    .DEPTH (LABEL_QUEUE_DEPTH)
  ) u_label_queue (
    .clk        (clk),
    .rst        (rst),
    .push_valid (retire),
    .push_ready (queue_ready),
    .push_data  ({label_set[oldest_context][2], label_set[oldest_context][1], label_set[oldest_context][0]}),
    .pop_valid  (lbl_valid),
    .pop_ready  (lbl_ready),
    .pop_data   ({lbl_k4, lbl_k3, lbl_k2}),
    .empty      (queue_empty)
  );

  assign engine_idle = !(|context_busy) && queue_empty;

endmodule
