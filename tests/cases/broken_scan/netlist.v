// ============================================================================
// netlist.v : two scan chains, one flop with its scan enable tied low
// ============================================================================
module broken_scan (clk, rst_n, data, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input data;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [4:0] q;
  wire head;

  BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]), .Y(head));
  SDFHx1_ASAP7_75t_R flop_0 (.CLK(clk), .D(data), .QN(q[0]), .SE(scan_en), .SI(head));
  SDFHx1_ASAP7_75t_L flop_1 (.CLK(clk), .D(q[0]), .QN(q[1]), .SE(scan_en), .SI(q[0]));
  SDFHx1_ASAP7_75t_SL flop_2 (.CLK(clk), .D(q[1]), .QN(q[2]), .SE(scan_en), .SI(q[1]));
  INVx1_ASAP7_75t_R scan_out_inverter_0 (.A(q[2]), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R flop_3 (.CLK(clk), .D(data), .QN(q[3]), .SE(scan_en), .SI(scan_in[1]));
  SDFHx1_ASAP7_75t_R flop_4 (.CLK(clk), .D(data), .QN(q[4]), .SE(1'b0), .SI(q[3]));
  BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(q[4]), .Y(scan_out[1]));
endmodule
