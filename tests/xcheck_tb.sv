// Four-state check that no control output of the unit is unknown after both resets.
`timescale 1ns/1ps

module psu_xcheck_tb;
  import psu_pkg::*;

  localparam int RESET_PCLK_CYCLES = 10;   // long enough for the core reset to reach tile 15 and return
  localparam int APB_RESET_EDGES = 3;      // the shortest APB reset that the interface allows
  localparam int RUN_CYCLES = 200;         // of pclk, the slower clock, after the reset pins are released
  localparam int FIRST_DONE_EDGE = 6;      // pclk edge of a transfer set up in the cycle after edge 1

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h020;

  localparam logic [31:0] IRQ_ALL = 32'h1F;
  localparam logic [31:0] IRQ_CMD_DONE = 32'h10;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always begin
    #0.354 clk = 1'b1;
    #0.355 clk = 1'b0;
  end

  always #5 pclk = ~pclk;

  // DESIGN
  // Data inputs stay unknown throughout, and the APB address and data are
  // driven only while a transfer is under way.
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
  // Outputs are sampled at falling edges, away from the flops' updates. The
  // APB side is checked from pclk edge 1 after its own release. Only CMD_DONE
  // is ever enabled and no command is written, so apb_irq must stay 0.
  bit checking = 1'b0;
  int samples = 0;
  int unknowns = 0;
  int errors = 0;
  int apb_edge = 0;                        // rising pclk edges with presetn high

  task automatic report_unknown(string name, logic value);
    unknowns++;
    if (unknowns <= 10) begin
      $display("%t: %s is %b after reset", $realtime, name, value);
    end
  endtask

  function automatic void report_error(string message);
    errors++;
    if (errors <= 10) begin
      $display("%t: %s", $realtime, message);
    end
  endfunction

  always @(posedge pclk) begin
    if (presetn === 1'b1) apb_edge <= apb_edge + 1;
  end

  always @(negedge clk) begin
    if (checking && rst_n === 1'b1) begin
      samples++;
      if ($isunknown(tex_ready)) report_unknown("tex_ready", tex_ready);
      if ($isunknown(seed_valid)) report_unknown("seed_valid", seed_valid);
    end
  end

  always @(negedge pclk) begin
    if (checking && apb_edge >= 1) begin
      samples++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", apb_pready);
      if ($isunknown(apb_irq)) report_unknown("apb_irq", apb_irq);
      else if (apb_irq) report_error($sformatf("apb_irq is 1 at pclk edge %0d", apb_edge));
      if (apb_pready === 1'b1 && $isunknown(apb_pslverr)) report_unknown("apb_pslverr", apb_pslverr);
    end
  end

  // APB MASTER
  // Signals change at falling pclk edges and pready is sampled at rising ones.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output int done_edge);
    int waits = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 16);
    if (apb_pready !== 1'b1) report_error($sformatf("no apb_pready for address %03h", address));
    else if (apb_pslverr !== 1'b0) report_error($sformatf("apb_pslverr is %b for address %03h", apb_pslverr, address));
    read_data = apb_prdata;
    @(negedge pclk);
    done_edge = apb_edge;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  // SEQUENCE
  // The first transfer after the APB reset clears every IRQ_STATUS bit. The
  // command handshake can still settle in the last cycle of a power-up reset
  // of the minimum length and set CMD_DONE, and that clear must win.
  logic [31:0] irq_status;
  logic [31:0] id;
  logic [31:0] unused;
  int clear_edge;
  int read_edge;
  int done_edge;

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    tex_valid = 1'b0;
    seed_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    checking = 1'b1;

    fork
      begin
        repeat (RESET_PCLK_CYCLES) @(posedge pclk);
        #2.1;
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_EDGES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;

        apb_transfer(1'b1, ADDR_IRQ_STATUS, IRQ_ALL, unused, clear_edge);
        if (clear_edge != FIRST_DONE_EDGE) begin
          report_error($sformatf("first transfer completed at pclk edge %0d, expected %0d", clear_edge, FIRST_DONE_EDGE));
        end
        apb_transfer(1'b0, ADDR_IRQ_STATUS, '0, irq_status, read_edge);
        $display("IRQ_STATUS reads %08h at pclk edge %0d after the clear at edge %0d, apb_irq %b",
                 irq_status, read_edge, clear_edge, apb_irq);
        if ($isunknown(irq_status[4:0])) report_error("IRQ_STATUS[4:0] unknown after the clear");
        else if (irq_status[4]) report_error("IRQ_STATUS[4] reads 1 after the clear in the first transfer");

        apb_transfer(1'b1, ADDR_IRQ_ENABLE, IRQ_CMD_DONE, unused, done_edge);
        apb_transfer(1'b0, ADDR_ID, '0, id, done_edge);
      end
    join

    repeat (RUN_CYCLES) @(posedge pclk);
    @(negedge pclk);
    checking = 1'b0;
    if (unknowns != 0 || errors != 0) begin
      $display("CHECK xcheck FAIL %0d unknown values in %0d samples, %0d APB errors", unknowns, samples, errors);
      $fatal(1, "control outputs unknown or wrong after reset");
    end
    $display("CHECK xcheck PASS %0d samples of the control outputs known after reset, ID %08h, IRQ_STATUS[4:0] %05b after the first transfer's clear, apb_irq 0",
             samples, id, irq_status[4:0]);
    $finish;
  end

endmodule
