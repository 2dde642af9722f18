// Orders the candidates of one beat by mismatch, lower lane first on a tie.
module psu_candidate_sort
  import psu_pkg::*;
(
  input  logic [LANES*ENTRY_BITS-1:0] candidates,   // lane l at bits 15l+14..15l
  output logic [LANES*ENTRY_BITS-1:0] sorted        // rank 0 in the low bits
);

  localparam int RANK_BITS = 3;   // enough for up to 8 lanes

  typedef struct packed {
    logic [MISMATCH_BITS-1:0] mismatch;
    logic [SEED_BITS-1:0]     seed;
  } entry_t;

  entry_t               entry [LANES];
  logic [RANK_BITS-1:0] rank [LANES];
  entry_t               slot [LANES];

  // RANKS
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      entry[j] = candidates[ENTRY_BITS*j +: ENTRY_BITS];
    end
    for (int j = 0; j < LANES; j++) begin
      rank[j] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (i < j && entry[i].mismatch <= entry[j].mismatch) begin
          rank[j] = rank[j] + 1'b1;
        end
        if (i > j && entry[i].mismatch < entry[j].mismatch) begin
          rank[j] = rank[j] + 1'b1;
        end
      end
    end
  end

  // SELECTION
  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      slot[s] = '0;
      for (int j = 0; j < LANES; j++) begin
        if (rank[j] == RANK_BITS'(s)) begin
          slot[s] = slot[s] | entry[j];
        end
      end
      sorted[ENTRY_BITS*s +: ENTRY_BITS] = slot[s];
    end
  end

endmodule
