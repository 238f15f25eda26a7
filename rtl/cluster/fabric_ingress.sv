module fabric_ingress #(
  parameter int WIDTH = 56
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_n_sync,
  input  logic        test_enable,
  input  logic        fab_valid,
  input  logic [WIDTH-1:0] fab_data,
  output logic        fab_ready,
  output logic        head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic        head_pop
);

  logic        spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic        accept;
  logic        head_free;
  logic        head_load;
  logic        spare_load;
  logic        spare_valid_next;
  logic        head_clk;
  logic        spare_clk;
  logic        ready_q;

  // the spine register puts the logic here in reset a cycle after the synchronizer, so the port
  // closes from the synchronizer's output to take no word that the reset would drop
  assign fab_ready = ready_q & reset_n_sync;

  assign accept = fab_valid & fab_ready;
  assign head_free = ~head_valid | head_pop;

  assign head_load = head_free & (spare_valid | accept);
  assign spare_load = accept & ~head_free;
  assign spare_valid_next = ~head_free & (spare_valid | accept);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= ~head_free | spare_valid | accept;
      spare_valid <= spare_valid_next;
      ready_q <= ~spare_valid_next;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : fab_data;
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= fab_data;
  end

endmodule
