--- a/rtl/psu_apb_regs.sv
+++ b/rtl/psu_apb_regs.sv
@@ -47,7 +47,7 @@
   localparam logic [9:0] REG_IRQ_STATUS  = 10'h007;
   localparam logic [9:0] REG_IRQ_ENABLE  = 10'h008;
 
-  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h02, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h03, 8'(LANES)};
 
   // SYNCHRONIZERS
   logic cmd_ack_sync;
@@ -136,8 +136,8 @@
   logic        cmd_busy;
   logic        cmd_req_q;
   logic [1:0]  cmd_code_q;
-  logic [3:0]  irq_status_q;
-  logic [3:0]  irq_enable_q;
+  logic [4:0]  irq_status_q;
+  logic [4:0]  irq_enable_q;
 
   assign word = apb_paddr[11:2];
   assign aligned = (apb_paddr[1:0] == 2'b00);
@@ -172,11 +172,11 @@
       end
       REG_IRQ_STATUS: begin
         writable = 1'b1;
-        read_value = {28'd0, irq_status_q};
+        read_value = {27'd0, irq_status_q};
       end
       REG_IRQ_ENABLE: begin
         writable = 1'b1;
-        read_value = {28'd0, irq_enable_q};
+        read_value = {27'd0, irq_enable_q};
       end
       default: begin
         mapped = 1'b0;
@@ -255,20 +255,32 @@
   assign cmd_req = cmd_req_q;
   assign cmd_code = cmd_code_q;
 
+  // COMMAND DONE
+  // The handshake was at rest in the previous cycle. CMD_BUSY falling is
+  // CMD_DONE's setting event. The flop has no reset: it follows CMD_BUSY in
+  // every cycle, the reset's too, and IRQ_STATUS holds the event off while
+  // the APB reset lasts.
+  logic cmd_rest_q;
+
+  always_ff @(posedge pclk) begin
+    cmd_rest_q <= ~cmd_busy;
+  end
+
   // INTERRUPTS
-  logic [3:0] irq_set;
-  logic [3:0] irq_clear;
+  logic [4:0] irq_set;
+  logic [4:0] irq_clear;
   logic       irq_q;
 
   assign irq_set[0] = snap_compare & (status_load_mode != snap_load_mode_q);
   assign irq_set[1] = snap_compare & (status_records_out != snap_records_out_q);
   assign irq_set[2] = snap_compare & (status_stray_beats != snap_stray_beats_q);
   assign irq_set[3] = snap_compare & status_idle & ~snap_idle_q;
-  assign irq_clear = (write_done && word == REG_IRQ_STATUS) ? apb_pwdata[3:0] : 4'd0;
+  assign irq_set[4] = ~cmd_rest_q & ~cmd_busy;
+  assign irq_clear = (write_done && word == REG_IRQ_STATUS) ? apb_pwdata[4:0] : 5'd0;
 
   always_ff @(posedge pclk) begin
     if (rst) begin
-      irq_status_q <= 4'd0;
+      irq_status_q <= 5'd0;
     end else begin
       irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
     end
@@ -276,9 +288,9 @@
 
   always_ff @(posedge pclk) begin
     if (rst) begin
-      irq_enable_q <= 4'd0;
+      irq_enable_q <= 5'd0;
     end else if (write_done && word == REG_IRQ_ENABLE) begin
-      irq_enable_q <= apb_pwdata[3:0];
+      irq_enable_q <= apb_pwdata[4:0];
     end
   end
 
