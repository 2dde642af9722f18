// Best four seeds of each partition count, working and held lists.
module psu_best_list
  import psu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           test_enable,

  // BEAT FROM THE LANES
  input  logic                           beat_valid,
  input  logic [KCODE_BITS-1:0]          beat_k,
  input  logic                           beat_first,
  input  logic                           beat_last,
  input  logic [SEED_BITS-1:0]           beat_seed,
  input  logic [LANES*MISMATCH_BITS-1:0] beat_mismatch,   // lane l at bits 5l+4..5l

  // RESULT BEATS
  input  logic                           request_take,
  output logic                           result_valid,
  output logic [KCODE_BITS-1:0]          result_k,
  output logic [RESULT_BITS-1:0]         result_data
);

  localparam int LISTS = 3;
  localparam int RANK_BITS = 4;    // ranks of the merged list run to LIST_DEPTH + LANES - 1

  typedef struct packed {
    logic [MISMATCH_BITS-1:0] mismatch;
    logic [SEED_BITS-1:0]     seed;
  } entry_t;
  typedef logic [RESULT_BITS-1:0] list_t;

  // An empty entry loses to every real candidate, whose mismatch is at most 16
  localparam entry_t EMPTY_ENTRY = '1;
  localparam list_t EMPTY_LIST = '1;

  // CANDIDATES
  logic [LANES*ENTRY_BITS-1:0] candidates;
  logic [LANES*ENTRY_BITS-1:0] sorted;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      candidates[ENTRY_BITS*l +: ENTRY_BITS] = {beat_mismatch[MISMATCH_BITS*l +: MISMATCH_BITS],
                                                beat_seed + SEED_BITS'(l)};
    end
  end

  psu_candidate_sort u_sort (
    .candidates (candidates),
    .sorted     (sorted)
  );

  // SORT STAGE
  logic                        sort_valid_q;
  logic [KCODE_BITS-1:0]       sort_k_q;
  logic                        sort_first_q;
  logic                        sort_last_q;
  logic [LANES*ENTRY_BITS-1:0] sort_entries_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sort_valid_q <= 1'b0;
    end else begin
      sort_valid_q <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    sort_k_q <= beat_k;
    sort_first_q <= beat_first;
    sort_last_q <= beat_last;
    sort_entries_q <= sorted;
  end

  // MERGE STAGE
  // Seeds rise through a sweep, so every list entry has a lower seed than the
  // new candidates and only a strictly smaller mismatch displaces it.
  list_t                working [LISTS];
  list_t                base_list;
  entry_t               base [LIST_DEPTH];
  entry_t               fresh [LANES];
  logic                 fresh_wins [LIST_DEPTH][LANES];
  logic [RANK_BITS-1:0] base_rank [LIST_DEPTH];
  logic [RANK_BITS-1:0] fresh_rank [LANES];
  entry_t               merged [LIST_DEPTH];
  list_t                merged_list;

  always_comb begin
    case (sort_k_q)
      2'd0: base_list = working[0];
      2'd1: base_list = working[1];
      default: base_list = working[2];
    endcase
    if (sort_first_q) begin
      base_list = EMPTY_LIST;
    end
    for (int i = 0; i < LIST_DEPTH; i++) begin
      base[i] = base_list[ENTRY_BITS*i +: ENTRY_BITS];
    end
    for (int j = 0; j < LANES; j++) begin
      fresh[j] = sort_entries_q[ENTRY_BITS*j +: ENTRY_BITS];
    end
  end

  always_comb begin
    for (int i = 0; i < LIST_DEPTH; i++) begin
      for (int j = 0; j < LANES; j++) begin
        fresh_wins[i][j] = fresh[j].mismatch < base[i].mismatch;
      end
    end
    for (int i = 0; i < LIST_DEPTH; i++) begin
      base_rank[i] = RANK_BITS'(i);
      for (int j = 0; j < LANES; j++) begin
        base_rank[i] = base_rank[i] + RANK_BITS'(fresh_wins[i][j]);
      end
    end
    for (int j = 0; j < LANES; j++) begin
      fresh_rank[j] = RANK_BITS'(j);
      for (int i = 0; i < LIST_DEPTH; i++) begin
        fresh_rank[j] = fresh_rank[j] + RANK_BITS'(!fresh_wins[i][j]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < LIST_DEPTH; s++) begin
      merged[s] = '0;
      for (int i = 0; i < LIST_DEPTH; i++) begin
        if (base_rank[i] == RANK_BITS'(s)) begin
          merged[s] = merged[s] | base[i];
        end
      end
      for (int j = 0; j < LANES; j++) begin
        if (fresh_rank[j] == RANK_BITS'(s)) begin
          merged[s] = merged[s] | fresh[j];
        end
      end
      merged_list[ENTRY_BITS*s +: ENTRY_BITS] = merged[s];
    end
  end

  // WORKING LISTS
  // A first-of-sweep beat empties all three lists, not only its own.
  for (genvar list = 0; list < LISTS; list++) begin : g_working
    logic  own;
    logic  write;
    logic  gclk;
    list_t list_q;

    assign own = sort_k_q == KCODE_BITS'(list);
    assign write = sort_valid_q & (own | sort_first_q);

    psu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_enable),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (own) begin
        list_q <= merged_list;
      end else begin
        list_q <= EMPTY_LIST;
      end
    end

    assign working[list] = list_q;
  end

  // HELD LISTS
  logic  copy_q;
  logic  held_gclk;
  list_t held_q [LISTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_q <= 1'b0;
    end else begin
      copy_q <= sort_valid_q & sort_last_q;
    end
  end

  psu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (copy_q),
    .test_enable (test_enable),
    .gclk        (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    held_q <= working;
  end

  // RESULT BEATS
  logic second_q;
  logic third_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_q <= 1'b0;
      third_q <= 1'b0;
    end else begin
      second_q <= request_take;
      third_q <= second_q;
    end
  end

  assign result_valid = request_take | second_q | third_q;

  always_comb begin
    if (request_take) begin
      result_k = 2'd0;
      result_data = held_q[0];
    end else if (second_q) begin
      result_k = 2'd1;
      result_data = held_q[1];
    end else begin
      result_k = 2'd2;
      result_data = held_q[2];
    end
  end

  // CHECKS
  // The checks start once this logic has been held in reset for 16 cycles in
  // a row. Before the first real reset arrives, a random power-up state can
  // break any invariant and can even look like a short reset.
  localparam int ARM_CYCLES = 16;

  logic [4:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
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
    if (checks_armed && !rst && sort_valid_q && !sort_first_q) begin
      for (int i = 0; i < LIST_DEPTH; i++) begin
        for (int j = 0; j < LANES; j++) begin
          if (base[i] != EMPTY_ENTRY) begin
            assert (base[i].seed < fresh[j].seed)
              else $error("seed %0d of k code %0d is not above the listed seed %0d",
                          fresh[j].seed, sort_k_q, base[i].seed);
          end
        end
      end
    end
    if (checks_armed && !rst && request_take) begin
      assert (!(second_q || third_q))
        else $error("request taken while the result beats of the last one are still sent");
    end
  end

endmodule
