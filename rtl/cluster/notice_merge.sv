module notice_merge (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic [7:0]   lane_valid,
  input  logic [15:0]  lane_tag [8],
  output logic [7:0]   notice_valid,
  output logic [127:0] notice_tag
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      notice_valid <= 8'd0;
    end else begin
      notice_valid <= lane_valid;
    end
  end

  // tags are cleared by reset so the port never shows an unknown tag
  for (genvar n = 0; n < 8; n++) begin : gen_lane
    logic        tag_clk;
    logic [15:0] tag_q;

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (lane_valid[n] | ~reset_n),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (!reset_n) begin
        tag_q <= 16'd0;
      end else begin
        tag_q <= lane_tag[n];
      end
    end

    assign notice_tag[16*n +: 16] = tag_q;
  end

endmodule
