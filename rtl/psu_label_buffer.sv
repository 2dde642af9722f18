// Shadow and active label sets of one tile.
module psu_label_buffer
  import psu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // LABEL LOAD
  input  logic                  take,            // addressed label beat at the chain input
  input  logic [KCODE_BITS-1:0] take_k,
  input  logic [LABEL_BITS-1:0] take_data,

  // SWEEP
  input  logic                  sweep_start,     // first-of-sweep beat at the chain input
  input  logic [KCODE_BITS-1:0] beat_k,          // k code of the beat in the chain register
  output logic [LABEL_BITS-1:0] beat_labels,
  output logic                  tile_active
);

  localparam int SETS = 3;

  // SHADOW FLAGS
  logic shadow_full_q;
  logic active_q;
  logic swap;

  assign swap = sweep_start & shadow_full_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_full_q <= 1'b0;
      active_q <= 1'b0;
    end else if (sweep_start) begin
      shadow_full_q <= 1'b0;
      active_q <= shadow_full_q;
    end else if (take && take_k == KCODE_BITS'(SETS - 1)) begin
      shadow_full_q <= 1'b1;
    end
  end

  assign tile_active = active_q;

  // SHADOW SETS
  logic [LABEL_BITS-1:0] shadow [SETS];

  for (genvar set = 0; set < SETS; set++) begin : g_shadow
    logic                  write;
    logic                  gclk;
    logic [LABEL_BITS-1:0] labels_q;

    assign write = take && take_k == KCODE_BITS'(set);

    psu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_enable),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      labels_q <= take_data;
    end

    assign shadow[set] = labels_q;
  end

  // ACTIVE SETS
  logic [LABEL_BITS-1:0] active_set_q [SETS];
  logic                  active_gclk;

  psu_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (test_enable),
    .gclk        (active_gclk)
  );

  always_ff @(posedge active_gclk) begin
    for (int set = 0; set < SETS; set++) begin
      active_set_q[set] <= shadow[set];
    end
  end

  // LABELS OF THE BEAT
  always_comb begin
    case (beat_k)
      2'd0: beat_labels = active_set_q[0];
      2'd1: beat_labels = active_set_q[1];
      default: beat_labels = active_set_q[2];
    endcase
  end

  // CHECKS
  // The checks start once this logic has been held in reset for 16 cycles in
  // a row. Before the first real reset arrives, a random power-up state can
  // break any invariant and can even look like a short reset.
  localparam int ARM_CYCLES = 16;

  logic [4:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 5'(ARM_CYCLES)) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles == 5'(ARM_CYCLES)) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(take && sweep_start))
        else $error("label beat arrived with a first-of-sweep beat");
    end
  end

endmodule
