--- a/tb/psu_tb.sv
+++ b/tb/psu_tb.sv
@@ -26,8 +26,10 @@
 
   localparam logic [31:0] IRQ_MODE = 32'h1;
   localparam logic [31:0] IRQ_RECORD = 32'h2;
+  localparam logic [31:0] IRQ_DRAIN = 32'h8;
+  localparam logic [31:0] IRQ_ALL = 32'hF;
 
-  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h02, 8'(LANES)};
 
   // VECTORS
   localparam int BEAT_BITS = TAG_BITS + BLOCK_BITS;
@@ -614,6 +616,100 @@
     if (slverr) fail($sformatf("pslverr on command %0d", command));
   endtask
 
+  // DRAIN MODEL
+  // IRQ_STATUS[3] is predicted from the ports. A spell of work that holds a
+  // block, or at least a table of load beats, must set DRAIN once the core
+  // has been quiet for longer than the snapshot lag, unless a reset met the
+  // spell. A clear or an APB reset made while the core is quiet leaves
+  // nothing that could set the bit again. Elsewhere it is not predicted.
+  localparam int QUIET_CYCLES = 400;
+  localparam int DRAIN_LOAD_BEATS = WORDS / 4;
+
+  longint busy_cycle = -longint'(QUIET_CYCLES);   // last clk cycle with a beat on offer or a record owed
+  int model_blocks = 0;
+  int model_loads = 0;
+  int spell_blocks = 0;               // taken since the core was last quiet
+  int spell_loads = 0;
+  logic spell_reset = 1'b0;           // the current spell is not predicted
+  logic drain_owed = 1'b0;            // IRQ_STATUS[3] must read 1
+  logic drain_barred = 1'b0;          // IRQ_STATUS[3] must read 0
+  int drain_predictions = 0;
+  logic [3:0] enable_model = '0;
+  logic [5:0] model_last = '0;
+  int model_age = 0;                  // pclk edges since the prediction or the enables changed
+  logic irq_reported = 1'b0;          // apb_irq already failed against this prediction
+
+  function automatic logic quiet();
+    return cycle - busy_cycle >= longint'(QUIET_CYCLES);
+  endfunction
+
+  function automatic logic [31:0] drain_expected(input string what);
+    if (drain_owed) return IRQ_DRAIN;
+    if (!drain_barred) fail($sformatf("%s: IRQ_STATUS.DRAIN not predicted here", what));
+    return '0;
+  endfunction
+
+  always @(posedge clk) begin
+    if (tex_valid || source_queue.size() > 0 || expected.size() > 0) begin
+      busy_cycle = cycle;
+      drain_barred = 1'b0;
+    end
+    spell_blocks += blocks_accepted - model_blocks;
+    spell_loads += loads_accepted - model_loads;
+    model_blocks = blocks_accepted;
+    model_loads = loads_accepted;
+    if (!rst_n && !quiet()) spell_reset = 1'b1;
+
+    if (quiet() && (spell_blocks > 0 || spell_loads > 0 || spell_reset)) begin
+      if (!spell_reset && (spell_blocks > 0 || spell_loads >= DRAIN_LOAD_BEATS)) drain_owed = 1'b1;
+      spell_blocks = 0;
+      spell_loads = 0;
+      spell_reset = 1'b0;
+    end
+  end
+
+  always @(posedge pclk) begin
+    if (!presetn) begin
+      if (!quiet()) spell_reset = 1'b1;
+      drain_owed = 1'b0;
+      drain_barred = quiet();
+      enable_model = '0;
+    end else if (apb_psel && apb_penable && apb_pready === 1'b1 && apb_pslverr === 1'b0) begin
+      if (apb_pwrite && apb_paddr == ADDR_IRQ_ENABLE) enable_model = apb_pwdata[3:0];
+      if (apb_pwrite && apb_paddr == ADDR_IRQ_STATUS && apb_pwdata[3]) begin
+        drain_owed = 1'b0;
+        drain_barred = quiet();
+
+        // A clear while records are owed leaves their drain to come. One
+        // after the last record may meet the event itself.
+        if (!quiet() && outstanding() == 0) spell_reset = 1'b1;
+      end
+      if (!apb_pwrite && apb_paddr == ADDR_IRQ_STATUS && (drain_owed || drain_barred)) begin
+        drain_predictions++;
+        if (drain_owed && !apb_prdata[3]) fail("IRQ_STATUS.DRAIN reads 0 after a spell of work has drained");
+        if (drain_barred && apb_prdata[3]) fail("IRQ_STATUS.DRAIN reads 1 with the core quiet since the bit was cleared");
+      end
+    end
+
+    if ({drain_owed, drain_barred, enable_model} != model_last) begin
+      model_age = 0;
+      irq_reported = 1'b0;
+    end else begin
+      model_age++;
+    end
+    model_last = {drain_owed, drain_barred, enable_model};
+    if (presetn && model_age >= 2 && !irq_reported) begin
+      if (drain_owed && enable_model[3] && apb_irq !== 1'b1) begin
+        fail("apb_irq low with DRAIN owed and enabled");
+        irq_reported = 1'b1;
+      end
+      if (drain_barred && enable_model == IRQ_DRAIN[3:0] && apb_irq !== 1'b0) begin
+        fail("apb_irq high with DRAIN alone enabled and clear");
+        irq_reported = 1'b1;
+      end
+    end
+  end
+
   // SEQUENCES
   task automatic wait_cycles(input int count);
     repeat (count) @(negedge clk);
@@ -700,6 +796,8 @@
   int core_resets = 0;
 
   task automatic finish_run();
+    logic [31:0] data;
+    logic slverr;
     drain("end of run");
     wait_cycles(300);
     wait_register(ADDR_BLOCKS_IN, '1, blocks_since_reset, "BLOCKS_IN at the end");
@@ -707,6 +805,9 @@
     read_expect(ADDR_LOAD_BEATS, '1, loads_since_reset, "LOAD_BEATS at the end");
     if (core_resets == 0) read_expect(ADDR_STRAY_BEATS, '1, '0, "STRAY_BEATS at the end");
     wait_register(ADDR_STATUS, STATUS_ALL, STATUS_IDLE, "STATUS at the end");
+    wait_cycles(QUIET_CYCLES);
+    apb_read(ADDR_IRQ_STATUS, data, slverr);
+    if (slverr) fail("pslverr on an IRQ_STATUS read at the end");
     if (core_releases_timed < core_releases_required)
       fail($sformatf("%0d core reset releases timed, %0d required", core_releases_timed, core_releases_required));
     if (apb_releases_timed < apb_releases_required)
@@ -715,6 +816,7 @@
     $display("run %s: %0d core and %0d APB reset releases timed", test_name, core_releases_timed, apb_releases_timed);
     $display("run %s: %0d blocks, %0d load beats, %0d records, %0d records lost to core resets",
              test_name, blocks_accepted, loads_accepted, records_received, lost_records);
+    $display("run %s: %0d IRQ_STATUS reads with DRAIN predicted", test_name, drain_predictions);
     if (failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", failures);
     $finish;
@@ -839,8 +941,12 @@
       begin
         wait_cycles(600);
         sink_hold = 1'b1;
-        wait_cycles(250);
+        fork
+          wait_cycles(250);
+          write_expect(ADDR_IRQ_STATUS, IRQ_DRAIN, 1'b0, "IRQ_STATUS.DRAIN clear with records held back");
+        join
         read_expect(ADDR_STATUS, STATUS_IDLE, '0, "STATUS.IDLE with records held back");
+        read_expect(ADDR_IRQ_STATUS, IRQ_DRAIN, '0, "IRQ_STATUS.DRAIN with records held back");
         wait_cycles(150);
         sink_hold = 1'b0;
         sink_rate = 50;
@@ -936,7 +1042,7 @@
     // interrupt enable
     read_expect(ADDR_IRQ_ENABLE, '1, '0, "IRQ_ENABLE after reset");
     write_expect(ADDR_IRQ_ENABLE, '1, 1'b0, "IRQ_ENABLE write");
-    read_expect(ADDR_IRQ_ENABLE, '1, 32'h7, "IRQ_ENABLE holds three bits");
+    read_expect(ADDR_IRQ_ENABLE, '1, IRQ_ALL, "IRQ_ENABLE holds four bits");
     write_expect(ADDR_IRQ_ENABLE, '0, 1'b0, "IRQ_ENABLE write");
     read_expect(ADDR_IRQ_ENABLE, '1, '0, "IRQ_ENABLE cleared");
 
@@ -955,7 +1061,7 @@
     repeat (2) @(negedge pclk);
     if (apb_irq !== 1'b0) fail("apb_irq still high after the clear");
     write_expect(ADDR_IRQ_STATUS, 32'h7, 1'b0, "IRQ_STATUS clear all");
-    read_expect(ADDR_IRQ_STATUS, '1, '0, "IRQ_STATUS idle");
+    read_expect(ADDR_IRQ_STATUS, '1, drain_expected("IRQ_STATUS idle"), "IRQ_STATUS idle");
 
     // record interrupt
     write_expect(ADDR_IRQ_ENABLE, IRQ_RECORD, 1'b0, "IRQ_ENABLE.RECORD");
@@ -1356,6 +1462,248 @@
     finish_run();
   endtask
 
+  // DRAIN INTERRUPT
+  // DRAIN is set at most about 10 pclk cycles after IDLE rises in the core,
+  // and apb_irq follows one cycle later. IDLE rises a few clk cycles after
+  // the last record leaves.
+  localparam int DRAIN_LATENCY = 13;
+  localparam int RACE_ATTEMPTS = 8;
+
+  task automatic wait_quiet(input string what);
+    longint start = cycle;
+    while (!quiet()) begin
+      @(negedge clk);
+      if (cycle - start > 4 * SWEEP_BEATS) begin
+        fail($sformatf("%s: the core did not go quiet", what));
+        return;
+      end
+    end
+  endtask
+
+  // A write changes apb_irq at the edge after its completion edge.
+  task automatic write_irq_follows(input logic [11:0] address, input logic [31:0] data, input logic old_irq,
+                                   input logic new_irq, input string what);
+    write_expect(address, data, 1'b0, what);
+    if (apb_irq !== old_irq) fail($sformatf("%s: apb_irq %b in the cycle after the write, expected %b", what, apb_irq, old_irq));
+    @(negedge pclk);
+    if (apb_irq !== new_irq) fail($sformatf("%s: apb_irq %b a cycle later, expected %b", what, apb_irq, new_irq));
+  endtask
+
+  // With DRAIN enabled alone, apb_irq must stay low while a record is owed,
+  // and rise within DRAIN_LATENCY pclk cycles of the last one leaving.
+  task automatic drain_to_irq(input string what);
+    int waited = 0;
+    fork
+      drain(what);
+      while (outstanding() > 0) begin
+        if (apb_irq === 1'b1) begin
+          fail($sformatf("%s: apb_irq high with %0d records owed", what, outstanding()));
+          break;
+        end
+        @(negedge pclk);
+      end
+    join
+    while (apb_irq !== 1'b1 && waited < 4 * DRAIN_LATENCY) begin
+      @(negedge pclk);
+      waited++;
+    end
+    if (apb_irq !== 1'b1) fail($sformatf("%s: no DRAIN interrupt after the last record", what));
+    else if (waited > DRAIN_LATENCY)
+      fail($sformatf("%s: apb_irq rose %0d pclk cycles after the last record, at most %0d expected",
+                     what, waited, DRAIN_LATENCY));
+    $display("run %s: %s, apb_irq %0d pclk cycles after the last record", test_name, what, waited);
+  endtask
+
+  // Writes of 1 to IRQ_STATUS[3] run back to back, one completing every
+  // second pclk cycle, while a block drains with DRAIN enabled alone.
+  // apb_irq shows the bit a cycle late, so it is high for one cycle when
+  // the next write clears the bit, and for two when a write completed in
+  // the cycle that set it and lost to the event.
+  task automatic drain_clear_race(input int delay, output logic hit);
+    logic completed[$];
+    int rise = 0;
+    int width = 0;
+    hit = 1'b0;
+    @(negedge pclk);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b1;
+    apb_paddr = ADDR_IRQ_STATUS;
+    apb_pwdata = IRQ_DRAIN;
+    for (int n = 1; n <= 3 * SWEEP_BEATS / 10; n++) begin
+      if (n == 2 + delay) queue_random(1);
+      @(posedge pclk);
+      completed.push_back(apb_penable && apb_pready === 1'b1);
+      if (apb_penable && apb_pready !== 1'b1) fail("wait state in a back-to-back write");
+      if (!apb_penable && apb_pready !== 1'b0) fail("apb_pready high in the setup cycle of a back-to-back write");
+      @(negedge pclk);
+      apb_penable = !apb_penable;
+      if (rise == 0 && apb_irq === 1'b1) rise = n;
+      if (rise > 0 && apb_irq !== 1'b1) begin
+        width = n - rise;
+        break;
+      end
+    end
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    if (rise < 3 || width == 0) begin
+      fail("no DRAIN pulse on apb_irq while IRQ_STATUS[3] was being cleared");
+      return;
+    end
+    hit = completed[rise - 2];
+    if (width != (hit ? 2 : 1))
+      fail($sformatf("apb_irq high for %0d cycles where DRAIN was set %s a clearing write, %0d expected",
+                     width, hit ? "with" : "between", hit ? 2 : 1));
+  endtask
+
+  task automatic run_drain();
+    logic [31:0] status;
+    logic slverr;
+    logic hit;
+    logic settled;
+    int hits = 0;
+    int misses = 0;
+    int during = 0;
+    start_common();
+    read_expect(ADDR_ID, '1, ID_VALUE, "ID");
+    wait_quiet("boot load");
+
+    // set when the last record leaves, not when work starts
+    write_expect(ADDR_IRQ_ENABLE, IRQ_DRAIN, 1'b0, "IRQ_ENABLE.DRAIN");
+    write_expect(ADDR_IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear with the core quiet");
+    read_expect(ADDR_IRQ_STATUS, '1, '0, "IRQ_STATUS after the clear");
+    if (apb_irq !== 1'b0) fail("apb_irq high after the clear");
+    sink_hold = 1'b1;
+    queue_random(2);
+    wait_register(ADDR_STATUS, STATUS_IDLE, '0, "STATUS.IDLE with blocks in the core");
+    read_expect(ADDR_IRQ_STATUS, IRQ_DRAIN, '0, "IRQ_STATUS.DRAIN as the core leaves IDLE");
+    wait_cycles(SWEEP_BEATS + 300);
+    read_expect(ADDR_STATUS, STATUS_IDLE, '0, "STATUS.IDLE with records held back");
+    read_expect(ADDR_IRQ_STATUS, IRQ_DRAIN, '0, "IRQ_STATUS.DRAIN with records held back");
+
+    // Once both sweeps have ended, only the records owed keep IDLE at 0.
+    wait_cycles(SWEEP_BEATS + 300);
+    read_expect(ADDR_STATUS, STATUS_IDLE, '0, "STATUS.IDLE with the sweeps ended and records held back");
+    read_expect(ADDR_IRQ_STATUS, IRQ_DRAIN, '0, "IRQ_STATUS.DRAIN with the sweeps ended and records held back");
+    sink_hold = 1'b0;
+    drain_to_irq("two blocks held back");
+    read_expect(ADDR_IRQ_STATUS, IRQ_DRAIN, IRQ_DRAIN, "IRQ_STATUS.DRAIN after the drain");
+    wait_register(ADDR_STATUS, STATUS_IDLE, STATUS_IDLE, "STATUS.IDLE after the drain");
+
+    // write 0 keeps, write 1 clears, IRQ_ENABLE[3] masks, apb_irq a cycle behind
+    write_irq_follows(ADDR_IRQ_STATUS, IRQ_ALL & ~IRQ_DRAIN, 1'b1, 1'b1, "IRQ_STATUS write of 0 to DRAIN");
+    read_expect(ADDR_IRQ_STATUS, '1, IRQ_DRAIN, "IRQ_STATUS.DRAIN kept by a write of 0");
+    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_ALL & ~IRQ_DRAIN, 1'b1, 1'b0, "IRQ_ENABLE without DRAIN");
+    repeat (4) @(negedge pclk);
+    if (apb_irq !== 1'b0) fail("apb_irq high with DRAIN masked");
+    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_DRAIN, 1'b0, 1'b1, "IRQ_ENABLE.DRAIN");
+    write_irq_follows(ADDR_IRQ_STATUS, '0, 1'b1, 1'b1, "IRQ_STATUS write of zero");
+    write_irq_follows(ADDR_IRQ_STATUS, IRQ_DRAIN, 1'b1, 1'b0, "IRQ_STATUS.DRAIN clear");
+    read_expect(ADDR_IRQ_STATUS, '1, '0, "IRQ_STATUS after the DRAIN clear");
+
+    // a core reset of a quiet core sets RECORD from the counters and not DRAIN
+    wait_quiet("blocks before a core reset");
+    write_expect(ADDR_IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear before a core reset");
+    core_resets++;
+    pulse_core_reset(4);
+    wait_tex_ready("a core reset of a quiet core");
+    wait_register(ADDR_IRQ_STATUS, IRQ_RECORD, IRQ_RECORD, "IRQ_STATUS.RECORD after a core reset");
+    wait_register(ADDR_RECORDS_OUT, '1, '0, "RECORDS_OUT after a core reset");
+    repeat (20) @(negedge pclk);
+    read_expect(ADDR_IRQ_STATUS, IRQ_DRAIN, '0, "IRQ_STATUS.DRAIN after a core reset of a quiet core");
+    if (apb_irq !== 1'b0) fail("apb_irq high after a core reset of a quiet core");
+
+    // a core reset of a busy core sets DRAIN from the second snapshot after it
+    write_expect(ADDR_IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear before a busy core reset");
+    queue_random(3);
+    wait_sent("blocks before a busy core reset");
+    wait_register(ADDR_STATUS, STATUS_IDLE, '0, "STATUS.IDLE before a busy core reset");
+    if (records_since_reset != 0) fail("a record left before the busy core reset");
+    core_resets++;
+    @(negedge clk);
+    rst_n = 1'b0;
+    for (int r = 0; r < 16; r++) begin
+      if (r == 3) begin
+        wait_cycles(1);
+        release_core_reset();
+      end
+      apb_read(ADDR_STATUS, status, slverr);
+      if ((status & STATUS_CORE_RESET) == '0) begin
+        if (r >= 3) break;
+        continue;
+      end
+      during++;
+      read_expect(ADDR_IRQ_STATUS, IRQ_DRAIN, '0, "IRQ_STATUS.DRAIN next to STATUS.CORE_RESET");
+    end
+    if (during == 0) fail("STATUS.CORE_RESET not seen during a busy core reset");
+    wait_tex_ready("a busy core reset");
+    wait_register(ADDR_IRQ_STATUS, IRQ_DRAIN, IRQ_DRAIN, "IRQ_STATUS.DRAIN after a busy core reset");
+    read_expect(ADDR_IRQ_STATUS, IRQ_MODE | IRQ_RECORD | IRQ_DRAIN, IRQ_DRAIN, "IRQ_STATUS after a busy core reset");
+    if (apb_irq !== 1'b1) fail("apb_irq low after a busy core reset");
+    drain("blocks lost to a core reset");
+
+    // an APB reset of a quiet core: no bit from the first two snapshots
+    queue_random(2);
+    drain("blocks before an APB reset");
+    wait_quiet("blocks before an APB reset");
+    read_expect(ADDR_IRQ_STATUS, IRQ_DRAIN, IRQ_DRAIN, "IRQ_STATUS.DRAIN before an APB reset");
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (5) @(negedge pclk);
+    release_apb_reset();
+
+    // A read set up in the release cycle is answered before the kept snapshot arrives.
+    apb_transfer(1'b0, ADDR_STATUS, '0, status, slverr, 1'b1);
+    if (slverr || (status & (STATUS_LOAD_MODE | STATUS_IDLE | STATUS_CHANGE_PENDING)) !== '0)
+      fail($sformatf("STATUS reads %08h (pslverr %b) before the first kept snapshot after an APB reset", status, slverr));
+    write_expect(ADDR_IRQ_ENABLE, IRQ_ALL, 1'b0, "IRQ_ENABLE after an APB reset");
+    settled = 1'b0;
+    fork
+      begin
+        wait_register(ADDR_STATUS, STATUS_IDLE, STATUS_IDLE, "STATUS.IDLE after an APB reset");
+        wait_register(ADDR_RECORDS_OUT, '1, records_since_reset, "RECORDS_OUT after an APB reset");
+        repeat (24) @(negedge pclk);
+        settled = 1'b1;
+      end
+      while (!settled) begin
+        if (apb_irq !== 1'b0) begin
+          fail("apb_irq high after an APB reset of a quiet core");
+          break;
+        end
+        @(negedge pclk);
+      end
+    join
+    read_expect(ADDR_IRQ_STATUS, '1, '0, "IRQ_STATUS after an APB reset of a quiet core");
+
+    // an APB reset of a busy core: the block's drain still sets DRAIN
+    queue_random(1);
+    wait_sent("block before an APB reset");
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (3) @(negedge pclk);
+    release_apb_reset();
+    write_expect(ADDR_IRQ_ENABLE, IRQ_DRAIN, 1'b0, "IRQ_ENABLE.DRAIN after an APB reset");
+    read_expect(ADDR_IRQ_STATUS, '1, '0, "IRQ_STATUS after an APB reset of a busy core");
+    if (outstanding() == 0) fail("the record left before the APB reset had ended");
+    drain_to_irq("a block across an APB reset");
+
+    // a clearing write in the cycle that sets DRAIN loses
+    write_expect(ADDR_IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear before the clear race");
+    for (int attempt = 0; attempt < RACE_ATTEMPTS && (hits == 0 || misses == 0); attempt++) begin
+      wait_quiet("block of a clear race");
+      if (apb_irq !== 1'b0) fail("apb_irq high before a clear race");
+      drain_clear_race(attempt % 3, hit);
+      if (hit) hits++;
+      else misses++;
+      drain("block of a clear race");
+    end
+    $display("run %s: %0d clearing writes met the setting cycle, %0d missed it", test_name, hits, misses);
+    if (hits == 0) fail($sformatf("no clearing write met the cycle that set DRAIN in %0d attempts", RACE_ATTEMPTS));
+
+    queue_random(3);
+    finish_run();
+  endtask
+
   // Every run resets both domains and loads the tables first.
   task automatic start_common_reset();
     read_vectors();
@@ -1377,6 +1725,7 @@
       "gaps": limit = 40000;
       "ties": limit = 60000;
       "core_reset": limit = 60000;
+      "drain": limit = 40000;
       default: limit = 30000;
     endcase
     repeat (limit) @(posedge clk);
@@ -1398,6 +1747,7 @@
       "apb_reset": run_apb_reset();
       "port_reset": run_port_reset();
       "load_change": run_load_change();
+      "drain": run_drain();
       default: begin
         fail($sformatf("unknown run '%s'", test_name));
         $finish;
