// One tile of the search array: chain registers, labels, lanes and best lists.
module psu_tile
  import psu_pkg::*;
(
  input  logic                         clk,

  // FORWARD CHAIN IN
  input  logic                         fwd_in_rst,
  input  logic                         fwd_in_pat_valid,
  input  logic [KCODE_BITS-1:0]        fwd_in_pat_k,
  input  logic [SEED_BITS-1:0]         fwd_in_pat_seed,
  input  logic                         fwd_in_pat_first,
  input  logic                         fwd_in_pat_last,
  input  logic [BEAT_PATTERN_BITS-1:0] fwd_in_pat_data,
  input  logic                         fwd_in_lbl_valid,
  input  logic [HOP_BITS-1:0]          fwd_in_lbl_hop,
  input  logic [KCODE_BITS-1:0]        fwd_in_lbl_k,
  input  logic [LABEL_BITS-1:0]        fwd_in_lbl_data,
  input  logic                         fwd_in_req_valid,
  input  logic [HOP_BITS-1:0]          fwd_in_req_hop,

  // FORWARD CHAIN OUT
  output logic                         fwd_out_rst,
  output logic                         fwd_out_pat_valid,
  output logic [KCODE_BITS-1:0]        fwd_out_pat_k,
  output logic [SEED_BITS-1:0]         fwd_out_pat_seed,
  output logic                         fwd_out_pat_first,
  output logic                         fwd_out_pat_last,
  output logic [BEAT_PATTERN_BITS-1:0] fwd_out_pat_data,
  output logic                         fwd_out_lbl_valid,
  output logic [HOP_BITS-1:0]          fwd_out_lbl_hop,
  output logic [KCODE_BITS-1:0]        fwd_out_lbl_k,
  output logic [LABEL_BITS-1:0]        fwd_out_lbl_data,
  output logic                         fwd_out_req_valid,
  output logic [HOP_BITS-1:0]          fwd_out_req_hop,

  // RESULT CHAIN
  input  logic                         res_in_rst,
  input  logic                         res_in_valid,
  input  logic [KCODE_BITS-1:0]        res_in_k,
  input  logic [RESULT_BITS-1:0]       res_in_data,
  output logic                         res_out_rst,
  output logic                         res_out_valid,
  output logic [KCODE_BITS-1:0]        res_out_k,
  output logic [RESULT_BITS-1:0]       res_out_data,

  // SCAN
  input  logic                         scan_en_in,
  output logic                         scan_en_out,
  input  logic [TILE_SCAN_CHAINS-1:0]  scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]  scan_out
);

  localparam int STAGES = 4;       // register stages inside each lane

  // Chains are stitched after synthesis
  assign scan_en_out = scan_en_in;
  assign scan_out = '0;

  // CHAIN REGISTERS
  logic                   rst;
  logic                   label_take;
  logic                   request_take;
  logic                   result_valid;
  logic [KCODE_BITS-1:0]  result_k;
  logic [RESULT_BITS-1:0] result_data;

  psu_tile_chain u_chain (
    .clk               (clk),
    .fwd_in_rst        (fwd_in_rst),
    .fwd_in_pat_valid  (fwd_in_pat_valid),
    .fwd_in_pat_k      (fwd_in_pat_k),
    .fwd_in_pat_seed   (fwd_in_pat_seed),
    .fwd_in_pat_first  (fwd_in_pat_first),
    .fwd_in_pat_last   (fwd_in_pat_last),
    .fwd_in_pat_data   (fwd_in_pat_data),
    .fwd_in_lbl_valid  (fwd_in_lbl_valid),
    .fwd_in_lbl_hop    (fwd_in_lbl_hop),
    .fwd_in_lbl_k      (fwd_in_lbl_k),
    .fwd_in_lbl_data   (fwd_in_lbl_data),
    .fwd_in_req_valid  (fwd_in_req_valid),
    .fwd_in_req_hop    (fwd_in_req_hop),
    .fwd_out_rst       (fwd_out_rst),
    .fwd_out_pat_valid (fwd_out_pat_valid),
    .fwd_out_pat_k     (fwd_out_pat_k),
    .fwd_out_pat_seed  (fwd_out_pat_seed),
    .fwd_out_pat_first (fwd_out_pat_first),
    .fwd_out_pat_last  (fwd_out_pat_last),
    .fwd_out_pat_data  (fwd_out_pat_data),
    .fwd_out_lbl_valid (fwd_out_lbl_valid),
    .fwd_out_lbl_hop   (fwd_out_lbl_hop),
    .fwd_out_lbl_k     (fwd_out_lbl_k),
    .fwd_out_lbl_data  (fwd_out_lbl_data),
    .fwd_out_req_valid (fwd_out_req_valid),
    .fwd_out_req_hop   (fwd_out_req_hop),
    .res_in_rst        (res_in_rst),
    .res_in_valid      (res_in_valid),
    .res_in_k          (res_in_k),
    .res_in_data       (res_in_data),
    .res_out_rst       (res_out_rst),
    .res_out_valid     (res_out_valid),
    .res_out_k         (res_out_k),
    .res_out_data      (res_out_data),
    .rst               (rst),
    .label_take        (label_take),
    .request_take      (request_take),
    .result_valid      (result_valid),
    .result_k          (result_k),
    .result_data       (result_data)
  );

  // LABELS
  logic                  tile_active;
  logic [LABEL_BITS-1:0] beat_labels;

  psu_label_buffer u_labels (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en_in),
    .take        (label_take),
    .take_k      (fwd_in_lbl_k),
    .take_data   (fwd_in_lbl_data),
    .sweep_start (fwd_in_pat_valid & fwd_in_pat_first),
    .beat_k      (fwd_out_pat_k),
    .beat_labels (beat_labels),
    .tile_active (tile_active)
  );

  // BEAT MARKS ALONGSIDE THE LANES
  // Beats of a sweep that the tile sits out are not scored, so valid here
  // also stands for the beat's active flag.
  logic                  stage_valid_q [STAGES];
  logic [KCODE_BITS-1:0] stage_k_q [STAGES];
  logic                  stage_first_q [STAGES];
  logic                  stage_last_q [STAGES];
  logic [SEED_BITS-1:0]  stage_seed_q [STAGES];
  logic                  lanes_busy;
  logic                  lane_enable;
  logic                  marks_gclk;

  always_comb begin
    lanes_busy = 1'b0;
    for (int n = 0; n < STAGES; n++) begin
      lanes_busy = lanes_busy | stage_valid_q[n];
    end
  end

  assign lane_enable = tile_active | lanes_busy | rst;

  psu_clock_gate u_marks_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en_in),
    .gclk        (marks_gclk)
  );

  always_ff @(posedge marks_gclk) begin
    if (rst) begin
      stage_valid_q <= '{default: 1'b0};
    end else begin
      stage_valid_q[0] <= fwd_out_pat_valid & tile_active;
      for (int n = 1; n < STAGES; n++) begin
        stage_valid_q[n] <= stage_valid_q[n-1];
      end
    end
  end

  always_ff @(posedge marks_gclk) begin
    stage_k_q[0] <= fwd_out_pat_k;
    stage_first_q[0] <= fwd_out_pat_first;
    stage_last_q[0] <= fwd_out_pat_last;
    stage_seed_q[0] <= fwd_out_pat_seed;
    for (int n = 1; n < STAGES; n++) begin
      stage_k_q[n] <= stage_k_q[n-1];
      stage_first_q[n] <= stage_first_q[n-1];
      stage_last_q[n] <= stage_last_q[n-1];
      stage_seed_q[n] <= stage_seed_q[n-1];
    end
  end

  // LANES
  logic [LANES*MISMATCH_BITS-1:0] lane_mismatch;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    psu_lane u_lane (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en_in),
      .labels      (beat_labels),
      .pattern     (fwd_out_pat_data[PATTERN_BITS*lane +: PATTERN_BITS]),
      .mismatch    (lane_mismatch[MISMATCH_BITS*lane +: MISMATCH_BITS])
    );
  end

  // BEST LISTS
  psu_best_list u_lists (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (scan_en_in),
    .beat_valid    (stage_valid_q[STAGES-1]),
    .beat_k        (stage_k_q[STAGES-1]),
    .beat_first    (stage_first_q[STAGES-1]),
    .beat_last     (stage_last_q[STAGES-1]),
    .beat_seed     (stage_seed_q[STAGES-1]),
    .beat_mismatch (lane_mismatch),
    .request_take  (request_take),
    .result_valid  (result_valid),
    .result_k      (result_k),
    .result_data   (result_data)
  );

endmodule
