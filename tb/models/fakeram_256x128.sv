// Behavioural model of the 256x128 pattern SRAM macro with plain write semantics.
module fakeram_256x128 (
  output reg  [127:0]  rd_out,
  input  wire [7:0]    addr_in,
  input  wire          we_in,
  input  wire [127:0]  wd_in,
  input  wire          clk,
  input  wire          ce_in
);

  reg [127:0]  mem [0:255];

  // A write replaces the whole word. On a write cycle the output shows the
  // word as it was before the write.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
