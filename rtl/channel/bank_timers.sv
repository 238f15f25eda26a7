module bank_timers
  import ddr5_timing_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       load,
  input  logic       load_open,
  input  logic       load_column,
  input  logic [5:0] load_count,
  input  logic       activate,
  input  logic       close,
  input  logic       read,
  input  logic       write,
  output logic       open,
  output logic       open_next,
  output logic       column_next,
  output logic [5:0] count_next
);

  // One counter holds tRP while the bank is closed, and the precharge constraints (tRAS, tRTP, write
  // recovery) while it is open. tRCD has passed once the tRAS count is down to tRAS - tRCD, or once a
  // column command has been issued, which the column flag records.
  logic       column;
  logic [5:0] count;
  logic [5:0] step;

  assign step = (count == 6'd0) ? 6'd0 : count - 6'd1;

  always_comb begin
    open_next = open;
    column_next = column;
    count_next = step;
    if (load) begin
      open_next = load_open;
      column_next = load_column;
      count_next = load_count;
    end else if (activate) begin
      open_next = 1'b1;
      column_next = 1'b0;
      count_next = 6'(T_RAS - PICK_GAP);
    end else if (close) begin
      open_next = 1'b0;
      count_next = 6'(T_RP - PICK_GAP);
    end else if (write) begin
      column_next = 1'b1;
      count_next = 6'(T_WR_PRE - PICK_GAP);
    end else if (read) begin
      column_next = 1'b1;
      if (step < 6'(T_RTP - PICK_GAP)) begin
        count_next = 6'(T_RTP - PICK_GAP);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      column <= 1'b0;
      count <= 6'd0;
    end else begin
      open <= open_next;
      column <= column_next;
      count <= count_next;
    end
  end

endmodule
