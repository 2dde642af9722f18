// Result requests, seed record assembly and the seed output buffer.
module psu_result_collector
  import psu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     port_rst,
  input  logic                     port_open,     // falls with the reset pin

  // TILE 15 OUTPUTS
  input  logic                     res_out_rst,
  input  logic                     res_out_valid,
  input  logic [KCODE_BITS-1:0]    res_out_k,
  input  logic [RESULT_BITS-1:0]   res_out_data,
  output logic                     ret_rst,

  // REQUESTS
  input  logic [HOP_BITS:0]        blocks_ready,
  output logic                     req_valid,
  output logic [HOP_BITS-1:0]      req_tile,
  input  logic                     req_ready,

  // TAGS FROM THE INPUT BUFFER
  input  logic                     tag_push,
  input  logic [TAG_BITS-1:0]      tag_data,
  output logic                     tag_full,

  // SEED PORT
  output logic                     seed_valid,
  input  logic                     seed_ready,
  output logic [RECORD_BITS-1:0]   seed_data,

  // COUNTERS
  output logic [31:0]              records_out,
  output logic [31:0]              stray_beats
);

  localparam int SLOTS = 2;
  localparam int SLOT_COUNT_BITS = $clog2(SLOTS + 1);
  localparam int BLOCK_NUMBER_BITS = HOP_BITS + 1;
  localparam int REQUEST_WAIT = RESULT_BEATS - 2;
  localparam int WAIT_BITS = $clog2(RESULT_BEATS);
  localparam logic [KCODE_BITS-1:0] LAST_KCODE = KCODE_BITS'(RESULT_BEATS - 1);

  // LINK REGISTER
  // The returning reset is captured with no reset of its own, because it is
  // part of the reset that the rest of this unit sees.
  logic                     link_rst_q;
  logic                     link_valid_q;
  logic [KCODE_BITS-1:0]    link_k_q;
  logic [RESULT_BITS-1:0]   link_data_q;

  always_ff @(posedge clk) begin
    link_rst_q <= res_out_rst;
    link_k_q <= res_out_k;
    link_data_q <= res_out_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid_q <= 1'b0;
    end else begin
      link_valid_q <= res_out_valid;
    end
  end

  assign ret_rst = link_rst_q;

  // BEAT ACCEPTANCE
  // A beat is taken only while a request is outstanding and only in k code
  // order. Anything else is a stray from before a reset and is dropped.
  logic [SLOT_COUNT_BITS-1:0]  outstanding_q;     // requested records not yet complete
  logic [KCODE_BITS-1:0]       phase_q;           // k code of the next beat
  logic                        take;
  logic                        stray;
  logic                        record_done;

  assign take = link_valid_q & (outstanding_q != '0) & (link_k_q == phase_q);
  assign stray = link_valid_q & ~take;
  assign record_done = take & (phase_q == LAST_KCODE);

  // TAG QUEUE
  logic                 tag_empty;
  logic [TAG_BITS-1:0]  head_tag;

  psu_tag_queue u_tag_queue (
    .clk      (clk),
    .rst      (rst),
    .push     (tag_push),
    .push_tag (tag_data),
    .full     (tag_full),
    .pop      (record_done),
    .head_tag (head_tag),
    .empty    (tag_empty)
  );

  // OUTPUT SLOTS
  // Slot 0 drives the seed port. Complete records sit in the lowest slots and
  // the record being assembled in the slot after them.
  logic [RECORD_BITS-1:0]      slot_q [SLOTS];
  logic [RECORD_BITS-1:0]      slot_next [SLOTS];
  logic [SLOT_COUNT_BITS-1:0]  done_q;
  logic [SLOT_COUNT_BITS-1:0]  done_next;
  logic [SLOT_COUNT_BITS-1:0]  target;
  logic                        seed_valid_q;
  logic                        pop;

  assign pop = seed_valid & seed_ready;
  assign target = done_q - SLOT_COUNT_BITS'(pop);
  assign done_next = done_q - SLOT_COUNT_BITS'(pop) + SLOT_COUNT_BITS'(record_done);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (pop && slot < SLOTS - 1) begin
        slot_next[slot] = slot_q[slot + 1];
      end else begin
        slot_next[slot] = slot_q[slot];
      end
      if (take && target == SLOT_COUNT_BITS'(slot)) begin
        case (phase_q)
          2'd0:    slot_next[slot][TAG_BITS +: RESULT_BITS] = link_data_q;
          2'd1:    slot_next[slot][TAG_BITS + RESULT_BITS +: RESULT_BITS] = link_data_q;
          default: slot_next[slot][TAG_BITS + 2 * RESULT_BITS +: RESULT_BITS] = link_data_q;
        endcase
        if (record_done) begin
          slot_next[slot][TAG_BITS-1:0] = head_tag;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_q[slot] <= slot_next[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= '0;
      phase_q <= '0;
    end else begin
      done_q <= done_next;
      if (take) begin
        phase_q <= record_done ? '0 : phase_q + 1'b1;
      end
    end
  end

  // seed_valid is also held low by the logic reset, which lasts longer than
  // the port reset when the returning reset is late.
  always_ff @(posedge clk) begin
    if (port_rst | rst) begin
      seed_valid_q <= 1'b0;
    end else begin
      seed_valid_q <= done_next != '0;
    end
  end

  // The reset withdraws the record as soon as its pin falls.
  assign seed_valid = seed_valid_q & port_open;
  assign seed_data = slot_q[0];

  // REQUESTS
  // req_valid comes from a flop, so the wait after an accepted request is
  // one cycle shorter than the spacing it gives.
  logic [BLOCK_NUMBER_BITS-1:0]  requested_q;        // next block to request
  logic                          req_valid_q;
  logic [HOP_BITS-1:0]           req_tile_q;
  logic [WAIT_BITS-1:0]          wait_q;
  logic [SLOT_COUNT_BITS+1:0]    slots_claimed;
  logic                          accept;
  logic                          want;

  assign slots_claimed = (SLOT_COUNT_BITS + 2)'(done_q) + (SLOT_COUNT_BITS + 2)'(outstanding_q) +
                         (SLOT_COUNT_BITS + 2)'(req_valid_q);
  assign accept = req_valid_q & req_ready;
  assign want = ~req_valid_q & (wait_q == '0) & (requested_q != blocks_ready) &
                (slots_claimed < (SLOT_COUNT_BITS + 2)'(SLOTS));

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q <= 1'b0;
      requested_q <= '0;
      wait_q <= '0;
      outstanding_q <= '0;
    end else begin
      if (want) begin
        req_valid_q <= 1'b1;
      end else if (accept) begin
        req_valid_q <= 1'b0;
      end
      requested_q <= requested_q + BLOCK_NUMBER_BITS'(accept);
      if (accept) begin
        wait_q <= WAIT_BITS'(REQUEST_WAIT);
      end else if (wait_q != '0) begin
        wait_q <= wait_q - 1'b1;
      end
      outstanding_q <= outstanding_q + SLOT_COUNT_BITS'(accept) - SLOT_COUNT_BITS'(record_done);
    end
  end

  always_ff @(posedge clk) begin
    if (want) begin
      req_tile_q <= requested_q[HOP_BITS-1:0];
    end
  end

  assign req_valid = req_valid_q;
  assign req_tile = req_tile_q;

  // COUNTERS
  // The stray mark is registered before it is counted, so the beat decode and
  // the 32-bit increment each get a cycle. The count lags by one cycle. The
  // record count takes seed_ready as an enable, not as an addend, because the
  // port's input budget leaves no room for the carry chain behind it.
  logic [31:0]  records_out_q;
  logic [31:0]  stray_beats_q;
  logic         stray_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      records_out_q <= '0;
      stray_beats_q <= '0;
      stray_q <= 1'b0;
    end else begin
      if (pop) begin
        records_out_q <= records_out_q + 32'd1;
      end
      stray_beats_q <= stray_beats_q + 32'(stray_q);
      stray_q <= stray;
    end
  end

  assign records_out = records_out_q;
  assign stray_beats = stray_beats_q;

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
      assert (!(record_done && tag_empty))
        else $error("seed record completed with no tag queued");
      assert (!(tag_push && tag_full))
        else $error("tag pushed into a full queue");
    end
  end

endmodule
