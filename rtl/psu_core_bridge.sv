// Core side of the APB command and status crossings.
module psu_core_bridge (
  input  logic        clk,
  input  logic        rst,

  // COMMAND CROSSING
  input  logic        cmd_req,              // pclk domain
  input  logic [1:0]  cmd_code,             // held by APB while cmd_req is high
  output logic        cmd_ack,
  output logic        cmd_enter,
  output logic        cmd_leave,

  // STATUS CROSSING
  output logic        status_req,
  input  logic        status_ack,           // pclk domain
  input  logic        load_mode,
  input  logic        change_pending,
  input  logic        idle,
  input  logic [31:0] blocks_in,
  input  logic [31:0] records_out,
  input  logic [31:0] load_beats,
  input  logic [31:0] stray_beats,
  output logic        status_load_mode,
  output logic        status_change_pending,
  output logic        status_idle,
  output logic [31:0] status_blocks_in,
  output logic [31:0] status_records_out,
  output logic [31:0] status_load_beats,
  output logic [31:0] status_stray_beats
);

  // SYNCHRONIZERS
  logic cmd_req_sync;
  logic status_ack_sync;

  psu_sync #(.WIDTH(2)) u_sync (
    .clk      (clk),
    .async_in ({cmd_req, status_ack}),
    .sync_out ({cmd_req_sync, status_ack_sync})
  );

  // COMMAND
  // The acknowledge follows the request even in reset, so a command sent
  // while the core is in reset completes its handshake and is dropped.
  logic       cmd_ack_q;
  logic       cmd_take;
  logic       cmd_taken_q;
  logic [1:0] cmd_code_q;

  assign cmd_take = cmd_req_sync & ~cmd_ack_q;

  always_ff @(posedge clk) begin
    cmd_ack_q <= cmd_req_sync;
  end

  always_ff @(posedge clk) begin
    if (cmd_take) begin
      cmd_code_q <= cmd_code;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_taken_q <= 1'b0;
    end else begin
      cmd_taken_q <= cmd_take;
    end
  end

  assign cmd_ack = cmd_ack_q;
  assign cmd_enter = cmd_taken_q & cmd_code_q[0];
  assign cmd_leave = cmd_taken_q & cmd_code_q[1];

  // STATUS HOLD
  // A reset drops the request, perhaps before APB has taken it, and APB may
  // still see it for two pclk cycles. The first round after a reset therefore
  // sends the hold register unchanged, and loads resume only once APB has
  // acknowledged that round.
  logic        status_req_q;
  logic        flush_q;
  logic        hold_load;
  logic        load_mode_q;
  logic        change_pending_q;
  logic        idle_q;
  logic [31:0] blocks_in_q;
  logic [31:0] records_out_q;
  logic [31:0] load_beats_q;
  logic [31:0] stray_beats_q;

  assign hold_load = ~rst & ~status_req_q & ~status_ack_sync & ~flush_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_req_q <= 1'b0;
    end else if (!status_req_q && !status_ack_sync) begin
      status_req_q <= 1'b1;
    end else if (status_req_q && status_ack_sync) begin
      status_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_q <= 1'b1;
    end else if (status_req_q && status_ack_sync) begin
      flush_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      load_mode_q <= load_mode;
      change_pending_q <= change_pending;
      idle_q <= idle;
      blocks_in_q <= blocks_in;
      records_out_q <= records_out;
      load_beats_q <= load_beats;
      stray_beats_q <= stray_beats;
    end
  end

  assign status_req = status_req_q;
  assign status_load_mode = load_mode_q;
  assign status_change_pending = change_pending_q;
  assign status_idle = idle_q;
  assign status_blocks_in = blocks_in_q;
  assign status_records_out = records_out_q;
  assign status_load_beats = load_beats_q;
  assign status_stray_beats = stray_beats_q;

endmodule
