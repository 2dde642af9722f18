`timescale 1ns/1ps

module psu_tb;
  import psu_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_BLOCKS_IN = 12'h00C;
  localparam logic [11:0] ADDR_RECORDS_OUT = 12'h010;
  localparam logic [11:0] ADDR_LOAD_BEATS = 12'h014;
  localparam logic [11:0] ADDR_STRAY_BEATS = 12'h018;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h020;

  localparam logic [31:0] STATUS_LOAD_MODE = 32'h01;
  localparam logic [31:0] STATUS_CMD_BUSY = 32'h02;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h04;
  localparam logic [31:0] STATUS_IDLE = 32'h08;
  localparam logic [31:0] STATUS_CHANGE_PENDING = 32'h10;
  localparam logic [31:0] STATUS_ALL = 32'h1F;

  localparam logic [31:0] COMMAND_ENTER = 32'h1;
  localparam logic [31:0] COMMAND_LEAVE = 32'h2;

  localparam logic [31:0] IRQ_MODE = 32'h1;
  localparam logic [31:0] IRQ_RECORD = 32'h2;
  localparam logic [31:0] IRQ_DRAIN = 32'h8;
  localparam logic [31:0] IRQ_SNAPSHOT = 32'hF;
  localparam logic [31:0] IRQ_CMD_DONE = 32'h10;
  localparam logic [31:0] IRQ_ALL = 32'h1F;

  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h03, 8'(LANES)};

  // VECTORS
  localparam int BEAT_BITS = TAG_BITS + BLOCK_BITS;
  localparam int LOAD_BEAT_COUNT = 3 * WORDS / 4;
  localparam int RANDOM_COUNT = 256;
  localparam int SPECIAL_COUNT = 64;
  localparam int HALF_LIMIT = 128;
  localparam int SEEDS = 1024;

  // A reset is taken as seen at the ports from the fifth sampled low edge,
  // which allows two synchronizer flops and one sequencer stage. apb_irq is
  // registered behind the interrupt registers and gets two edges more.
  localparam int RESET_SEEN_EDGES = 5;
  localparam int IRQ_CLEAR_EDGES = RESET_SEEN_EDGES + 2;

  // DESIGN PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic tex_valid = 1'b0;
  logic tex_ready;
  logic [BLOCK_BITS-1:0] tex_data = '0;
  logic [TAG_BITS-1:0] tex_tag = '0;
  logic seed_valid;
  logic seed_ready = 1'b0;
  logic [RECORD_BITS-1:0] seed_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  psu dut (
    .clk,
    .rst_n,
    .pclk,
    .presetn,
    .tex_valid,
    .tex_ready,
    .tex_data,
    .tex_tag,
    .seed_valid,
    .seed_ready,
    .seed_data,
    .apb_psel,
    .apb_penable,
    .apb_pwrite,
    .apb_paddr,
    .apb_pwdata,
    .apb_prdata,
    .apb_pready,
    .apb_pslverr,
    .apb_irq,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // RUN CONTROL
  string test_name = "";
  int failures = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %s (cycle %0d, %0.1f ns)", message, cycle, $realtime);
    if (failures >= 10) begin
      $display("BENCH FAIL stopped after %0d errors", failures);
      $finish;
    end
  endfunction

  // CLOCKS
  real period_ns = 0.709;
  int clk_high_ps;
  int clk_low_ps;
  realtime clk_fall_time = 0.0;
  realtime pclk_fall_time = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(clk_low_ps * 0.001);
      clk = 1'b1;
      #(clk_high_ps * 0.001);
      clk_fall_time = $realtime;
      clk = 1'b0;
    end
  end

  initial begin
    #2.3;
    forever begin
      #5.0;
      if (pclk) pclk_fall_time = $realtime;
      pclk = ~pclk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // VECTOR FILES
  logic [BEAT_BITS-1:0] load_beats [0:LOAD_BEAT_COUNT-1];
  logic [BEAT_BITS-1:0] random_blocks [0:RANDOM_COUNT-1];
  logic [RECORD_BITS-1:0] random_records [0:RANDOM_COUNT-1];
  logic [3*LABEL_BITS-1:0] random_labels [0:RANDOM_COUNT-1];
  logic [BEAT_BITS-1:0] special_blocks [0:SPECIAL_COUNT-1];
  logic [RECORD_BITS-1:0] special_records [0:SPECIAL_COUNT-1];
  logic [BEAT_BITS-1:0] half_blocks [0:HALF_LIMIT-1];
  logic [RECORD_BITS-1:0] half_records [0:HALF_LIMIT-1];
  int half_count = 0;

  // Every array is filled with ones first, a value that no file holds in its
  // last line, because a missing or short file is only a warning.
  task automatic read_vectors();
    foreach (load_beats[i]) load_beats[i] = '1;
    foreach (random_blocks[i]) random_blocks[i] = '1;
    foreach (random_records[i]) random_records[i] = '1;
    foreach (random_labels[i]) random_labels[i] = '1;
    foreach (special_blocks[i]) special_blocks[i] = '1;
    foreach (special_records[i]) special_records[i] = '1;
    foreach (half_blocks[i]) half_blocks[i] = '1;
    foreach (half_records[i]) half_records[i] = '1;
    $readmemh("tests/cases/load_beats.hex", load_beats);
    $readmemh("tests/cases/blocks_random.hex", random_blocks);
    $readmemh("tests/cases/records_random.hex", random_records);
    $readmemh("tests/cases/labels_random.hex", random_labels);
    $readmemh("tests/cases/blocks_special.hex", special_blocks);
    $readmemh("tests/cases/records_special.hex", special_records);
    $readmemh("tests/cases/blocks_halves.hex", half_blocks);
    $readmemh("tests/cases/records_halves.hex", half_records);
    if (load_beats[LOAD_BEAT_COUNT-1] === '1) fail("tests/cases/load_beats.hex missing or short");
    if (random_blocks[RANDOM_COUNT-1] === '1) fail("tests/cases/blocks_random.hex missing or short");
    if (random_records[RANDOM_COUNT-1] === '1) fail("tests/cases/records_random.hex missing or short");
    if (random_labels[RANDOM_COUNT-1] === '1) fail("tests/cases/labels_random.hex missing or short");
    if (special_blocks[SPECIAL_COUNT-1] === '1) fail("tests/cases/blocks_special.hex missing or short");
    if (special_records[SPECIAL_COUNT-1] === '1) fail("tests/cases/records_special.hex missing or short");
    while (half_count < HALF_LIMIT && half_blocks[half_count] !== '1) half_count++;
    if (half_count == 0 || half_count == HALF_LIMIT)
      fail($sformatf("tests/cases/blocks_halves.hex missing or too long (%0d lines read)", half_count));
    else if (half_records[half_count-1] === '1 || half_records[half_count] !== '1)
      fail("tests/cases/records_halves.hex and blocks_halves.hex differ in length");
    foreach (random_blocks[i])
      if (random_blocks[i][BEAT_BITS-1:BLOCK_BITS] !== random_records[i][TAG_BITS-1:0])
        fail($sformatf("random block %0d and its record carry different tags", i));
    foreach (special_blocks[i])
      if (special_blocks[i][BEAT_BITS-1:BLOCK_BITS] !== special_records[i][TAG_BITS-1:0])
        fail($sformatf("special block %0d and its record carry different tags", i));
    for (int i = 0; i < half_count; i++)
      if (half_blocks[i][BEAT_BITS-1:BLOCK_BITS] !== half_records[i][TAG_BITS-1:0])
        fail($sformatf("half block %0d and its record carry different tags", i));
  endtask

  // SCOREBOARD
  typedef struct packed {
    logic lossable;                   // accepted before a core reset
    logic [RECORD_BITS-1:0] record;
  } expected_t;

  expected_t expected[$];
  int lost_records = 0;

  function automatic int outstanding();
    int count = 0;
    foreach (expected[i])
      if (!expected[i].lossable) count++;
    return count;
  endfunction

  // TEXEL SOURCE
  typedef struct packed {
    logic is_block;
    logic [TAG_BITS-1:0] tag;
    logic [BLOCK_BITS-1:0] data;
    logic [RECORD_BITS-1:0] record;
  } beat_t;

  beat_t source_queue[$];
  int source_rate = 100;              // percent of idle cycles in which the next beat is offered
  int blocks_since_reset = 0;
  int loads_since_reset = 0;
  int blocks_accepted = 0;
  int loads_accepted = 0;
  longint last_block_cycle = 0;
  longint last_progress_cycle = 0;
  longint load_not_before = 0;        // earliest cycle for the next load beat, 0 when unchecked
  logic [15:0] tag_serial = 16'h0;

  always @(posedge clk) begin
    beat_t beat;

    if (!rst_n) begin
      foreach (expected[i]) expected[i].lossable = 1'b1;
      blocks_since_reset = 0;
      loads_since_reset = 0;
    end

    if (tex_valid && tex_ready === 1'b1) begin
      beat = source_queue.pop_front();
      last_progress_cycle = cycle;
      if (beat.is_block) begin
        expected.push_back('{lossable: !rst_n, record: beat.record});
        blocks_accepted++;
        if (rst_n) blocks_since_reset++;
        last_block_cycle = cycle;
      end else begin
        loads_accepted++;
        if (rst_n) loads_since_reset++;
        if (load_not_before != 0 && cycle < load_not_before)
          fail($sformatf("load beat taken %0d cycles after the last block, before a sweep could end",
                         cycle - last_block_cycle));
        load_not_before = 0;
      end
    end

    if (!tex_valid || tex_ready === 1'b1) begin
      if (source_queue.size() > 0 && $urandom_range(99) < source_rate) begin
        tex_valid <= 1'b1;
        tex_tag <= source_queue[0].tag;
        tex_data <= source_queue[0].data;
      end else begin
        tex_valid <= 1'b0;
      end
    end
  end

  function automatic logic [TAG_BITS-1:0] next_tag();
    tag_serial++;
    return tag_serial * 16'h9E37 + 16'h3A5C;
  endfunction

  function automatic void queue_block(input logic [BLOCK_BITS-1:0] texels, input logic [RECORD_BITS-1:0] record);
    beat_t beat;
    beat.is_block = 1'b1;
    beat.tag = next_tag();
    beat.data = texels;
    beat.record = {record[RECORD_BITS-1:TAG_BITS], beat.tag};
    source_queue.push_back(beat);
  endfunction

  int random_next = 0;

  function automatic void queue_random(input int count);
    repeat (count) begin
      queue_block(random_blocks[random_next][BLOCK_BITS-1:0], random_records[random_next]);
      random_next = (random_next + 1) % RANDOM_COUNT;
    end
  endfunction

  function automatic void queue_special(input int index);
    queue_block(special_blocks[index][BLOCK_BITS-1:0], special_records[index]);
  endfunction

  function automatic void queue_half(input int index);
    queue_block(half_blocks[index][BLOCK_BITS-1:0], half_records[index]);
  endfunction

  function automatic void queue_load(input logic [BEAT_BITS-1:0] load);
    beat_t beat;
    beat.is_block = 1'b0;
    beat.tag = load[BEAT_BITS-1:BLOCK_BITS];
    beat.data = load[BLOCK_BITS-1:0];
    beat.record = '0;
    source_queue.push_back(beat);
  endfunction

  // Keeps the offered beat at the head, so tex_valid is never withdrawn.
  function automatic void trim_source(input int keep);
    while (source_queue.size() > keep) void'(source_queue.pop_back());
  endfunction

  // RESET WINDOWS AND UNKNOWN OUTPUTS
  // While the design must be in reset, no port may take a transfer. The
  // core's window runs until the reset wave has crossed all tiles.
  logic core_checks = 1'b0;
  int core_low_edges = 0;
  int core_since_fall = 0;
  int core_since_rise = 0;
  logic core_fell = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_low_edges == 0) core_since_fall = 0;
      core_low_edges++;
      core_since_rise = 0;
      core_fell = 1'b1;
    end else begin
      core_low_edges = 0;
      core_since_rise++;
    end
    core_since_fall++;
    if (core_fell && core_since_fall >= RESET_SEEN_EDGES) core_checks = 1'b1;

    if (core_fell && core_since_fall >= RESET_SEEN_EDGES && (!rst_n || core_since_rise <= TILES)) begin
      if (tex_ready === 1'b1)
        fail($sformatf("tex_ready high while the core is in reset (edge %0d after rst_n fell, %0d after it rose)",
                       core_since_fall, core_since_rise));
      if (seed_valid === 1'b1)
        fail($sformatf("seed_valid high while the core is in reset (edge %0d after rst_n fell, %0d after it rose)",
                       core_since_fall, core_since_rise));
    end

    if (core_checks && $isunknown(tex_ready)) fail("tex_ready unknown after reset");
    if (core_checks && $isunknown(seed_valid)) fail("seed_valid unknown after reset");
  end

  int apb_low_edges = 0;
  int apb_since_fall = 0;
  int apb_since_rise = 0;
  logic apb_fell = 1'b0;
  logic apb_checks = 1'b0;

  always @(posedge pclk) begin
    if (!presetn) begin
      if (apb_low_edges == 0) apb_since_fall = 0;
      apb_low_edges++;
      apb_since_rise = 0;
      apb_fell = 1'b1;
    end else begin
      apb_low_edges = 0;
      apb_since_rise++;
    end
    apb_since_fall++;
    if (apb_fell && apb_since_fall >= RESET_SEEN_EDGES) apb_checks = 1'b1;

    if (apb_fell && apb_since_fall >= RESET_SEEN_EDGES && (!presetn || apb_since_rise <= 2)) begin
      if (apb_pready === 1'b1)
        fail($sformatf("apb_pready high while the APB logic is in reset (edge %0d after presetn fell, %0d after it rose)",
                       apb_since_fall, apb_since_rise));
    end
    if (apb_fell && apb_since_fall >= IRQ_CLEAR_EDGES && !presetn && apb_irq === 1'b1)
      fail($sformatf("apb_irq high during APB reset (edge %0d after presetn fell)", apb_since_fall));

    if (apb_checks && $isunknown(apb_pready)) fail("apb_pready unknown after reset");
    if (apb_checks && $isunknown(apb_irq)) fail("apb_irq unknown after reset");
    if (apb_checks && apb_pready === 1'b1 && apb_psel && apb_penable) begin
      if ($isunknown(apb_pslverr)) fail("apb_pslverr unknown");
      if (!apb_pwrite && $isunknown(apb_prdata)) fail("apb_prdata unknown");
    end
  end

  // RESET RELEASE
  // The bench releases both pins at falling edges, so edge 1 is the next
  // rising edge of the domain's clock. From there the first texel beat with
  // tex_valid held is taken at clk edge 25, and an APB transfer set up in the
  // cycle after edge 1 completes at pclk edge 6.
  localparam int CORE_RELEASE_EDGE = 25;
  localparam int APB_RELEASE_EDGE = 6;

  logic core_released = 1'b0;         // rst_n released since the last rising edge
  int core_release_edge = 0;          // 0 while no count runs
  logic core_release_held = 1'b0;     // tex_valid high at every edge of the count
  int core_releases_timed = 0;
  int core_releases_required = 0;

  logic apb_released = 1'b0;
  int apb_release_edge = 0;
  int apb_releases_timed = 0;
  int apb_releases_required = 0;

  task automatic release_core_reset();
    if ($realtime != clk_fall_time || clk !== 1'b0) fail("rst_n released away from a falling clk edge");
    rst_n = 1'b1;
    core_released = 1'b1;
  endtask

  task automatic release_apb_reset();
    if ($realtime != pclk_fall_time || pclk !== 1'b0) fail("presetn released away from a falling pclk edge");
    presetn = 1'b1;
    apb_released = 1'b1;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      core_release_edge = 0;
    end else if (core_released) begin
      core_release_edge = 1;
      core_release_held = 1'b1;
    end else if (core_release_edge > 0) begin
      core_release_edge++;
    end
    core_released = 1'b0;

    if (core_release_edge > 0) begin
      core_release_held &= tex_valid;
      if (!core_release_held) begin
        core_release_edge = 0;
      end else if (tex_ready === 1'b1 && core_release_edge < CORE_RELEASE_EDGE) begin
        fail($sformatf("texel beat taken at clk edge %0d after the core reset, expected edge %0d",
                       core_release_edge, CORE_RELEASE_EDGE));
        core_release_edge = 0;
      end else if (core_release_edge == CORE_RELEASE_EDGE) begin
        if (tex_ready !== 1'b1)
          fail($sformatf("no texel beat taken at clk edge %0d after the core reset with tex_valid held",
                         CORE_RELEASE_EDGE));
        core_releases_timed++;
        core_release_edge = 0;
      end
    end
  end

  // Only a transfer whose setup phase is sampled at edge 2 is timed. One
  // that is already under way at edge 1 is left to the reset windows.
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_release_edge = 0;
    end else if (apb_released) begin
      apb_release_edge = 1;
    end else if (apb_release_edge > 0) begin
      apb_release_edge++;
    end
    apb_released = 1'b0;

    if (apb_release_edge == 1 && apb_psel) apb_release_edge = 0;
    if (apb_release_edge == 2 && !(apb_psel && !apb_penable)) apb_release_edge = 0;

    if (apb_release_edge > 2) begin
      if (!(apb_psel && apb_penable)) begin
        fail($sformatf("APB transfer left at pclk edge %0d after the APB reset before it completed", apb_release_edge));
        apb_release_edge = 0;
      end else if (apb_pready === 1'b1 && apb_release_edge < APB_RELEASE_EDGE) begin
        fail($sformatf("APB transfer completed at pclk edge %0d after the APB reset, expected edge %0d",
                       apb_release_edge, APB_RELEASE_EDGE));
        apb_release_edge = 0;
      end else if (apb_release_edge == APB_RELEASE_EDGE) begin
        if (apb_pready !== 1'b1)
          fail($sformatf("APB transfer not completed at pclk edge %0d after the APB reset", APB_RELEASE_EDGE));
        apb_releases_timed++;
        apb_release_edge = 0;
      end
    end
  end

  // SEED SINK
  int sink_rate = 100;                // percent of cycles with seed_ready high
  logic sink_hold = 1'b0;             // seed_ready held low
  int records_received = 0;
  int records_since_reset = 0;
  int bursts_since_reset = 0;
  longint last_record_cycle = -1;
  longint record_cycles[$];
  logic stalled = 1'b0;
  logic [RECORD_BITS-1:0] stalled_data;

  function automatic void check_record(input logic [RECORD_BITS-1:0] record, input logic taken);
    while (expected.size() > 0 && expected[0].lossable && expected[0].record[TAG_BITS-1:0] !== record[TAG_BITS-1:0]) begin
      void'(expected.pop_front());
      lost_records++;
    end
    if (expected.size() == 0) begin
      fail($sformatf("record with tag %04h for a block not sent", record[TAG_BITS-1:0]));
    end else if (expected[0].record !== record) begin
      fail($sformatf("record %049h, expected %049h", record, expected[0].record));
      if (taken) void'(expected.pop_front());
    end else if (taken) begin
      void'(expected.pop_front());
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      records_since_reset = 0;
      bursts_since_reset = 0;
      last_record_cycle = -1;
    end

    if (core_checks && seed_valid === 1'b1) begin
      if ($isunknown(seed_data)) fail("seed_data unknown while seed_valid is high");
      if (stalled && seed_data !== stalled_data) fail("seed_data changed while seed_ready was low");
      check_record(seed_data, seed_ready);
    end else if (stalled && rst_n) begin
      fail("seed_valid dropped while seed_ready was low");
    end

    if (core_checks && seed_valid === 1'b1 && seed_ready) begin
      last_progress_cycle = cycle;
      records_received++;
      if (rst_n) begin
        records_since_reset++;
        if (last_record_cycle < 0 || cycle - last_record_cycle > longint'(SWEEP_BEATS) / 4) bursts_since_reset++;
        last_record_cycle = cycle;
        record_cycles.push_back(cycle);
      end
    end

    // The fall of rst_n withdraws a record on offer at once, so a record
    // held back is checked only at edges with rst_n high.
    stalled = rst_n && core_since_rise > TILES && seed_valid === 1'b1 && !seed_ready;
    stalled_data = seed_data;
    seed_ready <= !sink_hold && $urandom_range(99) < sink_rate;
  end

  // STRAY BEATS
  // No run at the ports can make a stray beat. Where tb/psu_stray_source.sv
  // is compiled in, a source bound into tile 0 forces result beats into the
  // tile's result input, which the top ties to 0, as many as the bench asks
  // for. Each beat reaches the collector through 16 tile registers and its
  // link register.
  localparam logic [31:0] IRQ_STRAY = 32'h4;

  int stray_sources = 0;              // sources that take part, one where compiled in
  int stray_wanted = 0;               // beats still to send
  int stray_spacing = 0;              // most idle cycles between two beats
  int stray_sent = 0;

  // APB MASTER
  // Signals change at falling pclk edges and pready is sampled at rising ones.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr, input logic now = 1'b0);
    int waits = 0;
    if (!now) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 32) begin
        fail($sformatf("no apb_pready for address %03h", address));
        break;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    if (waits > 0 && apb_since_rise > 8) fail($sformatf("wait state on address %03h", address));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic slverr);
    apb_transfer(1'b0, address, '0, data, slverr);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic slverr);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused, slverr);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    logic slverr;
    apb_read(address, data, slverr);
    if (slverr) fail($sformatf("%s: pslverr on read of %03h", what, address));
    else if ((data & mask) !== value) fail($sformatf("%s: read %08h from %03h, expected %08h under %08h", what, data, address, value, mask));
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic error,
                              input string what);
    logic slverr;
    apb_write(address, data, slverr);
    if (slverr !== error) fail($sformatf("%s: pslverr %b on write of %03h, expected %b", what, slverr, address, error));
  endtask

  task automatic read_error(input logic [11:0] address);
    logic [31:0] data;
    logic slverr;
    apb_read(address, data, slverr);
    if (slverr !== 1'b1) fail($sformatf("no pslverr on read of %03h", address));
    if (data !== '0) fail($sformatf("read of %03h with pslverr returned %08h", address, data));
  endtask

  // Status and counters come from a snapshot that lags the core, so they are polled.
  task automatic wait_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input string what, input int reads = 48);
    logic [31:0] data;
    logic slverr;
    for (int n = 0; n < reads; n++) begin
      apb_read(address, data, slverr);
      if (slverr) begin
        fail($sformatf("%s: pslverr on read of %03h", what, address));
        return;
      end
      if ((data & mask) === value) return;
    end
    fail($sformatf("%s: %03h reads %08h, expected %08h under %08h", what, address, data, value, mask));
  endtask

  task automatic send_command(input logic [31:0] command);
    logic slverr;
    wait_register(ADDR_STATUS, STATUS_CMD_BUSY, '0, "command handshake idle");
    apb_write(ADDR_COMMAND, command, slverr);
    if (slverr) fail($sformatf("pslverr on command %0d", command));
  endtask

  // DRAIN MODEL
  // IRQ_STATUS[3] is predicted from the ports. A spell of work that holds a
  // block, or at least a table of load beats, must set DRAIN once the core
  // has been quiet for longer than the snapshot lag, unless a reset met the
  // spell. A clear or an APB reset made while the core is quiet leaves
  // nothing that could set the bit again. Elsewhere it is not predicted.
  localparam int QUIET_CYCLES = 400;
  localparam int DRAIN_LOAD_BEATS = WORDS / 4;

  longint busy_cycle = -longint'(QUIET_CYCLES);   // last clk cycle with a beat on offer or a record owed
  int model_blocks = 0;
  int model_loads = 0;
  int spell_blocks = 0;               // taken since the core was last quiet
  int spell_loads = 0;
  logic spell_reset = 1'b0;           // the current spell is not predicted
  logic drain_owed = 1'b0;            // IRQ_STATUS[3] must read 1
  logic drain_barred = 1'b0;          // IRQ_STATUS[3] must read 0
  int drain_predictions = 0;
  logic [4:0] enable_model = '0;
  logic [6:0] model_last = '0;
  int model_age = 0;                  // pclk edges since the prediction or the enables changed
  logic irq_reported = 1'b0;          // apb_irq already failed against this prediction

  function automatic logic quiet();
    return cycle - busy_cycle >= longint'(QUIET_CYCLES);
  endfunction

  function automatic logic [31:0] drain_expected(input string what);
    if (drain_owed) return IRQ_DRAIN;
    if (!drain_barred) fail($sformatf("%s: IRQ_STATUS.DRAIN not predicted here", what));
    return '0;
  endfunction

  always @(posedge clk) begin
    if (tex_valid || source_queue.size() > 0 || expected.size() > 0) begin
      busy_cycle = cycle;
      drain_barred = 1'b0;
    end
    spell_blocks += blocks_accepted - model_blocks;
    spell_loads += loads_accepted - model_loads;
    model_blocks = blocks_accepted;
    model_loads = loads_accepted;
    if (!rst_n && !quiet()) spell_reset = 1'b1;

    if (quiet() && (spell_blocks > 0 || spell_loads > 0 || spell_reset)) begin
      if (!spell_reset && (spell_blocks > 0 || spell_loads >= DRAIN_LOAD_BEATS)) drain_owed = 1'b1;
      spell_blocks = 0;
      spell_loads = 0;
      spell_reset = 1'b0;
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      if (!quiet()) spell_reset = 1'b1;
      drain_owed = 1'b0;
      drain_barred = quiet();
      enable_model = '0;
    end else if (apb_psel && apb_penable && apb_pready === 1'b1 && apb_pslverr === 1'b0) begin
      if (apb_pwrite && apb_paddr == ADDR_IRQ_ENABLE) enable_model = apb_pwdata[4:0];
      if (apb_pwrite && apb_paddr == ADDR_IRQ_STATUS && apb_pwdata[3]) begin
        drain_owed = 1'b0;
        drain_barred = quiet();

        // A clear while records are owed leaves their drain to come. One
        // after the last record may meet the event itself.
        if (!quiet() && outstanding() == 0) spell_reset = 1'b1;
      end
      if (!apb_pwrite && apb_paddr == ADDR_IRQ_STATUS && (drain_owed || drain_barred)) begin
        drain_predictions++;
        if (drain_owed && !apb_prdata[3]) fail("IRQ_STATUS.DRAIN reads 0 after a spell of work has drained");
        if (drain_barred && apb_prdata[3]) fail("IRQ_STATUS.DRAIN reads 1 with the core quiet since the bit was cleared");
      end
    end

    if ({drain_owed, drain_barred, enable_model} != model_last) begin
      model_age = 0;
      irq_reported = 1'b0;
    end else begin
      model_age++;
    end
    model_last = {drain_owed, drain_barred, enable_model};
    if (presetn && model_age >= 2 && !irq_reported) begin
      if (drain_owed && enable_model[3] && apb_irq !== 1'b1) begin
        fail("apb_irq low with DRAIN owed and enabled");
        irq_reported = 1'b1;
      end
      if (drain_barred && enable_model == IRQ_DRAIN[4:0] && apb_irq !== 1'b0) begin
        fail("apb_irq high with DRAIN alone enabled and clear");
        irq_reported = 1'b1;
      end
    end
  end

  // CMD_DONE MODEL
  // IRQ_STATUS[4] is predicted from the APB port. An accepted command raises
  // CMD_BUSY, and a STATUS read that shows it at 0 again, or the acceptance of
  // the next command, proves that the fall and its setting event are past. A
  // clear settles the bit at 0 only while no command is open. The fall of a
  // command that an APB reset meets may come inside the reset or just after
  // it, so whether it sets the bit is left to the cmd_done run.
  localparam logic [1:0] DONE_UNKNOWN = 2'd0;
  localparam logic [1:0] DONE_SET = 2'd1;
  localparam logic [1:0] DONE_CLEAR = 2'd2;

  logic [1:0] done_model = DONE_UNKNOWN;
  logic command_open = 1'b0;          // accepted, and CMD_BUSY not yet seen at 0
  logic command_unsure = 1'b0;        // the open command's fall may not leave the bit set
  logic [4:0] done_enable = '0;
  logic [6:0] done_last = '0;
  int done_age = 0;
  logic done_reported = 1'b0;
  int done_predictions = 0;

  function automatic logic [31:0] done_expected(input string what);
    if (done_model == DONE_SET) return IRQ_CMD_DONE;
    if (done_model != DONE_CLEAR) fail($sformatf("%s: IRQ_STATUS.CMD_DONE not predicted here", what));
    return '0;
  endfunction

  function automatic void close_command();
    if (command_open) done_model = command_unsure ? DONE_UNKNOWN : DONE_SET;
    command_open = 1'b0;
    command_unsure = 1'b0;
  endfunction

  // No transfer completes at an edge with presetn low, so one that
  // completes is taken before the reset.
  always @(posedge pclk) begin
    if (apb_psel && apb_penable && apb_pready === 1'b1 && apb_pslverr === 1'b0) begin
      if (!apb_pwrite && apb_paddr == ADDR_STATUS) begin
        if (apb_prdata[1] === 1'b0) begin
          close_command();
        end else if (!command_open) begin
          fail("STATUS.CMD_BUSY reads 1 with no command accepted since it read 0");
          command_open = 1'b1;
          command_unsure = 1'b1;
        end
      end

      // The acceptance shows CMD_BUSY at 0 in its setup cycle.
      if (apb_pwrite && apb_paddr == ADDR_COMMAND && apb_pwdata[1:0] != 2'b00) begin
        close_command();
        command_open = 1'b1;
        if (done_model != DONE_SET) done_model = DONE_UNKNOWN;
      end

      if (apb_pwrite && apb_paddr == ADDR_IRQ_STATUS && apb_pwdata[4]) begin
        if (command_open) begin
          command_unsure = 1'b1;
          done_model = DONE_UNKNOWN;
        end else begin
          done_model = DONE_CLEAR;
        end
      end
      if (apb_pwrite && apb_paddr == ADDR_IRQ_ENABLE) done_enable = apb_pwdata[4:0];

      if (!apb_pwrite && apb_paddr == ADDR_IRQ_STATUS) begin
        if (apb_prdata[31:5] !== '0) fail($sformatf("IRQ_STATUS reads %08h, bits above CMD_DONE must be 0", apb_prdata));
        if (done_model != DONE_UNKNOWN) done_predictions++;
        if (done_model == DONE_SET && apb_prdata[4] !== 1'b1)
          fail("IRQ_STATUS.CMD_DONE reads 0 after CMD_BUSY was seen to fall");
        if (done_model == DONE_CLEAR && apb_prdata[4] !== 1'b0)
          fail("IRQ_STATUS.CMD_DONE reads 1 with no command ended since it was cleared");
      end
      if (!apb_pwrite && apb_paddr == ADDR_IRQ_ENABLE && apb_prdata !== 32'(done_enable))
        fail($sformatf("IRQ_ENABLE reads %08h, expected %08h with CMD_DONE's enable in bit 4", apb_prdata, done_enable));
    end

    if (!presetn) begin
      command_unsure |= command_open;
      done_model = command_open ? DONE_UNKNOWN : DONE_CLEAR;
      done_enable = '0;
    end

    if ({done_model, done_enable} != done_last) begin
      done_age = 0;
      done_reported = 1'b0;
    end else begin
      done_age++;
    end
    done_last = {done_model, done_enable};
    if (presetn && done_age >= 2 && !done_reported) begin
      if (done_model == DONE_SET && done_enable[4] && apb_irq !== 1'b1) begin
        fail("apb_irq low with CMD_DONE set and enabled");
        done_reported = 1'b1;
      end
      if (done_model == DONE_CLEAR && done_enable == IRQ_CMD_DONE[4:0] && apb_irq !== 1'b0) begin
        fail("apb_irq high with CMD_DONE alone enabled and clear");
        done_reported = 1'b1;
      end
    end
  end

  // SEQUENCES
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_tex_ready(input string what, input int limit = 400);
    int n = 0;
    while (tex_ready !== 1'b1 && n < limit) begin
      @(negedge clk);
      n++;
    end
    if (tex_ready !== 1'b1) fail($sformatf("tex_ready still low %0d cycles after %s", limit, what));
  endtask

  task automatic pulse_core_reset(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    release_core_reset();
  endtask

  task automatic pulse_core_reset_with_read(input int low_cycles);
    logic [31:0] data;
    logic slverr;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    fork
      release_core_reset();
      apb_read(ADDR_STATUS, data, slverr);
    join
    if (slverr) fail("pslverr on a STATUS read right after a core reset");
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(negedge pclk);
    release_apb_reset();
    @(negedge clk);
    release_core_reset();
    wait_tex_ready("the first reset");
  endtask

  // Waits while the source or the unit still owes progress.
  task automatic wait_progress(input logic records, input string what);
    longint limit = 4 * SWEEP_BEATS + 1500;
    last_progress_cycle = cycle;
    while (source_queue.size() > 0 || tex_valid || (records && outstanding() > 0)) begin
      @(negedge clk);
      if (cycle - last_progress_cycle > limit) begin
        fail($sformatf("%s: no progress for %0d cycles (%0d beats unsent, %0d records owed)",
                       what, limit, source_queue.size(), outstanding()));
        source_queue.delete();
        expected.delete();
        return;
      end
    end
  endtask

  task automatic wait_sent(input string what);
    wait_progress(1'b0, what);
  endtask

  task automatic drain(input string what);
    wait_progress(1'b1, what);
    lost_records += expected.size();
    expected.delete();
  endtask

  task automatic load_tables(input int first, input int count);
    for (int b = first; b < first + count; b++) queue_load(load_beats[b]);
  endtask

  task automatic boot_load();
    send_command(COMMAND_ENTER);
    wait_register(ADDR_STATUS, STATUS_LOAD_MODE, STATUS_LOAD_MODE, "load mode entered");
    load_tables(0, LOAD_BEAT_COUNT);
    wait_sent("boot load");
    send_command(COMMAND_LEAVE);
    wait_register(ADDR_STATUS, STATUS_LOAD_MODE | STATUS_CHANGE_PENDING, '0, "load mode left");
  endtask

  int core_resets = 0;

  task automatic finish_run();
    logic [31:0] data;
    logic slverr;
    drain("end of run");
    wait_cycles(300);
    wait_register(ADDR_BLOCKS_IN, '1, blocks_since_reset, "BLOCKS_IN at the end");
    wait_register(ADDR_RECORDS_OUT, '1, records_since_reset, "RECORDS_OUT at the end");
    read_expect(ADDR_LOAD_BEATS, '1, loads_since_reset, "LOAD_BEATS at the end");
    if (core_resets == 0) read_expect(ADDR_STRAY_BEATS, '1, stray_sent, "STRAY_BEATS at the end");
    wait_register(ADDR_STATUS, STATUS_ALL, STATUS_IDLE, "STATUS at the end");
    wait_cycles(QUIET_CYCLES);
    apb_read(ADDR_IRQ_STATUS, data, slverr);
    if (slverr) fail("pslverr on an IRQ_STATUS read at the end");
    if (core_releases_timed < core_releases_required)
      fail($sformatf("%0d core reset releases timed, %0d required", core_releases_timed, core_releases_required));
    if (apb_releases_timed < apb_releases_required)
      fail($sformatf("%0d APB reset releases timed, %0d required", apb_releases_timed, apb_releases_required));
    @(negedge clk);
    $display("run %s: %0d core and %0d APB reset releases timed", test_name, core_releases_timed, apb_releases_timed);
    $display("run %s: %0d blocks, %0d load beats, %0d records, %0d records lost to core resets",
             test_name, blocks_accepted, loads_accepted, records_received, lost_records);
    $display("run %s: %0d IRQ_STATUS reads with DRAIN predicted", test_name, drain_predictions);
    $display("run %s: %0d IRQ_STATUS reads with CMD_DONE predicted", test_name, done_predictions);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", failures);
    $finish;
  endtask

  // SCORING FOR CHANGED TABLES
  // Records against a table set that the model files do not cover are formed
  // here from the model's label sets.
  logic [PATTERN_BITS-1:0] table_image [0:2][0:SEEDS-1];
  int permutation [0:23][0:3];

  function automatic void make_permutations();
    int n = 0;
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < 4; c++)
          for (int d = 0; d < 4; d++)
            if (a != b && a != c && a != d && b != c && b != d && c != d) begin
              permutation[n][0] = a;
              permutation[n][1] = b;
              permutation[n][2] = c;
              permutation[n][3] = d;
              n++;
            end
  endfunction

  function automatic void write_image(input logic [BEAT_BITS-1:0] load);
    int table_code = int'(load[BLOCK_BITS+9 -: 2]);
    int group = int'(load[BLOCK_BITS+5 -: 6]);
    if (table_code == 3) return;
    for (int word = 0; word < 4; word++)
      for (int slot = 0; slot < 4; slot++)
        table_image[table_code][16 * group + 4 * word + slot] = load[WORD_BITS * word + PATTERN_BITS * slot +: PATTERN_BITS];
  endfunction

  function automatic logic [RESULT_BITS-1:0] rank_seeds(input logic [LABEL_BITS-1:0] labels, input int table_code);
    int best_mismatch [0:LIST_DEPTH-1];
    int best_seed [0:LIST_DEPTH-1];
    logic [RESULT_BITS-1:0] result;
    foreach (best_mismatch[e]) begin
      best_mismatch[e] = TEXELS + 1;
      best_seed[e] = 0;
    end
    for (int seed = 0; seed < SEEDS; seed++) begin
      int overlap [0:3][0:3];
      int best = 0;
      int mismatch;
      logic [PATTERN_BITS-1:0] pattern;
      pattern = table_image[table_code][seed];
      foreach (overlap[i, j]) overlap[i][j] = 0;
      for (int t = 0; t < TEXELS; t++) overlap[labels[2*t +: 2]][pattern[2*t +: 2]]++;
      for (int p = 0; p < 24; p++) begin
        int sum = overlap[0][permutation[p][0]] + overlap[1][permutation[p][1]]
                + overlap[2][permutation[p][2]] + overlap[3][permutation[p][3]];
        if (sum > best) best = sum;
      end
      mismatch = TEXELS - best;
      for (int e = 0; e < LIST_DEPTH; e++) begin
        if (mismatch < best_mismatch[e]) begin
          for (int m = LIST_DEPTH - 1; m > e; m--) begin
            best_mismatch[m] = best_mismatch[m-1];
            best_seed[m] = best_seed[m-1];
          end
          best_mismatch[e] = mismatch;
          best_seed[e] = seed;
          break;
        end
      end
    end
    for (int e = 0; e < LIST_DEPTH; e++)
      result[ENTRY_BITS*e +: ENTRY_BITS] = {MISMATCH_BITS'(best_mismatch[e]), SEED_BITS'(best_seed[e])};
    return result;
  endfunction

  function automatic logic [RECORD_BITS-1:0] score_block(input logic [3*LABEL_BITS-1:0] label_sets,
                                                         input logic [TAG_BITS-1:0] tag);
    return {rank_seeds(label_sets[2*LABEL_BITS +: LABEL_BITS], 2),
            rank_seeds(label_sets[LABEL_BITS +: LABEL_BITS], 1),
            rank_seeds(label_sets[0 +: LABEL_BITS], 0),
            tag};
  endfunction

  // RUNS

  // A stray beat must never meet a request, so beats are sent only with every
  // record out, or within the first sweep after blocks are sent from idle. A
  // request waits for the end of a sweep, which cannot come sooner than
  // SWEEP_BEATS cycles after the first block is taken.
  localparam int STRAY_IDLE_BEATS = 6;
  localparam int STRAY_FLIGHT_BEATS = 40;
  localparam int STRAY_LONG_BEATS = 32768;

  task automatic send_strays(input int count, input int spacing, input string what);
    longint start = cycle;
    stray_spacing = spacing;
    stray_wanted = count;
    while (stray_wanted > 0) begin
      @(negedge clk);
      if (cycle - start > longint'(count) * longint'(spacing + 1) + 100) begin
        fail($sformatf("%s: %0d stray beats not sent", what, stray_wanted));
        stray_wanted = 0;
      end
    end
    wait_cycles(TILES + 8);
  endtask

  // +stray_source makes a build without the source fail instead of leaving
  // the strays out.
  task automatic run_stray();
    start_common();
    read_expect(ADDR_ID, '1, ID_VALUE, "ID");
    queue_random(6);
    drain("boot blocks");
    read_expect(ADDR_STRAY_BEATS, '1, '0, "STRAY_BEATS before any stray beat");
    read_expect(ADDR_IRQ_STATUS, IRQ_STRAY, '0, "IRQ_STATUS.STRAY before any stray beat");
    if (stray_sources == 0 && !$test$plusargs("stray_source")) begin
      $display("run %s: no stray source compiled in, no beat sent", test_name);
    end else if (stray_sources != 1) begin
      fail($sformatf("%0d stray sources in tile 0, expected 1", stray_sources));
    end else begin
      send_all_strays();
      queue_random(2);
    end
    finish_run();
  endtask

  task automatic send_all_strays();
    int blocks_before;
    longint first_cycle;

    // strays while idle, with STRAY masked
    send_strays(STRAY_IDLE_BEATS, 2, "strays while idle");
    wait_register(ADDR_STRAY_BEATS, '1, stray_sent, "STRAY_BEATS after strays while idle");
    read_expect(ADDR_IRQ_STATUS, IRQ_STRAY, IRQ_STRAY, "IRQ_STATUS.STRAY after strays while idle");
    repeat (2) @(negedge pclk);
    if (apb_irq !== 1'b0) fail("apb_irq high with STRAY pending and masked");

    // STRAY enabled alone, then cleared
    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_STRAY, 1'b0, 1'b1, "IRQ_ENABLE.STRAY alone");
    write_irq_follows(ADDR_IRQ_STATUS, IRQ_STRAY, 1'b1, 1'b0, "IRQ_STATUS.STRAY clear");
    read_expect(ADDR_IRQ_STATUS, IRQ_STRAY, '0, "IRQ_STATUS.STRAY cleared");
    repeat (24) @(negedge pclk);
    read_expect(ADDR_IRQ_STATUS, IRQ_STRAY, '0, "IRQ_STATUS.STRAY with no new stray beat");
    if (apb_irq !== 1'b0) fail("apb_irq high with no new stray beat");

    // strays in the first sweep of blocks sent from idle
    blocks_before = blocks_accepted;
    queue_random(3);
    first_cycle = cycle;
    while (blocks_accepted == blocks_before && cycle - first_cycle < 400) @(negedge clk);
    first_cycle = last_block_cycle;
    wait_cycles(16);
    send_strays(STRAY_FLIGHT_BEATS, 3, "strays with blocks in flight");
    if (blocks_accepted == blocks_before || cycle - first_cycle >= longint'(SWEEP_BEATS))
      fail($sformatf("strays with blocks in flight arrived %0d cycles after the first block, beyond its sweep",
                     cycle - first_cycle));
    if (outstanding() == 0) fail("no record owed while strays were sent with blocks in flight");
    $display("run %s: %0d strays with blocks in flight, all in by cycle %0d after the first block was taken",
             test_name, STRAY_FLIGHT_BEATS, cycle - first_cycle);
    wait_register(ADDR_STRAY_BEATS, '1, stray_sent, "STRAY_BEATS after strays with blocks in flight");
    read_expect(ADDR_IRQ_STATUS, IRQ_STRAY, IRQ_STRAY, "IRQ_STATUS.STRAY after strays with blocks in flight");
    repeat (2) @(negedge pclk);
    if (apb_irq !== 1'b1) fail("apb_irq low with STRAY pending and enabled");
    drain("blocks in flight with strays");
    write_irq_follows(ADDR_IRQ_STATUS, IRQ_STRAY, 1'b1, 1'b0, "IRQ_STATUS.STRAY clear after blocks in flight");

    // a long run while idle, so that bit 15 of STRAY_BEATS is set
    send_strays(STRAY_LONG_BEATS, 0, "long run of strays");
    wait_register(ADDR_STRAY_BEATS, '1, stray_sent, "STRAY_BEATS after the long run of strays");
    read_expect(ADDR_IRQ_STATUS, IRQ_STRAY, IRQ_STRAY, "IRQ_STATUS.STRAY after the long run of strays");
    write_irq_follows(ADDR_IRQ_STATUS, IRQ_STRAY, 1'b1, 1'b0, "IRQ_STATUS.STRAY clear after the long run");
    $display("run %s: %0d stray beats sent", test_name, stray_sent);
  endtask

  function automatic real block_cycles();
    int starts[$];
    foreach (record_cycles[i])
      if (i == 0 || record_cycles[i] - record_cycles[i-1] > longint'(SWEEP_BEATS) / 4) starts.push_back(i);
    if (starts.size() < 3) begin
      fail($sformatf("only %0d record bursts, no whole sweep to measure", starts.size()));
      return 0.0;
    end
    return real'(record_cycles[starts[starts.size()-1]] - record_cycles[starts[1]])
           / real'(starts[starts.size()-1] - starts[1]);
  endfunction

  task automatic run_workload();
    logic [31:0] id;
    logic slverr;
    start_common();
    apb_read(ADDR_ID, id, slverr);
    if (slverr || id !== ID_VALUE) fail($sformatf("ID reads %08h", id));
    record_cycles.delete();
    queue_random(RANDOM_COUNT);
    drain("workload");
    $display("FIGURE block_cycles %0.2f", block_cycles());
    $display("FIGURE lanes %0d", id[7:0]);
    finish_run();
  endtask

  task automatic run_backpressure();
    start_common();
    queue_random(112);
    fork
      begin
        wait_cycles(600);
        sink_hold = 1'b1;
        fork
          wait_cycles(250);
          write_expect(ADDR_IRQ_STATUS, IRQ_DRAIN, 1'b0, "IRQ_STATUS.DRAIN clear with records held back");
        join
        read_expect(ADDR_STATUS, STATUS_IDLE, '0, "STATUS.IDLE with records held back");
        read_expect(ADDR_IRQ_STATUS, IRQ_DRAIN, '0, "IRQ_STATUS.DRAIN with records held back");
        wait_cycles(150);
        sink_hold = 1'b0;
        sink_rate = 50;
        wait_cycles(1500);
        sink_hold = 1'b1;
        wait_cycles(900);
        sink_hold = 1'b0;
        sink_rate = 10;
        wait_cycles(1200);
        sink_rate = 85;
        wait_cycles(700);
        sink_hold = 1'b1;
        wait_cycles(400);
        sink_hold = 1'b0;
        sink_rate = 30;
      end
      drain("backpressure");
    join
    sink_rate = 100;
    finish_run();
  endtask

  task automatic run_gaps();
    start_common();

    // three tiles, then one that starts the next sweep while they sit it out
    queue_random(3);
    wait_sent("first three blocks");
    wait_cycles(200);
    queue_random(1);
    wait_cycles(500);
    queue_random(2);
    drain("partial sweeps");

    // a lone block, then a sweep time with every tile idle
    queue_random(1);
    drain("single block");
    wait_cycles(SWEEP_BEATS + 100);

    // slow input
    source_rate = 1;
    queue_random(24);
    drain("slow input");

    // bursts and gaps
    source_rate = 100;
    for (int burst = 0; burst < 5; burst++) begin
      queue_random(1 + $urandom_range(5));
      wait_sent("burst");
      wait_cycles($urandom_range(SWEEP_BEATS + 200));
    end
    source_rate = 40;
    sink_rate = 60;
    queue_random(12);
    finish_run();
  endtask

  task automatic run_ties();
    start_common();
    for (int i = 0; i < SPECIAL_COUNT; i++) queue_special(i);
    drain("special blocks");
    sink_rate = 70;
    for (int i = SPECIAL_COUNT - 1; i >= 0; i -= 3) queue_special(i);
    drain("special blocks in reverse");

    // half blocks through every tile and lane
    sink_rate = 100;
    send_halves();
    finish_run();
  endtask

  // Blocks go to the tiles in turn, so the set is sent once for each tile
  // with an odd period, and every block meets every tile.
  task automatic send_halves();
    for (int pass = 0; pass < TILES; pass++) begin
      for (int i = 0; i < half_count; i++) queue_half(i);
      if (half_count % 2 == 0) queue_random(1);
    end
  endtask

  task automatic run_apb();
    start_common();

    // identity, counters and status after the boot load
    read_expect(ADDR_ID, '1, ID_VALUE, "ID");
    wait_register(ADDR_LOAD_BEATS, '1, LOAD_BEAT_COUNT, "LOAD_BEATS after the boot load");
    read_expect(ADDR_BLOCKS_IN, '1, '0, "BLOCKS_IN after the boot load");
    read_expect(ADDR_RECORDS_OUT, '1, '0, "RECORDS_OUT after the boot load");
    read_expect(ADDR_STRAY_BEATS, '1, '0, "STRAY_BEATS after the boot load");
    wait_register(ADDR_STATUS, STATUS_ALL, STATUS_IDLE, "STATUS after the boot load");
    read_expect(ADDR_COMMAND, '1, '0, "COMMAND reads zero");

    // interrupt enable
    read_expect(ADDR_IRQ_ENABLE, '1, '0, "IRQ_ENABLE after reset");
    write_expect(ADDR_IRQ_ENABLE, '1, 1'b0, "IRQ_ENABLE write");
    read_expect(ADDR_IRQ_ENABLE, '1, IRQ_ALL, "IRQ_ENABLE holds five bits");
    write_expect(ADDR_IRQ_ENABLE, '0, 1'b0, "IRQ_ENABLE write");
    read_expect(ADDR_IRQ_ENABLE, '1, '0, "IRQ_ENABLE cleared");

    // mode interrupt from the boot load, cleared by writing one
    read_expect(ADDR_IRQ_STATUS, IRQ_MODE, IRQ_MODE, "IRQ_STATUS.MODE after the boot load");
    repeat (2) @(negedge pclk);
    if (apb_irq !== 1'b0) fail("apb_irq high with IRQ_ENABLE zero");
    write_expect(ADDR_IRQ_ENABLE, IRQ_MODE, 1'b0, "IRQ_ENABLE.MODE");
    repeat (2) @(negedge pclk);
    if (apb_irq !== 1'b1) fail("apb_irq low with MODE pending and enabled");
    write_expect(ADDR_IRQ_STATUS, IRQ_RECORD, 1'b0, "IRQ_STATUS write of another bit");
    read_expect(ADDR_IRQ_STATUS, IRQ_MODE, IRQ_MODE, "IRQ_STATUS.MODE kept");
    if (apb_irq !== 1'b1) fail("apb_irq dropped by clearing another bit");
    write_expect(ADDR_IRQ_STATUS, IRQ_MODE, 1'b0, "IRQ_STATUS.MODE clear");
    read_expect(ADDR_IRQ_STATUS, IRQ_MODE, '0, "IRQ_STATUS.MODE cleared");
    repeat (2) @(negedge pclk);
    if (apb_irq !== 1'b0) fail("apb_irq still high after the clear");
    write_expect(ADDR_IRQ_STATUS, 32'h7, 1'b0, "IRQ_STATUS clear all");
    read_expect(ADDR_IRQ_STATUS, '1, drain_expected("IRQ_STATUS idle") | done_expected("IRQ_STATUS idle"), "IRQ_STATUS idle");

    // record interrupt
    write_expect(ADDR_IRQ_ENABLE, IRQ_RECORD, 1'b0, "IRQ_ENABLE.RECORD");
    queue_random(6);
    drain("blocks for the record interrupt");
    wait_register(ADDR_RECORDS_OUT, '1, 6, "RECORDS_OUT after six blocks");
    read_expect(ADDR_BLOCKS_IN, '1, 6, "BLOCKS_IN after six blocks");
    read_expect(ADDR_IRQ_STATUS, IRQ_RECORD, IRQ_RECORD, "IRQ_STATUS.RECORD");
    repeat (2) @(negedge pclk);
    if (apb_irq !== 1'b1) fail("apb_irq low with RECORD pending and enabled");
    write_expect(ADDR_IRQ_STATUS, IRQ_RECORD, 1'b0, "IRQ_STATUS.RECORD clear");
    read_expect(ADDR_IRQ_STATUS, IRQ_RECORD, '0, "IRQ_STATUS.RECORD cleared");
    repeat (2) @(negedge pclk);
    if (apb_irq !== 1'b0) fail("apb_irq still high after the RECORD clear");

    // error responses
    read_error(12'h024);
    read_error(12'h040);
    read_error(12'h100);
    read_error(12'hFFC);
    read_error(12'h001);
    read_error(12'h002);
    read_error(12'h003);
    read_error(12'h006);
    read_error(12'h00D);
    read_error(12'h023);
    write_expect(12'h021, 32'h7, 1'b1, "unaligned write near IRQ_ENABLE");
    write_expect(12'h024, 32'h7, 1'b1, "unmapped write");
    write_expect(12'hFFC, 32'h7, 1'b1, "unmapped write");
    read_expect(ADDR_IRQ_ENABLE, '1, IRQ_RECORD, "IRQ_ENABLE after refused writes");
    write_expect(ADDR_ID, 32'h0, 1'b1, "write to ID");
    write_expect(ADDR_STATUS, 32'h1F, 1'b1, "write to STATUS");
    write_expect(ADDR_BLOCKS_IN, 32'h0, 1'b1, "write to BLOCKS_IN");
    write_expect(ADDR_RECORDS_OUT, 32'h0, 1'b1, "write to RECORDS_OUT");
    write_expect(ADDR_LOAD_BEATS, 32'h0, 1'b1, "write to LOAD_BEATS");
    write_expect(ADDR_STRAY_BEATS, 32'h5, 1'b1, "write to STRAY_BEATS");
    read_expect(ADDR_ID, '1, ID_VALUE, "ID after a refused write");
    wait_register(ADDR_BLOCKS_IN, '1, 6, "BLOCKS_IN after a refused write", 4);
    read_expect(ADDR_RECORDS_OUT, '1, 6, "RECORDS_OUT after a refused write");
    read_expect(ADDR_LOAD_BEATS, '1, LOAD_BEAT_COUNT, "LOAD_BEATS after a refused write");
    read_expect(ADDR_STRAY_BEATS, '1, '0, "STRAY_BEATS after a refused write");

    // commands that must do nothing
    write_expect(ADDR_COMMAND, 32'h0, 1'b0, "empty command");
    write_expect(ADDR_COMMAND, 32'h3, 1'b1, "both commands at once");
    write_expect(12'h009, COMMAND_ENTER, 1'b1, "unaligned command");
    repeat (16) @(negedge pclk);
    read_expect(ADDR_STATUS, STATUS_ALL, STATUS_IDLE, "STATUS after refused commands");

    // a command while the handshake of the last one is still running
    write_expect(ADDR_COMMAND, COMMAND_ENTER, 1'b0, "ENTER_LOAD");
    write_expect(ADDR_COMMAND, COMMAND_LEAVE, 1'b1, "LEAVE_LOAD while CMD_BUSY");
    wait_register(ADDR_STATUS, STATUS_LOAD_MODE, STATUS_LOAD_MODE, "load mode after ENTER_LOAD");
    repeat (24) @(negedge pclk);
    read_expect(ADDR_STATUS, STATUS_LOAD_MODE, STATUS_LOAD_MODE, "load mode kept after a refused LEAVE_LOAD");
    read_expect(ADDR_IRQ_STATUS, IRQ_MODE, IRQ_MODE, "IRQ_STATUS.MODE after ENTER_LOAD");
    send_command(COMMAND_LEAVE);
    wait_register(ADDR_STATUS, STATUS_LOAD_MODE | STATUS_CHANGE_PENDING, '0, "load mode left");

    // the same mode again changes nothing
    send_command(COMMAND_LEAVE);
    wait_register(ADDR_STATUS, STATUS_CMD_BUSY | STATUS_LOAD_MODE | STATUS_CHANGE_PENDING, '0, "LEAVE_LOAD in block mode");

    queue_random(4);
    drain("blocks after the commands");
    wait_register(ADDR_LOAD_BEATS, '1, LOAD_BEAT_COUNT, "LOAD_BEATS unchanged");
    finish_run();
  endtask

  // Waits for the first record of a whole sweep: the first burst after a
  // reset holds only the block that started the first sweep.
  task automatic wait_full_burst();
    longint start = cycle;
    while (bursts_since_reset < 2) begin
      @(negedge clk);
      if (cycle - start > 4 * SWEEP_BEATS) begin
        fail("no second burst of records");
        return;
      end
    end
  endtask

  // The first status snapshot after a core reset repeats the values from
  // before it, and the second takes a whole handshake round after
  // STATUS.CORE_RESET falls. A STATUS read that shows CORE_RESET, and the
  // BLOCKS_IN read straight after it, must therefore still show the state
  // from before the reset. The resets start and end at varied points of the
  // handshake.
  task automatic status_resets(input int resets);
    logic [31:0] status;
    logic [31:0] blocks_in;
    logic slverr;
    int blocks_before;
    int during;
    for (int n = 0; n < resets; n++) begin
      queue_random(1 + n % 3);
      drain("blocks before a core reset");
      send_command(COMMAND_ENTER);
      wait_register(ADDR_STATUS, STATUS_LOAD_MODE, STATUS_LOAD_MODE, "load mode before a core reset");
      wait_register(ADDR_BLOCKS_IN, '1, blocks_since_reset, "BLOCKS_IN before a core reset");
      blocks_before = blocks_since_reset;
      wait_cycles(29 * n + $urandom_range(28));

      core_resets++;
      @(negedge clk);
      rst_n = 1'b0;
      during = 0;
      for (int r = 0; r < 20; r++) begin
        if (r == 6) begin
          wait_cycles(1 + 7 * n);
          release_core_reset();
        end
        apb_read(ADDR_STATUS, status, slverr);
        if (slverr) fail("pslverr on a STATUS read during a core reset");
        if (!(status & STATUS_CORE_RESET)) begin
          if (r >= 6) break;
          continue;
        end
        during++;
        if ((status & STATUS_LOAD_MODE) !== STATUS_LOAD_MODE)
          fail($sformatf("STATUS reads %08h during a core reset that started in load mode", status));
        apb_read(ADDR_BLOCKS_IN, blocks_in, slverr);
        if (slverr) fail("pslverr on a BLOCKS_IN read during a core reset");
        if (blocks_in !== 32'(blocks_before))
          fail($sformatf("BLOCKS_IN reads %0d next to STATUS.CORE_RESET, %0d before the reset", blocks_in, blocks_before));
      end
      if (during == 0) fail("STATUS.CORE_RESET not seen during a core reset");
      wait_tex_ready("a core reset in load mode");
      wait_register(ADDR_STATUS, STATUS_LOAD_MODE | STATUS_CHANGE_PENDING, '0, "load mode after a core reset");
    end
  endtask

  task automatic run_core_reset();
    int offsets [5] = '{2, 11, 29, 7, 43};
    int low_cycles [5] = '{4, 4, 4, 3, 13};
    start_common();
    core_releases_required = $size(offsets);

    // mid-traffic with result requests in flight
    queue_random(24);
    foreach (offsets[n]) begin
      sink_rate = n % 2 == 1 ? 50 : 100;
      wait_full_burst();
      wait_cycles(offsets[n]);
      queue_random(24);
      core_resets++;
      pulse_core_reset(low_cycles[n]);
      if (!tex_valid) fail("no block offered when the core reset ended");
    end
    sink_rate = 100;
    drain("traffic after the core resets");
    wait_register(ADDR_BLOCKS_IN, '1, blocks_since_reset, "BLOCKS_IN since the core reset");
    wait_register(ADDR_RECORDS_OUT, '1, records_since_reset, "RECORDS_OUT since the core reset");

    // tiles idle and gated
    queue_random(5);
    drain("blocks before an idle reset");
    wait_cycles(200);
    core_resets++;
    pulse_core_reset(4);
    wait_tex_ready("a core reset");
    wait_register(ADDR_BLOCKS_IN, '1, '0, "BLOCKS_IN after a core reset");
    read_expect(ADDR_RECORDS_OUT, '1, '0, "RECORDS_OUT after a core reset");
    read_expect(ADDR_LOAD_BEATS, '1, '0, "LOAD_BEATS after a core reset");
    queue_random(20);
    drain("blocks after an idle reset");

    // load mode ends with a core reset, and the tables stay
    send_command(COMMAND_ENTER);
    wait_register(ADDR_STATUS, STATUS_LOAD_MODE, STATUS_LOAD_MODE, "load mode entered");
    load_tables(0, 8);
    wait_sent("load beats before a core reset");
    core_resets++;
    pulse_core_reset(4);
    wait_tex_ready("a core reset in load mode");
    wait_register(ADDR_STATUS, STATUS_LOAD_MODE | STATUS_CHANGE_PENDING, '0, "load mode after a core reset");
    read_expect(ADDR_LOAD_BEATS, '1, '0, "LOAD_BEATS after a core reset");

    // snapshots during core resets that start in load mode
    status_resets(12);
    queue_random(17);
    finish_run();
  endtask

  // After an APB reset the snapshot fields read 0 until the second snapshot
  // arrives. The first can be taken in the cycle that ends at edge 4, and the
  // second a round (at least 43 ns) later, so a read set up in the cycle that
  // ends at edge 8 must still show them at 0. The APB reset is long enough for
  // the core to wait with its request up, so the first snapshot comes as
  // early as it can.
  task automatic apb_reset_snapshot(input logic [11:0] address, input string what);
    logic [31:0] data;
    logic slverr;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (8) @(negedge pclk);
    apb_releases_required++;
    release_apb_reset();
    apb_read(address, data, slverr);
    if (slverr || data !== '0)
      fail($sformatf("%s reads %08h (pslverr %b) in the first cycle after an APB reset", what, data, slverr));
    apb_read(ADDR_STATUS, data, slverr);
    if (slverr || (data & (STATUS_LOAD_MODE | STATUS_IDLE | STATUS_CHANGE_PENDING)) !== '0)
      fail($sformatf("STATUS reads %08h (pslverr %b) before the first kept snapshot after an APB reset", data, slverr));
  endtask

  // A COMMAND write set up inside an APB reset waits for its end, then
  // completes without an error and starts its command.
  task automatic command_in_apb_reset();
    int waits = 0;
    logic slverr;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDR_COMMAND;
    apb_pwdata = COMMAND_LEAVE;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (2) @(negedge pclk);
    release_apb_reset();
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1 || waits > 12) break;
      waits++;
    end
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (waits > 12) fail("CMD_DONE check: COMMAND write held by an APB reset never completed");
    else if (slverr !== 1'b0) fail("CMD_DONE check: pslverr on a COMMAND write held by an APB reset");
    wait_mode('0, "CMD_DONE check: command written during an APB reset");
    read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, IRQ_CMD_DONE, "IRQ_STATUS.CMD_DONE for a command written during an APB reset");
  endtask

  // An APB reset leaves the command handshake at rest, so with no command
  // written CMD_BUSY reads 0 from the first transfer after it.
  task automatic apb_reset_no_command();
    logic [31:0] data;
    logic slverr;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (8) @(negedge pclk);
    apb_releases_required++;
    release_apb_reset();
    repeat (4) begin
      apb_read(ADDR_STATUS, data, slverr);
      if (slverr || (data & STATUS_CMD_BUSY) !== '0)
        fail($sformatf("STATUS reads %08h (pslverr %b) after an APB reset with no command written", data, slverr));
    end
  endtask

  task automatic run_apb_reset();
    int low_cycles [3] = '{2, 3, 7};
    logic [31:0] data;
    logic slverr;
    start_common_reset();
    apb_releases_required = $size(low_cycles);

    send_command(COMMAND_ENTER);
    wait_register(ADDR_STATUS, STATUS_LOAD_MODE, STATUS_LOAD_MODE, "load mode entered");
    write_expect(ADDR_IRQ_ENABLE, 32'h7, 1'b0, "IRQ_ENABLE");
    load_tables(0, LOAD_BEAT_COUNT);
    while (loads_accepted < LOAD_BEAT_COUNT / 2) @(negedge clk);

    // APB reset alone in the middle of the load, and a read in its first cycle after
    @(negedge pclk);
    presetn = 1'b0;
    repeat (10) @(negedge pclk);
    release_apb_reset();
    apb_transfer(1'b0, ADDR_IRQ_ENABLE, '0, data, slverr, 1'b1);
    if (slverr || data !== '0) fail($sformatf("IRQ_ENABLE reads %08h (pslverr %b) right after the APB reset", data, slverr));
    if (loads_accepted >= LOAD_BEAT_COUNT) fail("the load ended before the APB reset could meet it");

    read_expect(ADDR_IRQ_ENABLE, '1, '0, "IRQ_ENABLE after the APB reset");
    wait_register(ADDR_STATUS, STATUS_LOAD_MODE | STATUS_CORE_RESET, STATUS_LOAD_MODE, "load mode kept over the APB reset");
    wait_sent("rest of the boot load");
    wait_register(ADDR_LOAD_BEATS, '1, LOAD_BEAT_COUNT, "LOAD_BEATS over the APB reset");
    if (apb_irq !== 1'b0) fail("apb_irq high with IRQ_ENABLE back at zero");

    // short APB resets in load mode, each with a read set up in the cycle after edge 1
    foreach (low_cycles[n]) begin
      write_expect(ADDR_IRQ_ENABLE, 32'h7, 1'b0, "IRQ_ENABLE before a short APB reset");
      @(negedge pclk);
      presetn = 1'b0;
      repeat (low_cycles[n]) @(negedge pclk);
      release_apb_reset();
      apb_read(ADDR_IRQ_ENABLE, data, slverr);
      if (slverr || data !== '0)
        fail($sformatf("IRQ_ENABLE reads %08h (pslverr %b) after a short APB reset", data, slverr));
    end
    wait_register(ADDR_STATUS, STATUS_LOAD_MODE | STATUS_CORE_RESET, STATUS_LOAD_MODE, "load mode kept over the short APB resets");
    send_command(COMMAND_LEAVE);
    wait_register(ADDR_STATUS, STATUS_LOAD_MODE | STATUS_CHANGE_PENDING, '0, "load mode left");

    queue_random(24);
    drain("blocks after the short APB resets");

    // a short load and two blocks, so that each counter has low bits set
    send_command(COMMAND_ENTER);
    wait_register(ADDR_STATUS, STATUS_LOAD_MODE, STATUS_LOAD_MODE, "load mode entered for a short load");
    load_tables(0, 7);
    wait_sent("short load");
    send_command(COMMAND_LEAVE);
    wait_register(ADDR_STATUS, STATUS_LOAD_MODE | STATUS_CHANGE_PENDING, '0, "load mode left after a short load");
    queue_random(2);
    drain("blocks before the snapshot resets");
    wait_register(ADDR_LOAD_BEATS, '1, loads_since_reset, "LOAD_BEATS after a short load");
    wait_register(ADDR_BLOCKS_IN, '1, blocks_since_reset, "BLOCKS_IN after a short load");
    wait_register(ADDR_RECORDS_OUT, '1, records_since_reset, "RECORDS_OUT after a short load");

    // counters and snapshot fields after APB resets, and commands around them
    apb_reset_snapshot(ADDR_LOAD_BEATS, "LOAD_BEATS");
    apb_reset_snapshot(ADDR_BLOCKS_IN, "BLOCKS_IN");
    apb_reset_snapshot(ADDR_RECORDS_OUT, "RECORDS_OUT");
    command_in_apb_reset();
    apb_reset_no_command();
    finish_run();
  endtask

  // Offers APB transfers all through an APB reset. The reset falls in the
  // setup phase (offset 0) or the access phase (offset 1) of a write, and a
  // read is set up in the cycle of the release, or in the cycle after edge 1
  // when late is set.
  task automatic apb_reset_in_transfer(input int offset, input logic [31:0] value, input logic late = 1'b0);
    logic [31:0] data;
    logic slverr;
    logic done;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDR_IRQ_ENABLE;
    apb_pwdata = value;
    if (offset == 0) presetn = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    if (offset == 1) presetn = 1'b0;
    repeat (10) begin
      @(posedge pclk);
      done = apb_pready === 1'b1 && apb_penable;
      @(negedge pclk);
      if (!apb_penable) apb_penable = 1'b1;
      else if (done) apb_penable = 1'b0;
    end
    if (late) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    release_apb_reset();
    apb_transfer(1'b0, ADDR_IRQ_ENABLE, '0, data, slverr, !late);
    if (slverr || data !== '0)
      fail($sformatf("IRQ_ENABLE reads %08h (pslverr %b) in the first cycle after an APB reset", data, slverr));
  endtask

  task automatic run_port_reset();
    int low_cycles [3] = '{3, 5, 11};
    logic [31:0] data;
    logic slverr;
    int waited;
    start_common();
    core_releases_required = 1 + $size(low_cycles);
    apb_releases_required = 2;

    // core reset with a block offered, a record held back and an APB read under way
    sink_hold = 1'b1;
    queue_random(40);
    waited = 0;
    while (!(seed_valid === 1'b1 && tex_valid) && waited < 4 * SWEEP_BEATS) begin
      @(negedge clk);
      waited++;
    end
    if (seed_valid !== 1'b1) fail("no record waiting before the core reset");
    core_resets++;
    fork
      apb_read(ADDR_STATUS, data, slverr);
      begin
        while (!(apb_psel && apb_penable)) @(negedge clk);
        rst_n = 1'b0;
      end
    join
    if (slverr) fail("pslverr on a STATUS read during a core reset");
    sink_hold = 1'b0;
    trim_source(8);
    wait_register(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, "STATUS.CORE_RESET during a core reset", 6);
    do @(negedge clk); while (core_low_edges < 150);
    if (!tex_valid) fail("no block offered when the core reset ended");
    fork
      release_core_reset();
      apb_read(ADDR_STATUS, data, slverr);
    join
    if (slverr) fail("pslverr on a STATUS read right after a core reset");
    drain("blocks after the core reset");
    wait_register(ADDR_BLOCKS_IN, '1, blocks_since_reset, "BLOCKS_IN since the core reset");
    wait_register(ADDR_RECORDS_OUT, '1, records_since_reset, "RECORDS_OUT since the core reset");

    // short core resets in traffic, each released with an APB read under way
    sink_rate = 40;
    foreach (low_cycles[n]) begin
      queue_random(24);
      wait_cycles(200 + 150 * n);
      core_resets++;
      pulse_core_reset_with_read(low_cycles[n]);
      if (!tex_valid) fail("no block offered when the core reset ended");
      drain("blocks after a short core reset");
    end
    sink_rate = 100;
    wait_register(ADDR_BLOCKS_IN, '1, blocks_since_reset, "BLOCKS_IN after the short core resets");

    // APB resets with blocks offered and records held back
    queue_random(20);
    sink_rate = 40;
    write_expect(ADDR_IRQ_ENABLE, 32'h3, 1'b0, "IRQ_ENABLE before an APB reset");
    apb_reset_in_transfer(0, 32'h5);
    write_expect(ADDR_IRQ_ENABLE, IRQ_RECORD, 1'b0, "IRQ_ENABLE before an APB reset");
    wait_register(ADDR_IRQ_STATUS, IRQ_RECORD, IRQ_RECORD, "IRQ_STATUS.RECORD before an APB reset");
    repeat (2) @(negedge pclk);
    if (apb_irq !== 1'b1) fail("apb_irq low before the APB reset");
    apb_reset_in_transfer(1, 32'h6);
    repeat (2) @(negedge pclk);
    if (apb_irq !== 1'b0) fail("apb_irq high after an APB reset");
    apb_reset_in_transfer(0, 32'h3, 1'b1);
    apb_reset_in_transfer(1, 32'h7, 1'b1);
    read_expect(ADDR_ID, '1, ID_VALUE, "ID after the APB resets");
    sink_rate = 100;
    finish_run();
  endtask

  task automatic run_load_change();
    localparam int FLIGHT = 10;
    localparam int PROBES = 16;
    localparam int FIRST = 64;
    logic [BEAT_BITS-1:0] changed;
    logic [BEAT_BITS-1:0] discarded;
    logic [RECORD_BITS-1:0] new_records [PROBES];
    int differ = 0;
    start_common();

    // The changed set writes the k = 4 label sets of the probe blocks as the
    // patterns of seeds 1008 to 1023, the last that a sweep reads, so any
    // write during a sweep shows in the probes' records.
    make_permutations();
    foreach (load_beats[b]) write_image(load_beats[b]);
    for (int i = 0; i < PROBES; i++)
      if (score_block(random_labels[FIRST+i], random_records[FIRST+i][TAG_BITS-1:0]) !== random_records[FIRST+i])
        fail($sformatf("bench scoring disagrees with the model on random block %0d", FIRST + i));
    changed = '0;
    discarded = '0;
    for (int i = 0; i < PROBES; i++) begin
      changed[PATTERN_BITS*i +: PATTERN_BITS] = random_labels[FIRST+i][2*LABEL_BITS +: LABEL_BITS];
      discarded[PATTERN_BITS*i +: PATTERN_BITS] = random_labels[FIRST+i][0 +: LABEL_BITS];
    end
    changed[BEAT_BITS-1:BLOCK_BITS] = {6'b101101, 2'd2, 2'b11, 6'd63};     // ignored tag bits set
    discarded[BEAT_BITS-1:BLOCK_BITS] = {6'b010110, 2'd3, 2'b01, 6'd63};
    write_image(changed);
    write_image(discarded);
    for (int i = 0; i < PROBES; i++) begin
      new_records[i] = score_block(random_labels[FIRST+i], '0);
      if (new_records[i][RECORD_BITS-1:TAG_BITS] !== random_records[FIRST+i][RECORD_BITS-1:TAG_BITS]) differ++;
    end
    if (differ < PROBES) fail($sformatf("only %0d of %0d probe records change with the tables", differ, PROBES));

    // blocks in flight when load mode is asked for
    random_next = FIRST;
    queue_random(FLIGHT);
    wait_sent("blocks before the change");
    send_command(COMMAND_ENTER);
    wait_register(ADDR_STATUS, STATUS_CHANGE_PENDING, STATUS_CHANGE_PENDING, "STATUS.CHANGE_PENDING", 24);
    if (outstanding() == 0) fail("every record was out before the change was pending");

    // The first load beat waits at the port until the sweep of the last block has ended.
    load_not_before = last_block_cycle + longint'(SWEEP_BEATS);
    queue_load(changed);
    queue_load(discarded);
    for (int b = 0; b < LOAD_BEAT_COUNT; b++)
      if (load_beats[b][BEAT_BITS-1:BLOCK_BITS] != 16'h023F)
        queue_load({load_beats[b][BEAT_BITS-1:BLOCK_BITS] | 16'hFCC0, load_beats[b][BLOCK_BITS-1:0]});
    wait_sent("changed table set");
    drain("records of the blocks in flight");
    send_command(COMMAND_LEAVE);
    wait_register(ADDR_STATUS, STATUS_LOAD_MODE | STATUS_CHANGE_PENDING, '0, "load mode left");
    wait_register(ADDR_LOAD_BEATS, '1, 2 * LOAD_BEAT_COUNT + 1, "LOAD_BEATS after two loads");

    // the same blocks against the changed tables
    for (int i = 0; i < PROBES; i++)
      queue_block(random_blocks[FIRST+i][BLOCK_BITS-1:0], new_records[i]);
    finish_run();
  endtask

  // DRAIN INTERRUPT
  // DRAIN is set at most about 10 pclk cycles after IDLE rises in the core,
  // and apb_irq follows one cycle later. IDLE rises a few clk cycles after
  // the last record leaves.
  localparam int DRAIN_LATENCY = 13;
  localparam int RACE_ATTEMPTS = 8;

  task automatic wait_quiet(input string what);
    longint start = cycle;
    while (!quiet()) begin
      @(negedge clk);
      if (cycle - start > 4 * SWEEP_BEATS) begin
        fail($sformatf("%s: the core did not go quiet", what));
        return;
      end
    end
  endtask

  // A write changes apb_irq at the edge after its completion edge.
  task automatic write_irq_follows(input logic [11:0] address, input logic [31:0] data, input logic old_irq,
                                   input logic new_irq, input string what);
    write_expect(address, data, 1'b0, what);
    if (apb_irq !== old_irq) fail($sformatf("%s: apb_irq %b in the cycle after the write, expected %b", what, apb_irq, old_irq));
    @(negedge pclk);
    if (apb_irq !== new_irq) fail($sformatf("%s: apb_irq %b a cycle later, expected %b", what, apb_irq, new_irq));
  endtask

  // With DRAIN enabled alone, apb_irq must stay low while a record is owed,
  // and rise within DRAIN_LATENCY pclk cycles of the last one leaving.
  task automatic drain_to_irq(input string what);
    int waited = 0;
    fork
      drain(what);
      while (outstanding() > 0) begin
        if (apb_irq === 1'b1) begin
          fail($sformatf("%s: apb_irq high with %0d records owed", what, outstanding()));
          break;
        end
        @(negedge pclk);
      end
    join
    while (apb_irq !== 1'b1 && waited < 4 * DRAIN_LATENCY) begin
      @(negedge pclk);
      waited++;
    end
    if (apb_irq !== 1'b1) fail($sformatf("%s: no DRAIN interrupt after the last record", what));
    else if (waited > DRAIN_LATENCY)
      fail($sformatf("%s: apb_irq rose %0d pclk cycles after the last record, at most %0d expected",
                     what, waited, DRAIN_LATENCY));
    $display("run %s: %s, apb_irq %0d pclk cycles after the last record", test_name, what, waited);
  endtask

  // Writes of 1 to IRQ_STATUS[3] run back to back, one completing every
  // second pclk cycle, while a block drains with DRAIN enabled alone.
  // apb_irq shows the bit a cycle late, so it is high for one cycle when
  // the next write clears the bit, and for two when a write completed in
  // the cycle that set it and lost to the event.
  task automatic drain_clear_race(input int delay, output logic hit);
    logic completed[$];
    int rise = 0;
    int width = 0;
    hit = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDR_IRQ_STATUS;
    apb_pwdata = IRQ_DRAIN;
    for (int n = 1; n <= 3 * SWEEP_BEATS / 10; n++) begin
      if (n == 2 + delay) queue_random(1);
      @(posedge pclk);
      completed.push_back(apb_penable && apb_pready === 1'b1);
      if (apb_penable && apb_pready !== 1'b1) fail("wait state in a back-to-back write");
      if (!apb_penable && apb_pready !== 1'b0) fail("apb_pready high in the setup cycle of a back-to-back write");
      @(negedge pclk);
      apb_penable = !apb_penable;
      if (rise == 0 && apb_irq === 1'b1) rise = n;
      if (rise > 0 && apb_irq !== 1'b1) begin
        width = n - rise;
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (rise < 3 || width == 0) begin
      fail("no DRAIN pulse on apb_irq while IRQ_STATUS[3] was being cleared");
      return;
    end
    hit = completed[rise - 2];
    if (width != (hit ? 2 : 1))
      fail($sformatf("apb_irq high for %0d cycles where DRAIN was set %s a clearing write, %0d expected",
                     width, hit ? "with" : "between", hit ? 2 : 1));
  endtask

  task automatic run_drain();
    logic [31:0] status;
    logic slverr;
    logic hit;
    logic settled;
    int hits = 0;
    int misses = 0;
    int during = 0;
    start_common();
    read_expect(ADDR_ID, '1, ID_VALUE, "ID");
    wait_quiet("boot load");

    // set when the last record leaves, not when work starts
    write_expect(ADDR_IRQ_ENABLE, IRQ_DRAIN, 1'b0, "IRQ_ENABLE.DRAIN");
    write_expect(ADDR_IRQ_STATUS, IRQ_SNAPSHOT, 1'b0, "IRQ_STATUS clear with the core quiet");
    read_expect(ADDR_IRQ_STATUS, ~IRQ_CMD_DONE, '0, "IRQ_STATUS after the clear");
    if (apb_irq !== 1'b0) fail("apb_irq high after the clear");
    sink_hold = 1'b1;
    queue_random(2);
    wait_register(ADDR_STATUS, STATUS_IDLE, '0, "STATUS.IDLE with blocks in the core");
    read_expect(ADDR_IRQ_STATUS, IRQ_DRAIN, '0, "IRQ_STATUS.DRAIN as the core leaves IDLE");
    wait_cycles(SWEEP_BEATS + 300);
    read_expect(ADDR_STATUS, STATUS_IDLE, '0, "STATUS.IDLE with records held back");
    read_expect(ADDR_IRQ_STATUS, IRQ_DRAIN, '0, "IRQ_STATUS.DRAIN with records held back");

    // Once both sweeps have ended, only the records owed keep IDLE at 0.
    wait_cycles(SWEEP_BEATS + 300);
    read_expect(ADDR_STATUS, STATUS_IDLE, '0, "STATUS.IDLE with the sweeps ended and records held back");
    read_expect(ADDR_IRQ_STATUS, IRQ_DRAIN, '0, "IRQ_STATUS.DRAIN with the sweeps ended and records held back");
    sink_hold = 1'b0;
    drain_to_irq("two blocks held back");
    read_expect(ADDR_IRQ_STATUS, IRQ_DRAIN, IRQ_DRAIN, "IRQ_STATUS.DRAIN after the drain");
    wait_register(ADDR_STATUS, STATUS_IDLE, STATUS_IDLE, "STATUS.IDLE after the drain");

    // write 0 keeps, write 1 clears, IRQ_ENABLE[3] masks, apb_irq a cycle behind
    write_irq_follows(ADDR_IRQ_STATUS, IRQ_SNAPSHOT & ~IRQ_DRAIN, 1'b1, 1'b1, "IRQ_STATUS write of 0 to DRAIN");
    read_expect(ADDR_IRQ_STATUS, ~IRQ_CMD_DONE, IRQ_DRAIN, "IRQ_STATUS.DRAIN kept by a write of 0");
    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_SNAPSHOT & ~IRQ_DRAIN, 1'b1, 1'b0, "IRQ_ENABLE without DRAIN");
    repeat (4) @(negedge pclk);
    if (apb_irq !== 1'b0) fail("apb_irq high with DRAIN masked");
    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_DRAIN, 1'b0, 1'b1, "IRQ_ENABLE.DRAIN");
    write_irq_follows(ADDR_IRQ_STATUS, '0, 1'b1, 1'b1, "IRQ_STATUS write of zero");
    write_irq_follows(ADDR_IRQ_STATUS, IRQ_DRAIN, 1'b1, 1'b0, "IRQ_STATUS.DRAIN clear");
    read_expect(ADDR_IRQ_STATUS, ~IRQ_CMD_DONE, '0, "IRQ_STATUS after the DRAIN clear");

    // a core reset of a quiet core sets RECORD from the counters and not DRAIN
    wait_quiet("blocks before a core reset");
    write_expect(ADDR_IRQ_STATUS, IRQ_SNAPSHOT, 1'b0, "IRQ_STATUS clear before a core reset");
    core_resets++;
    pulse_core_reset(4);
    wait_tex_ready("a core reset of a quiet core");
    wait_register(ADDR_IRQ_STATUS, IRQ_RECORD, IRQ_RECORD, "IRQ_STATUS.RECORD after a core reset");
    wait_register(ADDR_RECORDS_OUT, '1, '0, "RECORDS_OUT after a core reset");
    repeat (20) @(negedge pclk);
    read_expect(ADDR_IRQ_STATUS, IRQ_DRAIN, '0, "IRQ_STATUS.DRAIN after a core reset of a quiet core");
    if (apb_irq !== 1'b0) fail("apb_irq high after a core reset of a quiet core");

    // a core reset of a busy core sets DRAIN from the second snapshot after it
    write_expect(ADDR_IRQ_STATUS, IRQ_SNAPSHOT, 1'b0, "IRQ_STATUS clear before a busy core reset");
    queue_random(3);
    wait_sent("blocks before a busy core reset");
    wait_register(ADDR_STATUS, STATUS_IDLE, '0, "STATUS.IDLE before a busy core reset");
    if (records_since_reset != 0) fail("a record left before the busy core reset");
    core_resets++;
    @(negedge clk);
    rst_n = 1'b0;
    for (int r = 0; r < 16; r++) begin
      if (r == 3) begin
        wait_cycles(1);
        release_core_reset();
      end
      apb_read(ADDR_STATUS, status, slverr);
      if ((status & STATUS_CORE_RESET) == '0) begin
        if (r >= 3) break;
        continue;
      end
      during++;
      read_expect(ADDR_IRQ_STATUS, IRQ_DRAIN, '0, "IRQ_STATUS.DRAIN next to STATUS.CORE_RESET");
    end
    if (during == 0) fail("STATUS.CORE_RESET not seen during a busy core reset");
    wait_tex_ready("a busy core reset");
    wait_register(ADDR_IRQ_STATUS, IRQ_DRAIN, IRQ_DRAIN, "IRQ_STATUS.DRAIN after a busy core reset");
    read_expect(ADDR_IRQ_STATUS, IRQ_MODE | IRQ_RECORD | IRQ_DRAIN, IRQ_DRAIN, "IRQ_STATUS after a busy core reset");
    if (apb_irq !== 1'b1) fail("apb_irq low after a busy core reset");
    drain("blocks lost to a core reset");

    // an APB reset of a quiet core: no bit from the first two snapshots
    queue_random(2);
    drain("blocks before an APB reset");
    wait_quiet("blocks before an APB reset");
    read_expect(ADDR_IRQ_STATUS, IRQ_DRAIN, IRQ_DRAIN, "IRQ_STATUS.DRAIN before an APB reset");
    @(negedge pclk);
    presetn = 1'b0;
    repeat (5) @(negedge pclk);
    release_apb_reset();

    // A read set up in the release cycle is answered before the kept snapshot arrives.
    apb_transfer(1'b0, ADDR_STATUS, '0, status, slverr, 1'b1);
    if (slverr || (status & (STATUS_LOAD_MODE | STATUS_IDLE | STATUS_CHANGE_PENDING)) !== '0)
      fail($sformatf("STATUS reads %08h (pslverr %b) before the first kept snapshot after an APB reset", status, slverr));
    write_expect(ADDR_IRQ_ENABLE, IRQ_SNAPSHOT, 1'b0, "IRQ_ENABLE after an APB reset");
    settled = 1'b0;
    fork
      begin
        wait_register(ADDR_STATUS, STATUS_IDLE, STATUS_IDLE, "STATUS.IDLE after an APB reset");
        wait_register(ADDR_RECORDS_OUT, '1, records_since_reset, "RECORDS_OUT after an APB reset");
        repeat (24) @(negedge pclk);
        settled = 1'b1;
      end
      while (!settled) begin
        if (apb_irq !== 1'b0) begin
          fail("apb_irq high after an APB reset of a quiet core");
          break;
        end
        @(negedge pclk);
      end
    join
    read_expect(ADDR_IRQ_STATUS, '1, '0, "IRQ_STATUS after an APB reset of a quiet core");

    // an APB reset of a busy core: the block's drain still sets DRAIN
    queue_random(1);
    wait_sent("block before an APB reset");
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    release_apb_reset();
    write_expect(ADDR_IRQ_ENABLE, IRQ_DRAIN, 1'b0, "IRQ_ENABLE.DRAIN after an APB reset");
    read_expect(ADDR_IRQ_STATUS, '1, '0, "IRQ_STATUS after an APB reset of a busy core");
    if (outstanding() == 0) fail("the record left before the APB reset had ended");
    drain_to_irq("a block across an APB reset");

    // a clearing write in the cycle that sets DRAIN loses
    write_expect(ADDR_IRQ_STATUS, IRQ_SNAPSHOT, 1'b0, "IRQ_STATUS clear before the clear race");
    for (int attempt = 0; attempt < RACE_ATTEMPTS && (hits == 0 || misses == 0); attempt++) begin
      wait_quiet("block of a clear race");
      if (apb_irq !== 1'b0) fail("apb_irq high before a clear race");
      drain_clear_race(attempt % 3, hit);
      if (hit) hits++;
      else misses++;
      drain("block of a clear race");
    end
    $display("run %s: %0d clearing writes met the setting cycle, %0d missed it", test_name, hits, misses);
    if (hits == 0) fail($sformatf("no clearing write met the cycle that set DRAIN in %0d attempts", RACE_ATTEMPTS));

    queue_random(3);
    finish_run();
  endtask

  // COMMAND DONE INTERRUPT
  // With CMD_DONE enabled alone, apb_irq shows IRQ_STATUS[4] one pclk cycle
  // late. A setting event in cycle t therefore raises apb_irq in cycle t + 2,
  // and the reads around the fall are checked against that cycle.
  localparam int DONE_ATTEMPTS = 12;
  localparam int DONE_READS = 12;
  localparam int DONE_WRITES = 14;

  longint pclk_cycle = 0;
  logic tracing = 1'b0;
  logic irq_trace [longint];          // apb_irq by pclk cycle

  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  always @(negedge pclk) if (tracing) irq_trace[pclk_cycle] = apb_irq;

  typedef struct {
    int idle;                         // pclk cycles with apb_psel low before the setup cycle
    logic write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic core_reset;                 // rst_n falls with the setup cycle, or with the access cycle when late
    logic apb_reset;                  // the same for presetn
    logic late;
    logic after;                      // presetn falls in the cycle after the transfer completes
    longint setup;
    logic [31:0] rdata;
    logic slverr;
    logic done;
  } transfer_t;

  transfer_t stream[$];

  function automatic void stream_add(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                     input int idle = 0);
    transfer_t transfer;
    transfer.idle = idle;
    transfer.write = write;
    transfer.address = address;
    transfer.wdata = wdata;
    transfer.core_reset = 1'b0;
    transfer.apb_reset = 1'b0;
    transfer.late = 1'b0;
    transfer.after = 1'b0;
    transfer.setup = 0;
    transfer.rdata = '0;
    transfer.slverr = 1'b0;
    transfer.done = 1'b0;
    stream.push_back(transfer);
  endfunction

  function automatic void stream_reads(input int count, input int idle);
    for (int n = 0; n < count; n++)
      stream_add(1'b0, n % 2 == 0 ? ADDR_STATUS : ADDR_IRQ_STATUS, '0, n == 0 ? idle : 0);
  endfunction

  // Runs the stream with apb_psel held between transfers that have no idle
  // cycles, so each completes in its first access cycle. With stop set, it
  // ends after the first write accepted without an error past the first.
  // A stream that starts a reset has no tail, so the reset's length is left
  // to the caller. A transfer whose setup or access cycle meets the fall of
  // presetn must not complete, and the master abandons it.
  task automatic run_stream(input logic stop = 1'b0, input int tail = 3);
    irq_trace.delete();
    tracing = 1'b1;
    @(negedge pclk);
    foreach (stream[i]) begin
      if (stream[i].idle > 0) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (stream[i].idle) @(negedge pclk);
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = stream[i].write;
      apb_paddr = stream[i].address;
      apb_pwdata = stream[i].wdata;
      stream[i].setup = pclk_cycle;
      if (stream[i].core_reset && !stream[i].late) rst_n = 1'b0;
      if (stream[i].apb_reset && !stream[i].late && !stream[i].after) presetn = 1'b0;
      @(negedge pclk);
      apb_penable = 1'b1;
      if (stream[i].core_reset && stream[i].late) rst_n = 1'b0;
      if (stream[i].apb_reset && stream[i].late && !stream[i].after) presetn = 1'b0;
      @(posedge pclk);
      stream[i].done = apb_pready === 1'b1;
      stream[i].rdata = apb_prdata;
      stream[i].slverr = apb_pslverr;
      @(negedge pclk);
      if (stream[i].apb_reset && !stream[i].after) begin
        if (stream[i].done)
          fail($sformatf("CMD_DONE check: transfer %0d of a stream to %03h completed after presetn fell",
                         i, stream[i].address));
        break;
      end
      if (!stream[i].done) begin
        fail($sformatf("CMD_DONE check: transfer %0d of a stream to %03h not completed in its first access cycle",
                       i, stream[i].address));
        break;
      end
      if (stream[i].apb_reset) begin
        presetn = 1'b0;
        break;
      end
      if (stop && i > 0 && stream[i].write && !stream[i].slverr) begin
        while (stream.size() > i + 1) void'(stream.pop_back());
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (tail) @(negedge pclk);
    tracing = 1'b0;
  endtask

  // First cycle at or after start with apb_irq high, or -1.
  function automatic longint irq_rise(input longint start);
    for (longint n = start; irq_trace.exists(n); n++)
      if (irq_trace[n] === 1'b1) return n;
    return -1;
  endfunction

  // Checks a stream that opens with an accepted command and goes on with
  // reads, while CMD_DONE is clear and enabled alone. CMD_BUSY is 1 from the
  // completion edge of the command (cycle setup + 2). Gives the setting
  // cycle against the last STATUS read that showed CMD_BUSY at 1, from 1 to
  // 4, or 0 where the reads leave it open.
  task automatic check_done_stream(input string what, output int phase);
    longint completion = stream[0].setup + 2;
    longint busy_last = completion;   // last cycle known to have CMD_BUSY at 1
    longint idle_first = -1;          // first cycle read with CMD_BUSY at 0
    logic busy_read = 1'b0;
    longint rise;
    longint setting;
    phase = 0;
    if (stream[0].slverr) fail($sformatf("%s: pslverr on the command", what));
    foreach (stream[i]) begin
      if (i == 0 || stream[i].address != ADDR_STATUS) continue;
      if (stream[i].rdata[1] === 1'b1) begin
        if (idle_first >= 0)
          fail($sformatf("%s: CMD_BUSY reads 1 in cycle %0d after it read 0 in cycle %0d",
                         what, stream[i].setup - completion, idle_first - completion));
        busy_last = stream[i].setup;
        busy_read = 1'b1;
      end else if (idle_first < 0) begin
        idle_first = stream[i].setup;
      end
    end
    if (idle_first < 0) begin
      fail($sformatf("%s: CMD_BUSY still 1 at the end of the reads, no fall for CMD_DONE", what));
      return;
    end
    rise = irq_rise(completion);
    if (rise < 0) begin
      fail($sformatf("%s: apb_irq did not rise for CMD_DONE", what));
      return;
    end
    setting = rise - 2;
    if (setting <= busy_last || setting > idle_first)
      fail($sformatf("%s: CMD_DONE set in cycle %0d after the command, but CMD_BUSY read 1 in cycle %0d and 0 in cycle %0d",
                     what, setting - completion, busy_last - completion, idle_first - completion));
    else if (busy_read && idle_first - busy_last == 4)
      phase = int'(setting - busy_last);
    foreach (stream[i])
      if (i > 0 && stream[i].address == ADDR_IRQ_STATUS && stream[i].rdata[4] !== (stream[i].setup > setting))
        fail($sformatf("%s: IRQ_STATUS.CMD_DONE reads %b in cycle %0d after the command, set in cycle %0d",
                       what, stream[i].rdata[4], stream[i].setup - completion, setting - completion));
    for (longint n = rise; irq_trace.exists(n); n++)
      if (irq_trace[n] !== 1'b1) begin
        fail($sformatf("%s: apb_irq fell in cycle %0d with CMD_DONE set and enabled", what, n - completion));
        break;
      end
  endtask

  // Stream of reads after a refused command or a clear: CMD_BUSY, CMD_DONE
  // and apb_irq must all stay 0.
  task automatic check_quiet_stream(input string what);
    foreach (stream[i]) begin
      if (stream[i].write) continue;
      if (stream[i].address == ADDR_STATUS && stream[i].rdata[1] !== 1'b0)
        fail($sformatf("%s: CMD_BUSY reads 1 with no command accepted (CMD_DONE check)", what));
      if (stream[i].address == ADDR_IRQ_STATUS && stream[i].rdata[4] !== 1'b0)
        fail($sformatf("%s: IRQ_STATUS.CMD_DONE reads 1", what));
    end
    if (irq_rise(stream[0].setup) >= 0) fail($sformatf("%s: apb_irq high with CMD_DONE alone enabled", what));
  endtask

  task automatic wait_mode(input logic [31:0] mode, input string what);
    wait_register(ADDR_STATUS, STATUS_LOAD_MODE | STATUS_CHANGE_PENDING | STATUS_CMD_BUSY, mode, what);
  endtask

  // Writes of 1 to IRQ_STATUS[4] run back to back after a command, one
  // completing every second cycle. apb_irq is high for one cycle when the
  // write after the setting event clears the bit, and for two when a write
  // completed in the setting cycle and lost to the event.
  task automatic done_clear_race(input logic [31:0] command, input int idle, output logic hit);
    longint rise;
    int width = 0;
    hit = 1'b0;
    stream.delete();
    stream_add(1'b1, ADDR_COMMAND, command);
    for (int n = 0; n < DONE_WRITES; n++) stream_add(1'b1, ADDR_IRQ_STATUS, IRQ_CMD_DONE, n == 0 ? idle : 0);
    run_stream();
    if (stream[0].slverr) fail("CMD_DONE clear race: pslverr on the command");
    rise = irq_rise(stream[0].setup + 2);
    if (rise < 0) begin
      fail("CMD_DONE clear race: no pulse on apb_irq while IRQ_STATUS[4] was being cleared");
      return;
    end
    while (irq_trace.exists(rise + width) && irq_trace[rise + width] === 1'b1) width++;
    foreach (stream[i])
      if (i > 0 && stream[i].setup + 1 == rise - 2) hit = 1'b1;
    if (width != (hit ? 2 : 1))
      fail($sformatf("CMD_DONE clear race: apb_irq high for %0d cycles where the bit was set %s a clearing write, %0d expected",
                     width, hit ? "with" : "between", hit ? 2 : 1));
  endtask

  // A command followed by STATUS reads back to back. IRQ_STATUS[4] first
  // reads 1 in cycle t + 1, and every read set up EFFECT_WAIT cycles or more
  // after that must show the command's effect: LOAD_MODE at the commanded
  // value, or CHANGE_PENDING while the change waits. Reads come every second
  // cycle, so a stream has either the read at the wait or the one a cycle
  // before it, which may show either value. at_wait and before_wait give 1
  // where that read showed the effect, 0 for the old value and -1 where the
  // stream has no such read.
  localparam int EFFECT_WAIT = 5;

  task automatic done_effect_stream(input logic [31:0] command, input logic waiting, input int idle,
                                    output int at_wait, output int before_wait);
    string what;
    int phase;
    longint rise;
    longint first_set;                // first setup cycle whose read returns CMD_DONE at 1
    longint offset;
    logic shown;
    longint first_shown = -1;
    string result = "no STATUS read at the wait or a cycle before it";
    at_wait = -1;
    before_wait = -1;
    what = command == COMMAND_ENTER ? "ENTER_LOAD" : "LEAVE_LOAD";
    if (waiting) what = {what, " with blocks in the sweep"};
    stream.delete();
    stream_add(1'b1, ADDR_COMMAND, command);
    for (int n = 0; n < DONE_READS; n++) stream_add(1'b0, ADDR_STATUS, '0, n == 0 ? idle : 0);
    run_stream();
    check_done_stream(what, phase);
    rise = irq_rise(stream[0].setup + 2);
    if (rise < 0) return;
    first_set = rise - 1;

    foreach (stream[i]) begin
      if (i == 0) continue;
      offset = stream[i].setup - first_set;
      shown = stream[i].rdata[0] === command[0] || stream[i].rdata[4] === 1'b1;
      if (offset >= EFFECT_WAIT && !shown)
        fail($sformatf("%s: STATUS reads %08h, set up %0d cycles after IRQ_STATUS.CMD_DONE first reads 1, without the command's effect",
                       what, stream[i].rdata, offset));
      if (offset == EFFECT_WAIT) begin
        at_wait = shown;
        if (waiting && stream[i].rdata[4] !== 1'b1)
          fail($sformatf("%s: STATUS reads %08h at the wait, no CHANGE_PENDING", what, stream[i].rdata));
      end
      if (offset == EFFECT_WAIT - 1) before_wait = shown;
      if (offset == EFFECT_WAIT - 1 || offset == EFFECT_WAIT) begin
        result = $sformatf("STATUS set up %0d cycles after it reads %08h", offset, stream[i].rdata);
        result = {result, shown ? " (effect)" : " (old value)"};
      end
      if (shown && first_shown < 0) first_shown = offset;
    end
    $display("run %s: %s, IRQ_STATUS.CMD_DONE first reads 1 in cycle %0d after the write completes, %s, effect first shown %0d cycles after it",
             test_name, what, first_set - stream[0].setup - 2, result, first_shown);
  endtask

  // The first transfer after an APB reset of three edges that met a command
  // clears CMD_DONE. A COMMAND write that meets the fall does not complete
  // and sends nothing. One that completed in the cycle before the fall is
  // still in its handshake, whose end can set the bit at edge 4 at the
  // latest, and the clear completes at edge 6, so the bit must read 0 from
  // then on.
  task automatic apb_reset_then_clear(input logic late, input logic after, input logic [31:0] command);
    string phase = "setup";
    string what;
    if (late) phase = "access";
    if (after) phase = "next";
    what = $sformatf("the first transfer after an APB reset of 3 edges from the %s cycle of a command", phase);
    stream.delete();
    stream_add(1'b1, ADDR_COMMAND, command);
    stream[0].apb_reset = 1'b1;
    stream[0].late = late;
    stream[0].after = after;
    run_stream(1'b0, 0);
    if (after && stream[0].slverr) fail($sformatf("CMD_DONE check, APB reset from the %s cycle: pslverr on the command", phase));
    while (apb_low_edges < 3) @(negedge pclk);
    if (apb_low_edges != 3) fail($sformatf("CMD_DONE check, APB reset from the %s cycle: presetn held too long", phase));
    apb_releases_required++;
    release_apb_reset();
    write_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, 1'b0, {"IRQ_STATUS.CMD_DONE clear as ", what});
    read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, '0, {"IRQ_STATUS.CMD_DONE after a clear as ", what});
    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_CMD_DONE, 1'b0, 1'b0, {"IRQ_ENABLE.CMD_DONE after a clear as ", what});
    stream.delete();
    stream_reads(8, 0);
    run_stream();
    check_quiet_stream({"reads after a clear as ", what});
  endtask

  // An APB reset that meets a command. A COMMAND write that meets the fall
  // does not complete and sends nothing. For one that completed in the cycle
  // before the fall, the reset drops the request, and with presetn low for
  // three edges or more CMD_BUSY falls inside the logic reset and sets
  // nothing.
  task automatic apb_reset_in_command(input logic late, input logic after, input int low_edges,
                                      input logic [31:0] command);
    logic expect_set = 1'b0;
    string phase = "setup";
    string what;
    if (late) phase = "access";
    if (after) phase = "next";
    what = $sformatf("APB reset of %0d edges from the %s cycle of a command", low_edges, phase);
    stream.delete();
    stream_add(1'b1, ADDR_COMMAND, command);
    stream[0].apb_reset = 1'b1;
    stream[0].late = late;
    stream[0].after = after;
    run_stream(1'b0, 0);
    if (after && stream[0].slverr) fail($sformatf("CMD_DONE check, %s: pslverr on the command", what));
    while (apb_low_edges < low_edges) @(negedge pclk);
    if (apb_low_edges != low_edges) fail($sformatf("CMD_DONE check, %s: presetn held too long", what));
    apb_releases_required++;
    release_apb_reset();
    read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, expect_set ? IRQ_CMD_DONE : '0,
                {"IRQ_STATUS.CMD_DONE in the first cycle after an ", what});
    read_expect(ADDR_IRQ_ENABLE, '1, '0, {"IRQ_ENABLE.CMD_DONE after an ", what});
    wait_register(ADDR_STATUS, STATUS_CMD_BUSY, '0, {"CMD_BUSY after an ", what}, 4);
    read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, expect_set ? IRQ_CMD_DONE : '0, {"IRQ_STATUS.CMD_DONE settled after an ", what});
    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_CMD_DONE, 1'b0, expect_set, {"IRQ_ENABLE.CMD_DONE after an ", what});
    write_irq_follows(ADDR_IRQ_STATUS, IRQ_CMD_DONE, expect_set, 1'b0, {"IRQ_STATUS.CMD_DONE clear after an ", what});
  endtask

  // Holds a block on offer through the end of a core reset, so that the
  // release is timed, and reads STATUS in the first pclk cycle after it
  // unless the APB port is still in reset.
  task automatic release_core_with_block(input string what, input logic read = 1'b1);
    logic [31:0] status;
    logic slverr;
    if (source_queue.size() == 0) queue_random(1);
    do @(negedge clk); while (!tex_valid || core_low_edges < 3);
    core_releases_required++;
    if (!read) begin
      release_core_reset();
      return;
    end
    fork
      release_core_reset();
      apb_read(ADDR_STATUS, status, slverr);
    join
    if (slverr) fail($sformatf("CMD_DONE check: pslverr on a STATUS read in the first cycle after %s", what));
  endtask

  // Both resets with ENTER_LOAD, the APB reset ended first. rst_n falls with
  // the setup cycle of the write, and presetn with it too or, when after is
  // set, in the cycle after the write completes. A write that meets the fall
  // of presetn sends nothing. One that completes reaches the core during its
  // reset and is dropped, and its handshake ends inside the APB logic reset
  // of three edges. Either way CMD_DONE is not set and the unit stays in
  // block mode.
  task automatic both_resets_enter(input logic after);
    string what = after ? "both resets, APB first after the write" : "both resets, APB first";
    core_resets++;
    stream.delete();
    stream_add(1'b1, ADDR_COMMAND, COMMAND_ENTER);
    stream[0].core_reset = 1'b1;
    stream[0].apb_reset = 1'b1;
    stream[0].after = after;
    run_stream(1'b0, 0);
    if (after && stream[0].slverr) fail($sformatf("CMD_DONE check: pslverr on ENTER_LOAD with %s", what));
    while (apb_low_edges < 3) @(negedge pclk);
    apb_releases_required++;
    release_apb_reset();
    read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, '0, $sformatf("IRQ_STATUS.CMD_DONE in the first cycle after %s", what));
    read_expect(ADDR_IRQ_ENABLE, '1, '0, $sformatf("IRQ_ENABLE.CMD_DONE after %s", what));
    read_expect(ADDR_STATUS, STATUS_CORE_RESET | STATUS_CMD_BUSY, STATUS_CORE_RESET,
                $sformatf("CMD_DONE check: STATUS with the core still in reset after %s", what));
    release_core_with_block(what);
    wait_tex_ready(what);
    repeat (20) @(negedge pclk);
    wait_mode('0, $sformatf("CMD_DONE check: LOAD_MODE after %s with ENTER_LOAD", what));
    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_CMD_DONE, 1'b0, 1'b0, $sformatf("IRQ_ENABLE.CMD_DONE after %s", what));
    read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, '0, $sformatf("IRQ_STATUS.CMD_DONE after %s released", what));
    write_expect(ADDR_IRQ_ENABLE, '0, 1'b0, $sformatf("IRQ_ENABLE after %s", what));
    drain($sformatf("block after %s", what));
  endtask

  task automatic run_cmd_done();
    int phase;
    int phases [5] = '{default: 0};
    int covered;
    int attempt;
    logic hit;
    int hits = 0;
    int misses = 0;
    int refused_hits = 0;
    logic [31:0] command;
    int kind;
    int at_wait;
    int before_wait;
    int effect_tries [3] = '{default: 0};
    int effect_at_wait [3] = '{default: -1};
    int effect_before_wait [3] = '{default: -1};
    string effect_names [3] = '{"ENTER_LOAD", "LEAVE_LOAD", "ENTER_LOAD with blocks in the sweep"};
    logic effect_covered;
    start_common();
    read_expect(ADDR_ID, '1, ID_VALUE, "ID");

    // the boot load's two commands
    wait_mode('0, "CMD_DONE check: block mode after the boot load");
    read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, IRQ_CMD_DONE, "IRQ_STATUS.CMD_DONE after the boot load");

    // enable, write 0 keeps, write 1 clears, bits 31:5 read 0
    write_expect(ADDR_IRQ_ENABLE, '1, 1'b0, "IRQ_ENABLE write of ones (CMD_DONE)");
    read_expect(ADDR_IRQ_ENABLE, '1, IRQ_ALL, "IRQ_ENABLE holds five bits, CMD_DONE in bit 4");
    write_expect(ADDR_IRQ_ENABLE, ~IRQ_ALL, 1'b0, "IRQ_ENABLE write of bits 31:5 (CMD_DONE)");
    read_expect(ADDR_IRQ_ENABLE, '1, '0, "IRQ_ENABLE ignores bits 31:5 (CMD_DONE)");
    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_CMD_DONE, 1'b0, 1'b1, "IRQ_ENABLE.CMD_DONE with CMD_DONE set");
    read_expect(ADDR_IRQ_ENABLE, '1, IRQ_CMD_DONE, "IRQ_ENABLE.CMD_DONE alone");
    write_irq_follows(ADDR_IRQ_STATUS, ~IRQ_CMD_DONE, 1'b1, 1'b1, "IRQ_STATUS write of 0 to CMD_DONE");
    read_expect(ADDR_IRQ_STATUS, '1, IRQ_CMD_DONE, "IRQ_STATUS.CMD_DONE kept by a write of 0");
    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_SNAPSHOT, 1'b1, 1'b0, "IRQ_ENABLE without CMD_DONE");
    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_CMD_DONE, 1'b0, 1'b1, "IRQ_ENABLE.CMD_DONE again");
    write_irq_follows(ADDR_IRQ_STATUS, IRQ_CMD_DONE, 1'b1, 1'b0, "IRQ_STATUS.CMD_DONE clear");
    read_expect(ADDR_IRQ_STATUS, '1, '0, "IRQ_STATUS after the CMD_DONE clear");

    // a short load and two blocks, so that each counter has low bits set
    send_command(COMMAND_ENTER);
    wait_mode(STATUS_LOAD_MODE, "CMD_DONE check: load mode for a short load");
    load_tables(0, 7);
    wait_sent("short load");
    send_command(COMMAND_LEAVE);
    wait_mode('0, "CMD_DONE check: block mode after a short load");
    queue_random(2);
    drain("blocks before the APB resets");
    wait_register(ADDR_LOAD_BEATS, '1, loads_since_reset, "LOAD_BEATS after a short load");
    wait_register(ADDR_BLOCKS_IN, '1, blocks_since_reset, "BLOCKS_IN after a short load");
    wait_register(ADDR_RECORDS_OUT, '1, records_since_reset, "RECORDS_OUT after a short load");

    // counters and snapshot fields after APB resets, and a command held by one
    apb_reset_snapshot(ADDR_LOAD_BEATS, "LOAD_BEATS");
    apb_reset_snapshot(ADDR_BLOCKS_IN, "BLOCKS_IN");
    apb_reset_snapshot(ADDR_RECORDS_OUT, "RECORDS_OUT");
    command_in_apb_reset();
    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_CMD_DONE, 1'b0, 1'b1, "IRQ_ENABLE.CMD_DONE after the APB resets");
    write_irq_follows(ADDR_IRQ_STATUS, IRQ_CMD_DONE, 1'b1, 1'b0, "IRQ_STATUS.CMD_DONE clear after the APB resets");

    // ENTER_LOAD and LEAVE_LOAD in turn, the reads shifted by a cycle each time
    covered = 0;
    for (attempt = 0; attempt < DONE_ATTEMPTS && (covered < 4 || attempt < 2); attempt++) begin
      command = attempt % 2 == 0 ? COMMAND_ENTER : COMMAND_LEAVE;
      stream.delete();
      stream_add(1'b1, ADDR_COMMAND, command);
      stream_reads(DONE_READS, attempt % 4);
      run_stream();
      check_done_stream($sformatf("%s command", attempt % 2 == 0 ? "ENTER_LOAD" : "LEAVE_LOAD"), phase);
      if (phase > 0) begin
        if (phases[phase] == 0) covered++;
        phases[phase]++;
      end
      write_irq_follows(ADDR_IRQ_STATUS, IRQ_CMD_DONE, 1'b1, 1'b0, "IRQ_STATUS.CMD_DONE clear after a command");
      wait_mode(attempt % 2 == 0 ? STATUS_LOAD_MODE : '0, "CMD_DONE check: mode after a command");
    end
    if (attempt % 2 == 1) begin
      send_command(COMMAND_LEAVE);
      wait_mode('0, "CMD_DONE check: block mode after the timed commands");
      write_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, 1'b0, "IRQ_STATUS.CMD_DONE clear after the timed commands");
    end
    $display("run %s: %0d commands timed, setting cycle 1 to 4 cycles after the last busy read: %0d %0d %0d %0d",
             test_name, attempt, phases[1], phases[2], phases[3], phases[4]);
    if (covered < 4) fail($sformatf("CMD_DONE timing: the fall met only %0d of the 4 read phases", covered));

    // ENTER_LOAD, LEAVE_LOAD and ENTER_LOAD while blocks are swept, each
    // until it has had a STATUS read at the wait and one a cycle before it
    effect_covered = 1'b0;
    for (attempt = 0; attempt < 16 && (attempt % 2 == 1 || !effect_covered); attempt++) begin
      kind = attempt % 4 == 2 ? 2 : attempt % 2;
      command = kind == 1 ? COMMAND_LEAVE : COMMAND_ENTER;
      if (kind == 2) begin
        queue_random(4);
        wait_sent("blocks before a waiting ENTER_LOAD");
      end
      done_effect_stream(command, kind == 2, effect_tries[kind] % 2, at_wait, before_wait);
      effect_tries[kind]++;
      if (at_wait >= 0) effect_at_wait[kind] = at_wait;
      if (before_wait >= 0) effect_before_wait[kind] = before_wait;
      write_irq_follows(ADDR_IRQ_STATUS, IRQ_CMD_DONE, 1'b1, 1'b0, "IRQ_STATUS.CMD_DONE clear after a command's effect");
      if (kind == 2) drain("blocks of a waiting ENTER_LOAD");
      wait_mode(kind == 1 ? '0 : STATUS_LOAD_MODE, "CMD_DONE check: mode after a command's effect");
      effect_covered = 1'b1;
      foreach (effect_at_wait[k])
        if (effect_at_wait[k] < 0 || effect_before_wait[k] < 0) effect_covered = 1'b0;
    end
    $display("run %s: %0d commands for the effect's wait, read a cycle before it showed the effect (1) or the old value (0): ENTER_LOAD %0d, LEAVE_LOAD %0d, waiting ENTER_LOAD %0d",
             test_name, attempt, effect_before_wait[0], effect_before_wait[1], effect_before_wait[2]);
    foreach (effect_at_wait[k])
      if (effect_at_wait[k] < 0 || effect_before_wait[k] < 0)
        fail($sformatf("CMD_DONE effect: %0d times %s left out the STATUS read at the wait or a cycle before it",
                       effect_tries[k], effect_names[k]));

    // a clear in the setting cycle loses
    for (attempt = 0; attempt < 8 && (hits == 0 || misses == 0); attempt++) begin
      done_clear_race(attempt % 2 == 0 ? COMMAND_ENTER : COMMAND_LEAVE, attempt % 2 == 0 ? 0 : 1, hit);
      if (hit) hits++;
      else misses++;
      wait_mode(attempt % 2 == 0 ? STATUS_LOAD_MODE : '0, "CMD_DONE check: mode after a clear race");
      read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, '0, "IRQ_STATUS.CMD_DONE after a clear race");
    end
    if (attempt % 2 == 1) begin
      send_command(COMMAND_LEAVE);
      wait_mode('0, "CMD_DONE check: block mode after the clear races");
      write_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, 1'b0, "IRQ_STATUS.CMD_DONE clear after the clear races");
    end
    $display("run %s: %0d clearing writes met the setting cycle of CMD_DONE, %0d missed it", test_name, hits, misses);
    if (hits == 0) fail("no clearing write met the cycle that set CMD_DONE");

    // refused commands start nothing
    stream.delete();
    stream_add(1'b1, ADDR_COMMAND, 32'h3);
    stream_reads(8, 0);
    run_stream();
    if (!stream[0].slverr) fail("CMD_DONE check: no pslverr on a COMMAND write of both bits");
    check_quiet_stream("COMMAND write of both bits");

    // A COMMAND write while CMD_BUSY is 1 is refused. The writes that follow
    // an accepted one sample CMD_BUSY in their setup cycles, and the first
    // accepted must come with the fall. A refused write that completes in
    // the setting cycle does not stop the earlier command's CMD_DONE.
    for (attempt = 0; attempt < 4 && refused_hits == 0; attempt++) begin
      longint rise;
      longint setting;
      stream.delete();
      stream_add(1'b1, ADDR_COMMAND, COMMAND_ENTER);
      for (int n = 0; n < DONE_WRITES; n++) stream_add(1'b1, ADDR_COMMAND, COMMAND_LEAVE, n == 0 ? attempt % 2 : 0);
      run_stream(1'b1);
      rise = irq_rise(stream[0].setup + 2);
      setting = rise - 2;
      if (stream[0].slverr) fail("CMD_DONE check: pslverr on ENTER_LOAD before refused writes");
      if (rise < 0) begin
        fail("CMD_DONE check: apb_irq did not rise for a command followed by refused writes");
      end else begin
        foreach (stream[i]) begin
          if (i == 0) continue;
          if (stream[i].slverr !== (stream[i].setup < setting))
            fail($sformatf("CMD_DONE check: COMMAND write set up in cycle %0d after CMD_DONE was set gives pslverr %b",
                           stream[i].setup - setting, stream[i].slverr));
          if (stream[i].slverr && stream[i].setup + 1 == setting) refused_hits++;
        end
      end
      if (stream[stream.size()-1].slverr) fail("CMD_DONE check: no COMMAND write accepted after the fall");
      wait_mode('0, "CMD_DONE check: block mode after refused writes");
      read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, IRQ_CMD_DONE, "IRQ_STATUS.CMD_DONE after refused writes");
      write_irq_follows(ADDR_IRQ_STATUS, IRQ_CMD_DONE, 1'b1, 1'b0, "IRQ_STATUS.CMD_DONE clear after refused writes");
      stream.delete();
      stream_reads(8, 0);
      run_stream();
      check_quiet_stream("reads after refused COMMAND writes");
    end
    $display("run %s: %0d attempts until a refused COMMAND write completed in the setting cycle", test_name, attempt);
    if (refused_hits == 0) fail("CMD_DONE check: no refused COMMAND write completed in the setting cycle");

    // a command dropped by a core reset still ends its handshake
    core_resets++;
    stream.delete();
    stream_add(1'b1, ADDR_COMMAND, COMMAND_ENTER);
    stream[0].core_reset = 1'b1;
    stream_reads(DONE_READS, 1);
    run_stream();
    check_done_stream("command dropped by a core reset", phase);
    foreach (stream[i])
      if (i > 0 && stream[i].address == ADDR_STATUS && stream[i].rdata[1] === 1'b0 && !stream[i].rdata[2])
        fail("CMD_DONE check: STATUS.CORE_RESET reads 0 with rst_n held low after CMD_BUSY fell");
    release_core_with_block("a core reset that dropped a command");
    read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, IRQ_CMD_DONE, "IRQ_STATUS.CMD_DONE after a core reset that dropped a command");
    wait_tex_ready("a core reset that dropped a command");
    repeat (20) @(negedge pclk);
    wait_mode('0, "CMD_DONE check: LOAD_MODE after a core reset that dropped ENTER_LOAD");
    drain("block after a core reset that dropped a command");
    write_irq_follows(ADDR_IRQ_STATUS, IRQ_CMD_DONE, 1'b1, 1'b0, "IRQ_STATUS.CMD_DONE clear after a core reset");

    // APB resets of 3 edges that meet a command, each cleared by its first transfer
    apb_reset_then_clear(1'b0, 1'b0, COMMAND_LEAVE);
    apb_reset_then_clear(1'b1, 1'b0, COMMAND_LEAVE);
    apb_reset_then_clear(1'b0, 1'b1, COMMAND_LEAVE);

    // APB resets that meet a command, each with a read in its first cycle
    apb_reset_in_command(1'b0, 1'b0, 3, COMMAND_LEAVE);
    apb_reset_in_command(1'b0, 1'b0, 4, COMMAND_LEAVE);
    apb_reset_in_command(1'b1, 1'b0, 3, COMMAND_LEAVE);
    apb_reset_in_command(1'b1, 1'b0, 6, COMMAND_LEAVE);
    apb_reset_in_command(1'b0, 1'b1, 3, COMMAND_LEAVE);
    apb_reset_in_command(1'b0, 1'b1, 6, COMMAND_LEAVE);

    // Both resets with ENTER_LOAD, the APB reset ended first
    both_resets_enter(1'b0);
    both_resets_enter(1'b1);

    // both resets with the access cycle of LEAVE_LOAD, the core reset ended first
    core_resets++;
    stream.delete();
    stream_add(1'b1, ADDR_COMMAND, COMMAND_LEAVE);
    stream[0].core_reset = 1'b1;
    stream[0].apb_reset = 1'b1;
    stream[0].late = 1'b1;
    run_stream(1'b0, 0);
    if (stream[0].slverr) fail("CMD_DONE check: pslverr on LEAVE_LOAD with both resets");
    release_core_with_block("both resets, core first", 1'b0);
    while (apb_low_edges < 8) @(negedge pclk);
    apb_releases_required++;
    release_apb_reset();
    read_expect(ADDR_IRQ_STATUS, '1, '0, "IRQ_STATUS.CMD_DONE in the first cycle after both resets, core first");
    wait_register(ADDR_STATUS, STATUS_CMD_BUSY, '0, "CMD_DONE check: CMD_BUSY after both resets", 4);
    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_CMD_DONE, 1'b0, 1'b0, "IRQ_ENABLE.CMD_DONE after both resets, core first");
    read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, '0, "IRQ_STATUS.CMD_DONE after both resets, core first");
    drain("block after both resets, core first");

    queue_random(2);
    finish_run();
  endtask

  // Every run resets both domains and loads the tables first.
  task automatic start_common_reset();
    read_vectors();
    reset_both();
    $display("run %s, clk period %0d ps", test_name, clk_high_ps + clk_low_ps);
  endtask

  task automatic start_common();
    start_common_reset();
    boot_load();
  endtask

  // WATCHDOG
  initial begin
    int limit;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "stray": limit = 60000;
      "workload": limit = 40000;
      "gaps": limit = 40000;
      "ties": limit = 60000;
      "core_reset": limit = 60000;
      "drain": limit = 40000;
      "cmd_done": limit = 40000;
      default: limit = 30000;
    endcase
    repeat (limit) @(posedge clk);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, limit));
    $finish;
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "stray": run_stray();
      "workload": run_workload();
      "backpressure": run_backpressure();
      "gaps": run_gaps();
      "ties": run_ties();
      "apb": run_apb();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "port_reset": run_port_reset();
      "load_change": run_load_change();
      "drain": run_drain();
      "cmd_done": run_cmd_done();
      default: begin
        fail($sformatf("unknown run '%s'", test_name));
        $finish;
      end
    endcase
  end

endmodule
