`timescale 1ns/1ps

module load_idle_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_LOAD_BEATS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h020;
  localparam logic [23:0] ID_UPPER = 24'h505303;

  localparam int STATUS_LOAD_MODE = 0;
  localparam int STATUS_CMD_BUSY = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_IDLE = 3;
  localparam int STATUS_CHANGE_PENDING = 4;
  localparam int IRQ_DRAIN = 3;

  localparam logic [31:0] ENTER_LOAD = 32'h1;
  localparam int DISCARD_TABLE = 3;

  // TIMING
  localparam real CLK_NS = 0.667;
  localparam real PCLK_NS = 10.0;
  localparam int TEXEL_RELEASE_EDGE = 25;
  localparam int APB_RELEASE_EDGE = 6;
  localparam int BEAT_SPACING = 5;            // a beat and the four cycles of tex_ready at 0 after it
  localparam int BEAT_SPACING_MAX = 6;        // tex_ready 1 in at least every other cycle otherwise
  localparam int BEAT_WAIT_CYCLES = 200;      // of clk, for one load beat
  localparam int STATUS_POLLS = 100;
  localparam int DRAIN_WAIT_PCLK = 25;
  localparam int WINDOW_READS_MIN = 3;        // checked reads that a 100-beat load must give

  // STATUS WINDOW
  // A value reaches the snapshot registers at most 10 pclk cycles after it
  // arose in the core, plus one cycle for each synchronizer that resolves
  // late; we allow two. IDLE falls at the edge that accepts the first beat,
  // so a read whose setup edge comes more than SNAPSHOT_AGE_NS (120 ns)
  // after that edge returns a snapshot loaded during the load. The last beat
  // keeps IDLE at 0 until its last word is written, six edges after the one
  // that accepts it (five for a discarded beat), so a checked read must
  // complete by the fifth. A load of 100 beats spans 495 clk cycles (330 ns)
  // and leaves about ten reads in the window. Loads of 27 and 30 beats leave
  // none and are checked by DRAIN alone.
  localparam real SNAPSHOT_AGE_NS = (10 + 2) * PCLK_NS;
  localparam real LAST_WORD_NS = 5 * CLK_NS;

  // CLOCKS
  // Each clock announces its rising edge 10 ps ahead, and the monitors
  // sample the ports then, so that no netlist clock buffer can race them.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  event clk_sample;
  event pclk_sample;
  real  pclk_offset_ns;

  initial begin
    forever begin
      #0.324;
      -> clk_sample;
      #0.010 clk = 1'b1;
      #0.333 clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("pclk_offset_ns=%f", pclk_offset_ns)) begin
      pclk_offset_ns = 3.7;
    end
    #(pclk_offset_ns);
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
  logic [195:0] seed_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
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
    .seed_ready  (1'b1),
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
  int    case_failures = 0;
  string case_notes[$];
  int    cases_run = 0;
  int    cases_passed = 0;

  function automatic void violation(string text);
    case_failures++;
    if (case_notes.size() < 3) begin
      case_notes.push_back(text);
    end
  endfunction

  function automatic void begin_case(string name);
    case_name = name;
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

  // TEXEL SOURCE AND MONITOR
  int      clk_edges = 0;
  int      beats_left = 0;
  int      beats_since_reset = 0;
  int      load_taken = 0;
  int      load_discarded = 0;
  int      last_take_edge = 0;
  int      spacing_min = 0;
  int      spacing_max = 0;
  realtime first_take_ns = 0;
  realtime last_take_ns = 0;

  task automatic new_beat();
    int          table_code;
    logic [15:0] tag;

    table_code = ($urandom_range(9) == 0) ? DISCARD_TABLE : $urandom_range(2);
    tag = 16'($urandom);
    tag[9:8] = 2'(table_code);
    tag[5:0] = 6'($urandom_range(63));
    tex_tag = tag;
    for (int word = 0; word < 16; word++) begin
      tex_data[32 * word +: 32] = $urandom;
    end
  endtask

  initial begin : texel_side
    bit fire;
    int spacing;

    forever begin
      @(clk_sample);
      clk_edges++;

      // transfer at this edge
      fire = tex_valid && tex_ready;
      if (fire) begin
        if (load_taken == 0) begin
          first_take_ns = $realtime + 0.010;
        end else begin
          spacing = clk_edges - last_take_edge;
          if (spacing < BEAT_SPACING || spacing > BEAT_SPACING_MAX) begin
            violation($sformatf("load beats %0d clk cycles apart with tex_valid held", spacing));
          end
          spacing_min = (load_taken == 1 || spacing < spacing_min) ? spacing : spacing_min;
          spacing_max = (spacing > spacing_max) ? spacing : spacing_max;
        end
        if (tex_tag[9:8] == 2'(DISCARD_TABLE)) begin
          load_discarded++;
        end
        last_take_ns = $realtime + 0.010;
        last_take_edge = clk_edges;
        load_taken++;
        beats_since_reset++;
      end

      // next beat
      @(posedge clk);
      #0.2;
      if (fire) begin
        beats_left--;
      end
      if (beats_left > 0 && (fire || !tex_valid)) begin
        new_beat();
      end
      tex_valid = (beats_left > 0);
    end
  end

  // CORE IDLE TERM
  // The RTL builds (LOAD_IDLE_CORE defined) also follow the core's idle term,
  // which the snapshot loads, at every clk edge. A load beat keeps IDLE at 0
  // from the edge that accepts it until its last word is written, six edges
  // later (five for a discarded beat; interface, section Status snapshot). A
  // register loads at edge n the term that stands just before it, so for a
  // beat accepted at edge E the term must be 0 at edges E + 1 to E + 6
  // (E + 5). This sees the one-cycle gaps that the snapshot round samples
  // only at some phases. The netlist has no such signal, so its runs check
  // the snapshot alone.
  int core_edges_checked = 0;

`ifdef LOAD_IDLE_CORE
  localparam int LAST_WORD_EDGES = 6;
  localparam int DISCARD_EDGES = 5;

  initial begin : core_idle
    int edge_count;
    int busy_until;
    int last_accept;

    edge_count = 0;
    busy_until = 0;
    last_accept = 0;
    forever begin
      @(clk_sample);
      edge_count++;
      if (edge_count <= busy_until) begin
        core_edges_checked++;
        if (dut.unit_idle !== 1'b0) begin
          violation($sformatf("core IDLE term %b at clk edge %0d, %0d edges after the last accepted load beat",
                              dut.unit_idle, edge_count, edge_count - last_accept));
        end
      end
      if (rst_n && tex_valid && tex_ready) begin
        last_accept = edge_count;
        if (edge_count + ((tex_tag[9:8] == 2'(DISCARD_TABLE)) ? DISCARD_EDGES : LAST_WORD_EDGES) > busy_until) begin
          busy_until = edge_count + ((tex_tag[9:8] == 2'(DISCARD_TABLE)) ? DISCARD_EDGES : LAST_WORD_EDGES);
        end
      end
    end
  end

  function automatic string core_note();
    return $sformatf(", core idle term 0 at %0d edges", core_edges_checked);
  endfunction
`else
  function automatic string core_note();
    return "";
  endfunction
`endif

  // APB MASTER
  // The bus is driven 3 ns after a pclk edge and sampled 10 ps before one. A
  // transfer that follows another at once starts its setup cycle at the
  // completion edge of the one before.
  realtime bus_free_ns = -1.0;

  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output realtime setup_ns, output realtime done_ns);
    int waits;

    if ($realtime != bus_free_ns) begin
      @(posedge pclk);
      #3;
    end
    setup_ns = $realtime - 3.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(posedge pclk);
    #3 apb_penable = 1'b1;

    waits = 0;
    forever begin
      @(pclk_sample);
      if (apb_pready || waits == 20) begin
        break;
      end
      waits++;
    end
    rdata = apb_prdata;
    done_ns = $realtime + 0.010;
    if (!apb_pready) begin
      violation($sformatf("APB transfer to 0x%03h did not complete in %0d pclk cycles", addr, waits + 1));
    end else if (waits != 0) begin
      violation($sformatf("APB transfer to 0x%03h took %0d wait states", addr, waits));
    end
    if (apb_pready && apb_pslverr) begin
      violation($sformatf("APB %s of 0x%03h completed with apb_pslverr", write ? "write" : "read", addr));
    end

    @(posedge pclk);
    #3;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    bus_free_ns = $realtime;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    realtime     setup_ns;
    realtime     done_ns;

    apb_transfer(1'b1, addr, data, unused, setup_ns, done_ns);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] value);
    realtime setup_ns;
    realtime done_ns;

    apb_transfer(1'b0, addr, '0, value, setup_ns, done_ns);
  endtask

  // STATUS READS DURING A LOAD
  typedef struct {
    realtime     setup_ns;
    realtime     done_ns;
    logic [31:0] value;
  } status_read_t;

  status_read_t status_reads [$];
  bit           load_running = 1'b0;

  task automatic read_status_during_load();
    status_read_t entry;

    status_reads.delete();
    while (load_running) begin
      apb_transfer(1'b0, ADDR_STATUS, '0, entry.value, entry.setup_ns, entry.done_ns);
      status_reads.push_back(entry);
    end
  endtask

  // LOAD CASE
  // ENTER_LOAD is written before every load; for the mode in force it only
  // runs the handshake. The load starts start_cycles clk cycles after a pclk
  // edge, so that the cases meet the snapshot round at different phases.
  int lanes_expected;

  task automatic load_case(int beats, int start_cycles);
    logic [31:0] value;
    int          polls;
    int          checked;
    int          cycles;
    string       idle_note;
    realtime     window_open_ns;
    realtime     window_close_ns;

    begin_case($sformatf("load%0d_start%0d", beats, start_cycles));

    // enter load mode
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, value);
      polls++;
    end while (value[STATUS_CMD_BUSY] && polls < STATUS_POLLS);
    apb_write(ADDR_COMMAND, ENTER_LOAD);
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, value);
      polls++;
    end while (!(value[STATUS_LOAD_MODE] && !value[STATUS_CHANGE_PENDING] && !value[STATUS_CMD_BUSY])
               && polls < STATUS_POLLS);
    if (!(value[STATUS_LOAD_MODE] && !value[STATUS_CHANGE_PENDING] && !value[STATUS_CMD_BUSY])) begin
      violation($sformatf("STATUS %h after ENTER_LOAD and %0d reads", value, polls));
    end

    // clear the interrupts
    apb_write(ADDR_IRQ_STATUS, 32'h1F);
    apb_read(ADDR_STATUS, value);
    if (!value[STATUS_IDLE]) begin
      violation($sformatf("IDLE 0 before the load, STATUS %h", value));
    end
    apb_read(ADDR_IRQ_STATUS, value);
    if (value[IRQ_DRAIN]) begin
      violation($sformatf("DRAIN 1 after the clear, IRQ_STATUS %h", value));
    end
    @(pclk_sample);
    if (apb_irq) begin
      violation("apb_irq 1 after the clear of IRQ_STATUS");
    end

    // load with STATUS read throughout
    load_taken = 0;
    load_discarded = 0;
    spacing_max = 0;
    core_edges_checked = 0;
    load_running = 1'b1;
    fork
      read_status_during_load();
      begin
        @(posedge pclk);
        repeat (start_cycles) @(posedge clk);
        #0.1 beats_left = beats;
        cycles = 0;
        while (beats_left > 0 && cycles < beats * BEAT_WAIT_CYCLES) begin
          @(posedge clk);
          cycles++;
        end
        if (beats_left > 0) begin
          violation($sformatf("%0d of %0d load beats accepted in %0d cycles", beats - beats_left, beats, cycles));
          beats_left = 0;
        end
        load_running = 1'b0;
      end
    join

    // IDLE inside the window
    window_open_ns = first_take_ns + SNAPSHOT_AGE_NS;
    window_close_ns = last_take_ns + LAST_WORD_NS;
    checked = 0;
    idle_note = "IDLE 0 not seen";
    foreach (status_reads[i]) begin
      value = status_reads[i].value;
      if (!value[STATUS_LOAD_MODE] || value[STATUS_CHANGE_PENDING] || value[STATUS_CORE_RESET]) begin
        violation($sformatf("STATUS %h during the load, set up at %.2f ns", value, status_reads[i].setup_ns));
      end
      if (!value[STATUS_IDLE]) begin
        idle_note = "IDLE 0 seen";
      end
      if (status_reads[i].setup_ns > window_open_ns && status_reads[i].done_ns <= window_close_ns) begin
        checked++;
        if (value[STATUS_IDLE]) begin
          violation($sformatf("IDLE 1 in STATUS read set up %.2f ns after the first beat (window %.2f to %.2f ns)",
                              status_reads[i].setup_ns - first_take_ns, SNAPSHOT_AGE_NS,
                              window_close_ns - first_take_ns));
        end
      end
    end
    if (beats >= 100 && checked < WINDOW_READS_MIN) begin
      violation($sformatf("only %0d STATUS reads in the IDLE window of %.2f to %.2f ns", checked,
                          SNAPSHOT_AGE_NS, window_close_ns - first_take_ns));
    end

    // DRAIN after the load
    wait_pclk(DRAIN_WAIT_PCLK);
    apb_read(ADDR_IRQ_STATUS, value);
    if (!value[IRQ_DRAIN]) begin
      violation($sformatf("DRAIN 0 %0d pclk cycles after a load of %0d beats over %.2f ns, IRQ_STATUS %h",
                          DRAIN_WAIT_PCLK, beats, last_take_ns - first_take_ns, value));
    end else if (!apb_irq) begin
      violation("apb_irq 0 with DRAIN 1 and enabled");
    end
    apb_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_DRAIN);
    apb_read(ADDR_IRQ_STATUS, value);
    if (value[IRQ_DRAIN]) begin
      violation($sformatf("DRAIN still 1 after its clear, IRQ_STATUS %h", value));
    end
    apb_read(ADDR_LOAD_BEATS, value);
    if (value != 32'(beats_since_reset)) begin
      violation($sformatf("LOAD_BEATS %0d, %0d beats accepted since the core reset", value, beats_since_reset));
    end
    apb_read(ADDR_STATUS, value);
    if (!value[STATUS_IDLE]) begin
      violation($sformatf("IDLE 0 after the load, STATUS %h", value));
    end

    end_case($sformatf("%0d beats (%0d discarded) over %.2f ns, spacing %0d to %0d cycles, %0d STATUS reads, %0d in the window at IDLE 0, %s, DRAIN 1, LOAD_BEATS %0d%s",
                       load_taken, load_discarded, last_take_ns - first_take_ns, spacing_min, spacing_max,
                       status_reads.size(), checked, idle_note,
                       beats_since_reset, core_note()));
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // RUN
  // At five cycles a beat, 27 and 30 beats keep IDLE at 0 for 136 and 151
  // clk cycles, above the longest round (96 cycles), so DRAIN must follow
  // each of them.
  int run_lengths [3] = '{100, 27, 30};
  int start_phases [4] = '{0, 23, 46, 69};     // clk cycles, spread over one round
  int limit_ns;
  logic [31:0] id_value;

  initial begin
    if (!$value$plusargs("lanes=%d", lanes_expected)) begin
      lanes_expected = 4;
    end

    // power-up reset of both domains
    repeat (5) @(posedge pclk);
    #3 presetn = 1'b1;
    @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (TEXEL_RELEASE_EDGE + 10) @(posedge clk);
    wait_pclk(APB_RELEASE_EDGE + 2);
    apb_read(ADDR_ID, id_value);
    if (id_value != {ID_UPPER, 8'(lanes_expected)}) begin
      violation($sformatf("ID %h, %h expected", id_value, {ID_UPPER, 8'(lanes_expected)}));
    end
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_DRAIN);
    end_case($sformatf("ID %h, pclk offset %.2f ns, out of reset at %.1f ns", id_value, pclk_offset_ns, $realtime));

    foreach (start_phases[phase]) begin
      foreach (run_lengths[run]) begin
        load_case(run_lengths[run], start_phases[phase]);
      end
    end
    $display("LOAD IDLE RUN %0d of %0d cases passed at %.1f ns", cases_passed, cases_run, $realtime);
    $finish;
  end

  initial begin
    if (!$value$plusargs("limit_ns=%d", limit_ns)) begin
      limit_ns = 100000;
    end
    repeat (limit_ns) #1;
    $display("CASE %s FAIL timeout at %0d ns", case_name, limit_ns);
    $display("LOAD IDLE RUN TIMEOUT %0d of %0d cases passed", cases_passed, cases_run);
    $finish;
  end

endmodule
