// Forward and result chain registers of one tile.
module psu_tile_chain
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

  // TILE SIDE
  output logic                         rst,             // tile reset
  output logic                         label_take,      // addressed label beat at fwd_in
  output logic                         request_take,    // addressed request, registered
  input  logic                         result_valid,
  input  logic [KCODE_BITS-1:0]        result_k,
  input  logic [RESULT_BITS-1:0]       result_data
);

  // ADDRESS DECODE
  logic label_here;
  logic request_here;

  assign label_here = fwd_in_lbl_hop == '0;
  assign request_here = fwd_in_req_hop == '0;
  assign label_take = fwd_in_lbl_valid & label_here;

  // RESET WAVE
  logic rst_q;
  logic res_rst_q;

  always_ff @(posedge clk) begin
    rst_q <= fwd_in_rst;
    res_rst_q <= rst_q | res_in_rst;
  end

  assign rst = rst_q;
  assign fwd_out_rst = rst_q;
  assign res_out_rst = res_rst_q;

  // FORWARD VALIDS
  // These clear on the incoming reset rather than on rst_q, so that every
  // output valid is already 0 in the first cycle of the tile's reset.
  logic pat_valid_q;
  logic lbl_valid_q;
  logic req_valid_q;
  logic req_take_q;

  always_ff @(posedge clk) begin
    if (fwd_in_rst) begin
      pat_valid_q <= 1'b0;
      lbl_valid_q <= 1'b0;
      req_valid_q <= 1'b0;
    end else begin
      pat_valid_q <= fwd_in_pat_valid;
      lbl_valid_q <= fwd_in_lbl_valid & ~label_here;
      req_valid_q <= fwd_in_req_valid & ~request_here;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      req_take_q <= 1'b0;
    end else begin
      req_take_q <= fwd_in_req_valid & request_here;
    end
  end

  assign fwd_out_pat_valid = pat_valid_q;
  assign fwd_out_lbl_valid = lbl_valid_q;
  assign fwd_out_req_valid = req_valid_q;
  assign request_take = req_take_q;

  // FORWARD DATA
  logic [KCODE_BITS-1:0]        pat_k_q;
  logic [SEED_BITS-1:0]         pat_seed_q;
  logic                         pat_first_q;
  logic                         pat_last_q;
  logic [BEAT_PATTERN_BITS-1:0] pat_data_q;
  logic [HOP_BITS-1:0]          lbl_hop_q;
  logic [KCODE_BITS-1:0]        lbl_k_q;
  logic [LABEL_BITS-1:0]        lbl_data_q;
  logic [HOP_BITS-1:0]          req_hop_q;

  always_ff @(posedge clk) begin
    pat_k_q <= fwd_in_pat_k;
    pat_seed_q <= fwd_in_pat_seed;
    pat_first_q <= fwd_in_pat_first;
    pat_last_q <= fwd_in_pat_last;
    pat_data_q <= fwd_in_pat_data;
    lbl_hop_q <= fwd_in_lbl_hop - 1'b1;
    lbl_k_q <= fwd_in_lbl_k;
    lbl_data_q <= fwd_in_lbl_data;
    req_hop_q <= fwd_in_req_hop - 1'b1;
  end

  assign fwd_out_pat_k = pat_k_q;
  assign fwd_out_pat_seed = pat_seed_q;
  assign fwd_out_pat_first = pat_first_q;
  assign fwd_out_pat_last = pat_last_q;
  assign fwd_out_pat_data = pat_data_q;
  assign fwd_out_lbl_hop = lbl_hop_q;
  assign fwd_out_lbl_k = lbl_k_q;
  assign fwd_out_lbl_data = lbl_data_q;
  assign fwd_out_req_hop = req_hop_q;

  // RESULT INSERTION
  logic                   res_valid_q;
  logic [KCODE_BITS-1:0]  res_k_q;
  logic [RESULT_BITS-1:0] res_data_q;

  always_ff @(posedge clk) begin
    if (fwd_in_rst) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= result_valid | res_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      res_k_q <= result_k;
      res_data_q <= result_data;
    end else begin
      res_k_q <= res_in_k;
      res_data_q <= res_in_data;
    end
  end

  assign res_out_valid = res_valid_q;
  assign res_out_k = res_k_q;
  assign res_out_data = res_data_q;

  // CHECKS
  // The checks start once this logic has been held in reset for 16 cycles in
  // a row. Before the first real reset arrives, a random power-up state can
  // break any invariant and can even look like a short reset.
  localparam int ARM_CYCLES = 16;

  logic [4:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 5'(ARM_CYCLES)) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles == 5'(ARM_CYCLES)) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst_q) begin
      assert (!(result_valid && res_in_valid))
        else $error("result beat from upstream met this tile's own result beat");
    end
  end

endmodule
