// One pattern table: the SRAM macro and its read-data register.
module psu_pattern_ram
  import psu_pkg::*;
(
  input  logic                  clk,
  input  logic                  ce,
  input  logic                  we,
  input  logic [ADDR_BITS-1:0]  addr,
  input  logic [WORD_BITS-1:0]  wdata,
  output logic [WORD_BITS-1:0]  rdata
);

  logic [WORD_BITS-1:0]  macro_rdata;
  logic [WORD_BITS-1:0]  rd_data_q;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // READ-DATA REGISTER
  // The macro holds its output between reads, so this register loads every
  // cycle and needs no enable.
  always_ff @(posedge clk) begin
    rd_data_q <= macro_rdata;
  end

  assign rdata = rd_data_q;

endmodule
