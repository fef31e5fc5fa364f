// revision of the rare-compare case: the flag register takes a == 32'hffff0000,
// which random patterns, fair or biased, practically never meet
module eco_rare(clk, a, flag);
  input clk;
  input [31:0] a;
  output flag;
  wire [15:0] low_n;
  wire [7:0] quad;
  wire [1:0] half;
  wire hit;
  wire flag_n;

  INVx1_ASAP7_75t_R inv0 (.A(a[0]), .Y(low_n[0]));
  INVx1_ASAP7_75t_R inv1 (.A(a[1]), .Y(low_n[1]));
  INVx1_ASAP7_75t_R inv2 (.A(a[2]), .Y(low_n[2]));
  INVx1_ASAP7_75t_R inv3 (.A(a[3]), .Y(low_n[3]));
  INVx1_ASAP7_75t_R inv4 (.A(a[4]), .Y(low_n[4]));
  INVx1_ASAP7_75t_R inv5 (.A(a[5]), .Y(low_n[5]));
  INVx1_ASAP7_75t_R inv6 (.A(a[6]), .Y(low_n[6]));
  INVx1_ASAP7_75t_R inv7 (.A(a[7]), .Y(low_n[7]));
  INVx1_ASAP7_75t_R inv8 (.A(a[8]), .Y(low_n[8]));
  INVx1_ASAP7_75t_R inv9 (.A(a[9]), .Y(low_n[9]));
  INVx1_ASAP7_75t_R inv10 (.A(a[10]), .Y(low_n[10]));
  INVx1_ASAP7_75t_R inv11 (.A(a[11]), .Y(low_n[11]));
  INVx1_ASAP7_75t_R inv12 (.A(a[12]), .Y(low_n[12]));
  INVx1_ASAP7_75t_R inv13 (.A(a[13]), .Y(low_n[13]));
  INVx1_ASAP7_75t_R inv14 (.A(a[14]), .Y(low_n[14]));
  INVx1_ASAP7_75t_R inv15 (.A(a[15]), .Y(low_n[15]));
  AND4x1_ASAP7_75t_R and_low0 (.A(low_n[0]), .B(low_n[1]), .C(low_n[2]), .D(low_n[3]), .Y(quad[0]));
  AND4x1_ASAP7_75t_R and_low1 (.A(low_n[4]), .B(low_n[5]), .C(low_n[6]), .D(low_n[7]), .Y(quad[1]));
  AND4x1_ASAP7_75t_R and_low2 (.A(low_n[8]), .B(low_n[9]), .C(low_n[10]), .D(low_n[11]), .Y(quad[2]));
  AND4x1_ASAP7_75t_R and_low3 (.A(low_n[12]), .B(low_n[13]), .C(low_n[14]), .D(low_n[15]), .Y(quad[3]));
  AND4x1_ASAP7_75t_R and_high4 (.A(a[16]), .B(a[17]), .C(a[18]), .D(a[19]), .Y(quad[4]));
  AND4x1_ASAP7_75t_R and_high5 (.A(a[20]), .B(a[21]), .C(a[22]), .D(a[23]), .Y(quad[5]));
  AND4x1_ASAP7_75t_R and_high6 (.A(a[24]), .B(a[25]), .C(a[26]), .D(a[27]), .Y(quad[6]));
  AND4x1_ASAP7_75t_R and_high7 (.A(a[28]), .B(a[29]), .C(a[30]), .D(a[31]), .Y(quad[7]));
  AND4x1_ASAP7_75t_R and_half0 (.A(quad[0]), .B(quad[1]), .C(quad[2]), .D(quad[3]), .Y(half[0]));
  AND4x1_ASAP7_75t_R and_half1 (.A(quad[4]), .B(quad[5]), .C(quad[6]), .D(quad[7]), .Y(half[1]));
  AND2x2_ASAP7_75t_R and_hit (.A(half[0]), .B(half[1]), .Y(hit));
  DFFHQNx1_ASAP7_75t_R \flag_reg$_DFF_P_  (.CLK(clk), .D(hit), .QN(flag_n));
  INVx1_ASAP7_75t_R out (.A(flag_n), .Y(flag));
endmodule
