// Small hierarchy for the flat timing check's scan-in false path: the clean case's two partition
// copies, and a scan flop at the top whose D comes from the second copy and whose SI and SE are ports.
module flat_top (clk, in, se, si, out);
  input clk;
  input in;
  input se;
  input si;
  output out;
  wire a;
  wire mid;
  wire b;
  wire c;
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(in), .QN(a));
  flat_part u_channel0 (.clk(clk), .d(a), .q(mid));
  flat_part u_channel1 (.clk(clk), .d(mid), .q(b));
  SDFHx1_ASAP7_75t_R s0 (.CLK(clk), .D(b), .SE(se), .SI(si), .QN(c));
  BUFx2_ASAP7_75t_R o0 (.A(c), .Y(out));
endmodule
