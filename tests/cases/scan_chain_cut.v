// Two scan chains of four flops; chain 1 is cut after its second flop.
module scan_case (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire c0_q0, c0_q1, c0_q2, c1_q0, c1_q1, c1_q2;

  SDFHx1_ASAP7_75t_L c0_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(c0_q0));
  SDFHx1_ASAP7_75t_L c0_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c0_q0), .QN(c0_q1));
  SDFHx1_ASAP7_75t_L c0_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c0_q1), .QN(c0_q2));
  SDFHx1_ASAP7_75t_L c0_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c0_q2), .QN(scan_out[0]));

  SDFHx1_ASAP7_75t_L c1_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(c1_q0));
  SDFHx1_ASAP7_75t_L c1_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c1_q0), .QN(c1_q1));
  SDFHx1_ASAP7_75t_L c1_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(1'b0), .QN(c1_q2));
  SDFHx1_ASAP7_75t_L c1_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c1_q2), .QN(scan_out[1]));
endmodule
