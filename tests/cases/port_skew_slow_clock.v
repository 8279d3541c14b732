// A request port whose 24 registers hang on one small clock buffer, so
// their clock pins switch slowly at the slow corner.
module port_case (clk, req_data, rsp_data);
  input clk;
  input [23:0] req_data;
  output [23:0] rsp_data;
  wire clk_leaf;

  BUFx2_ASAP7_75t_L clkbuf_leaf (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_L request_0 (.CLK(clk_leaf), .D(req_data[0]), .QN(rsp_data[0]));
  DFFHQNx1_ASAP7_75t_L request_1 (.CLK(clk_leaf), .D(req_data[1]), .QN(rsp_data[1]));
  DFFHQNx1_ASAP7_75t_L request_2 (.CLK(clk_leaf), .D(req_data[2]), .QN(rsp_data[2]));
  DFFHQNx1_ASAP7_75t_L request_3 (.CLK(clk_leaf), .D(req_data[3]), .QN(rsp_data[3]));
  DFFHQNx1_ASAP7_75t_L request_4 (.CLK(clk_leaf), .D(req_data[4]), .QN(rsp_data[4]));
  DFFHQNx1_ASAP7_75t_L request_5 (.CLK(clk_leaf), .D(req_data[5]), .QN(rsp_data[5]));
  DFFHQNx1_ASAP7_75t_L request_6 (.CLK(clk_leaf), .D(req_data[6]), .QN(rsp_data[6]));
  DFFHQNx1_ASAP7_75t_L request_7 (.CLK(clk_leaf), .D(req_data[7]), .QN(rsp_data[7]));
  DFFHQNx1_ASAP7_75t_L request_8 (.CLK(clk_leaf), .D(req_data[8]), .QN(rsp_data[8]));
  DFFHQNx1_ASAP7_75t_L request_9 (.CLK(clk_leaf), .D(req_data[9]), .QN(rsp_data[9]));
  DFFHQNx1_ASAP7_75t_L request_10 (.CLK(clk_leaf), .D(req_data[10]), .QN(rsp_data[10]));
  DFFHQNx1_ASAP7_75t_L request_11 (.CLK(clk_leaf), .D(req_data[11]), .QN(rsp_data[11]));
  DFFHQNx1_ASAP7_75t_L request_12 (.CLK(clk_leaf), .D(req_data[12]), .QN(rsp_data[12]));
  DFFHQNx1_ASAP7_75t_L request_13 (.CLK(clk_leaf), .D(req_data[13]), .QN(rsp_data[13]));
  DFFHQNx1_ASAP7_75t_L request_14 (.CLK(clk_leaf), .D(req_data[14]), .QN(rsp_data[14]));
  DFFHQNx1_ASAP7_75t_L request_15 (.CLK(clk_leaf), .D(req_data[15]), .QN(rsp_data[15]));
  DFFHQNx1_ASAP7_75t_L request_16 (.CLK(clk_leaf), .D(req_data[16]), .QN(rsp_data[16]));
  DFFHQNx1_ASAP7_75t_L request_17 (.CLK(clk_leaf), .D(req_data[17]), .QN(rsp_data[17]));
  DFFHQNx1_ASAP7_75t_L request_18 (.CLK(clk_leaf), .D(req_data[18]), .QN(rsp_data[18]));
  DFFHQNx1_ASAP7_75t_L request_19 (.CLK(clk_leaf), .D(req_data[19]), .QN(rsp_data[19]));
  DFFHQNx1_ASAP7_75t_L request_20 (.CLK(clk_leaf), .D(req_data[20]), .QN(rsp_data[20]));
  DFFHQNx1_ASAP7_75t_L request_21 (.CLK(clk_leaf), .D(req_data[21]), .QN(rsp_data[21]));
  DFFHQNx1_ASAP7_75t_L request_22 (.CLK(clk_leaf), .D(req_data[22]), .QN(rsp_data[22]));
  DFFHQNx1_ASAP7_75t_L request_23 (.CLK(clk_leaf), .D(req_data[23]), .QN(rsp_data[23]));
endmodule
