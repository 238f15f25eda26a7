module timing_tracker
  import ddr5_timing_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        event_activate,
  input  logic        event_close,
  input  logic        event_all_banks,
  input  logic        event_read,
  input  logic        event_write,
  input  logic [5:0]  event_bank,
  input  logic [15:0] event_row,

  input  logic [5:0]  read_bank,
  output logic        read_open,
  output logic [15:0] read_row,
  output logic        read_column,
  output logic [5:0]  read_count,

  output logic [15:0] activate_ok,
  output logic [15:0] read_ok,
  output logic [15:0] write_ok,
  output logic [1:0]  precharge_all_ok
);

  // the tracker reads its banks after this cycle's command only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]        bank_open;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]        bank_open_next;
  logic [63:0]        bank_column_next;
  logic [63:0][5:0]   bank_count_next;
  logic [63:0][15:0]  bank_row;
  logic [63:0]        bank_activate;

  logic [15:0][1:0]   group_activate_count;
  logic [15:0][4:0]   group_read_count;
  logic [15:0][1:0]   group_write_count;
  logic [15:0][1:0]   group_activate_next;
  logic [15:0][4:0]   group_read_next;
  logic [15:0][1:0]   group_write_next;

  logic [1:0][4:0]    sub_read_count;
  logic [1:0][1:0]    sub_write_count;
  logic [1:0][3:0][2:0] sub_activate_window;
  logic [1:0][5:0]    sub_precharge_count;
  logic [1:0][4:0]    sub_read_next;
  logic [1:0][1:0]    sub_write_next;
  logic [1:0][3:0][2:0] sub_window_next;
  logic [1:0][5:0]    sub_precharge_next;

  // banks
  for (genvar b = 0; b < 64; b++) begin : g_bank
    logic        bank_match;
    logic        row_clk;
    logic [15:0] row_q;

    assign bank_match = event_bank[5] == b[5] && (event_all_banks || event_bank[4:0] == b[4:0]);
    assign bank_activate[b] = event_activate & bank_match;

    bank_timers u_timers (
      .clk             (clk),
      .reset           (reset),
      .load            (1'b0),
      .load_open       (1'b0),
      .load_column     (1'b0),
      .load_count      (6'd0),
      .activate        (bank_activate[b]),
      .close           (event_close & bank_match),
      .read            (event_read & bank_match),
      .write           (event_write & bank_match),
      .open            (bank_open[b]),
      .open_next       (bank_open_next[b]),
      .column_next     (bank_column_next[b]),
      .count_next      (bank_count_next[b])
    );

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (bank_activate[b]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= event_row;
    end

    assign bank_row[b] = row_q;
  end

  // state of one bank after this cycle's command, for the entry being allocated
  assign read_open = bank_open_next[read_bank];
  assign read_column = bank_column_next[read_bank];
  assign read_count = bank_count_next[read_bank];
  assign read_row = bank_activate[read_bank] ? event_row : bank_row[read_bank];

  // bank groups
  for (genvar g = 0; g < 16; g++) begin : g_group
    logic group_match;
    logic [1:0] activate_step;
    logic [4:0] read_step;
    logic [1:0] write_step;

    assign group_match = event_bank[5:2] == 4'(g);
    assign activate_step = (group_activate_count[g] == 2'd0) ? 2'd0 : group_activate_count[g] - 2'd1;
    assign read_step = (group_read_count[g] == 5'd0) ? 5'd0 : group_read_count[g] - 5'd1;
    assign write_step = (group_write_count[g] == 2'd0) ? 2'd0 : group_write_count[g] - 2'd1;

    always_comb begin
      group_activate_next[g] = activate_step;
      group_read_next[g] = read_step;
      group_write_next[g] = write_step;
      if (group_match && event_activate) begin
        group_activate_next[g] = 2'(T_RRD_L - PICK_GAP);
      end
      if (group_match && event_write) begin
        group_read_next[g] = 5'(T_WTR_L - PICK_GAP);
      end else if (group_match && event_read && read_step < 5'(T_CCD_L - PICK_GAP)) begin
        group_read_next[g] = 5'(T_CCD_L - PICK_GAP);
      end
      if (group_match && (event_read || event_write)) begin
        group_write_next[g] = 2'(T_CCD_L - PICK_GAP);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        group_activate_count[g] <= 2'd0;
        group_read_count[g] <= 5'd0;
        group_write_count[g] <= 2'd0;
      end else begin
        group_activate_count[g] <= group_activate_next[g];
        group_read_count[g] <= group_read_next[g];
        group_write_count[g] <= group_write_next[g];
      end
    end

    assign activate_ok[g] = (group_activate_next[g] == 2'd0) && (sub_window_next[g / 8][3] == 3'd0);
    assign read_ok[g] = (group_read_next[g] == 5'd0) && (sub_read_next[g / 8] == 5'd0);
    assign write_ok[g] = (group_write_next[g] == 2'd0) && (sub_write_next[g / 8] == 2'd0);
  end

  // sub-channels
  for (genvar s = 0; s < 2; s++) begin : g_sub
    logic sub_match;
    logic [4:0] read_step;
    logic [1:0] write_step;
    logic [5:0] precharge_step;
    logic [3:0][2:0] window_step;

    assign sub_match = event_bank[5] == 1'(s);
    assign read_step = (sub_read_count[s] == 5'd0) ? 5'd0 : sub_read_count[s] - 5'd1;
    assign write_step = (sub_write_count[s] == 2'd0) ? 2'd0 : sub_write_count[s] - 2'd1;
    assign precharge_step = (sub_precharge_count[s] == 6'd0) ? 6'd0 : sub_precharge_count[s] - 6'd1;

    for (genvar k = 0; k < 4; k++) begin : g_window
      assign window_step[k] = (sub_activate_window[s][k] == 3'd0) ? 3'd0 : sub_activate_window[s][k] - 3'd1;
    end

    always_comb begin
      sub_read_next[s] = read_step;
      sub_write_next[s] = write_step;
      sub_window_next[s] = window_step;
      sub_precharge_next[s] = precharge_step;
      if (sub_match && event_write) begin
        sub_read_next[s] = 5'(T_WTR_S - PICK_GAP);
        sub_precharge_next[s] = 6'(T_WR_PRE - PICK_GAP);
      end
      if (sub_match && event_read) begin
        if (write_step < 2'(T_RTW - PICK_GAP)) begin
          sub_write_next[s] = 2'(T_RTW - PICK_GAP);
        end
        if (precharge_step < 6'(T_RTP - PICK_GAP)) begin
          sub_precharge_next[s] = 6'(T_RTP - PICK_GAP);
        end
      end
      if (sub_match && event_activate) begin
        sub_window_next[s] = {window_step[2:0], 3'(T_FAW - PICK_GAP)};
        if (precharge_step < 6'(T_RAS - PICK_GAP)) begin
          sub_precharge_next[s] = 6'(T_RAS - PICK_GAP);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        sub_read_count[s] <= 5'd0;
        sub_write_count[s] <= 2'd0;
        sub_activate_window[s] <= '0;
        sub_precharge_count[s] <= 6'd0;
      end else begin
        sub_read_count[s] <= sub_read_next[s];
        sub_write_count[s] <= sub_write_next[s];
        sub_activate_window[s] <= sub_window_next[s];
        sub_precharge_count[s] <= sub_precharge_next[s];
      end
    end

    // every bank of the sub-channel may take its precharge at this pick
    assign precharge_all_ok[s] = (sub_precharge_count[s] == 6'd0);
  end

endmodule
