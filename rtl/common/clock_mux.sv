module clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // select is static in each mode, so the and-or form needs no glitch protection
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk),
    .A2 (select_n),
    .B1 (scan_clk),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
