module scan_chain_small (clk,
    rst_n,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clknet_0_clk;
 wire clknet_1_0_clk;
 wire clknet_1_1_clk;
 wire gated_clk;
 wire gate_enable;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire a0_d;
 wire a0_qn;
 wire a1_qn;
 wire a2_d;
 wire a2_qn;
 wire b0_qn;
 wire b1_qn;
 wire b2_d;
 wire b2_qn;
 wire b3_d;
 wire b3_qn;
 wire data_out_d;

 BUFx4f_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx4f_ASAP7_75t_SL clkbuf_1_0__f_clk (.A(clknet_0_clk),
    .Y(clknet_1_0_clk));
 BUFx4f_ASAP7_75t_SL clkbuf_1_1__f_clk (.A(clknet_0_clk),
    .Y(clknet_1_1_clk));
 ICGx1_ASAP7_75t_R u_gate (.CLK(clknet_1_1_clk),
    .ENA(gate_enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 DFFASRHQNx1_ASAP7_75t_L enable_reg (.CLK(clknet_1_0_clk),
    .D(data_in[1]),
    .RESETN(rst_n),
    .SETN(1'b1),
    .QN(gate_enable));
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(scan_in[1]),
    .Y(net2));
 NAND2x1_ASAP7_75t_R _10_ (.A(data_in[0]),
    .B(data_in[1]),
    .Y(a0_d));
 SDFHx1_ASAP7_75t_R a0_reg (.CLK(clknet_1_0_clk),
    .D(a0_d),
    .SE(scan_en),
    .SI(net1),
    .QN(a0_qn));
 BUFx2_ASAP7_75t_SL hold1 (.A(a0_qn),
    .Y(net3));
 SDFHx2_ASAP7_75t_L a1_reg (.CLK(clknet_1_1_clk),
    .D(a0_qn),
    .SE(scan_en),
    .SI(net3),
    .QN(a1_qn));
 XOR2x2_ASAP7_75t_R _11_ (.A(a1_qn),
    .B(data_in[0]),
    .Y(a2_d));
 SDFHx1_ASAP7_75t_SL a2_reg (.CLK(clknet_1_0_clk),
    .D(a2_d),
    .SE(scan_en),
    .SI(a1_qn),
    .QN(a2_qn));
 BUFx2_ASAP7_75t_R output1 (.A(a2_qn),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R b0_reg (.CLK(clknet_1_0_clk),
    .D(a2_qn),
    .SE(scan_en),
    .SI(net2),
    .QN(b0_qn));
 SDFHx1_ASAP7_75t_R b1_reg (.CLK(gated_clk),
    .D(b0_qn),
    .SE(scan_en),
    .SI(b0_qn),
    .QN(b1_qn));
 BUFx2_ASAP7_75t_SL hold2 (.A(b1_qn),
    .Y(net4));
 BUFx2_ASAP7_75t_SL hold3 (.A(net4),
    .Y(net5));
 INVx1_ASAP7_75t_R _12_ (.A(b1_qn),
    .Y(b2_d));
 SDFHx3_ASAP7_75t_R b2_reg (.CLK(clknet_1_1_clk),
    .D(b2_d),
    .SE(scan_en),
    .SI(a0_d),
    .QN(b2_qn));
 AND2x2_ASAP7_75t_R _13_ (.A(b2_qn),
    .B(a1_qn),
    .Y(b3_d));
 SDFHx4_ASAP7_75t_L b3_reg (.CLK(gated_clk),
    .D(b3_d),
    .SE(scan_en),
    .SI(b2_qn),
    .QN(b3_qn));
 BUFx2_ASAP7_75t_R output2 (.A(b3_qn),
    .Y(net6));
 BUFx2_ASAP7_75t_R output3 (.A(net6),
    .Y(scan_out[1]));
 AND2x2_ASAP7_75t_R _14_ (.A(b3_qn),
    .B(a2_qn),
    .Y(data_out_d));
 BUFx2_ASAP7_75t_R output4 (.A(data_out_d),
    .Y(data_out));
endmodule
