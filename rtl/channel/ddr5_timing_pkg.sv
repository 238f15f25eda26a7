package ddr5_timing_pkg;

  // timing table, clk cycles
  localparam int T_RCD = 14;
  localparam int T_RP = 14;
  localparam int T_RAS = 28;
  localparam int T_RTP = 7;
  localparam int T_WR_PRE = 41;
  localparam int T_RRD_L = 5;
  localparam int T_FAW = 8;
  localparam int T_CCD_L = 5;
  localparam int T_WTR_L = 24;
  localparam int T_WTR_S = 18;
  localparam int T_RTW = 3;

  // A timer is loaded from the pick register one cycle after its command is picked, and its next value
  // gates the pick after that, so it starts at the constraint less two. The two-cycle constraints (tRRD_S,
  // tCCD_S) need no timer because the picker masks every entry that conflicts with the previous pick.
  localparam int PICK_GAP = 2;

  // scheduling
  localparam int BANK_LIMIT = 3;
  localparam int URGENT_AGE = 48;

endpackage
