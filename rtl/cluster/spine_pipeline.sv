module spine_pipeline #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out
);

  logic             valid_stage [STAGES+1];
  logic [WIDTH-1:0] data_stage  [STAGES+1];

  assign valid_stage[0] = valid_in;
  assign data_stage[0] = data_in;

  for (genvar s = 0; s < STAGES; s++) begin : gen_stage
    logic             valid_q;
    logic [WIDTH-1:0] data_q;
    logic             data_clk;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid_stage[s];
      end
    end

    // data moves only with valid and is not reset
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (valid_stage[s]),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= data_stage[s];
    end

    assign valid_stage[s+1] = valid_q;
    assign data_stage[s+1] = data_q;
  end

  assign valid_out = valid_stage[STAGES];
  assign data_out = data_stage[STAGES];

endmodule
