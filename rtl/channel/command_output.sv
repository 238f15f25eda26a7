module command_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // pick register and the fields of its entry
  input  logic        grant_valid,
  input  logic        selected_write,
  input  logic [15:0] selected_tag,
  input  logic [5:0]  selected_bank,
  input  logic [15:0] selected_row,
  input  logic [10:0] selected_column,
  input  logic        selected_open,
  input  logic        selected_hit,

  // precharge-all slot from the reset and pause sequences
  input  logic        reset_precharge,
  input  logic        reset_precharge_sub,
  input  logic        pause_precharge,
  input  logic        pause_precharge_sub,

  // command of this cycle, to the queue and the tracker
  output logic        event_activate,
  output logic        event_close,
  output logic        event_all_banks,
  output logic        event_read,
  output logic        event_write,
  output logic [5:0]  event_bank,
  output logic [15:0] event_row,

  output logic        cmd_valid,
  output logic [47:0] cmd_data,
  output logic        notice_valid,
  output logic [15:0] notice_tag,

  output logic        update_valid,
  output logic [5:0]  update_bank,
  output logic [5:0]  update_row_group
);

  localparam logic [2:0] OPCODE_ACT = 3'd1;
  localparam logic [2:0] OPCODE_PRE = 3'd2;
  localparam logic [2:0] OPCODE_PREA = 3'd3;
  localparam logic [2:0] OPCODE_RD = 3'd4;
  localparam logic [2:0] OPCODE_WR = 3'd5;

  logic        precharge_all;
  logic        precharge_all_sub;
  logic        event_valid;
  logic [2:0]  opcode;
  logic [47:0] command;
  logic        data_clk;
  logic        tag_clk;

  // decode
  assign precharge_all = reset_precharge | pause_precharge;
  assign precharge_all_sub = (reset_precharge & reset_precharge_sub) | (pause_precharge & pause_precharge_sub);

  assign event_activate = grant_valid & !selected_open;
  assign event_close = (grant_valid & selected_open & !selected_hit) | precharge_all;
  assign event_all_banks = precharge_all;
  assign event_read = grant_valid & selected_hit & !selected_write;
  assign event_write = grant_valid & selected_hit & selected_write;
  assign event_bank = precharge_all ? {precharge_all_sub, 5'd0} : selected_bank;
  assign event_row = selected_row;
  assign event_valid = grant_valid | precharge_all;

  always_comb begin
    if (precharge_all) begin
      opcode = OPCODE_PREA;
    end else if (!selected_open) begin
      opcode = OPCODE_ACT;
    end else if (!selected_hit) begin
      opcode = OPCODE_PRE;
    end else if (selected_write) begin
      opcode = OPCODE_WR;
    end else begin
      opcode = OPCODE_RD;
    end
  end

  assign command = {opcode,
                    event_bank,
                    event_activate ? selected_row : 16'd0,
                    (event_read | event_write) ? selected_column : 11'd0,
                    12'd0};

  // output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid <= 1'b0;
      notice_valid <= 1'b0;
    end else begin
      cmd_valid <= event_valid;
      notice_valid <= event_read | event_write;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (event_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (reset) begin
      cmd_data <= '0;
    end else begin
      cmd_data <= command;
    end
  end

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (event_read | event_write | reset),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (reset) begin
      notice_tag <= '0;
    end else begin
      notice_tag <= selected_tag;
    end
  end

  // each activate in the output register updates its row group's score
  assign update_valid = cmd_valid && cmd_data[47:45] == OPCODE_ACT;
  assign update_bank = cmd_data[44:39];
  assign update_row_group = cmd_data[38:33];

endmodule
