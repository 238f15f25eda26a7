module request_input (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        req_valid,
  input  logic [49:0] req_data,
  output logic        req_ready,
  input  logic        ready_allowed,
  input  logic        allocate,
  output logic        head_valid,
  output logic [49:0] head_data
);

  // the input register and a hold register form a two-entry buffer, so that req_ready can be registered
  // and still take a request every cycle
  logic        input_valid;
  logic [49:0] input_data;
  logic        hold_valid;
  logic [49:0] hold_data;
  logic        input_clk;
  logic        hold_clk;
  logic        input_leaves;
  logic        hold_load;
  logic        input_valid_next;
  logic        hold_valid_next;
  logic        ready_q;

  // the reset register clears the buffer at the end of this cycle, so no transfer may be taken in it
  assign req_ready = ready_q & !reset;

  assign head_valid = hold_valid | input_valid;
  assign head_data = hold_valid ? hold_data : input_data;

  assign input_leaves = input_valid & (!hold_valid | allocate);
  assign hold_load = hold_valid ? allocate : (input_valid & !allocate);
  assign input_valid_next = req_ready ? req_valid : (input_valid & !input_leaves);
  assign hold_valid_next = hold_load ? input_valid : (hold_valid & !allocate);

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      hold_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      hold_valid <= hold_valid_next;
      ready_q <= ready_allowed & !(input_valid_next & hold_valid_next);
    end
  end

  // input register, loaded only by a transfer
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (req_valid & req_ready),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= req_data;
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= input_data;
  end

endmodule
