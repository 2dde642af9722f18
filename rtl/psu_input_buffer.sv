// Texel input skid buffer, load-mode control and table load writer.
module psu_input_buffer
  import psu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   port_rst,
  input  logic                   port_open,       // falls with the reset pin

  // TEXEL PORT
  input  logic                   tex_valid,
  output logic                   tex_ready,
  input  logic [BLOCK_BITS-1:0]  tex_data,
  input  logic [TAG_BITS-1:0]    tex_tag,

  // BLOCKS TO THE ENGINE AND TAGS TO THE COLLECTOR
  output logic                   blk_valid,
  input  logic                   blk_ready,
  output logic [BLOCK_BITS-1:0]  blk_texels,
  output logic                   tag_push,
  output logic [TAG_BITS-1:0]    tag_data,
  input  logic                   tag_full,

  // TABLE WRITES TO THE READER
  output logic                   wr_valid,
  output logic [KCODE_BITS-1:0]  wr_table,
  output logic [ADDR_BITS-1:0]   wr_addr,
  output logic [WORD_BITS-1:0]   wr_data,
  output logic                   busy,            // a beat is held or being written

  // MODE CONTROL AND STATUS
  input  logic                   engine_idle,
  input  logic                   reader_idle,
  input  logic                   cmd_enter,
  input  logic                   cmd_leave,
  output logic                   load_mode,
  output logic                   change_pending,
  output logic [31:0]            blocks_in,
  output logic [31:0]            load_beats
);

  localparam int BEAT_BITS = TAG_BITS + BLOCK_BITS;
  localparam int WORDS_PER_BEAT = BLOCK_BITS / WORD_BITS;
  localparam int WORD_SELECT_BITS = $clog2(WORDS_PER_BEAT);
  localparam int GROUP_BITS = ADDR_BITS - WORD_SELECT_BITS;
  localparam int TABLE_LSB = 8;                          // tag bits 9:8 name the table
  localparam logic [KCODE_BITS-1:0] DISCARD_TABLE = 2'd3;

  // CAPTURE REGISTER
  // These flops take the pins every cycle with no enable in front, because the
  // input budget leaves no room for a mux. Whether the beat was accepted is
  // known one cycle later from the ready that the port showed.
  logic [BEAT_BITS-1:0]  capture_q;
  logic                  capture_seen_q;     // tex_valid as sampled
  logic                  ready_shown_q;      // tex_ready in the same cycle
  logic                  ready_q;
  logic                  capture_valid;

  always_ff @(posedge clk) begin
    capture_q <= {tex_tag, tex_data};
    capture_seen_q <= tex_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_shown_q <= 1'b0;
    end else begin
      ready_shown_q <= tex_ready;
    end
  end

  assign capture_valid = capture_seen_q & ready_shown_q;

  // SKID ENTRIES
  logic [BEAT_BITS-1:0]  hold_q [2];
  logic [1:0]            hold_count_q;
  logic [1:0]            hold_count_next;
  logic                  hold_first_load;
  logic                  hold_second_load;
  logic                  head_valid;
  logic [BEAT_BITS-1:0]  head;
  logic                  head_taken;

  assign head_valid = (hold_count_q != 2'd0) | capture_valid;
  assign head = (hold_count_q != 2'd0) ? hold_q[0] : capture_q;

  always_comb begin
    hold_count_next = hold_count_q;
    hold_first_load = 1'b0;
    hold_second_load = 1'b0;
    if (hold_count_q == 2'd0) begin
      if (capture_valid & ~head_taken) begin
        hold_count_next = 2'd1;
        hold_first_load = 1'b1;
      end
    end else if (head_taken) begin
      hold_count_next = hold_count_q - 2'd1 + {1'b0, capture_valid};
      hold_first_load = 1'b1;
      hold_second_load = capture_valid & (hold_count_q == 2'd2);
    end else if (capture_valid) begin
      hold_count_next = hold_count_q + 2'd1;
      hold_second_load = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_first_load) begin
      hold_q[0] <= (hold_count_q == 2'd2) ? hold_q[1] : capture_q;
    end
    if (hold_second_load) begin
      hold_q[1] <= capture_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count_q <= 2'd0;
    end else begin
      hold_count_q <= hold_count_next;
    end
  end

  // BLOCK HANDOFF
  logic [TAG_BITS-1:0]  head_tag;
  logic                 block_take;
  logic                 handoff_q;

  assign head_tag = head[BEAT_BITS-1:BLOCK_BITS];
  assign blk_valid = head_valid & ~load_mode & ~tag_full;
  assign blk_texels = head[BLOCK_BITS-1:0];
  assign block_take = blk_valid & blk_ready;
  assign tag_push = block_take;
  assign tag_data = head_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      handoff_q <= 1'b0;
    end else begin
      handoff_q <= block_take;
    end
  end

  // LOAD WRITER
  logic                         write_step;
  logic                         write_done;
  logic [WORD_SELECT_BITS-1:0]  word_q;
  logic [KCODE_BITS-1:0]        head_table;
  logic [WORD_BITS-1:0]         head_word;
  logic                         wr_valid_q;
  logic                         write_step_q;
  logic [KCODE_BITS-1:0]        wr_table_q;
  logic [ADDR_BITS-1:0]         wr_addr_q;
  logic [WORD_BITS-1:0]         wr_data_q;

  assign write_step = head_valid & load_mode;
  assign write_done = write_step & (word_q == WORD_SELECT_BITS'(WORDS_PER_BEAT - 1));
  assign head_table = head_tag[TABLE_LSB +: KCODE_BITS];
  always_comb begin
    head_word = head[WORD_BITS-1:0];
    for (int word = 1; word < WORDS_PER_BEAT; word++) begin
      if (word_q == WORD_SELECT_BITS'(word)) begin
        head_word = head[word * WORD_BITS +: WORD_BITS];
      end
    end
  end
  assign head_taken = block_take | write_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_q <= '0;
      wr_valid_q <= 1'b0;
      write_step_q <= 1'b0;
    end else begin
      if (write_step) begin
        word_q <= word_q + 1'b1;
      end
      wr_valid_q <= write_step & (head_table != DISCARD_TABLE);
      write_step_q <= write_step;
    end
  end

  always_ff @(posedge clk) begin
    wr_table_q <= head_table;
    wr_addr_q <= {head_tag[GROUP_BITS-1:0], word_q};
    wr_data_q <= head_word;
  end

  assign wr_valid = wr_valid_q;
  assign wr_table = wr_table_q;
  assign wr_addr = wr_addr_q;
  assign wr_data = wr_data_q;

  // BUSY
  // A beat counts from the cycle after the edge that accepts it until its
  // last word leaves the writer, a discarded beat too. The reader's write
  // register and the engine cover it from there.
  assign busy = head_valid | write_step_q;

  // MODE CONTROL
  logic  load_mode_q;
  logic  load_mode_next;
  logic  pending_q;
  logic  pending_next;
  logic  target_q;           // 1: load mode requested
  logic  command;
  logic  skid_empty;
  logic  apply;

  // Both commands at once count as none, as at the register interface.
  assign command = cmd_enter ^ cmd_leave;

  // A change waits one cycle after a block handoff, so that the engine's idle
  // flag already counts that block.
  assign skid_empty = (hold_count_q == 2'd0) & ~capture_valid & ~ready_q;
  assign apply = pending_q & skid_empty & ~wr_valid_q & ~handoff_q & engine_idle & reader_idle;
  assign pending_next = (pending_q & ~apply) | command;
  assign load_mode_next = apply ? target_q : load_mode_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_mode_q <= 1'b0;
      pending_q <= 1'b0;
      target_q <= 1'b0;
    end else begin
      load_mode_q <= load_mode_next;
      pending_q <= pending_next;
      if (command) begin
        target_q <= cmd_enter;
      end
    end
  end

  assign load_mode = load_mode_q;
  assign change_pending = pending_q;

  // PORT READY
  // One more beat can arrive after ready falls, so ready is given only while
  // the entries can take it. In load mode a beat takes four cycles to write,
  // so ready is given for one cycle at a time and only to an empty buffer.
  logic  ready_next;

  always_comb begin
    if (pending_next) begin
      ready_next = 1'b0;
    end else if (load_mode_next) begin
      ready_next = (hold_count_next == 2'd0) & ~ready_q;
    end else begin
      ready_next = (hold_count_next == 2'd0) | ((hold_count_next == 2'd1) & ~ready_q);
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst | rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // The reset closes the port as soon as its pin falls, so that no beat is
  // taken at an edge at which the reset is already low.
  assign tex_ready = ready_q & port_open;

  // COUNTERS
  logic [31:0]  blocks_in_q;
  logic [31:0]  load_beats_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      blocks_in_q <= '0;
      load_beats_q <= '0;
    end else if (capture_valid) begin
      if (load_mode_q) begin
        load_beats_q <= load_beats_q + 32'd1;
      end else begin
        blocks_in_q <= blocks_in_q + 32'd1;
      end
    end
  end

  assign blocks_in = blocks_in_q;
  assign load_beats = load_beats_q;

endmodule
