module spine_control_pipeline #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [STAGES+1];

  assign stage[0] = data_in;

  for (genvar s = 0; s < STAGES; s++) begin : gen_stage
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        stage[s+1] <= '0;
      end else begin
        stage[s+1] <= stage[s];
      end
    end
  end

  assign data_out = stage[STAGES];

endmodule
