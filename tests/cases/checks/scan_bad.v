// Deliberately bad: hand-written stitched netlist in which flop_3 has its scan enable tied low.
module scan_case (clk, d, scan_en, scan_in, scan_out, q);
  input clk;
  input d;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output q;
  wire q0;
  wire q1;
  wire q1_buffered;
  wire q2;
  wire q2_inverted;
  wire q3;
  wire q4;

  SDFHx1_ASAP7_75t_R flop_0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R flop_1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  BUFx2_ASAP7_75t_R buffer_1 (.A(q1), .Y(q1_buffered));
  SDFHx1_ASAP7_75t_R flop_2 (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1_buffered), .QN(q2));
  INVx1_ASAP7_75t_R inverter_2 (.A(q2), .Y(q2_inverted));
  BUFx2_ASAP7_75t_R out_0 (.A(q2_inverted), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R flop_3 (.CLK(clk), .D(q2), .SE(1'b0), .SI(scan_in[1]), .QN(q3));
  SDFHx1_ASAP7_75t_R flop_4 (.CLK(clk), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
  BUFx2_ASAP7_75t_R out_1 (.A(q4), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R out_q (.A(q4), .Y(q));
endmodule
