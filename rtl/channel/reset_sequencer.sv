module reset_sequencer (
  input  logic clk,
  input  logic reset,
  input  logic clearing,
  input  logic paused,
  output logic precharge,
  output logic precharge_sub,
  output logic ready
);

  // count from the first cycle out of reset; it stops once the partition may take requests
  localparam logic [7:0] PRECHARGE_COUNT = 8'd45;
  localparam logic [7:0] READY_COUNT = 8'd128;

  logic [7:0] count;
  logic       stall;

  // the precharge-all pair waits while a pause kept through the reset is still acknowledged
  assign stall = paused & (count == PRECHARGE_COUNT);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 8'd0;
    end else if (count != READY_COUNT && !stall) begin
      count <= count + 8'd1;
    end
  end

  // precharge-all slots, so that the commands leave 48 and 49 cycles after reset ends
  always_ff @(posedge clk) begin
    if (reset) begin
      precharge <= 1'b0;
      precharge_sub <= 1'b0;
    end else begin
      precharge <= (count == PRECHARGE_COUNT && !stall) || (count == PRECHARGE_COUNT + 8'd1);
      precharge_sub <= (count == PRECHARGE_COUNT + 8'd1);
    end
  end

  assign ready = (count == READY_COUNT) & !clearing;

endmodule
