// Two scan chains, the second one skipping its second flop

module scan_broken_chain (clk, scan_en, scan_in, scan_out, d, q);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [6:0] d;
  output [6:0] q;
  wire [6:0] qn;

  // Chain 0: three flops in order
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(qn[0]));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(d[1]), .SE(scan_en), .SI(qn[0]), .QN(qn[1]));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(d[2]), .SE(scan_en), .SI(qn[1]), .QN(qn[2]));

  // Chain 1: g2 takes its scan input from g0, so g1 is bypassed
  SDFHx1_ASAP7_75t_R g0 (.CLK(clk), .D(d[3]), .SE(scan_en), .SI(scan_in[1]), .QN(qn[3]));
  SDFHx1_ASAP7_75t_R g1 (.CLK(clk), .D(d[4]), .SE(scan_en), .SI(qn[3]), .QN(qn[4]));
  SDFHx1_ASAP7_75t_R g2 (.CLK(clk), .D(d[5]), .SE(scan_en), .SI(qn[3]), .QN(qn[5]));
  SDFHx1_ASAP7_75t_R g3 (.CLK(clk), .D(d[6]), .SE(scan_en), .SI(qn[5]), .QN(qn[6]));

  BUFx2_ASAP7_75t_R out0 (.A(qn[2]), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R out1 (.A(qn[6]), .Y(scan_out[1]));
  INVx1_ASAP7_75t_R q0 (.A(qn[0]), .Y(q[0]));
  INVx1_ASAP7_75t_R q1 (.A(qn[1]), .Y(q[1]));
  INVx1_ASAP7_75t_R q2 (.A(qn[2]), .Y(q[2]));
  INVx1_ASAP7_75t_R q3 (.A(qn[3]), .Y(q[3]));
  INVx1_ASAP7_75t_R q4 (.A(qn[4]), .Y(q[4]));
  INVx1_ASAP7_75t_R q5 (.A(qn[5]), .Y(q[5]));
  INVx1_ASAP7_75t_R q6 (.A(qn[6]), .Y(q[6]));
endmodule
