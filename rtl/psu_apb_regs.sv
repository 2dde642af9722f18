// APB register file with the pclk side of the command and status crossings.
module psu_apb_regs
  import psu_pkg::*;
(
  input  logic        pclk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        port_open,            // falls with the reset pin

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // COMMAND CROSSING
  output logic        cmd_req,
  output logic [1:0]  cmd_code,             // [0] enter load mode, [1] leave it
  input  logic        cmd_ack,              // clk domain

  // STATUS CROSSING
  input  logic        status_req,           // clk domain
  output logic        status_ack,
  input  logic        status_load_mode,     // held by the core while status_req is high
  input  logic        status_change_pending,
  input  logic        status_idle,
  input  logic [31:0] status_blocks_in,
  input  logic [31:0] status_records_out,
  input  logic [31:0] status_load_beats,
  input  logic [31:0] status_stray_beats,

  input  logic        core_rst              // clk domain
);

  // REGISTER MAP
  localparam logic [9:0] REG_ID          = 10'h000;
  localparam logic [9:0] REG_STATUS      = 10'h001;
  localparam logic [9:0] REG_COMMAND     = 10'h002;
  localparam logic [9:0] REG_BLOCKS_IN   = 10'h003;
  localparam logic [9:0] REG_RECORDS_OUT = 10'h004;
  localparam logic [9:0] REG_LOAD_BEATS  = 10'h005;
  localparam logic [9:0] REG_STRAY_BEATS = 10'h006;
  localparam logic [9:0] REG_IRQ_STATUS  = 10'h007;
  localparam logic [9:0] REG_IRQ_ENABLE  = 10'h008;

  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h03, 8'(LANES)};

  // SYNCHRONIZERS
  logic cmd_ack_sync;
  logic status_req_sync;
  logic core_rst_sync;

  psu_sync #(.WIDTH(3)) u_sync (
    .clk      (pclk),
    .async_in ({cmd_ack, status_req, core_rst}),
    .sync_out ({cmd_ack_sync, status_req_sync, core_rst_sync})
  );

  // STATUS SNAPSHOT
  // The first snapshot after an APB reset is dropped, because the core may
  // send its hold register before it has ever been loaded. The second is kept
  // without comparison so that it raises no interrupt.
  logic        status_ack_q;
  logic [1:0]  snapshots_q;                 // snapshots taken since APB reset, saturates at 2
  logic        snap_load_mode_q;
  logic        snap_change_pending_q;
  logic        snap_idle_q;
  logic [31:0] snap_blocks_in_q;
  logic [31:0] snap_records_out_q;
  logic [31:0] snap_load_beats_q;
  logic [31:0] snap_stray_beats_q;
  logic        snap_take;
  logic        snap_keep;
  logic        snap_compare;

  assign snap_take = status_req_sync & ~status_ack_q & ~rst;
  assign snap_keep = snap_take & (snapshots_q != 2'd0);
  assign snap_compare = snap_take & (snapshots_q == 2'd2);

  always_ff @(posedge pclk) begin
    if (rst) begin
      status_ack_q <= 1'b0;
    end else if (snap_take) begin
      status_ack_q <= 1'b1;
    end else if (!status_req_sync) begin
      status_ack_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      snapshots_q <= 2'd0;
    end else if (snap_take && snapshots_q != 2'd2) begin
      snapshots_q <= snapshots_q + 2'd1;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      snap_load_mode_q <= 1'b0;
      snap_change_pending_q <= 1'b0;
      snap_idle_q <= 1'b0;
      snap_blocks_in_q <= '0;
      snap_records_out_q <= '0;
      snap_load_beats_q <= '0;
      snap_stray_beats_q <= '0;
    end else if (snap_keep) begin
      snap_load_mode_q <= status_load_mode;
      snap_change_pending_q <= status_change_pending;
      snap_idle_q <= status_idle;
      snap_blocks_in_q <= status_blocks_in;
      snap_records_out_q <= status_records_out;
      snap_load_beats_q <= status_load_beats;
      snap_stray_beats_q <= status_stray_beats;
    end
  end

  assign status_ack = status_ack_q;

  // APB DECODE
  // Read data, error and ready are registered in the setup cycle, so the
  // access cycle drives them straight from flops.
  logic [9:0]  word;
  logic        aligned;
  logic        mapped;
  logic        writable;
  logic        command_bad;
  logic [31:0] read_value;
  logic        error;
  logic        start;
  logic        finish;
  logic        cmd_busy;
  logic        cmd_req_q;
  logic [1:0]  cmd_code_q;
  logic [4:0]  irq_status_q;
  logic [4:0]  irq_enable_q;

  assign word = apb_paddr[11:2];
  assign aligned = (apb_paddr[1:0] == 2'b00);
  assign cmd_busy = cmd_req_q | cmd_ack_sync;
  assign command_bad = (apb_pwdata[0] & apb_pwdata[1]) | ((apb_pwdata[0] | apb_pwdata[1]) & cmd_busy);

  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    read_value = '0;
    case (word)
      REG_ID: begin
        read_value = ID_VALUE;
      end
      REG_STATUS: begin
        read_value = {27'd0, snap_change_pending_q, snap_idle_q, core_rst_sync, cmd_busy, snap_load_mode_q};
      end
      REG_COMMAND: begin
        writable = 1'b1;
      end
      REG_BLOCKS_IN: begin
        read_value = snap_blocks_in_q;
      end
      REG_RECORDS_OUT: begin
        read_value = snap_records_out_q;
      end
      REG_LOAD_BEATS: begin
        read_value = snap_load_beats_q;
      end
      REG_STRAY_BEATS: begin
        read_value = snap_stray_beats_q;
      end
      REG_IRQ_STATUS: begin
        writable = 1'b1;
        read_value = {27'd0, irq_status_q};
      end
      REG_IRQ_ENABLE: begin
        writable = 1'b1;
        read_value = {27'd0, irq_enable_q};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  always_comb begin
    error = ~aligned | ~mapped;
    if (apb_pwrite && !writable) begin
      error = 1'b1;
    end
    if (apb_pwrite && word == REG_COMMAND && command_bad) begin
      error = 1'b1;
    end
  end

  // APB HANDSHAKE
  // A setup cycle that falls in the port reset gets one wait state, because
  // ready is then set from the access cycle.
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  assign start = apb_psel & ~(apb_penable & pready_q);
  assign finish = apb_psel & apb_penable & apb_pready;

  always_ff @(posedge pclk) begin
    if (port_rst) begin
      pready_q <= 1'b0;
    end else begin
      pready_q <= start;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else if (start) begin
      pslverr_q <= error;
      prdata_q <= (error || apb_pwrite) ? 32'd0 : read_value;
    end
  end

  // The reset holds off the transfer as soon as its pin falls, so that no
  // write completes at an edge at which the reset is already low.
  assign apb_pready = pready_q & port_open;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

  // WRITES
  logic write_done;
  logic command_write;

  assign write_done = finish & apb_pwrite & ~pslverr_q;
  assign command_write = write_done & (word == REG_COMMAND) & (apb_pwdata[1:0] != 2'b00);

  // COMMAND CROSSING
  // The code has no reset, so that it stays still while a request dropped by
  // an APB reset may still be taken in the core.
  always_ff @(posedge pclk) begin
    if (rst) begin
      cmd_req_q <= 1'b0;
    end else if (command_write) begin
      cmd_req_q <= 1'b1;
    end else if (cmd_ack_sync) begin
      cmd_req_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (command_write) begin
      cmd_code_q <= apb_pwdata[1:0];
    end
  end

  assign cmd_req = cmd_req_q;
  assign cmd_code = cmd_code_q;

  // COMMAND DONE
  // The handshake was at rest in the previous cycle. CMD_BUSY falling is
  // CMD_DONE's setting event. The flop has no reset: it follows CMD_BUSY in
  // every cycle, the reset's too, and IRQ_STATUS holds the event off while
  // the APB reset lasts.
  logic cmd_rest_q;

  always_ff @(posedge pclk) begin
    cmd_rest_q <= ~cmd_busy;
  end

  // INTERRUPTS
  logic [4:0] irq_set;
  logic [4:0] irq_clear;
  logic       irq_q;

  assign irq_set[0] = snap_compare & (status_load_mode != snap_load_mode_q);
  assign irq_set[1] = snap_compare & (status_records_out != snap_records_out_q);
  assign irq_set[2] = snap_compare & (status_stray_beats != snap_stray_beats_q);
  assign irq_set[3] = snap_compare & status_idle & ~snap_idle_q;
  assign irq_set[4] = ~cmd_rest_q & ~cmd_busy;
  assign irq_clear = (write_done && word == REG_IRQ_STATUS) ? apb_pwdata[4:0] : 5'd0;

  always_ff @(posedge pclk) begin
    if (rst) begin
      irq_status_q <= 5'd0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      irq_enable_q <= 5'd0;
    end else if (write_done && word == REG_IRQ_ENABLE) begin
      irq_enable_q <= apb_pwdata[4:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign apb_irq = irq_q;

endmodule
