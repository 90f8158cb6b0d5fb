// ============================================================================
// pusch_carrier.v : a netlist with three SLVT cells in eight
// ============================================================================
module pusch_carrier (clk, a, b, y);
  input clk;
  input a;
  input [1:0] b;
  output y;
  wire [3:0] n;

  INVx1_ASAP7_75t_SL u_inv_0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_SL u_inv_1 (.A(n[0]), .Y(n[1]));
  AND2x2_ASAP7_75t_SL u_and (.A(n[1]), .B(b[0]), .Y(n[2]));
  OR2x2_ASAP7_75t_L u_or (.A(n[2]), .B(b[1]), .Y(n[3]));
  BUFx2_ASAP7_75t_R u_buf (.A(n[3]), .Y(y));
  DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(clk), .D(n[3]), .QN());
  DFFHQNx1_ASAP7_75t_L u_flop_1 (.CLK(clk), .D(n[2]), .QN());
  TIELOx1_ASAP7_75t_R u_tie (.L());
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
