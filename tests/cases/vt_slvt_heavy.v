// Netlist with 40% SLVT cells

module vt_slice (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(y));
endmodule

module vt_slvt_heavy (clk, a, b, q);
  input clk;
  input [1:0] a;
  input [1:0] b;
  output [1:0] q;
  wire [1:0] y;
  wire [1:0] qn;

  vt_slice u_slice0 (.a(a[0]), .b(b[0]), .y(y[0]));
  vt_slice u_slice1 (.a(a[1]), .b(b[1]), .y(y[1]));
  DFFHQNx1_ASAP7_75t_L u_flop0 (.CLK(clk), .D(y[0]), .QN(qn[0]));
  DFFHQNx1_ASAP7_75t_L u_flop1 (.CLK(clk), .D(y[1]), .QN(qn[1]));
  INVx1_ASAP7_75t_L u_out0 (.A(qn[0]), .Y(q[0]));
  INVx1_ASAP7_75t_L u_out1 (.A(qn[1]), .Y(q[1]));
endmodule
