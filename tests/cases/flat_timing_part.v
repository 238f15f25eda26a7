module flat_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_R i0 (.A(n1), .Y(q));
endmodule
