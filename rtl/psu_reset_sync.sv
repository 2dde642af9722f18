// Reset synchronizer and port reset sequencer for one clock domain.
module psu_reset_sync #(
  parameter int RETURN_WAIT = 0    // cycles the returning reset may lag the launched one, 0 when there is none
) (
  input  logic clk,
  input  logic rst_n_pin,          // raw pin reset, active low
  input  logic return_rst,         // reset coming back from the tile chain
  output logic launch_rst,         // synchronized pin reset alone
  output logic logic_rst,
  output logic port_rst,
  output logic port_open           // 0 from the pin's fall, asynchronously, to the release
);

  // SYNCHRONIZER
  // The pin clears both flops at once and they release on the second edge
  // that samples it high, so even a pulse between two edges closes the ports
  // and starts the sequencer.
  logic [1:0] pin_q;
  logic       synced;

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      pin_q <= 2'b00;
    end else begin
      pin_q <= {pin_q[0], 1'b1};
    end
  end

  assign synced = ~pin_q[1];
  assign launch_rst = synced;
  assign port_open = pin_q[1];

  // RETURN WAIT
  // A short pin reset ends before the wave has come back from the chain.
  // The counter holds the reset request across that gap, so the logic never
  // runs between the end of its own reset and the start of the returning one.
  logic wait_busy;

  if (RETURN_WAIT > 0) begin : g_wait
    localparam int WAIT_BITS = $clog2(RETURN_WAIT + 1);

    logic [WAIT_BITS-1:0] wait_q;

    always_ff @(posedge clk) begin
      if (synced) begin
        wait_q <= WAIT_BITS'(RETURN_WAIT);
      end else if (wait_q != '0) begin
        wait_q <= wait_q - 1'b1;
      end
    end

    assign wait_busy = (wait_q != '0);
  end else begin : g_no_wait
    assign wait_busy = 1'b0;
  end

  // SEQUENCER
  // The port reset is the request itself widened by one cycle at the end, so
  // it leads the registered logic reset by one cycle and trails it by one.
  logic request;
  logic logic_q;
  logic trail_q;

  assign request = synced | wait_busy | return_rst;

  always_ff @(posedge clk) begin
    logic_q <= request;
    trail_q <= logic_q;
  end

  assign logic_rst = logic_q;
  assign port_rst = request | logic_q | trail_q;

endmodule
