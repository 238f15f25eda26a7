module scan_chain_sync_end (clk, rst_n, data_in, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input data_in;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire \stage_q[0] ;
  wire \stage_q[1] ;
  wire \stage_q[2] ;
  wire \sync_q[0] ;
  wire \sync_q[1] ;
  wire lockup_0_q;

  SDFHx1_ASAP7_75t_R \stage_reg[0] (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(\stage_q[0] ));
  SDFHx1_ASAP7_75t_R \stage_reg[1] (.CLK(clk), .D(\stage_q[0] ), .SE(scan_en), .SI(\stage_q[0] ), .QN(\stage_q[1] ));
  DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(clk), .D(\stage_q[1] ), .Q(lockup_0_q));
  assign scan_out[0] = lockup_0_q;

  SDFHx1_ASAP7_75t_R \stage_reg[2] (.CLK(clk), .D(\stage_q[1] ), .SE(scan_en), .SI(scan_in[1]), .QN(\stage_q[2] ));
  SDFHx1_ASAP7_75t_R \u_reset_sync.q_reg (.CLK(clk), .D(\sync_q[0] ), .SE(scan_en), .SI(\stage_q[2] ), .QN(\sync_q[1] ));
  SDFHx1_ASAP7_75t_R \u_reset_sync.meta_reg (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(\sync_q[1] ), .QN(\sync_q[0] ));
  assign scan_out[1] = \sync_q[0] ;
endmodule
