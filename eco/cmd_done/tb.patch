--- a/tb/psu_tb.sv
+++ b/tb/psu_tb.sv
@@ -27,9 +27,11 @@
   localparam logic [31:0] IRQ_MODE = 32'h1;
   localparam logic [31:0] IRQ_RECORD = 32'h2;
   localparam logic [31:0] IRQ_DRAIN = 32'h8;
-  localparam logic [31:0] IRQ_ALL = 32'hF;
+  localparam logic [31:0] IRQ_SNAPSHOT = 32'hF;
+  localparam logic [31:0] IRQ_CMD_DONE = 32'h10;
+  localparam logic [31:0] IRQ_ALL = 32'h1F;
 
-  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h02, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h03, 8'(LANES)};
 
   // VECTORS
   localparam int BEAT_BITS = TAG_BITS + BLOCK_BITS;
@@ -647,8 +649,8 @@
   logic drain_owed = 1'b0;            // IRQ_STATUS[3] must read 1
   logic drain_barred = 1'b0;          // IRQ_STATUS[3] must read 0
   int drain_predictions = 0;
-  logic [3:0] enable_model = '0;
-  logic [5:0] model_last = '0;
+  logic [4:0] enable_model = '0;
+  logic [6:0] model_last = '0;
   int model_age = 0;                  // pclk edges since the prediction or the enables changed
   logic irq_reported = 1'b0;          // apb_irq already failed against this prediction
 
@@ -688,7 +690,7 @@
       drain_barred = quiet();
       enable_model = '0;
     end else if (apb_psel && apb_penable && apb_pready === 1'b1 && apb_pslverr === 1'b0) begin
-      if (apb_pwrite && apb_paddr == ADDR_IRQ_ENABLE) enable_model = apb_pwdata[3:0];
+      if (apb_pwrite && apb_paddr == ADDR_IRQ_ENABLE) enable_model = apb_pwdata[4:0];
       if (apb_pwrite && apb_paddr == ADDR_IRQ_STATUS && apb_pwdata[3]) begin
         drain_owed = 1'b0;
         drain_barred = quiet();
@@ -716,13 +718,113 @@
         fail("apb_irq low with DRAIN owed and enabled");
         irq_reported = 1'b1;
       end
