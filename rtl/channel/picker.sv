module picker #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    pick_enable,
  input  logic [QUEUE_DEPTH-1:0]                  eligible,
  input  logic [QUEUE_DEPTH-1:0]                  urgent,
  input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older,
  input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] same_bank,
  input  logic [QUEUE_DEPTH-1:0]                  entry_sub,
  input  logic [QUEUE_DEPTH-1:0]                  entry_open,
  input  logic [QUEUE_DEPTH-1:0]                  entry_hit,
  input  logic                                    previous_sub,
  input  logic                                    previous_open,
  input  logic                                    previous_hit,
  output logic [QUEUE_DEPTH-1:0]                  grant,
  output logic                                    grant_valid
);

  logic                   previous_activate;
  logic                   previous_column;
  logic [QUEUE_DEPTH-1:0] conflict;
  logic [QUEUE_DEPTH-1:0] request;
  logic [QUEUE_DEPTH-1:0] request_urgent;
  logic [QUEUE_DEPTH-1:0] request_hit;
  logic [QUEUE_DEPTH-1:0] request_class;
  logic [QUEUE_DEPTH-1:0] winner;

  // the mask was registered before the previous pick, so drop what that pick makes illegal now
  assign previous_activate = grant_valid & !previous_open;
  assign previous_column = grant_valid & previous_hit;

  // the bank match goes through the peer matrix rather than a compare of the selected bank
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_conflict
    assign conflict[i] = grant[i] | (|(same_bank[i] & grant))
                       | ((entry_sub[i] == previous_sub) & ((!entry_open[i] & previous_activate) | (entry_hit[i] & previous_column)));
  end

  assign request = eligible & ~conflict & {QUEUE_DEPTH{pick_enable}};

  // urgent first, then row hits, then the rest
  assign request_urgent = request & urgent;
  assign request_hit = request & entry_hit;

  always_comb begin
    if (request_urgent != '0) begin
      request_class = request_urgent;
    end else if (request_hit != '0) begin
      request_class = request_hit;
    end else begin
      request_class = request;
    end
  end

  // oldest of the class
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_winner
    localparam logic [QUEUE_DEPTH-1:0] SELF = QUEUE_DEPTH'(1) << i;

    assign winner[i] = request_class[i] & (&(~request_class | older[i] | SELF));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant <= '0;
      grant_valid <= 1'b0;
    end else begin
      grant <= winner;
      grant_valid <= (request != '0);
    end
  end

endmodule
