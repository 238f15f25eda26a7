`timescale 1ps/1ps

module reset_xcheck_channel_tb;

  localparam int PERIOD_PS = 1176;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic [49:0] req_data = '0;
  logic        cfg_in_valid = 1'b0;
  logic [7:0]  cfg_in_data = '0;
  logic [3:0]  epoch = '0;
  logic        cmd_pause = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  wire         req_ready;
  wire         cfg_out_valid;
  wire  [7:0]  cfg_out_data;
  wire         notice_valid;
  wire  [15:0] notice_tag;
  wire         cmd_valid;
  wire  [47:0] cmd_data;
  wire         cmd_paused;
  wire  [7:0]  scan_out;

  int          failures = 0;
  int          ready_cycle = -1;
  int          command_cycles = 0;

  actsched_channel dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_ready     (req_ready),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .epoch         (epoch),
    .notice_valid  (notice_valid),
    .notice_tag    (notice_tag),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_pause     (cmd_pause),
    .cmd_paused    (cmd_paused),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_PS / 2) clk = ~clk;

  task automatic check_control(input string name, input logic value, input int cycle);
    if ($isunknown(value)) begin
      failures++;
      $display("XCHECK FAIL %s is %b in cycle %0d after reset", name, value, cycle);
    end
  endtask

  task automatic check_data(input string name, input logic valid, input logic [63:0] value, input int cycle);
    if (valid === 1'b1 && $isunknown(value)) begin
      failures++;
      $display("XCHECK FAIL %s is unknown (%h) with its valid high in cycle %0d after reset", name, value, cycle);
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // cycle n ends at the n-th edge that samples rst_n high
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_control("req_ready", req_ready, cycle);
      check_control("cmd_valid", cmd_valid, cycle);
      check_control("notice_valid", notice_valid, cycle);
      check_control("cfg_out_valid", cfg_out_valid, cycle);
      check_control("cmd_paused", cmd_paused, cycle);
      check_data("cmd_data", cmd_valid, 64'(cmd_data), cycle);
      check_data("notice_tag", notice_valid, 64'(notice_tag), cycle);
      check_data("cfg_out_data", cfg_out_valid, 64'(cfg_out_data), cycle);
      if (cmd_valid === 1'b1) begin
        command_cycles++;
      end
      if (req_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycle;
      end
    end

    if (ready_cycle < 0) begin
      failures++;
      $display("XCHECK FAIL req_ready did not rise within %0d cycles after reset", CHECK_CYCLES);
    end
    $display("XCHECK req_ready first high in cycle %0d after reset", ready_cycle);
    $display("XCHECK command valid in %0d cycles", command_cycles);
    $display("XCHECK %0d cycles checked, %0d failures", CHECK_CYCLES, failures);
    $display("XCHECK END");
    $finish;
  end

endmodule
