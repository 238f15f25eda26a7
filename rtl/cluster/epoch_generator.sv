module epoch_generator (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [15:0] window_length,
  output logic [3:0]  epoch
);

  logic [15:0] window_count;
  logic [15:0] window_count_next;
  logic        window_end;

  // a window that has already run past a shortened length ends at once
  assign window_count_next = window_count + 16'd1;
  assign window_end = window_count_next >= window_length;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_count <= 16'd0;
      epoch <= 4'd0;
    end else if (window_end) begin
      window_count <= 16'd0;
      epoch <= epoch + 4'd1;
    end else begin
      window_count <= window_count_next;
    end
  end

endmodule
