`timescale 1ns/1ps

module reset_check_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5053_0304;

  // RELEASE EDGES
  // Counted from edge 1, the first edge of the domain's clock at which the
  // pin is sampled high.
  localparam int TEXEL_RELEASE_EDGE = 25;
  localparam int APB_RELEASE_EDGE = 6;

  // CASE SHAPES
  localparam int BETWEEN_EDGES = 0;           // pulse width of a pulse that falls and rises between two edges
  localparam int ACCESS_HELD = 0;             // traffic kept up through the pulse
  localparam int ACCESS_RELEASE = 1;          // access set up in the cycle in which the pin rises
  localparam int ACCESS_AFTER = 2;            // access set up in the cycle after edge 1
  localparam int IDLE_BLOCKS = 4;             // blocks sent after an idle core reset
  localparam int TRAFFIC_RECORDS = 3;         // records after a core reset before the next case starts
  localparam int RECORD_WAIT_CYCLES = 5000;   // of clk, longer than two sweeps
  localparam int CORE_APB_WINDOW = 20;        // pclk cycles after a core reset in which APB is watched

  // CLOCKS
  // Each clock announces its rising edge 10 ps ahead, and the monitors
  // sample the ports then, so that no netlist clock buffer can race them.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  event clk_sample;
  event pclk_sample;

  initial begin
    forever begin
      #0.324;
      -> clk_sample;
      #0.010 clk = 1'b1;
      #0.333 clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever begin
      #4.990;
      -> pclk_sample;
      #0.010 pclk = 1'b1;
      #5.000 pclk = 1'b0;
    end
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         tex_valid = 1'b0;
  logic         tex_ready;
  logic [511:0] tex_data = '0;
  logic [15:0]  tex_tag = '0;
  logic         seed_valid;
  logic         seed_ready = 1'b0;
  logic [195:0] seed_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [11:0]  scan_out;

  psu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .tex_valid   (tex_valid),
    .tex_ready   (tex_ready),
    .tex_data    (tex_data),
    .tex_tag     (tex_tag),
    .seed_valid  (seed_valid),
    .seed_ready  (seed_ready),
    .seed_data   (seed_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (1'b0),
    .scan_in     (12'h000),
    .scan_out    (scan_out)
  );

  // CASE RESULTS
  string case_name = "power_up";
  bit    case_is_apb = 1'b0;
  int    case_failures = 0;
  string case_notes[$];
  int    cases_run = 0;
  int    cases_passed = 0;

  function automatic void violation(string rule, string text);
    case_failures++;
    if (case_notes.size() < 3) begin
      case_notes.push_back($sformatf("%s: %s", rule, text));
    end
  endfunction

  function automatic void begin_case(string name, bit is_apb);
    case_name = name;
    case_is_apb = is_apb;
    case_failures = 0;
    case_notes.delete();
  endfunction

  function automatic void end_case(string info);
    string text;

    text = "";
    foreach (case_notes[i]) begin
      text = {text, (i == 0) ? "" : "; ", case_notes[i]};
    end
    if (case_failures > 3) begin
      text = {text, $sformatf("; %0d more", case_failures - 3)};
    end
    cases_run++;
    if (case_failures == 0) begin
      cases_passed++;
      $display("CASE %s PASS %s", case_name, info);
    end else begin
      $display("CASE %s FAIL %s", case_name, text);
    end
  endfunction

  // Rule (c) covers the domain that is not reset, rule (d) the one that is.
  function automatic string apb_rule();
    return case_is_apb ? "d" : "c";
  endfunction

  // BLOCKS
  logic [527:0] blocks [0:255];
  int           block_index = 0;
  logic [15:0]  next_tag = 16'h4000;

  // CORE SIDE STATE
  int          clk_edges = 0;
  bit          core_fell = 1'b0;
  int          core_rel = 0;                // release edge, 0 at an edge with rst_n low
  int          core_low_edges = 0;
  bit          core_closed = 1'b1;
  string       core_edge_name;
  bit          core_expect_release = 1'b0;
  int          core_first_beat = 0;
  int          core_records = 0;            // records taken since the last core reset
  bit          tex_on = 1'b0;
  int          tex_budget = -1;         // beats left to offer, -1 for no limit
  bit          seed_toggle = 1'b0;
  logic [15:0] expected_tags [$];
  int          beats_in_apb_reset = 0;   // from the fall of presetn to its release edge
  int          records_in_apb_reset = 0;
  bit          apb_pin_window = 1'b0;
  bit          seed_force = 1'b0;
  bit          powered = 1'b0;

  always @(negedge rst_n) core_fell = 1'b1;

  // APB SIDE STATE
  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] data;
  } apb_request_t;

  localparam int MASTER_IDLE = 0;
  localparam int MASTER_SETUP = 1;
  localparam int MASTER_ACCESS = 2;

  int           pclk_edges = 0;
  bit           apb_fell = 1'b0;
  int           apb_rel = 0;
  int           apb_low_edges = 0;
  bit           apb_closed = 1'b1;
  string        apb_edge_name;
  bit           apb_expect_release = 1'b0;
  int           apb_first_done = 0;
  apb_request_t apb_queue [$];
  bit           apb_auto = 1'b0;
  bit           master_abort = 1'b0;
  bit           master_psel = 1'b0;
  bit           master_penable = 1'b0;
  int           master_state = MASTER_IDLE;
  apb_request_t master_request;
  int           master_access_edge = 0;
  bit           master_saw_closed = 1'b0;
  int           apb_done = 0;
  logic [4:0]   irq_enable_model = '0;
  int           core_apb_until = 0;         // last pclk edge of the APB watch after a core reset
  int           core_apb_transfers = 0;

  // An aborted master drops its bus at once, like one reset by the same pin.
  assign apb_psel = master_psel & ~master_abort;
  assign apb_penable = master_penable & ~master_abort;

  always @(negedge presetn) apb_fell = 1'b1;

  bit trace = $test$plusargs("trace");

  // CORE MONITOR AND TEXEL SOURCE
  initial begin : core_side
    bit          entering;
    bit          tex_fire;
    bit          seed_fire;
    logic [15:0] tag;

    forever begin
      @(clk_sample);
      clk_edges++;

      // reset tracking
      entering = core_fell || (!rst_n && !core_closed);
      if (!rst_n) begin
        core_rel = 0;
        core_low_edges = entering ? 1 : core_low_edges + 1;
        core_edge_name = $sformatf("edge %0d with rst_n low", core_low_edges);
      end else begin
        core_rel = (core_fell || core_rel == 0) ? 1 : core_rel + 1;
        core_edge_name = $sformatf("release edge %0d", core_rel);
      end
      core_fell = 1'b0;
      core_closed = (core_rel < TEXEL_RELEASE_EDGE);
      if (entering) begin
        expected_tags.delete();
        core_first_beat = 0;
        core_records = 0;
        core_apb_until = pclk_edges + CORE_APB_WINDOW;
        core_apb_transfers = 0;
      end

      // transfers at this edge
      tex_fire = tex_valid && tex_ready;
      seed_fire = seed_valid && seed_ready;
      if (tex_fire) begin
        if (core_closed) begin
          violation("a", $sformatf("texel beat %h taken at %s", tex_tag, core_edge_name));
        end else begin
          expected_tags.push_back(tex_tag);
          if (core_first_beat == 0) begin
            core_first_beat = core_rel;
          end
        end
        if (apb_pin_window) begin
          beats_in_apb_reset++;
        end
      end
      if (rst_n && core_rel == TEXEL_RELEASE_EDGE && core_expect_release && !tex_fire) begin
        violation("b", $sformatf("no texel beat at release edge %0d (tex_valid %b, tex_ready %b)",
                                 TEXEL_RELEASE_EDGE, tex_valid, tex_ready));
      end
      if (seed_fire) begin
        if (core_closed) begin
          violation("a", $sformatf("record %h taken at %s", seed_data[15:0], core_edge_name));
        end else if (expected_tags.size() == 0) begin
          violation("d", $sformatf("record %h with no block outstanding", seed_data[15:0]));
        end else begin
          tag = expected_tags.pop_front();
          if (seed_data[15:0] != tag) begin
            violation("d", $sformatf("record %h where block %h was next", seed_data[15:0], tag));
          end
          core_records++;
        end
        if (apb_pin_window) begin
          records_in_apb_reset++;
        end
      end

      // next beat
      @(posedge clk);
      #0.2;
      if (tex_fire) begin
        block_index = (block_index + 1) % 256;
        next_tag++;
        if (tex_budget > 0) begin
          tex_budget--;
        end
      end
      tex_valid = tex_on && (tex_budget != 0);
      tex_data = blocks[block_index][511:0];
      tex_tag = next_tag;
      seed_ready = powered && (!seed_toggle || seed_force || 1'($urandom_range(1)));
    end
  end

  // APB MONITOR AND MASTER
  function automatic apb_request_t random_request();
    apb_request_t request;

    request.data = 32'($urandom_range(31));
    case ($urandom_range(3))
      0: request = '{write: 1'b0, addr: ADDR_ID, data: '0};
      1: request = '{write: 1'b0, addr: ADDR_STATUS, data: '0};
      2: request = '{write: 1'b1, addr: ADDR_IRQ_ENABLE, data: request.data};
      default: request = '{write: 1'b0, addr: ADDR_IRQ_ENABLE, data: '0};
    endcase
    return request;
  endfunction

  function automatic string transfer_kind(logic write);
    string kind;

    kind = "read";
    if (write) begin
      kind = "write";
    end
    return kind;
  endfunction

  function automatic void finish_transfer(int edge_number);
    string what;

    what = $sformatf("%s of 0x%03h completed at %s", transfer_kind(master_request.write),
                     master_request.addr, apb_edge_name);
    if (trace) $display("TRACE %0t %s data %h prdata %h", $time, what, master_request.data, apb_prdata);
    apb_done++;
    if (edge_number <= core_apb_until) begin
      core_apb_transfers++;
    end
    if (apb_closed) begin
      return;
    end
    if (apb_first_done == 0) begin
      apb_first_done = apb_rel;
    end
    if (!master_saw_closed && edge_number != master_access_edge) begin
      violation(apb_rule(), $sformatf("%s after %0d wait states", what, edge_number - master_access_edge));
    end
    if (apb_pslverr) begin
      violation(apb_rule(), $sformatf("%s with apb_pslverr", what));
    end
    if (master_request.write) begin
      irq_enable_model = master_request.data[4:0];
    end else if (master_request.addr == ADDR_ID && apb_prdata != ID_VALUE) begin
      violation(apb_rule(), $sformatf("%s returned ID %h", what, apb_prdata));
    end else if (master_request.addr == ADDR_IRQ_ENABLE && apb_prdata != 32'(irq_enable_model)) begin
      violation(apb_rule(), $sformatf("%s returned IRQ_ENABLE %h, %h expected", what, apb_prdata, irq_enable_model));
    end
  endfunction

  initial begin : apb_side
    bit entering;
    bit apb_fire;

    forever begin
      @(pclk_sample);
      pclk_edges++;

      // reset tracking
      entering = apb_fell || (!presetn && !apb_closed);
      if (!presetn) begin
        apb_rel = 0;
        apb_low_edges = entering ? 1 : apb_low_edges + 1;
        apb_edge_name = $sformatf("pclk edge %0d with presetn low", apb_low_edges);
      end else begin
        apb_rel = (apb_fell || apb_rel == 0) ? 1 : apb_rel + 1;
        apb_edge_name = $sformatf("pclk release edge %0d", apb_rel);
      end
      apb_fell = 1'b0;
      apb_closed = (apb_rel < APB_RELEASE_EDGE);
      if (entering) begin
        irq_enable_model = '0;
        apb_first_done = 0;
      end
      if (presetn && apb_rel >= APB_RELEASE_EDGE) begin
        apb_pin_window = 1'b0;
      end

      // transfers at this edge
      apb_fire = apb_psel && apb_penable && apb_pready;
      if (apb_fire && apb_closed) begin
        violation("a", $sformatf("APB %s of 0x%03h completed at %s", transfer_kind(apb_pwrite),
                                 apb_paddr, apb_edge_name));
      end
      if (presetn && apb_rel == APB_RELEASE_EDGE && apb_expect_release && !apb_fire) begin
        violation("b", $sformatf("no APB transfer completed at pclk release edge %0d (psel %b, penable %b, pready %b)",
                                 APB_RELEASE_EDGE, apb_psel, apb_penable, apb_pready));
      end
      if (master_state != MASTER_IDLE && apb_closed) begin
        master_saw_closed = 1'b1;
      end
      if (master_state == MASTER_ACCESS && apb_fire) begin
        finish_transfer(pclk_edges);
        master_state = MASTER_IDLE;
      end else if (master_state == MASTER_SETUP) begin
        master_state = MASTER_ACCESS;
        master_access_edge = pclk_edges + 1;
      end

      // next bus cycle
      @(posedge pclk);
      #3;
      if (master_abort) begin
        master_state = MASTER_IDLE;
        master_abort = 1'b0;
      end
      if (master_state == MASTER_IDLE) begin
        master_psel = 1'b0;
        master_penable = 1'b0;
        if (apb_queue.size() != 0 || apb_auto) begin
          master_request = (apb_queue.size() != 0) ? apb_queue.pop_front() : random_request();
          master_saw_closed = apb_closed;
          master_state = MASTER_SETUP;
          master_psel = 1'b1;
          apb_pwrite = master_request.write;
          apb_paddr = master_request.addr;
          apb_pwdata = master_request.data;
        end
      end else if (master_state == MASTER_ACCESS) begin
        master_penable = 1'b1;
      end
    end
  end

  // WAITS
  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic wait_apb_quiet(int limit);
    int cycles;

    cycles = 0;
    while ((apb_queue.size() != 0 || master_state != MASTER_IDLE) && cycles < limit) begin
      @(posedge pclk);
      cycles++;
    end
    if (cycles >= limit) begin
      violation("timeout", $sformatf("APB master still busy after %0d pclk cycles", limit));
    end
  endtask

  task automatic wait_records(int count, int limit);
    int cycles;

    cycles = 0;
    while (core_records < count && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (core_records < count) begin
      violation("d", $sformatf("%0d of %0d records after the reset within %0d cycles", core_records, count, limit));
    end
  endtask

  task automatic wait_drained(int limit);
    int cycles;

    cycles = 0;
    while ((expected_tags.size() != 0 || tex_valid) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (expected_tags.size() != 0) begin
      violation("d", $sformatf("%0d blocks still without a record after %0d cycles", expected_tags.size(), limit));
    end
  endtask

  function automatic string width_name(int width);
    return (width == BETWEEN_EDGES) ? "between" : $sformatf("pulse%0d", width);
  endfunction

  function automatic string access_name(int access);
    return (access == ACCESS_HELD) ? "held" : (access == ACCESS_RELEASE) ? "release" : "after";
  endfunction

  // CORE RESET CASE
  // The pin falls 0.2 ns after a clk edge (30% of the cycle) and rises at
  // the same phase after the given number of edges. A pulse between edges
  // falls 0.15 ns and rises 0.45 ns after one. In traffic the fall is placed
  // in a cycle that ends in a transfer if the port stays open: tex_ready at 1
  // with tex_valid held, or else a record offered with seed_ready at 1.
  task automatic core_case(int width, bit traffic, int access);
    int cycles;

    begin_case({"core_", width_name(width), traffic ? "_traffic_" : "_idle_", access_name(access)}, 1'b0);
    apb_auto = 1'b1;

    // before the pulse
    if (traffic) begin
      tex_budget = -1;
      tex_on = 1'b1;
      seed_toggle = 1'b1;
      wait_clk(100);
      wait_records(TRAFFIC_RECORDS, RECORD_WAIT_CYCLES);
      core_records = 0;
    end else begin
      tex_on = 1'b0;
      seed_toggle = 1'b0;
      wait_drained(RECORD_WAIT_CYCLES);
      wait_clk(50);
    end
    if (access != ACCESS_HELD) begin
      @(posedge clk);
      #0.1 tex_on = 1'b0;
    end

    // aim
    seed_force = traffic && (access != ACCESS_HELD);
    cycles = 0;
    do begin
      @(posedge clk);
      #0.1;
      cycles++;
    end while (traffic && cycles < RECORD_WAIT_CYCLES && !((access == ACCESS_HELD) ? tex_ready : seed_valid));

    // pulse, with tex_valid raised in the release cycle or the one after edge 1
    core_expect_release = 1'b1;
    if (width == BETWEEN_EDGES) begin
      if (access == ACCESS_RELEASE) begin
        tex_budget = traffic ? -1 : IDLE_BLOCKS;
        tex_on = 1'b1;
      end
      #0.05 rst_n = 1'b0;
      #0.3 rst_n = 1'b1;
    end else begin
      #0.1 rst_n = 1'b0;
      repeat (width) @(posedge clk);
      #0.1;
      if (access == ACCESS_RELEASE) begin
        tex_budget = traffic ? -1 : IDLE_BLOCKS;
        tex_on = 1'b1;
      end
      #0.1 rst_n = 1'b1;
    end
    if (access == ACCESS_AFTER) begin
      @(posedge clk);
      #0.1;
      tex_budget = traffic ? -1 : IDLE_BLOCKS;
      tex_on = 1'b1;
    end

    // after the release
    wait_clk(TEXEL_RELEASE_EDGE + 2);
    core_expect_release = 1'b0;
    seed_force = 1'b0;
    if (traffic) begin
      wait_records(TRAFFIC_RECORDS, RECORD_WAIT_CYCLES);
    end else begin
      wait_drained(RECORD_WAIT_CYCLES);
      if (core_records != IDLE_BLOCKS) begin
        violation("d", $sformatf("%0d records for %0d blocks sent after the reset", core_records, IDLE_BLOCKS));
      end
    end
    if (pclk_edges <= core_apb_until) begin
      wait_pclk(core_apb_until - pclk_edges + 1);
    end
    if (core_apb_transfers == 0) begin
      violation("c", $sformatf("no APB transfer completed in the %0d pclk cycles after the core reset", CORE_APB_WINDOW));
    end
    end_case($sformatf("first beat at release edge %0d, %0d records after the reset, %0d APB transfers during it",
                       core_first_beat, core_records, core_apb_transfers));
  endtask

  // APB RESET CASE
  // The pin falls 3 ns after a pclk edge (30% of the cycle) and rises at the
  // same phase after the given number of edges. A pulse between edges falls
  // 2 ns and rises 6 ns after one. The fall is placed where tex_ready is 1,
  // so that the next clk edge takes a beat unless the APB reset reaches the
  // texel port.
  task automatic apb_case(int width, bit traffic, int access, logic [4:0] value);
    apb_request_t write_value;
    apb_request_t read_enable;
    apb_request_t read_id;
    int           done_before;
    int           cycles;

    begin_case({"apb_", width_name(width), traffic ? "_traffic_" : "_idle_", access_name(access)}, 1'b1);
    write_value = '{write: 1'b1, addr: ADDR_IRQ_ENABLE, data: 32'(value)};
    read_enable = '{write: 1'b0, addr: ADDR_IRQ_ENABLE, data: '0};
    read_id = '{write: 1'b0, addr: ADDR_ID, data: '0};

    // before the pulse
    apb_auto = traffic;
    if (traffic) begin
      wait_pclk(6);
    end else begin
      wait_apb_quiet(20);
      wait_pclk(3);
    end

    // aim
    cycles = 0;
    do begin
      @(posedge pclk);
      #((width == BETWEEN_EDGES) ? 2 : 3);
      cycles++;
    end while (!tex_ready && cycles < 100);

    // pulse, with the access set up in the release cycle or the one after edge 1
    apb_expect_release = 1'b1;
    done_before = apb_done;
    beats_in_apb_reset = 0;
    records_in_apb_reset = 0;
    apb_pin_window = 1'b1;
    if (width == BETWEEN_EDGES) begin
      if (access != ACCESS_HELD) begin
        apb_auto = 1'b0;
        master_abort = 1'b1;
        if (access == ACCESS_RELEASE) begin
          apb_queue.push_back(write_value);
        end
      end
      presetn = 1'b0;
      #4 presetn = 1'b1;
    end else begin
      if (access != ACCESS_HELD) begin
        apb_auto = 1'b0;
        master_abort = 1'b1;
      end
      presetn = 1'b0;
      repeat (width) @(posedge pclk);
      #2;
      if (access == ACCESS_RELEASE) begin
        apb_queue.push_back(write_value);
      end
      #1 presetn = 1'b1;
    end
    if (access == ACCESS_AFTER) begin
      @(posedge pclk);
      #1 apb_queue.push_back(write_value);
    end

    // after the release
    cycles = 0;
    while (apb_rel <= APB_RELEASE_EDGE && cycles < 40) begin
      @(posedge pclk);
      cycles++;
    end
    apb_expect_release = 1'b0;
    if (access == ACCESS_HELD) begin
      apb_auto = 1'b0;
      wait_apb_quiet(20);
      apb_queue.push_back(write_value);
    end
    apb_queue.push_back(read_enable);
    apb_queue.push_back(read_id);
    wait_apb_quiet(40);
    if (apb_done == done_before) begin
      violation("d", "no APB transfer completed after the reset");
    end
    if (beats_in_apb_reset == 0) begin
      violation("c", "no texel beat taken from the fall of presetn to its release edge");
    end
    if (traffic) begin
      apb_auto = 1'b1;
      wait_pclk(8);
    end
    end_case($sformatf("first transfer at pclk release edge %0d, %0d texel beats and %0d records during the reset",
                       apb_first_done, beats_in_apb_reset, records_in_apb_reset));
  endtask

  // DRAIN
  // Every block accepted since the last core reset must leave as a record.
  task automatic drain_case(string name);
    int records_before;

    begin_case(name, 1'b0);
    records_before = core_records;
    tex_on = 1'b0;
    seed_toggle = 1'b0;
    wait_drained(RECORD_WAIT_CYCLES);
    end_case($sformatf("%0d records since the last core reset, %0d in the drain", core_records,
                       core_records - records_before));
  endtask

  // RUNS
  // core_traffic and core_idle reset rst_n, apb resets presetn with the
  // texel stream running throughout.
  string run_name;
  string blocks_file;
  int    file;
  int    widths [5] = '{1, 2, 3, 20, BETWEEN_EDGES};
  int    limit_ns;

  initial begin
    if (!$value$plusargs("run=%s", run_name)) begin
      run_name = "core_traffic";
    end
    if (!$value$plusargs("blocks=%s", blocks_file)) begin
      blocks_file = "tests/cases/blocks_random.hex";
    end
    file = $fopen(blocks_file, "r");
    if (file == 0) begin
      $display("CASE power_up FAIL cannot read %s", blocks_file);
      $display("RESET RUN %s 0 of 1 cases passed", run_name);
      $finish;
    end
    $fclose(file);
    $readmemh(blocks_file, blocks);

    // power-up reset of both domains
    wait_pclk(5);
    #3 presetn = 1'b1;
    @(posedge clk);
    #0.2 rst_n = 1'b1;
    wait_clk(TEXEL_RELEASE_EDGE + 10);
    wait_pclk(APB_RELEASE_EDGE + 2);
    apb_queue.push_back('{write: 1'b0, addr: ADDR_ID, data: '0});
    wait_apb_quiet(20);
    powered = 1'b1;
    end_case($sformatf("core and APB out of reset at %.1f ns", $realtime));

    case (run_name)
      "core_traffic": begin
        foreach (widths[i]) begin
          for (int access = ACCESS_HELD; access <= ACCESS_AFTER; access++) begin
            core_case(widths[i], 1'b1, access);
          end
        end
        drain_case("core_traffic_drain");
      end
      "core_idle": begin
        foreach (widths[i]) begin
          for (int access = ACCESS_RELEASE; access <= ACCESS_AFTER; access++) begin
            core_case(widths[i], 1'b0, access);
          end
        end
      end
      "apb": begin
        tex_budget = -1;
        tex_on = 1'b1;
        seed_toggle = 1'b1;
        foreach (widths[i]) begin
          for (int access = ACCESS_HELD; access <= ACCESS_AFTER; access++) begin
            apb_case(widths[i], 1'b1, access, 5'(5 * i + access + 1));
          end
          for (int access = ACCESS_RELEASE; access <= ACCESS_AFTER; access++) begin
            apb_case(widths[i], 1'b0, access, 5'(5 * i + access + 17));
          end
        end
        drain_case("apb_drain");
      end
      default: begin
        $display("CASE %s FAIL no such run", run_name);
      end
    endcase
    $display("RESET RUN %s %0d of %0d cases passed at %.1f ns", run_name, cases_passed, cases_run, $realtime);
    $finish;
  end

  initial begin
    if (!$value$plusargs("limit_ns=%d", limit_ns)) begin
      limit_ns = 200000;
    end
    repeat (limit_ns) #1;
    $display("CASE %s FAIL timeout at %0d ns", case_name, limit_ns);
    $display("RESET RUN %s TIMEOUT %0d of %0d cases passed", run_name, cases_passed, cases_run);
    $finish;
  end

endmodule
