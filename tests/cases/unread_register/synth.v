// Hand-written bad case: one register that nothing reads, one with a constant input
module bad_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  wire unused;
  DFFHQNx1_ASAP7_75t_R \u_unit.kept_reg  (.QN(n1), .CLK(clk), .D(d));
  INVx1_ASAP7_75t_R inv0 (.Y(q), .A(n1));
  DFFHQNx1_ASAP7_75t_R \u_unit.unread_reg  (.QN(unused), .CLK(clk), .D(d));
  DFFHQNx1_ASAP7_75t_R \u_unit.constant_reg  (.QN(n2), .CLK(clk), .D(1'b0));
  INVx1_ASAP7_75t_R inv1 (.Y(), .A(n2));
endmodule
