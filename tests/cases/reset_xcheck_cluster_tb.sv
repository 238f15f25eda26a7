`timescale 1ps/1ps

module reset_xcheck_cluster_tb;

  localparam int PERIOD_PS = 1176;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 240;

  logic         clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fab0_valid = 1'b0;
  logic [95:0]  fab0_data = '0;
  logic         fab1_valid = 1'b0;
  logic [95:0]  fab1_data = '0;
  logic [7:0]   cmd_pause = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  wire          fab0_ready;
  wire          fab1_ready;
  wire  [7:0]   cmd_valid;
  wire  [47:0]  cmd_data [8];
  wire  [7:0]   cmd_paused;
  wire  [7:0]   notice_valid;
  wire  [127:0] notice_tag;
  wire  [15:0]  scan_out;

  int           failures = 0;
  int           ready_cycle = -1;
  int           command_cycles = 0;

  actsched_cluster dut (
    .clk           (clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .fab0_valid    (fab0_valid),
    .fab0_data     (fab0_data),
    .fab0_ready    (fab0_ready),
    .fab1_valid    (fab1_valid),
    .fab1_data     (fab1_data),
    .fab1_ready    (fab1_ready),
    .cmd0_valid    (cmd_valid[0]),
    .cmd0_data     (cmd_data[0]),
    .cmd0_pause    (cmd_pause[0]),
    .cmd0_paused   (cmd_paused[0]),
    .cmd1_valid    (cmd_valid[1]),
    .cmd1_data     (cmd_data[1]),
    .cmd1_pause    (cmd_pause[1]),
    .cmd1_paused   (cmd_paused[1]),
    .cmd2_valid    (cmd_valid[2]),
    .cmd2_data     (cmd_data[2]),
    .cmd2_pause    (cmd_pause[2]),
    .cmd2_paused   (cmd_paused[2]),
    .cmd3_valid    (cmd_valid[3]),
    .cmd3_data     (cmd_data[3]),
    .cmd3_pause    (cmd_pause[3]),
    .cmd3_paused   (cmd_paused[3]),
    .cmd4_valid    (cmd_valid[4]),
    .cmd4_data     (cmd_data[4]),
    .cmd4_pause    (cmd_pause[4]),
    .cmd4_paused   (cmd_paused[4]),
    .cmd5_valid    (cmd_valid[5]),
    .cmd5_data     (cmd_data[5]),
    .cmd5_pause    (cmd_pause[5]),
    .cmd5_paused   (cmd_paused[5]),
    .cmd6_valid    (cmd_valid[6]),
    .cmd6_data     (cmd_data[6]),
    .cmd6_pause    (cmd_pause[6]),
    .cmd6_paused   (cmd_paused[6]),
    .cmd7_valid    (cmd_valid[7]),
    .cmd7_data     (cmd_data[7]),
    .cmd7_pause    (cmd_pause[7]),
    .cmd7_paused   (cmd_paused[7]),
    .notice_valid  (notice_valid),
    .notice_tag    (notice_tag),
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
      check_control("fab0_ready", fab0_ready, cycle);
      check_control("fab1_ready", fab1_ready, cycle);
      for (int n = 0; n < 8; n++) begin
        check_control($sformatf("cmd%0d_valid", n), cmd_valid[n], cycle);
        check_control($sformatf("cmd%0d_paused", n), cmd_paused[n], cycle);
        check_control($sformatf("notice_valid[%0d]", n), notice_valid[n], cycle);
        check_data($sformatf("cmd%0d_data", n), cmd_valid[n], 64'(cmd_data[n]), cycle);
        check_data($sformatf("notice_tag[%0d:%0d]", 16 * n + 15, 16 * n), notice_valid[n], 64'(notice_tag[16 * n +: 16]), cycle);
      end
      if (|cmd_valid === 1'b1) begin
        command_cycles++;
      end
      if (fab0_ready === 1'b1 && fab1_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycle;
      end
    end

    if (ready_cycle < 0) begin
      failures++;
      $display("XCHECK FAIL fab0_ready and fab1_ready did not rise within %0d cycles after reset", CHECK_CYCLES);
    end
    $display("XCHECK fab0_ready and fab1_ready first high in cycle %0d after reset", ready_cycle);
    $display("XCHECK command valid in %0d cycles", command_cycles);
    $display("XCHECK %0d cycles checked, %0d failures", CHECK_CYCLES, failures);
    $display("XCHECK END");
    $finish;
  end

endmodule
