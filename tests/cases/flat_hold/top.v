// Bad input for the flat timing check: two copies of the block, and a
// capture register whose clock runs through eight buffers, so that hold
// fails at FF between a copy's register and the top's.
module flat_top (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire mid0, mid1, c1, c2, c3, c4, c5, c6, c7, c8;
  flat_block copy0 (.clk(clk), .d(din), .q(mid0));
  flat_block copy1 (.clk(clk), .d(mid0), .q(mid1));
  BUFx2_ASAP7_75t_R b1 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_R b2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_R b3 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_R b4 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_R b5 (.A(c4), .Y(c5));
  BUFx2_ASAP7_75t_R b6 (.A(c5), .Y(c6));
  BUFx2_ASAP7_75t_R b7 (.A(c6), .Y(c7));
  BUFx2_ASAP7_75t_R b8 (.A(c7), .Y(c8));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(c8), .D(mid1), .QN(dout));
endmodule
