module queue_tally #(
  parameter int WIDTH = 32,
  parameter int LIMIT = 4
) (
  input  logic [WIDTH-1:0] bits,
  output logic             reached
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int LEAVES = 2 ** LEVELS;

  // thermometer counts saturating at LIMIT, summed in a balanced tree of LEAVES - 1 nodes
  logic [2*LEAVES-1:1][LIMIT-1:0] count;

  for (genvar n = 0; n < LEAVES; n++) begin : g_leaf
    if (n < WIDTH) begin : g_bit
      assign count[LEAVES + n] = LIMIT'(bits[n]);
    end else begin : g_pad
      assign count[LEAVES + n] = '0;
    end
  end

  for (genvar n = 1; n < LEAVES; n++) begin : g_node
    for (genvar k = 0; k < LIMIT; k++) begin : g_level
      logic [k:0] split;

      for (genvar i = 0; i < k; i++) begin : g_split
        assign split[i] = count[2*n][i] & count[2*n+1][k-1-i];
      end

      assign split[k] = count[2*n][k] | count[2*n+1][k];
      assign count[n][k] = |split;
    end
  end

  assign reached = count[1][LIMIT-1];

endmodule
