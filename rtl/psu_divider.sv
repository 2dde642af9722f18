// Pipelined restoring divider for the four channel sums of one cluster.
module psu_divider
  import psu_pkg::*;
#(
  parameter int TAG_WIDTH = 1,
  parameter int BITS_PER_STAGE = 2,
  localparam int CHANNELS = TEXEL_BITS / CHANNEL_BITS,
  localparam int SUM_BITS = CHANNEL_BITS + $clog2(TEXELS),
  localparam int COUNT_BITS = $clog2(TEXELS + 1)
) (
  input  logic                                   clk,
  input  logic                                   rst,

  input  logic                                   issue_valid,
  input  logic [TAG_WIDTH-1:0]                   issue_tag,
  input  logic [CHANNELS-1:0][SUM_BITS-1:0]      issue_sums,
  input  logic [COUNT_BITS-1:0]                  issue_count,

  output logic                                   result_valid,
  output logic [TAG_WIDTH-1:0]                   result_tag,
  output logic [CHANNELS-1:0][CHANNEL_BITS-1:0]  result_quotients
);

  localparam int STAGES = (CHANNEL_BITS + BITS_PER_STAGE - 1) / BITS_PER_STAGE;

  // STAGE REGISTERS
  // Every stage but the last ends in a register. The last stage drives the
  // outputs directly, so the quotient can be written where it is kept in the same
  // cycle, and the latency is STAGES - 1 cycles.
  logic                                  stage_valid     [STAGES-1];
  logic [TAG_WIDTH-1:0]                  stage_tag       [STAGES-1];
  logic [COUNT_BITS-1:0]                 stage_divisor   [STAGES-1];
  logic [CHANNELS-1:0][SUM_BITS-1:0]     stage_remainder [STAGES-1];
  logic [CHANNELS-1:0][CHANNEL_BITS-1:0] stage_quotient  [STAGES-1];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic                                  valid_in;
    logic [TAG_WIDTH-1:0]                  tag_in;
    logic [COUNT_BITS-1:0]                 divisor_in;
    logic [CHANNELS-1:0][SUM_BITS-1:0]     remainder_in;
    logic [CHANNELS-1:0][CHANNEL_BITS-1:0] quotient_in;
    logic [CHANNELS-1:0][SUM_BITS-1:0]     remainder_out;
    logic [CHANNELS-1:0][CHANNEL_BITS-1:0] quotient_out;

    if (s == 0) begin : g_first
      assign valid_in = issue_valid;
      assign tag_in = issue_tag;
      assign divisor_in = issue_count;
      assign remainder_in = issue_sums;
      assign quotient_in = '0;
    end else begin : g_next
      assign valid_in = stage_valid[s-1];
      assign tag_in = stage_tag[s-1];
      assign divisor_in = stage_divisor[s-1];
      assign remainder_in = stage_remainder[s-1];
      assign quotient_in = stage_quotient[s-1];
    end

    // QUOTIENT BITS OF THIS STAGE
    // The quotient of a mean of 8-bit channels fits in 8 bits, so before the step
    // for bit j the remainder shifted right by j is below twice the divisor and
    // fits in COUNT_BITS. The bit above the new remainder is cleared explicitly so
    // that the upper remainder bits become constants and their flops go away.
    always_comb begin
      remainder_out = remainder_in;
      quotient_out = quotient_in;
      for (int b = 0; b < BITS_PER_STAGE; b++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          int position;
          logic [COUNT_BITS-1:0] window;
          position = CHANNEL_BITS - 1 - s * BITS_PER_STAGE - b;
          if (position >= 0) begin
            window = remainder_out[c][position +: COUNT_BITS];
            if (window >= divisor_in) begin
              window = window - divisor_in;
              quotient_out[c][position] = 1'b1;
            end
            remainder_out[c][position +: COUNT_BITS] = {1'b0, window[COUNT_BITS-2:0]};
          end
        end
      end
    end

    if (s < STAGES - 1) begin : g_register
      always_ff @(posedge clk) begin
        if (rst) begin
          stage_valid[s] <= 1'b0;
        end else begin
          stage_valid[s] <= valid_in;
        end
      end

      always_ff @(posedge clk) begin
        stage_tag[s] <= tag_in;
        stage_divisor[s] <= divisor_in;
        stage_remainder[s] <= remainder_out;
        stage_quotient[s] <= quotient_out;
      end
    end else begin : g_output
      assign result_valid = valid_in;
      assign result_tag = tag_in;
      assign result_quotients = quotient_out;
    end
  end

endmodule
