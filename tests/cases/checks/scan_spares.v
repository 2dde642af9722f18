// Hand-written stitched netlist of one chain with a spare flop spliced in by an ECO, beside an unused spare group.
module scan_case (clk, d, scan_en, scan_in, scan_out, q);
  input clk;
  input d;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output q;
  wire q0;
  wire q1;
  wire q2;
  wire q1_inverted;
  wire low0;
  wire low1;
  wire spare_open;

  SDFHx1_ASAP7_75t_R flop_0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R spare_g00_sdfhx1_0 (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  INVx2_ASAP7_75t_R spare_g00_invx2_0 (.A(q1), .Y(q1_inverted));
  SDFHx1_ASAP7_75t_R flop_2 (.CLK(clk), .D(q1_inverted), .SE(scan_en), .SI(q1), .QN(q2));
  BUFx2_ASAP7_75t_R out_0 (.A(q2), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R out_q (.A(q2), .Y(q));
  TIELOx1_ASAP7_75t_R spare_g00_tielox1_0 (.L(low0));
  SDFHx1_ASAP7_75t_R spare_g00_sdfhx1_1 (.CLK(clk), .D(low0), .SE(low0), .SI(low0), .QN());
  TIELOx1_ASAP7_75t_R spare_g00_tielox1_1 (.L(low1));
  NAND2x1_ASAP7_75t_R spare_g00_nand2x1_0 (.A(low1), .B(low1), .Y(spare_open));
endmodule
