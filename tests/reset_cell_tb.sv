`timescale 1ns/1ps

module reset_cell_tb;

  logic clk = 1'b0;
  logic d = 1'b0;
  logic resetn = 1'b1;
  logic setn = 1'b1;
  logic qn;
  int   failures = 0;
  int   checks = 0;

  DFFASRHQNx1_ASAP7_75t_R flop (
    .CLK    (clk),
    .D      (d),
    .QN     (qn),
    .RESETN (resetn),
    .SETN   (setn)
  );

  task automatic expect_qn(logic value, string step);
    checks++;
    if (qn !== value) begin
      failures++;
      $display("CELL DFFASRHQNx1 wrong QN %b, %b expected, %s", qn, value, step);
    end
  endtask

  task automatic edge_with(logic value);
    d = value;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
  endtask

  initial begin
    // clocked data
    edge_with(1'b1);
    expect_qn(1'b0, "after an edge with D 1");
    edge_with(1'b0);
    expect_qn(1'b1, "after an edge with D 0");
    edge_with(1'b1);

    // clear between edges, held across an edge and released between edges
    #0.3 resetn = 1'b0;
    #0.1 expect_qn(1'b1, "at once after RESETN falls");
    edge_with(1'b1);
    expect_qn(1'b1, "after an edge with RESETN low and D 1");
    #0.3 resetn = 1'b1;
    #0.1 expect_qn(1'b1, "after RESETN rises, before an edge");
    edge_with(1'b1);
    expect_qn(1'b0, "after the first edge with RESETN high");

    // a clear pulse that falls and rises between two edges
    #0.3 resetn = 1'b0;
    #0.2 resetn = 1'b1;
    #0.1 expect_qn(1'b1, "after a RESETN pulse between edges");
    edge_with(1'b1);
    expect_qn(1'b0, "after the edge that follows the pulse");

    // set
    edge_with(1'b0);
    #0.3 setn = 1'b0;
    #0.1 expect_qn(1'b0, "at once after SETN falls");
    edge_with(1'b0);
    expect_qn(1'b0, "after an edge with SETN low and D 0");
    #0.3 setn = 1'b1;
    edge_with(1'b0);
    expect_qn(1'b1, "after the first edge with SETN high");

    if (failures == 0) begin
      $display("CELL DFFASRHQNx1 PASS %0d checks", checks);
    end else begin
      $display("CELL DFFASRHQNx1 FAIL %0d of %0d checks", failures, checks);
    end
    $finish;
  end

endmodule
