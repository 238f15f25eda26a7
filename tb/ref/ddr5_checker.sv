module ddr5_checker #(parameter int CHANNEL = 0) (
  input  logic        clk,
  input  logic        enable,
  input  logic        cmd_valid,
  input  logic [47:0] cmd_data,
  input  logic        notice_valid,
  input  logic [15:0] notice_tag,
  output int          commands,
  output int          errors
);

  import actsched_ref_pkg::*;

  // the notice may trail its column command by a fixed number of spine registers
  localparam int NOTICE_LAG_MAX = 8;

  ddr5_model dram;
  longint cycle;
  bit armed;
  int notice_lag;
  longint column_cycle[$];
  bit column_excused[$];

  initial begin
    dram = new($sformatf("channel %0d", CHANNEL));
    cycle = 0;
    armed = 0;
    notice_lag = -1;
    commands = 0;
    errors = 0;
  end

  function automatic void report(string text);
    errors++;
    $error("%s", text);
  endfunction

  function automatic void flush_faults();
    while (dram.faults.size() > 0)
      report(dram.faults.pop_front());
  endfunction

  // commands are followed from the first enabled cycle on, because dram state outlives a controller reset
  always @(posedge clk) begin
    cycle++;
    if (enable)
      armed = 1;

    if (armed) begin
      command_t command;
      int lag_limit;

      command = decode_command(cmd_data);
      if (cmd_valid) begin
        dram.apply(cycle, cmd_data);
        flush_faults();
        if (enable)
          commands++;
        if (command.opcode == OP_RD || command.opcode == OP_WR) begin
          column_cycle.push_back(cycle);
          column_excused.push_back(!enable);
        end
      end

      if (!enable)
        foreach (column_excused[i])
          column_excused[i] = 1;

      // notice pairing
      lag_limit = notice_lag < 0 ? NOTICE_LAG_MAX : notice_lag;
      while (column_cycle.size() > 0 && column_cycle[0] < cycle - lag_limit) begin
        if (!column_excused[0])
          report($sformatf("channel %0d cycle %0d: column command of cycle %0d has no notice",
                           CHANNEL, cycle, column_cycle[0]));
        void'(column_cycle.pop_front());
        void'(column_excused.pop_front());
      end

      if (notice_valid) begin
        if (column_cycle.size() > 0 && (notice_lag < 0 || column_cycle[0] == cycle - notice_lag)) begin
          if (notice_lag < 0 && !column_excused[0])
            notice_lag = int'(cycle - column_cycle[0]);
          void'(column_cycle.pop_front());
          void'(column_excused.pop_front());
        end else if (enable) begin
          report($sformatf("channel %0d cycle %0d: notice tag 0x%04h without a column command",
                           CHANNEL, cycle, notice_tag));
        end
      end
    end
  end

endmodule
