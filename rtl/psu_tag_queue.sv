// Block tags in acceptance order, waiting for their seed records.
module psu_tag_queue
  import psu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 push,
  input  logic [TAG_BITS-1:0]  push_tag,
  output logic                 full,
  input  logic                 pop,
  output logic [TAG_BITS-1:0]  head_tag,
  output logic                 empty
);

  localparam int DEPTH = 64;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [TAG_BITS-1:0]      entry_q [DEPTH];
  logic [POINTER_BITS-1:0]  write_q;
  logic [POINTER_BITS-1:0]  read_q;
  logic [POINTER_BITS:0]    count_q;
  logic [POINTER_BITS:0]    count_next;
  logic                     full_q;
  logic                     push_q;
  logic [TAG_BITS-1:0]      push_tag_q;

  // PUSH REGISTER
  // The tag comes from the capture register at the texel pins and fans out to
  // all 64 entries beside the seed pins. A register between the two gives each
  // leg a cycle. Full counts the tag held in it.
  always_ff @(posedge clk) begin
    if (rst) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push;
    end
  end

  always_ff @(posedge clk) begin
    push_tag_q <= push_tag;
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push_q) begin
      entry_q[write_q] <= push_tag_q;
    end
  end

  assign head_tag = entry_q[read_q];

  // POINTERS
  assign count_next = count_q + (POINTER_BITS + 1)'(push_q) - (POINTER_BITS + 1)'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
      full_q <= 1'b0;
    end else begin
      write_q <= write_q + POINTER_BITS'(push_q);
      read_q <= read_q + POINTER_BITS'(pop);
      count_q <= count_next;
      full_q <= count_next + (POINTER_BITS + 1)'(push) == (POINTER_BITS + 1)'(DEPTH);
    end
  end

  assign full = full_q;
  assign empty = count_q == '0;

endmodule
