// SLVT share check input that must fail: 4 of 10 standard cells are SLVT
module vt_pair (a, y);
  input a;
  output y;
  wire n;

  AND2x2_ASAP7_75t_SL u_and (.A(a), .B(a), .Y(n));
  INVx1_ASAP7_75t_R u_inv (.A(n), .Y(y));
endmodule

module vt_over (clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;
  wire n1, n2, n3, n4;
  wire [63:0] rd;

  INVx1_ASAP7_75t_R u_r0 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R u_r1 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \u_core/state_reg[3]  (.CLK(clk), .D(n2), .QN(n3));
  NAND2xp5_ASAP7_75t_L u_l0 (.A(n3), .B(b), .Y(n4));
  INVx1_ASAP7_75t_SL u_s0 (.A(n4), .Y(y));
  NOR2xp33_ASAP7_75t_SL u_s1 (.A(a), .B(b), .Y(z));
  vt_pair u_pair0 (.a(a), .y());
  vt_pair u_pair1 (.a(b), .y());
  fakeram7_128x64 u_ram (.clk(clk), .ce_in(a), .we_in(b), .addr_in(7'd0), .wd_in(64'd0), .rd_out(rd));
  udf_port u_port0 ();
  TAPCELL_ASAP7_75t_SL u_tap ();
  FILLERxp5_ASAP7_75t_R u_fill ();
endmodule
