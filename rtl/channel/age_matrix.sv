module age_matrix #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                                    clk,
  input  logic [QUEUE_DEPTH-1:0]                  allocate,
  output logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older
);

  // older[i][j] is set when entry i arrived before entry j; only the upper triangle is stored
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_row
    assign older[i][i] = 1'b0;

    for (genvar j = i + 1; j < QUEUE_DEPTH; j++) begin : g_pair
      logic first;

      always_ff @(posedge clk) begin
        first <= allocate[j] | (first & !allocate[i]);
      end

      assign older[i][j] = first;
      assign older[j][i] = !first;
    end
  end

endmodule
