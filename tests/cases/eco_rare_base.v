// base of the rare-compare case: the flag register is tied low
module eco_rare(clk, a, flag);
  input clk;
  input [31:0] a;
  output flag;
  wire low;
  wire flag_n;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  DFFHQNx1_ASAP7_75t_R \flag_reg$_DFF_P_  (.CLK(clk), .D(low), .QN(flag_n));
  INVx1_ASAP7_75t_R out (.A(flag_n), .Y(flag));
endmodule
