// Four-state check that no control output of the unit is unknown after both resets.
`timescale 1ns/1ps

module psu_xcheck_tb;
  import psu_pkg::*;

  localparam int RESET_PCLK_CYCLES = 10;   // long enough for the core reset to reach tile 15 and return
  localparam int RUN_CYCLES = 200;         // of pclk, the slower clock, after the reset pins are released

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always begin
    #0.354 clk = 1'b1;
    #0.355 clk = 1'b0;
  end

  always #5 pclk = ~pclk;

  // DESIGN
  // Data inputs stay unknown throughout. Only the resets, the valids, the
  // APB select and the scan controls are driven.
  logic                   rst_n;
  logic                   presetn;
  logic                   tex_valid;
  logic                   tex_ready;
  logic [BLOCK_BITS-1:0]  tex_data;
  logic [TAG_BITS-1:0]    tex_tag;
  logic                   seed_valid;
  logic                   seed_ready;
  logic [RECORD_BITS-1:0] seed_data;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   apb_irq;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHECKS
  // Outputs are sampled at falling edges, away from the flops' updates.
  bit checking = 1'b0;
  int samples = 0;
  int unknowns = 0;

  task automatic report_unknown(string name, logic value);
    unknowns++;
    if (unknowns <= 10) begin
      $display("%t: %s is %b after reset", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(tex_ready)) report_unknown("tex_ready", tex_ready);
      if ($isunknown(seed_valid)) report_unknown("seed_valid", seed_valid);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      samples++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", apb_pready);
      if ($isunknown(apb_irq)) report_unknown("apb_irq", apb_irq);
      if (apb_pready === 1'b1 && $isunknown(apb_pslverr)) report_unknown("apb_pslverr", apb_pslverr);
    end
  end

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    tex_valid = 1'b0;
    seed_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #2.1;
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    repeat (RUN_CYCLES) @(posedge pclk);
    @(negedge pclk);
    checking = 1'b0;
    if (unknowns != 0) begin
      $display("CHECK xcheck FAIL %0d unknown values in %0d samples", unknowns, samples);
      $fatal(1, "control outputs unknown after reset");
    end
    $display("CHECK xcheck PASS %0d samples of the control outputs known after reset", samples);
    $finish;
  end

endmodule
