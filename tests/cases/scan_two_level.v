module case_part (clk, scan_en, test_mode, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gated_clk;
  wire link_0;
  wire link_1;
  wire link_2;
  wire link_3;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(1'b0), .SE(test_mode), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R flop_0 (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(link_0));
  SDFHx1_ASAP7_75t_R flop_1 (.CLK(gated_clk), .D(link_0), .SE(scan_en), .SI(link_0), .QN(link_1));
  INVx1_ASAP7_75t_R invert (.A(link_1), .Y(link_2));
  SDFHx2_ASAP7_75t_L flop_2 (.CLK(clk), .D(d), .SE(scan_en), .SI(link_2), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R flop_3 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(link_3));
  SDFHx1_ASAP7_75t_SL flop_4 (.CLK(clk), .D(link_3), .SE(scan_en), .SI(link_3), .QN(scan_out[1]));
endmodule

module case_top (clk, axi_clk, rst_n, scan_en, test_mode, d, scan_in, scan_out);
  input clk;
  input axi_clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input d;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire [1:0] part_out;
  wire sync_0;
  wire sync_1;
  wire top_0;
  wire top_1;
  wire axi_0;
  wire axi_1;

  case_part \u_part.inner  (.clk(clk), .scan_en(scan_en), .test_mode(test_mode), .d(d), .scan_in(scan_in[1:0]),
    .scan_out(part_out));
  BUFx2_ASAP7_75t_R out_0 (.A(part_out[0]), .Y(scan_out[0]));
  assign scan_out[1] = part_out[1];

  DFFASRHQNx1_ASAP7_75t_R sync (.CLK(clk), .D(1'b0), .RESETN(1'b1), .SETN(rst_n), .QN(sync_0));
  SDFHx1_ASAP7_75t_R top_flop_0 (.CLK(clk), .D(sync_0), .SE(scan_en), .SI(scan_in[2]), .QN(top_0));
  SDFHx1_ASAP7_75t_R top_flop_1 (.CLK(clk), .D(top_0), .SE(scan_en), .SI(top_0), .QN(top_1));
  BUFx2_ASAP7_75t_R out_2 (.A(top_1), .Y(scan_out[2]));

  SDFHx1_ASAP7_75t_R axi_flop_0 (.CLK(axi_clk), .D(d), .SE(scan_en), .SI(scan_in[3]), .QN(axi_0));
  SDFHx1_ASAP7_75t_R axi_flop_1 (.CLK(axi_clk), .D(axi_0), .SE(scan_en), .SI(axi_0), .QN(axi_1));
  INVx1_ASAP7_75t_R out_3 (.A(axi_1), .Y(scan_out[3]));
endmodule
