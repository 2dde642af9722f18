// Pattern sweeps, table writes, label loads and result requests onto the forward chain.
module psu_pattern_reader
  import psu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          launch_rst,
  input  logic                          load_mode,

  // TABLE WRITES
  input  logic                          wr_valid,
  input  logic [KCODE_BITS-1:0]         wr_table,
  input  logic [ADDR_BITS-1:0]          wr_addr,
  input  logic [WORD_BITS-1:0]          wr_data,

  // LABEL QUEUE
  input  logic                          lbl_valid,
  output logic                          lbl_ready,
  input  logic [LABEL_BITS-1:0]         lbl_k2,
  input  logic [LABEL_BITS-1:0]         lbl_k3,
  input  logic [LABEL_BITS-1:0]         lbl_k4,

  // RESULT REQUESTS
  input  logic                          req_valid,
  input  logic [HOP_BITS-1:0]           req_tile,
  output logic                          req_ready,
  output logic [HOP_BITS:0]             blocks_ready,
  output logic                          reader_idle,

  // SRAM PORTS
  output logic [2:0]                    ram_ce,
  output logic                          ram_we,
  output logic [ADDR_BITS-1:0]          ram_addr,
  output logic [WORD_BITS-1:0]          ram_wdata,
  input  logic [2:0][WORD_BITS-1:0]     ram_rdata,

  // TILE 0 INPUTS
  output logic                          fwd_in_rst,
  output logic                          fwd_in_pat_valid,
  output logic [KCODE_BITS-1:0]         fwd_in_pat_k,
  output logic [SEED_BITS-1:0]          fwd_in_pat_seed,
  output logic                          fwd_in_pat_first,
  output logic                          fwd_in_pat_last,
  output logic [BEAT_PATTERN_BITS-1:0]  fwd_in_pat_data,
  output logic                          fwd_in_lbl_valid,
  output logic [HOP_BITS-1:0]           fwd_in_lbl_hop,
  output logic [KCODE_BITS-1:0]         fwd_in_lbl_k,
  output logic [LABEL_BITS-1:0]         fwd_in_lbl_data,
  output logic                          fwd_in_req_valid,
  output logic [HOP_BITS-1:0]           fwd_in_req_hop,
  output logic                          res_in_rst
);

  localparam int TABLES = 3;
  localparam int BEATS_PER_TABLE = WORDS * BEATS_PER_WORD;
  localparam int BEAT_BITS = $clog2(BEATS_PER_TABLE);
  localparam int HALF_BITS = $clog2(BEATS_PER_WORD);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int READ_STAGES = 3;                        // address, macro, read data
  localparam int BLOCK_NUMBER_BITS = HOP_BITS + 1;
  localparam int PENDING_BITS = $clog2(TILES + 1);
  localparam int READY_WAIT = READ_STAGES + RESULT_DELAY - 1;
  localparam int TIMER_BITS = $clog2(READY_WAIT + 1);
  localparam logic [KCODE_BITS-1:0] LAST_TABLE = KCODE_BITS'(TABLES - 1);
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS_PER_TABLE - 1);

  typedef struct packed {
    logic [KCODE_BITS-1:0]  table_code;
    logic [SEED_BITS-1:0]   seed;
    logic                   first;
    logic                   last;
    logic                   half;
  } beat_info_t;

  // BLOCK ACCOUNTING
  // Block numbers count modulo twice the tile count. At most one sweep of
  // blocks (16) is ever ready and not yet requested, so the compares hold.
  logic [BLOCK_NUMBER_BITS-1:0]  loaded_q;        // next block to load
  logic [BLOCK_NUMBER_BITS-1:0]  sweep_end_q;     // blocks up to the sweep being read
  logic [BLOCK_NUMBER_BITS-1:0]  ready_end_q;     // blocks up to the last sweep read out
  logic [BLOCK_NUMBER_BITS-1:0]  blocks_ready_q;
  logic [BLOCK_NUMBER_BITS-1:0]  requested_q;
  logic [PENDING_BITS-1:0]       pending_q;       // blocks whose labels wait for a sweep
  logic [PENDING_BITS-1:0]       pending_grown;
  logic [TIMER_BITS-1:0]         ready_timer_q;

  // LABEL LOADS
  logic                   label_start;
  logic                   label_busy_q;
  logic [KCODE_BITS-1:0]  label_phase_q;
  logic [HOP_BITS-1:0]    label_hop_q;
  logic                   label_send;
  logic [KCODE_BITS-1:0]  label_k;
  logic [HOP_BITS-1:0]    label_hop;
  logic [LABEL_BITS-1:0]  label_data;
  logic                   first_in_flight;

  // A block's three label beats must all reach the tiles before the next
  // first-of-sweep beat or all after it, so no load starts while a first read
  // is in the three stages ahead of the launch register.
  assign label_start = ~label_busy_q & lbl_valid & (pending_q != PENDING_BITS'(TILES)) & ~first_in_flight;
  assign label_send = label_start | label_busy_q;
  assign label_k = label_busy_q ? label_phase_q : '0;
  assign label_hop = label_busy_q ? label_hop_q : loaded_q[HOP_BITS-1:0];
  assign lbl_ready = label_busy_q & (label_phase_q == KCODE_BITS'(2));

  always_comb begin
    case (label_k)
      2'd0: label_data = lbl_k2;
      2'd1: label_data = lbl_k3;
      default: label_data = lbl_k4;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      label_busy_q <= 1'b0;
      label_phase_q <= '0;
    end else if (label_start) begin
      label_busy_q <= 1'b1;
      label_phase_q <= KCODE_BITS'(1);
    end else if (label_busy_q) begin
      label_busy_q <= label_phase_q != KCODE_BITS'(2);
      label_phase_q <= label_phase_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (label_start) begin
      label_hop_q <= loaded_q[HOP_BITS-1:0];
    end
  end

  // SWEEP SEQUENCER
  logic                   sweep_active_q;
  logic [KCODE_BITS-1:0]  sweep_table_q;
  logic [BEAT_BITS-1:0]   sweep_beat_q;
  logic                   sweep_start;
  logic                   last_held;
  logic                   read_issue;
  logic [KCODE_BITS-1:0]  issue_table;
  logic [BEAT_BITS-1:0]   issue_beat;
  logic                   issue_last;
  logic [KCODE_BITS-1:0]  next_table;
  logic [BEAT_BITS-1:0]   next_beat;
  logic [ADDR_BITS-1:0]   issue_word;
  beat_info_t             issue_info;

  // Sweeps still start while a change to load mode is pending, because that
  // change waits for every full shadow to be swept.
  assign pending_grown = pending_q + PENDING_BITS'(label_start);
  assign sweep_start = ~sweep_active_q & ~load_mode & (pending_grown != '0);
  assign issue_table = sweep_active_q ? sweep_table_q : '0;
  assign issue_beat = sweep_active_q ? sweep_beat_q : '0;
  assign issue_last = (issue_table == LAST_TABLE) & (issue_beat == LAST_BEAT);

  // The last read of a sweep waits until every block of the sweep before has
  // been requested, so no tile replaces results that are still held.
  assign last_held = issue_last & (requested_q != ready_end_q);
  assign read_issue = sweep_start | (sweep_active_q & ~last_held);

  always_comb begin
    next_table = issue_table;
    next_beat = issue_beat + 1'b1;
    if (issue_beat == LAST_BEAT) begin
      next_table = issue_table + 1'b1;
      next_beat = '0;
    end
  end

  assign issue_word = issue_beat[BEAT_BITS-1:HALF_BITS];
  assign issue_info.table_code = issue_table;
  assign issue_info.seed = {issue_beat, {LANE_BITS{1'b0}}};
  assign issue_info.first = sweep_start;
  assign issue_info.last = issue_last;
  assign issue_info.half = (BEATS_PER_WORD > 1) ? issue_beat[0] : 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active_q <= 1'b0;
      sweep_table_q <= '0;
      sweep_beat_q <= '0;
    end else if (read_issue) begin
      sweep_active_q <= ~issue_last;
      sweep_table_q <= next_table;
      sweep_beat_q <= next_beat;
    end
  end

  // SWEEP MEMBERSHIP AND READY BLOCKS
  // A block is ready once a request launched in the next cycle trails the
  // sweep's last beat by RESULT_DELAY cycles at the launch register.
  always_ff @(posedge clk) begin
    if (rst) begin
      loaded_q <= '0;
      pending_q <= '0;
      sweep_end_q <= '0;
      ready_end_q <= '0;
      blocks_ready_q <= '0;
      requested_q <= '0;
      ready_timer_q <= '0;
    end else begin
      loaded_q <= loaded_q + BLOCK_NUMBER_BITS'(label_start);
      pending_q <= sweep_start ? '0 : pending_grown;
      if (sweep_start) begin
        sweep_end_q <= loaded_q + BLOCK_NUMBER_BITS'(label_start);
      end
      if (read_issue & issue_last) begin
        ready_end_q <= sweep_end_q;
        ready_timer_q <= TIMER_BITS'(READY_WAIT);
      end else if (ready_timer_q != '0) begin
        ready_timer_q <= ready_timer_q - 1'b1;
      end
      if (ready_timer_q == TIMER_BITS'(1)) begin
        blocks_ready_q <= ready_end_q;
      end
      requested_q <= requested_q + BLOCK_NUMBER_BITS'(req_valid & req_ready);
    end
  end

  assign blocks_ready = blocks_ready_q;
  assign req_ready = ~rst;
  assign reader_idle = ~sweep_active_q & (pending_q == '0) & ~label_busy_q & ~lbl_valid;

  // SRAM PORT REGISTERS
  // Table writes win the port. Load mode keeps them apart from sweeps, and an
  // assertion below checks that they never meet.
  logic [2:0]            ram_ce_q;
  logic                  ram_we_q;
  logic [ADDR_BITS-1:0]  ram_addr_q;
  logic [WORD_BITS-1:0]  ram_wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce_q <= '0;
      ram_we_q <= 1'b0;
    end else begin
      ram_we_q <= wr_valid;
      if (wr_valid) begin
        ram_ce_q <= 3'b001 << wr_table;
      end else if (read_issue) begin
        ram_ce_q <= 3'b001 << issue_table;
      end else begin
        ram_ce_q <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    ram_addr_q <= wr_valid ? wr_addr : issue_word;
    ram_wdata_q <= wr_data;
  end

  assign ram_ce = ram_ce_q;
  assign ram_we = ram_we_q;
  assign ram_addr = ram_addr_q;
  assign ram_wdata = ram_wdata_q;

  // READ PIPELINE
  logic [READ_STAGES-1:0]  stage_valid_q;
  beat_info_t              stage_info_q [READ_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[READ_STAGES-2:0], read_issue & ~wr_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_info_q[0] <= issue_info;
    for (int stage = 1; stage < READ_STAGES; stage++) begin
      stage_info_q[stage] <= stage_info_q[stage-1];
    end
  end

  always_comb begin
    first_in_flight = 1'b0;
    for (int stage = 0; stage < READ_STAGES; stage++) begin
      first_in_flight = first_in_flight | (stage_valid_q[stage] & stage_info_q[stage].first);
    end
  end

  // READ MULTIPLEXER
  // The half bit is read only at two lanes.
  /* verilator lint_off UNUSEDSIGNAL */
  beat_info_t                    read_info;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WORD_BITS-1:0]          read_word;
  logic [BEAT_PATTERN_BITS-1:0]  read_pattern;

  assign read_info = stage_info_q[READ_STAGES-1];

  always_comb begin
    case (read_info.table_code)
      2'd0: read_word = ram_rdata[0];
      2'd1: read_word = ram_rdata[1];
      default: read_word = ram_rdata[2];
    endcase
  end

  if (BEATS_PER_WORD == 1) begin : g_full_word
    assign read_pattern = read_word;
  end else begin : g_half_word
    assign read_pattern = read_info.half ? read_word[WORD_BITS-1:BEAT_PATTERN_BITS] :
                                           read_word[BEAT_PATTERN_BITS-1:0];
  end

  // LAUNCH REGISTER
  // The launched reset also clears the valids, so no beat travels with the
  // front of the reset wave.
  logic                          launch_rst_q;
  logic                          pat_valid_q;
  logic [KCODE_BITS-1:0]         pat_k_q;
  logic [SEED_BITS-1:0]          pat_seed_q;
  logic                          pat_first_q;
  logic                          pat_last_q;
  logic [BEAT_PATTERN_BITS-1:0]  pat_data_q;
  logic                          lbl_valid_q;
  logic [HOP_BITS-1:0]           lbl_hop_q;
  logic [KCODE_BITS-1:0]         lbl_k_q;
  logic [LABEL_BITS-1:0]         lbl_data_q;
  logic                          req_valid_q;
  logic [HOP_BITS-1:0]           req_hop_q;

  always_ff @(posedge clk) begin
    launch_rst_q <= launch_rst;
  end

  always_ff @(posedge clk) begin
    if (rst | launch_rst) begin
      pat_valid_q <= 1'b0;
      lbl_valid_q <= 1'b0;
      req_valid_q <= 1'b0;
    end else begin
      pat_valid_q <= stage_valid_q[READ_STAGES-1];
      lbl_valid_q <= label_send;
      req_valid_q <= req_valid & req_ready;
    end
  end

  always_ff @(posedge clk) begin
    pat_k_q <= read_info.table_code;
    pat_seed_q <= read_info.seed;
    pat_first_q <= read_info.first;
    pat_last_q <= read_info.last;
    pat_data_q <= read_pattern;
    lbl_hop_q <= label_hop;
    lbl_k_q <= label_k;
    lbl_data_q <= label_data;
    req_hop_q <= req_tile;
  end

  assign fwd_in_rst = launch_rst_q;
  assign res_in_rst = launch_rst_q;
  assign fwd_in_pat_valid = pat_valid_q;
  assign fwd_in_pat_k = pat_k_q;
  assign fwd_in_pat_seed = pat_seed_q;
  assign fwd_in_pat_first = pat_first_q;
  assign fwd_in_pat_last = pat_last_q;
  assign fwd_in_pat_data = pat_data_q;
  assign fwd_in_lbl_valid = lbl_valid_q;
  assign fwd_in_lbl_hop = lbl_hop_q;
  assign fwd_in_lbl_k = lbl_k_q;
  assign fwd_in_lbl_data = lbl_data_q;
  assign fwd_in_req_valid = req_valid_q;
  assign fwd_in_req_hop = req_hop_q;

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
    if (checks_armed && !rst) begin
      assert (!(wr_valid && read_issue))
        else $error("table write and sweep read in the same cycle");
      assert (!(label_send && stage_valid_q[READ_STAGES-1] && read_info.first))
        else $error("label beat launched with a first-of-sweep beat");
      assert (!(label_busy_q && !lbl_valid))
        else $error("label queue emptied during a label load");
      assert (!(read_issue && issue_last && ready_timer_q != '0))
        else $error("sweep ended before the previous one was ready");
    end
  end

endmodule
