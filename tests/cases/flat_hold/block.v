// Bad input for the flat timing check: a block whose output flip-flop
// launches straight into a top register with a late clock.
module flat_block (clk, d, q);
  input clk;
  input d;
  output q;
  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(d), .QN(q));
endmodule
