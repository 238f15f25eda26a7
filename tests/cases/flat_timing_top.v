module flat_top (clk, in, out);
  input clk;
  input in;
  output out;
  wire a;
  wire mid;
  wire b;
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(in), .QN(a));
  flat_part u_channel0 (.clk(clk), .d(a), .q(mid));
  flat_part u_channel1 (.clk(clk), .d(mid), .q(b));
  BUFx2_ASAP7_75t_R o0 (.A(b), .Y(out));
endmodule
