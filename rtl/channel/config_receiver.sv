module config_receiver (
  input  logic        clk,
  input  logic        reset,
  input  logic        cfg_in_valid,
  input  logic [7:0]  cfg_in_data,
  output logic        cfg_out_valid,
  output logic [7:0]  cfg_out_data,
  output logic        threshold_write,
  output logic [11:0] threshold_value,
  output logic        rate_write,
  output logic [3:0]  rate_value
);

  logic       flit_valid;
  logic [7:0] flit_data;
  logic       second;
  logic       second_rate;
  logic       second_unused;
  logic [3:0] value_high;

  // input register and forward register
  always_ff @(posedge clk) begin
    if (reset) begin
      flit_valid <= 1'b0;
      flit_data <= 8'd0;
      cfg_out_valid <= 1'b0;
      cfg_out_data <= 8'd0;
    end else begin
      flit_valid <= cfg_in_valid;
      flit_data <= cfg_in_data;
      cfg_out_valid <= flit_valid;
      cfg_out_data <= flit_data;
    end
  end

  // A start flit with bits 6:5 set names no register here; its packet is taken whole and dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      second <= 1'b0;
    end else begin
      second <= flit_valid & !second & flit_data[7];
    end
  end

  always_ff @(posedge clk) begin
    if (flit_valid && !second) begin
      second_rate <= flit_data[4];
      second_unused <= (flit_data[6:5] != 2'd0);
      value_high <= flit_data[3:0];
    end
  end

  // register writes, at the edge after the second flit is registered
  assign threshold_value = {value_high, flit_data};
  assign rate_value = flit_data[3:0];
  assign threshold_write = second & flit_valid & !second_unused & !second_rate & (threshold_value != 12'd0);
  assign rate_write = second & flit_valid & !second_unused & second_rate & (rate_value != 4'd0);

endmodule