-      if (drain_barred && enable_model == IRQ_DRAIN[3:0] && apb_irq !== 1'b0) begin
+      if (drain_barred && enable_model == IRQ_DRAIN[4:0] && apb_irq !== 1'b0) begin
         fail("apb_irq high with DRAIN alone enabled and clear");
         irq_reported = 1'b1;
       end
     end
   end
 
+  // CMD_DONE MODEL
+  // IRQ_STATUS[4] is predicted from the APB port. An accepted command raises
+  // CMD_BUSY, and a STATUS read that shows it at 0 again, or the acceptance of
+  // the next command, proves that the fall and its setting event are past. A
+  // clear settles the bit at 0 only while no command is open. The fall of a
+  // command that an APB reset meets may come inside the reset or just after
+  // it, so whether it sets the bit is left to the cmd_done run.
+  localparam logic [1:0] DONE_UNKNOWN = 2'd0;
+  localparam logic [1:0] DONE_SET = 2'd1;
+  localparam logic [1:0] DONE_CLEAR = 2'd2;
+
+  logic [1:0] done_model = DONE_UNKNOWN;
+  logic command_open = 1'b0;          // accepted, and CMD_BUSY not yet seen at 0
+  logic command_unsure = 1'b0;        // the open command's fall may not leave the bit set
+  logic [4:0] done_enable = '0;
+  logic [6:0] done_last = '0;
+  int done_age = 0;
+  logic done_reported = 1'b0;
+  int done_predictions = 0;
+
+  function automatic logic [31:0] done_expected(input string what);
+    if (done_model == DONE_SET) return IRQ_CMD_DONE;
+    if (done_model != DONE_CLEAR) fail($sformatf("%s: IRQ_STATUS.CMD_DONE not predicted here", what));
+    return '0;
+  endfunction
+
+  function automatic void close_command();
+    if (command_open) done_model = command_unsure ? DONE_UNKNOWN : DONE_SET;
+    command_open = 1'b0;
+    command_unsure = 1'b0;
+  endfunction
+
+  // A transfer can still complete at the first edges with presetn low,
+  // before the synchronized reset acts, so it is taken before the reset.
+  always @(posedge pclk) begin
+    if (apb_psel && apb_penable && apb_pready === 1'b1 && apb_pslverr === 1'b0) begin
+      if (!apb_pwrite && apb_paddr == ADDR_STATUS) begin
+        if (apb_prdata[1] === 1'b0) begin
+          close_command();
+        end else if (!command_open) begin
+          fail("STATUS.CMD_BUSY reads 1 with no command accepted since it read 0");
+          command_open = 1'b1;
+          command_unsure = 1'b1;
+        end
+      end
+
+      // The acceptance shows CMD_BUSY at 0 in its setup cycle.
+      if (apb_pwrite && apb_paddr == ADDR_COMMAND && apb_pwdata[1:0] != 2'b00) begin
+        close_command();
+        command_open = 1'b1;
+        if (done_model != DONE_SET) done_model = DONE_UNKNOWN;
+      end
+
+      if (apb_pwrite && apb_paddr == ADDR_IRQ_STATUS && apb_pwdata[4]) begin
+        if (command_open) begin
+          command_unsure = 1'b1;
+          done_model = DONE_UNKNOWN;
+        end else begin
+          done_model = DONE_CLEAR;
+        end
+      end
+      if (apb_pwrite && apb_paddr == ADDR_IRQ_ENABLE) done_enable = apb_pwdata[4:0];
+
+      if (!apb_pwrite && apb_paddr == ADDR_IRQ_STATUS) begin
+        if (apb_prdata[31:5] !== '0) fail($sformatf("IRQ_STATUS reads %08h, bits above CMD_DONE must be 0", apb_prdata));
+        if (done_model != DONE_UNKNOWN) done_predictions++;
+        if (done_model == DONE_SET && apb_prdata[4] !== 1'b1)
+          fail("IRQ_STATUS.CMD_DONE reads 0 after CMD_BUSY was seen to fall");
+        if (done_model == DONE_CLEAR && apb_prdata[4] !== 1'b0)
+          fail("IRQ_STATUS.CMD_DONE reads 1 with no command ended since it was cleared");
+      end
+      if (!apb_pwrite && apb_paddr == ADDR_IRQ_ENABLE && apb_prdata !== 32'(done_enable))
+        fail($sformatf("IRQ_ENABLE reads %08h, expected %08h with CMD_DONE's enable in bit 4", apb_prdata, done_enable));
+    end
+
+    if (!presetn) begin
+      command_unsure |= command_open;
+      done_model = command_open ? DONE_UNKNOWN : DONE_CLEAR;
+      done_enable = '0;
+    end
+
+    if ({done_model, done_enable} != done_last) begin
+      done_age = 0;
+      done_reported = 1'b0;
+    end else begin
+      done_age++;
+    end
+    done_last = {done_model, done_enable};
+    if (presetn && done_age >= 2 && !done_reported) begin
+      if (done_model == DONE_SET && done_enable[4] && apb_irq !== 1'b1) begin
+        fail("apb_irq low with CMD_DONE set and enabled");
+        done_reported = 1'b1;
+      end
+      if (done_model == DONE_CLEAR && done_enable == IRQ_CMD_DONE[4:0] && apb_irq !== 1'b0) begin
+        fail("apb_irq high with CMD_DONE alone enabled and clear");
+        done_reported = 1'b1;
+      end
+    end
+  end
+
   // SEQUENCES
   task automatic wait_cycles(input int count);
     repeat (count) @(negedge clk);
@@ -830,6 +932,7 @@
     $display("run %s: %0d blocks, %0d load beats, %0d records, %0d records lost to core resets",
              test_name, blocks_accepted, loads_accepted, records_received, lost_records);
     $display("run %s: %0d IRQ_STATUS reads with DRAIN predicted", test_name, drain_predictions);
+    $display("run %s: %0d IRQ_STATUS reads with CMD_DONE predicted", test_name, done_predictions);
     if (failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", failures);
     $finish;
@@ -1138,7 +1241,7 @@
     // interrupt enable
     read_expect(ADDR_IRQ_ENABLE, '1, '0, "IRQ_ENABLE after reset");
     write_expect(ADDR_IRQ_ENABLE, '1, 1'b0, "IRQ_ENABLE write");
-    read_expect(ADDR_IRQ_ENABLE, '1, IRQ_ALL, "IRQ_ENABLE holds four bits");
+    read_expect(ADDR_IRQ_ENABLE, '1, IRQ_ALL, "IRQ_ENABLE holds five bits");
     write_expect(ADDR_IRQ_ENABLE, '0, 1'b0, "IRQ_ENABLE write");
     read_expect(ADDR_IRQ_ENABLE, '1, '0, "IRQ_ENABLE cleared");
 
@@ -1157,7 +1260,7 @@
     repeat (2) @(negedge pclk);
     if (apb_irq !== 1'b0) fail("apb_irq still high after the clear");
     write_expect(ADDR_IRQ_STATUS, 32'h7, 1'b0, "IRQ_STATUS clear all");
-    read_expect(ADDR_IRQ_STATUS, '1, drain_expected("IRQ_STATUS idle"), "IRQ_STATUS idle");
+    read_expect(ADDR_IRQ_STATUS, '1, drain_expected("IRQ_STATUS idle") | done_expected("IRQ_STATUS idle"), "IRQ_STATUS idle");
 
     // record interrupt
     write_expect(ADDR_IRQ_ENABLE, IRQ_RECORD, 1'b0, "IRQ_ENABLE.RECORD");
@@ -1390,10 +1493,10 @@
     @(negedge pclk);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
-    if (waits > 12) fail("COMMAND write held by an APB reset never completed");
-    else if (slverr !== 1'b0) fail("pslverr on a COMMAND write held by an APB reset");
-    wait_register(ADDR_STATUS, STATUS_LOAD_MODE | STATUS_CHANGE_PENDING | STATUS_CMD_BUSY, '0,
-                  "command written during an APB reset");
+    if (waits > 12) fail("CMD_DONE check: COMMAND write held by an APB reset never completed");
+    else if (slverr !== 1'b0) fail("CMD_DONE check: pslverr on a COMMAND write held by an APB reset");
+    wait_mode('0, "CMD_DONE check: command written during an APB reset");
+    read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, IRQ_CMD_DONE, "IRQ_STATUS.CMD_DONE for a command written during an APB reset");
   endtask
 
   // An APB reset leaves the command handshake at rest, so with no command
@@ -1758,8 +1861,8 @@
 
     // set when the last record leaves, not when work starts
     write_expect(ADDR_IRQ_ENABLE, IRQ_DRAIN, 1'b0, "IRQ_ENABLE.DRAIN");
-    write_expect(ADDR_IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear with the core quiet");
-    read_expect(ADDR_IRQ_STATUS, '1, '0, "IRQ_STATUS after the clear");
+    write_expect(ADDR_IRQ_STATUS, IRQ_SNAPSHOT, 1'b0, "IRQ_STATUS clear with the core quiet");
+    read_expect(ADDR_IRQ_STATUS, ~IRQ_CMD_DONE, '0, "IRQ_STATUS after the clear");
     if (apb_irq !== 1'b0) fail("apb_irq high after the clear");
     sink_hold = 1'b1;
     queue_random(2);
@@ -1779,19 +1882,19 @@
     wait_register(ADDR_STATUS, STATUS_IDLE, STATUS_IDLE, "STATUS.IDLE after the drain");
 
     // write 0 keeps, write 1 clears, IRQ_ENABLE[3] masks, apb_irq a cycle behind
-    write_irq_follows(ADDR_IRQ_STATUS, IRQ_ALL & ~IRQ_DRAIN, 1'b1, 1'b1, "IRQ_STATUS write of 0 to DRAIN");
-    read_expect(ADDR_IRQ_STATUS, '1, IRQ_DRAIN, "IRQ_STATUS.DRAIN kept by a write of 0");
-    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_ALL & ~IRQ_DRAIN, 1'b1, 1'b0, "IRQ_ENABLE without DRAIN");
+    write_irq_follows(ADDR_IRQ_STATUS, IRQ_SNAPSHOT & ~IRQ_DRAIN, 1'b1, 1'b1, "IRQ_STATUS write of 0 to DRAIN");
+    read_expect(ADDR_IRQ_STATUS, ~IRQ_CMD_DONE, IRQ_DRAIN, "IRQ_STATUS.DRAIN kept by a write of 0");
+    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_SNAPSHOT & ~IRQ_DRAIN, 1'b1, 1'b0, "IRQ_ENABLE without DRAIN");
     repeat (4) @(negedge pclk);
     if (apb_irq !== 1'b0) fail("apb_irq high with DRAIN masked");
     write_irq_follows(ADDR_IRQ_ENABLE, IRQ_DRAIN, 1'b0, 1'b1, "IRQ_ENABLE.DRAIN");
     write_irq_follows(ADDR_IRQ_STATUS, '0, 1'b1, 1'b1, "IRQ_STATUS write of zero");
     write_irq_follows(ADDR_IRQ_STATUS, IRQ_DRAIN, 1'b1, 1'b0, "IRQ_STATUS.DRAIN clear");
-    read_expect(ADDR_IRQ_STATUS, '1, '0, "IRQ_STATUS after the DRAIN clear");
+    read_expect(ADDR_IRQ_STATUS, ~IRQ_CMD_DONE, '0, "IRQ_STATUS after the DRAIN clear");
 
     // a core reset of a quiet core sets RECORD from the counters and not DRAIN
     wait_quiet("blocks before a core reset");
-    write_expect(ADDR_IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear before a core reset");
+    write_expect(ADDR_IRQ_STATUS, IRQ_SNAPSHOT, 1'b0, "IRQ_STATUS clear before a core reset");
     core_resets++;
     pulse_core_reset(4);
     wait_tex_ready("a core reset of a quiet core");
@@ -1802,7 +1905,7 @@
     if (apb_irq !== 1'b0) fail("apb_irq high after a core reset of a quiet core");
 
     // a core reset of a busy core sets DRAIN from the second snapshot after it
-    write_expect(ADDR_IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear before a busy core reset");
+    write_expect(ADDR_IRQ_STATUS, IRQ_SNAPSHOT, 1'b0, "IRQ_STATUS clear before a busy core reset");
     queue_random(3);
     wait_sent("blocks before a busy core reset");
     wait_register(ADDR_STATUS, STATUS_IDLE, '0, "STATUS.IDLE before a busy core reset");
@@ -1844,7 +1947,7 @@
     apb_transfer(1'b0, ADDR_STATUS, '0, status, slverr, 1'b1);
     if (slverr || (status & (STATUS_LOAD_MODE | STATUS_IDLE | STATUS_CHANGE_PENDING)) !== '0)
       fail($sformatf("STATUS reads %08h (pslverr %b) before the first kept snapshot after an APB reset", status, slverr));
-    write_expect(ADDR_IRQ_ENABLE, IRQ_ALL, 1'b0, "IRQ_ENABLE after an APB reset");
+    write_expect(ADDR_IRQ_ENABLE, IRQ_SNAPSHOT, 1'b0, "IRQ_ENABLE after an APB reset");
     settled = 1'b0;
     fork
       begin
@@ -1876,7 +1979,7 @@
     drain_to_irq("a block across an APB reset");
 
     // a clearing write in the cycle that sets DRAIN loses
-    write_expect(ADDR_IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear before the clear race");
+    write_expect(ADDR_IRQ_STATUS, IRQ_SNAPSHOT, 1'b0, "IRQ_STATUS clear before the clear race");
     for (int attempt = 0; attempt < RACE_ATTEMPTS && (hits == 0 || misses == 0); attempt++) begin
       wait_quiet("block of a clear race");
       if (apb_irq !== 1'b0) fail("apb_irq high before a clear race");
@@ -1892,6 +1995,594 @@
     finish_run();
   endtask
 
+  // COMMAND DONE INTERRUPT
+  // With CMD_DONE enabled alone, apb_irq shows IRQ_STATUS[4] one pclk cycle
+  // late. A setting event in cycle t therefore raises apb_irq in cycle t + 2,
+  // and the reads around the fall are checked against that cycle.
+  localparam int DONE_ATTEMPTS = 12;
+  localparam int DONE_READS = 12;
+  localparam int DONE_WRITES = 14;
+
+  longint pclk_cycle = 0;
+  logic tracing = 1'b0;
+  logic irq_trace [longint];          // apb_irq by pclk cycle
+
+  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;
+
+  always @(negedge pclk) if (tracing) irq_trace[pclk_cycle] = apb_irq;
+
+  typedef struct {
+    int idle;                         // pclk cycles with apb_psel low before the setup cycle
+    logic write;
+    logic [11:0] address;
+    logic [31:0] wdata;
+    logic core_reset;                 // rst_n falls with the setup cycle, or with the access cycle when late
+    logic apb_reset;                  // the same for presetn
+    logic late;
+    longint setup;
+    logic [31:0] rdata;
+    logic slverr;
+    logic done;
+  } transfer_t;
+
+  transfer_t stream[$];
+
+  function automatic void stream_add(input logic write, input logic [11:0] address, input logic [31:0] wdata,
+                                     input int idle = 0);
+    transfer_t transfer;
+    transfer.idle = idle;
+    transfer.write = write;
+    transfer.address = address;
+    transfer.wdata = wdata;
+    transfer.core_reset = 1'b0;
+    transfer.apb_reset = 1'b0;
+    transfer.late = 1'b0;
+    transfer.setup = 0;
+    transfer.rdata = '0;
+    transfer.slverr = 1'b0;
+    transfer.done = 1'b0;
+    stream.push_back(transfer);
+  endfunction
+
+  function automatic void stream_reads(input int count, input int idle);
+    for (int n = 0; n < count; n++)
+      stream_add(1'b0, n % 2 == 0 ? ADDR_STATUS : ADDR_IRQ_STATUS, '0, n == 0 ? idle : 0);
+  endfunction
+
+  // Runs the stream with apb_psel held between transfers that have no idle
+  // cycles, so each completes in its first access cycle. With stop set, it
+  // ends after the first write accepted without an error past the first.
+  // A stream that starts a reset has no tail, so the reset's length is left
+  // to the caller.
+  task automatic run_stream(input logic stop = 1'b0, input int tail = 3);
+    irq_trace.delete();
+    tracing = 1'b1;
+    @(negedge pclk);
+    foreach (stream[i]) begin
+      if (stream[i].idle > 0) begin
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+        repeat (stream[i].idle) @(negedge pclk);
+      end
+      apb_psel = 1'b1;
+      apb_penable = 1'b0;
+      apb_pwrite = stream[i].write;
+      apb_paddr = stream[i].address;
+      apb_pwdata = stream[i].wdata;
+      stream[i].setup = pclk_cycle;
+      if (stream[i].core_reset && !stream[i].late) rst_n = 1'b0;
+      if (stream[i].apb_reset && !stream[i].late) presetn = 1'b0;
+      @(negedge pclk);
+      apb_penable = 1'b1;
+      if (stream[i].core_reset && stream[i].late) rst_n = 1'b0;
+      if (stream[i].apb_reset && stream[i].late) presetn = 1'b0;
+      @(posedge pclk);
+      stream[i].done = apb_pready === 1'b1;
+      stream[i].rdata = apb_prdata;
+      stream[i].slverr = apb_pslverr;
+      @(negedge pclk);
+      if (!stream[i].done) begin
+        fail($sformatf("CMD_DONE check: transfer %0d of a stream to %03h not completed in its first access cycle",
+                       i, stream[i].address));
+        break;
+      end
+      if (stop && i > 0 && stream[i].write && !stream[i].slverr) begin
+        while (stream.size() > i + 1) void'(stream.pop_back());
+        break;
+      end
+    end
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    repeat (tail) @(negedge pclk);
+    tracing = 1'b0;
+  endtask
+
+  // First cycle at or after start with apb_irq high, or -1.
+  function automatic longint irq_rise(input longint start);
+    for (longint n = start; irq_trace.exists(n); n++)
+      if (irq_trace[n] === 1'b1) return n;
+    return -1;
+  endfunction
+
+  // Checks a stream that opens with an accepted command and goes on with
+  // reads, while CMD_DONE is clear and enabled alone. CMD_BUSY is 1 from the
+  // completion edge of the command (cycle setup + 2). Gives the setting
+  // cycle against the last STATUS read that showed CMD_BUSY at 1, from 1 to
+  // 4, or 0 where the reads leave it open.
+  task automatic check_done_stream(input string what, output int phase);
+    longint completion = stream[0].setup + 2;
+    longint busy_last = completion;   // last cycle known to have CMD_BUSY at 1
+    longint idle_first = -1;          // first cycle read with CMD_BUSY at 0
+    logic busy_read = 1'b0;
+    longint rise;
+    longint setting;
+    phase = 0;
+    if (stream[0].slverr) fail($sformatf("%s: pslverr on the command", what));
+    foreach (stream[i]) begin
+      if (i == 0 || stream[i].address != ADDR_STATUS) continue;
+      if (stream[i].rdata[1] === 1'b1) begin
+        if (idle_first >= 0)
+          fail($sformatf("%s: CMD_BUSY reads 1 in cycle %0d after it read 0 in cycle %0d",
+                         what, stream[i].setup - completion, idle_first - completion));
+        busy_last = stream[i].setup;
+        busy_read = 1'b1;
+      end else if (idle_first < 0) begin
+        idle_first = stream[i].setup;
+      end
+    end
+    if (idle_first < 0) begin
+      fail($sformatf("%s: CMD_BUSY still 1 at the end of the reads, no fall for CMD_DONE", what));
+      return;
+    end
+    rise = irq_rise(completion);
+    if (rise < 0) begin
+      fail($sformatf("%s: apb_irq did not rise for CMD_DONE", what));
+      return;
+    end
+    setting = rise - 2;
+    if (setting <= busy_last || setting > idle_first)
+      fail($sformatf("%s: CMD_DONE set in cycle %0d after the command, but CMD_BUSY read 1 in cycle %0d and 0 in cycle %0d",
+                     what, setting - completion, busy_last - completion, idle_first - completion));
+    else if (busy_read && idle_first - busy_last == 4)
+      phase = int'(setting - busy_last);
+    foreach (stream[i])
+      if (i > 0 && stream[i].address == ADDR_IRQ_STATUS && stream[i].rdata[4] !== (stream[i].setup > setting))
+        fail($sformatf("%s: IRQ_STATUS.CMD_DONE reads %b in cycle %0d after the command, set in cycle %0d",
+                       what, stream[i].rdata[4], stream[i].setup - completion, setting - completion));
+    for (longint n = rise; irq_trace.exists(n); n++)
+      if (irq_trace[n] !== 1'b1) begin
+        fail($sformatf("%s: apb_irq fell in cycle %0d with CMD_DONE set and enabled", what, n - completion));
+        break;
+      end
+  endtask
+
+  // Stream of reads after a refused command or a clear: CMD_BUSY, CMD_DONE
+  // and apb_irq must all stay 0.
+  task automatic check_quiet_stream(input string what);
+    foreach (stream[i]) begin
+      if (stream[i].write) continue;
+      if (stream[i].address == ADDR_STATUS && stream[i].rdata[1] !== 1'b0)
+        fail($sformatf("%s: CMD_BUSY reads 1 with no command accepted (CMD_DONE check)", what));
+      if (stream[i].address == ADDR_IRQ_STATUS && stream[i].rdata[4] !== 1'b0)
+        fail($sformatf("%s: IRQ_STATUS.CMD_DONE reads 1", what));
+    end
+    if (irq_rise(stream[0].setup) >= 0) fail($sformatf("%s: apb_irq high with CMD_DONE alone enabled", what));
+  endtask
+
+  task automatic wait_mode(input logic [31:0] mode, input string what);
+    wait_register(ADDR_STATUS, STATUS_LOAD_MODE | STATUS_CHANGE_PENDING | STATUS_CMD_BUSY, mode, what);
+  endtask
+
+  // Writes of 1 to IRQ_STATUS[4] run back to back after a command, one
+  // completing every second cycle. apb_irq is high for one cycle when the
+  // write after the setting event clears the bit, and for two when a write
+  // completed in the setting cycle and lost to the event.
+  task automatic done_clear_race(input logic [31:0] command, input int idle, output logic hit);
+    longint rise;
+    int width = 0;
+    hit = 1'b0;
+    stream.delete();
+    stream_add(1'b1, ADDR_COMMAND, command);
+    for (int n = 0; n < DONE_WRITES; n++) stream_add(1'b1, ADDR_IRQ_STATUS, IRQ_CMD_DONE, n == 0 ? idle : 0);
+    run_stream();
+    if (stream[0].slverr) fail("CMD_DONE clear race: pslverr on the command");
+    rise = irq_rise(stream[0].setup + 2);
+    if (rise < 0) begin
+      fail("CMD_DONE clear race: no pulse on apb_irq while IRQ_STATUS[4] was being cleared");
+      return;
+    end
+    while (irq_trace.exists(rise + width) && irq_trace[rise + width] === 1'b1) width++;
+    foreach (stream[i])
+      if (i > 0 && stream[i].setup + 1 == rise - 2) hit = 1'b1;
+    if (width != (hit ? 2 : 1))
+      fail($sformatf("CMD_DONE clear race: apb_irq high for %0d cycles where the bit was set %s a clearing write, %0d expected",
+                     width, hit ? "with" : "between", hit ? 2 : 1));
+  endtask
+
+  // A command followed by STATUS reads back to back. IRQ_STATUS[4] first
+  // reads 1 in cycle t + 1, and every read set up EFFECT_WAIT cycles or more
+  // after that must show the command's effect: LOAD_MODE at the commanded
+  // value, or CHANGE_PENDING while the change waits. Reads come every second
+  // cycle, so a stream has either the read at the wait or the one a cycle
+  // before it, which may show either value. at_wait and before_wait give 1
+  // where that read showed the effect, 0 for the old value and -1 where the
+  // stream has no such read.
+  localparam int EFFECT_WAIT = 5;
+
+  task automatic done_effect_stream(input logic [31:0] command, input logic waiting, input int idle,
+                                    output int at_wait, output int before_wait);
+    string what;
+    int phase;
+    longint rise;
+    longint first_set;                // first setup cycle whose read returns CMD_DONE at 1
+    longint offset;
+    logic shown;
+    longint first_shown = -1;
+    string result = "no STATUS read at the wait or a cycle before it";
+    at_wait = -1;
+    before_wait = -1;
+    what = command == COMMAND_ENTER ? "ENTER_LOAD" : "LEAVE_LOAD";
+    if (waiting) what = {what, " with blocks in the sweep"};
+    stream.delete();
+    stream_add(1'b1, ADDR_COMMAND, command);
+    for (int n = 0; n < DONE_READS; n++) stream_add(1'b0, ADDR_STATUS, '0, n == 0 ? idle : 0);
+    run_stream();
+    check_done_stream(what, phase);
+    rise = irq_rise(stream[0].setup + 2);
+    if (rise < 0) return;
+    first_set = rise - 1;
+
+    foreach (stream[i]) begin
+      if (i == 0) continue;
+      offset = stream[i].setup - first_set;
+      shown = stream[i].rdata[0] === command[0] || stream[i].rdata[4] === 1'b1;
+      if (offset >= EFFECT_WAIT && !shown)
+        fail($sformatf("%s: STATUS reads %08h, set up %0d cycles after IRQ_STATUS.CMD_DONE first reads 1, without the command's effect",
+                       what, stream[i].rdata, offset));
+      if (offset == EFFECT_WAIT) begin
+        at_wait = shown;
+        if (waiting && stream[i].rdata[4] !== 1'b1)
+          fail($sformatf("%s: STATUS reads %08h at the wait, no CHANGE_PENDING", what, stream[i].rdata));
+      end
+      if (offset == EFFECT_WAIT - 1) before_wait = shown;
+      if (offset == EFFECT_WAIT - 1 || offset == EFFECT_WAIT) begin
+        result = $sformatf("STATUS set up %0d cycles after it reads %08h", offset, stream[i].rdata);
+        result = {result, shown ? " (effect)" : " (old value)"};
+      end
+      if (shown && first_shown < 0) first_shown = offset;
+    end
+    $display("run %s: %s, IRQ_STATUS.CMD_DONE first reads 1 in cycle %0d after the write completes, %s, effect first shown %0d cycles after it",
+             test_name, what, first_set - stream[0].setup - 2, result, first_shown);
+  endtask
+
+  // The first transfer after an APB reset of three edges that met a command
+  // clears CMD_DONE. The fall sets the bit at edge 4 and the clear completes
+  // at edge 6, so the bit must read 0 from then on.
+  task automatic apb_reset_then_clear(input logic late, input logic [31:0] command);
+    string phase = "setup";
+    string what;
+    if (late) phase = "access";
+    what = $sformatf("the first transfer after an APB reset of 3 edges from the %s cycle of a command", phase);
+    stream.delete();
+    stream_add(1'b1, ADDR_COMMAND, command);
+    stream[0].apb_reset = 1'b1;
+    stream[0].late = late;
+    run_stream(1'b0, 0);
+    if (stream[0].slverr) fail($sformatf("CMD_DONE check, APB reset from the %s cycle: pslverr on the command", phase));
+    while (apb_low_edges < 3) @(negedge pclk);
+    if (apb_low_edges != 3) fail($sformatf("CMD_DONE check, APB reset from the %s cycle: presetn held too long", phase));
+    apb_releases_required++;
+    release_apb_reset();
+    write_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, 1'b0, {"IRQ_STATUS.CMD_DONE clear as ", what});
+    read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, '0, {"IRQ_STATUS.CMD_DONE after a clear as ", what});
+    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_CMD_DONE, 1'b0, 1'b0, {"IRQ_ENABLE.CMD_DONE after a clear as ", what});
+    stream.delete();
+    stream_reads(8, 0);
+    run_stream();
+    check_quiet_stream({"reads after a clear as ", what});
+  endtask
+
+  // An APB reset that meets a command just after its write. The request
+  // falls at the first edge of the logic reset and the acknowledge two
+  // cycles later, so with presetn low for three edges the fall comes in the
+  // first cycle after the reset and sets CMD_DONE, and with four or more it
+  // comes inside the reset and sets nothing.
+  task automatic apb_reset_in_command(input logic late, input int low_edges, input logic [31:0] command);
+    logic expect_set = low_edges == 3;
+    string phase = "setup";
+    string what;
+    if (late) phase = "access";
+    what = $sformatf("APB reset of %0d edges from the %s cycle of a command", low_edges, phase);
+    stream.delete();
+    stream_add(1'b1, ADDR_COMMAND, command);
+    stream[0].apb_reset = 1'b1;
+    stream[0].late = late;
+    run_stream(1'b0, 0);
+    if (stream[0].slverr) fail($sformatf("CMD_DONE check, %s: pslverr on the command", what));
+    while (apb_low_edges < low_edges) @(negedge pclk);
+    if (apb_low_edges != low_edges) fail($sformatf("CMD_DONE check, %s: presetn held too long", what));
+    apb_releases_required++;
+    release_apb_reset();
+    read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, expect_set ? IRQ_CMD_DONE : '0,
+                {"IRQ_STATUS.CMD_DONE in the first cycle after an ", what});
+    read_expect(ADDR_IRQ_ENABLE, '1, '0, {"IRQ_ENABLE.CMD_DONE after an ", what});
+    wait_register(ADDR_STATUS, STATUS_CMD_BUSY, '0, {"CMD_BUSY after an ", what}, 4);
+    read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, expect_set ? IRQ_CMD_DONE : '0, {"IRQ_STATUS.CMD_DONE settled after an ", what});
+    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_CMD_DONE, 1'b0, expect_set, {"IRQ_ENABLE.CMD_DONE after an ", what});
+    write_irq_follows(ADDR_IRQ_STATUS, IRQ_CMD_DONE, expect_set, 1'b0, {"IRQ_STATUS.CMD_DONE clear after an ", what});
+  endtask
+
+  // Holds a block on offer through the end of a core reset, so that the
+  // release is timed, and reads STATUS in the first pclk cycle after it
+  // unless the APB port is still in reset.
+  task automatic release_core_with_block(input string what, input logic read = 1'b1);
+    logic [31:0] status;
+    logic slverr;
+    if (source_queue.size() == 0) queue_random(1);
+    do @(negedge clk); while (!tex_valid || core_low_edges < 3);
+    core_releases_required++;
+    if (!read) begin
+      release_core_reset();
+      return;
+    end
+    fork
+      release_core_reset();
+      apb_read(ADDR_STATUS, status, slverr);
+    join
+    if (slverr) fail($sformatf("CMD_DONE check: pslverr on a STATUS read in the first cycle after %s", what));
+  endtask
+
+  task automatic run_cmd_done();
+    int phase;
+    int phases [5] = '{default: 0};
+    int covered;
+    int attempt;
+    logic hit;
+    int hits = 0;
+    int misses = 0;
+    int refused_hits = 0;
+    logic [31:0] command;
+    int kind;
+    int at_wait;
+    int before_wait;
+    int effect_tries [3] = '{default: 0};
+    int effect_at_wait [3] = '{default: -1};
+    int effect_before_wait [3] = '{default: -1};
+    string effect_names [3] = '{"ENTER_LOAD", "LEAVE_LOAD", "ENTER_LOAD with blocks in the sweep"};
+    logic effect_covered;
+    start_common();
+    read_expect(ADDR_ID, '1, ID_VALUE, "ID");
+
+    // the boot load's two commands
+    wait_mode('0, "CMD_DONE check: block mode after the boot load");
+    read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, IRQ_CMD_DONE, "IRQ_STATUS.CMD_DONE after the boot load");
+
+    // enable, write 0 keeps, write 1 clears, bits 31:5 read 0
+    write_expect(ADDR_IRQ_ENABLE, '1, 1'b0, "IRQ_ENABLE write of ones (CMD_DONE)");
+    read_expect(ADDR_IRQ_ENABLE, '1, IRQ_ALL, "IRQ_ENABLE holds five bits, CMD_DONE in bit 4");
+    write_expect(ADDR_IRQ_ENABLE, ~IRQ_ALL, 1'b0, "IRQ_ENABLE write of bits 31:5 (CMD_DONE)");
+    read_expect(ADDR_IRQ_ENABLE, '1, '0, "IRQ_ENABLE ignores bits 31:5 (CMD_DONE)");
+    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_CMD_DONE, 1'b0, 1'b1, "IRQ_ENABLE.CMD_DONE with CMD_DONE set");
+    read_expect(ADDR_IRQ_ENABLE, '1, IRQ_CMD_DONE, "IRQ_ENABLE.CMD_DONE alone");
+    write_irq_follows(ADDR_IRQ_STATUS, ~IRQ_CMD_DONE, 1'b1, 1'b1, "IRQ_STATUS write of 0 to CMD_DONE");
+    read_expect(ADDR_IRQ_STATUS, '1, IRQ_CMD_DONE, "IRQ_STATUS.CMD_DONE kept by a write of 0");
+    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_SNAPSHOT, 1'b1, 1'b0, "IRQ_ENABLE without CMD_DONE");
+    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_CMD_DONE, 1'b0, 1'b1, "IRQ_ENABLE.CMD_DONE again");
+    write_irq_follows(ADDR_IRQ_STATUS, IRQ_CMD_DONE, 1'b1, 1'b0, "IRQ_STATUS.CMD_DONE clear");
+    read_expect(ADDR_IRQ_STATUS, '1, '0, "IRQ_STATUS after the CMD_DONE clear");
+
+    // a short load and two blocks, so that each counter has low bits set
+    send_command(COMMAND_ENTER);
+    wait_mode(STATUS_LOAD_MODE, "CMD_DONE check: load mode for a short load");
+    load_tables(0, 7);
+    wait_sent("short load");
+    send_command(COMMAND_LEAVE);
+    wait_mode('0, "CMD_DONE check: block mode after a short load");
+    queue_random(2);
+    drain("blocks before the APB resets");
+    wait_register(ADDR_LOAD_BEATS, '1, loads_since_reset, "LOAD_BEATS after a short load");
+    wait_register(ADDR_BLOCKS_IN, '1, blocks_since_reset, "BLOCKS_IN after a short load");
+    wait_register(ADDR_RECORDS_OUT, '1, records_since_reset, "RECORDS_OUT after a short load");
+
+    // counters and snapshot fields after APB resets, and a command held by one
+    apb_reset_snapshot(ADDR_LOAD_BEATS, "LOAD_BEATS");
+    apb_reset_snapshot(ADDR_BLOCKS_IN, "BLOCKS_IN");
+    apb_reset_snapshot(ADDR_RECORDS_OUT, "RECORDS_OUT");
+    command_in_apb_reset();
+    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_CMD_DONE, 1'b0, 1'b1, "IRQ_ENABLE.CMD_DONE after the APB resets");
+    write_irq_follows(ADDR_IRQ_STATUS, IRQ_CMD_DONE, 1'b1, 1'b0, "IRQ_STATUS.CMD_DONE clear after the APB resets");
+
+    // ENTER_LOAD and LEAVE_LOAD in turn, the reads shifted by a cycle each time
+    covered = 0;
+    for (attempt = 0; attempt < DONE_ATTEMPTS && (covered < 4 || attempt < 2); attempt++) begin
+      command = attempt % 2 == 0 ? COMMAND_ENTER : COMMAND_LEAVE;
+      stream.delete();
+      stream_add(1'b1, ADDR_COMMAND, command);
+      stream_reads(DONE_READS, attempt % 4);
+      run_stream();
+      check_done_stream($sformatf("%s command", attempt % 2 == 0 ? "ENTER_LOAD" : "LEAVE_LOAD"), phase);
+      if (phase > 0) begin
+        if (phases[phase] == 0) covered++;
+        phases[phase]++;
+      end
+      write_irq_follows(ADDR_IRQ_STATUS, IRQ_CMD_DONE, 1'b1, 1'b0, "IRQ_STATUS.CMD_DONE clear after a command");
+      wait_mode(attempt % 2 == 0 ? STATUS_LOAD_MODE : '0, "CMD_DONE check: mode after a command");
+    end
+    if (attempt % 2 == 1) begin
+      send_command(COMMAND_LEAVE);
+      wait_mode('0, "CMD_DONE check: block mode after the timed commands");
+      write_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, 1'b0, "IRQ_STATUS.CMD_DONE clear after the timed commands");
+    end
+    $display("run %s: %0d commands timed, setting cycle 1 to 4 cycles after the last busy read: %0d %0d %0d %0d",
+             test_name, attempt, phases[1], phases[2], phases[3], phases[4]);
+    if (covered < 4) fail($sformatf("CMD_DONE timing: the fall met only %0d of the 4 read phases", covered));
+
+    // ENTER_LOAD, LEAVE_LOAD and ENTER_LOAD while blocks are swept, each
+    // until it has had a STATUS read at the wait and one a cycle before it
+    effect_covered = 1'b0;
+    for (attempt = 0; attempt < 16 && (attempt % 2 == 1 || !effect_covered); attempt++) begin
+      kind = attempt % 4 == 2 ? 2 : attempt % 2;
+      command = kind == 1 ? COMMAND_LEAVE : COMMAND_ENTER;
+      if (kind == 2) begin
+        queue_random(4);
+        wait_sent("blocks before a waiting ENTER_LOAD");
+      end
+      done_effect_stream(command, kind == 2, effect_tries[kind] % 2, at_wait, before_wait);
+      effect_tries[kind]++;
+      if (at_wait >= 0) effect_at_wait[kind] = at_wait;
+      if (before_wait >= 0) effect_before_wait[kind] = before_wait;
+      write_irq_follows(ADDR_IRQ_STATUS, IRQ_CMD_DONE, 1'b1, 1'b0, "IRQ_STATUS.CMD_DONE clear after a command's effect");
+      if (kind == 2) drain("blocks of a waiting ENTER_LOAD");
+      wait_mode(kind == 1 ? '0 : STATUS_LOAD_MODE, "CMD_DONE check: mode after a command's effect");
+      effect_covered = 1'b1;
+      foreach (effect_at_wait[k])
+        if (effect_at_wait[k] < 0 || effect_before_wait[k] < 0) effect_covered = 1'b0;
+    end
+    $display("run %s: %0d commands for the effect's wait, read a cycle before it showed the effect (1) or the old value (0): ENTER_LOAD %0d, LEAVE_LOAD %0d, waiting ENTER_LOAD %0d",
+             test_name, attempt, effect_before_wait[0], effect_before_wait[1], effect_before_wait[2]);
+    foreach (effect_at_wait[k])
+      if (effect_at_wait[k] < 0 || effect_before_wait[k] < 0)
+        fail($sformatf("CMD_DONE effect: %0d times %s left out the STATUS read at the wait or a cycle before it",
+                       effect_tries[k], effect_names[k]));
+
+    // a clear in the setting cycle loses
+    for (attempt = 0; attempt < 8 && (hits == 0 || misses == 0); attempt++) begin
+      done_clear_race(attempt % 2 == 0 ? COMMAND_ENTER : COMMAND_LEAVE, attempt % 2 == 0 ? 0 : 1, hit);
+      if (hit) hits++;
+      else misses++;
+      wait_mode(attempt % 2 == 0 ? STATUS_LOAD_MODE : '0, "CMD_DONE check: mode after a clear race");
+      read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, '0, "IRQ_STATUS.CMD_DONE after a clear race");
+    end
+    if (attempt % 2 == 1) begin
+      send_command(COMMAND_LEAVE);
+      wait_mode('0, "CMD_DONE check: block mode after the clear races");
+      write_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, 1'b0, "IRQ_STATUS.CMD_DONE clear after the clear races");
+    end
+    $display("run %s: %0d clearing writes met the setting cycle of CMD_DONE, %0d missed it", test_name, hits, misses);
+    if (hits == 0) fail("no clearing write met the cycle that set CMD_DONE");
+
+    // refused commands start nothing
+    stream.delete();
+    stream_add(1'b1, ADDR_COMMAND, 32'h3);
+    stream_reads(8, 0);
+    run_stream();
+    if (!stream[0].slverr) fail("CMD_DONE check: no pslverr on a COMMAND write of both bits");
+    check_quiet_stream("COMMAND write of both bits");
+
+    // A COMMAND write while CMD_BUSY is 1 is refused. The writes that follow
+    // an accepted one sample CMD_BUSY in their setup cycles, and the first
+    // accepted must come with the fall. A refused write that completes in
+    // the setting cycle does not stop the earlier command's CMD_DONE.
+    for (attempt = 0; attempt < 4 && refused_hits == 0; attempt++) begin
+      longint rise;
+      longint setting;
+      stream.delete();
+      stream_add(1'b1, ADDR_COMMAND, COMMAND_ENTER);
+      for (int n = 0; n < DONE_WRITES; n++) stream_add(1'b1, ADDR_COMMAND, COMMAND_LEAVE, n == 0 ? attempt % 2 : 0);
+      run_stream(1'b1);
+      rise = irq_rise(stream[0].setup + 2);
+      setting = rise - 2;
+      if (stream[0].slverr) fail("CMD_DONE check: pslverr on ENTER_LOAD before refused writes");
+      if (rise < 0) begin
+        fail("CMD_DONE check: apb_irq did not rise for a command followed by refused writes");
+      end else begin
+        foreach (stream[i]) begin
+          if (i == 0) continue;
+          if (stream[i].slverr !== (stream[i].setup < setting))
+            fail($sformatf("CMD_DONE check: COMMAND write set up in cycle %0d after CMD_DONE was set gives pslverr %b",
+                           stream[i].setup - setting, stream[i].slverr));
+          if (stream[i].slverr && stream[i].setup + 1 == setting) refused_hits++;
+        end
+      end
+      if (stream[stream.size()-1].slverr) fail("CMD_DONE check: no COMMAND write accepted after the fall");
+      wait_mode('0, "CMD_DONE check: block mode after refused writes");
+      read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, IRQ_CMD_DONE, "IRQ_STATUS.CMD_DONE after refused writes");
+      write_irq_follows(ADDR_IRQ_STATUS, IRQ_CMD_DONE, 1'b1, 1'b0, "IRQ_STATUS.CMD_DONE clear after refused writes");
+      stream.delete();
+      stream_reads(8, 0);
+      run_stream();
+      check_quiet_stream("reads after refused COMMAND writes");
+    end
+    $display("run %s: %0d attempts until a refused COMMAND write completed in the setting cycle", test_name, attempt);
+    if (refused_hits == 0) fail("CMD_DONE check: no refused COMMAND write completed in the setting cycle");
+
+    // a command dropped by a core reset still ends its handshake
+    core_resets++;
+    stream.delete();
+    stream_add(1'b1, ADDR_COMMAND, COMMAND_ENTER);
+    stream[0].core_reset = 1'b1;
+    stream_reads(DONE_READS, 1);
+    run_stream();
+    check_done_stream("command dropped by a core reset", phase);
+    foreach (stream[i])
+      if (i > 0 && stream[i].address == ADDR_STATUS && stream[i].rdata[1] === 1'b0 && !stream[i].rdata[2])
+        fail("CMD_DONE check: STATUS.CORE_RESET reads 0 with rst_n held low after CMD_BUSY fell");
+    release_core_with_block("a core reset that dropped a command");
+    read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, IRQ_CMD_DONE, "IRQ_STATUS.CMD_DONE after a core reset that dropped a command");
+    wait_tex_ready("a core reset that dropped a command");
+    repeat (20) @(negedge pclk);
+    wait_mode('0, "CMD_DONE check: LOAD_MODE after a core reset that dropped ENTER_LOAD");
+    drain("block after a core reset that dropped a command");
+    write_irq_follows(ADDR_IRQ_STATUS, IRQ_CMD_DONE, 1'b1, 1'b0, "IRQ_STATUS.CMD_DONE clear after a core reset");
+
+    // APB resets of 3 edges that meet a command, each cleared by its first transfer
+    apb_reset_then_clear(1'b0, COMMAND_LEAVE);
+    apb_reset_then_clear(1'b1, COMMAND_LEAVE);
+
+    // APB resets that meet a command, each with a read in its first cycle
+    apb_reset_in_command(1'b0, 3, COMMAND_LEAVE);
+    apb_reset_in_command(1'b0, 4, COMMAND_LEAVE);
+    apb_reset_in_command(1'b1, 3, COMMAND_LEAVE);
+    apb_reset_in_command(1'b1, 6, COMMAND_LEAVE);
+
+    // Both resets with the setup cycle of ENTER_LOAD, the APB reset ended
+    // first. The core drops the command and the fall after the APB reset
+    // sets CMD_DONE.
+    core_resets++;
+    stream.delete();
+    stream_add(1'b1, ADDR_COMMAND, COMMAND_ENTER);
+    stream[0].core_reset = 1'b1;
+    stream[0].apb_reset = 1'b1;
+    run_stream(1'b0, 0);
+    if (stream[0].slverr) fail("CMD_DONE check: pslverr on ENTER_LOAD with both resets");
+    while (apb_low_edges < 3) @(negedge pclk);
+    apb_releases_required++;
+    release_apb_reset();
+    read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, IRQ_CMD_DONE, "IRQ_STATUS.CMD_DONE in the first cycle after both resets, APB first");
+    read_expect(ADDR_IRQ_ENABLE, '1, '0, "IRQ_ENABLE.CMD_DONE after both resets");
+    read_expect(ADDR_STATUS, STATUS_CORE_RESET | STATUS_CMD_BUSY, STATUS_CORE_RESET, "CMD_DONE check: STATUS with the core still in reset");
+    release_core_with_block("both resets");
+    wait_tex_ready("both resets");
+    repeat (20) @(negedge pclk);
+    wait_mode('0, "CMD_DONE check: LOAD_MODE after both resets dropped ENTER_LOAD");
+    read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, IRQ_CMD_DONE, "IRQ_STATUS.CMD_DONE after both resets released");
+    write_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, 1'b0, "IRQ_STATUS.CMD_DONE clear after both resets");
+    write_expect(ADDR_IRQ_ENABLE, IRQ_CMD_DONE, 1'b0, "IRQ_ENABLE.CMD_DONE after both resets");
+    drain("block after both resets");
+
+    // both resets with the access cycle of LEAVE_LOAD, the core reset ended first
+    core_resets++;
+    stream.delete();
+    stream_add(1'b1, ADDR_COMMAND, COMMAND_LEAVE);
+    stream[0].core_reset = 1'b1;
+    stream[0].apb_reset = 1'b1;
+    stream[0].late = 1'b1;
+    run_stream(1'b0, 0);
+    if (stream[0].slverr) fail("CMD_DONE check: pslverr on LEAVE_LOAD with both resets");
+    release_core_with_block("both resets, core first", 1'b0);
+    while (apb_low_edges < 8) @(negedge pclk);
+    apb_releases_required++;
+    release_apb_reset();
+    read_expect(ADDR_IRQ_STATUS, '1, '0, "IRQ_STATUS.CMD_DONE in the first cycle after both resets, core first");
+    wait_register(ADDR_STATUS, STATUS_CMD_BUSY, '0, "CMD_DONE check: CMD_BUSY after both resets", 4);
+    write_irq_follows(ADDR_IRQ_ENABLE, IRQ_CMD_DONE, 1'b0, 1'b0, "IRQ_ENABLE.CMD_DONE after both resets, core first");
+    read_expect(ADDR_IRQ_STATUS, IRQ_CMD_DONE, '0, "IRQ_STATUS.CMD_DONE after both resets, core first");
+    drain("block after both resets, core first");
+
+    queue_random(2);
+    finish_run();
+  endtask
+
   // Every run resets both domains and loads the tables first.
   task automatic start_common_reset();
     read_vectors();
@@ -1915,6 +2606,7 @@
       "ties": limit = 60000;
       "core_reset": limit = 60000;
       "drain": limit = 40000;
+      "cmd_done": limit = 40000;
       default: limit = 30000;
     endcase
     repeat (limit) @(posedge clk);
@@ -1937,6 +2629,7 @@
       "port_reset": run_port_reset();
       "load_change": run_load_change();
       "drain": run_drain();
+      "cmd_done": run_cmd_done();
       default: begin
         fail($sformatf("unknown run '%s'", test_name));
         $finish;
