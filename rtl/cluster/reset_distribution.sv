module reset_distribution (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n_sync,
  output logic reset_n
);

  synchronizer u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_n_sync)
  );

  always_ff @(posedge clk) begin
    reset_n <= reset_n_sync;
  end

endmodule
