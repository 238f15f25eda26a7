module actsched_cluster (
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         fab0_valid,
  input  logic [95:0]  fab0_data,
  output logic         fab0_ready,
  input  logic         fab1_valid,
  input  logic [95:0]  fab1_data,
  output logic         fab1_ready,
  output logic         cmd0_valid,
  output logic [47:0]  cmd0_data,
  input  logic         cmd0_pause,
  output logic         cmd0_paused,
  output logic         cmd1_valid,
  output logic [47:0]  cmd1_data,
  input  logic         cmd1_pause,
  output logic         cmd1_paused,
  output logic         cmd2_valid,
  output logic [47:0]  cmd2_data,
  input  logic         cmd2_pause,
  output logic         cmd2_paused,
  output logic         cmd3_valid,
  output logic [47:0]  cmd3_data,
  input  logic         cmd3_pause,
  output logic         cmd3_paused,
  output logic         cmd4_valid,
  output logic [47:0]  cmd4_data,
  input  logic         cmd4_pause,
  output logic         cmd4_paused,
  output logic         cmd5_valid,
  output logic [47:0]  cmd5_data,
  input  logic         cmd5_pause,
  output logic         cmd5_paused,
  output logic         cmd6_valid,
  output logic [47:0]  cmd6_data,
  input  logic         cmd6_pause,
  output logic         cmd6_paused,
  output logic         cmd7_valid,
  output logic [47:0]  cmd7_data,
  input  logic         cmd7_pause,
  output logic         cmd7_paused,
  output logic [7:0]   notice_valid,
  output logic [127:0] notice_tag,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // spine registers each way by column, one per 150 um of spine
  localparam int SPINE_STAGES [4] = '{0, 1, 1, 2};

  logic         core_clk;
  logic         reset_n_sync;
  logic         reset_n;
  logic [1:0]   fab_valid;
  logic [55:0]  fab_word [2];
  logic [1:0]   fab_ready;
  logic [1:0]   head_valid;
  logic [55:0]  head_word [2];
  logic [1:0]   head_pop;
  logic [1:0]   config_valid;
  logic [3:0]   config_register [2];
  logic [15:0]  config_value [2];
  logic [1:0]   config_pop;
  logic [1:0]   port_hold;
  logic [49:0]  steer_head [2];
  logic [7:0]   steer_valid;
  logic [49:0]  steer_data [8];
  logic [7:0]   credit_return;
  logic [15:0]  window_length;
  logic [3:0]   epoch;
  logic         ring_top_valid;
  logic [7:0]   ring_top_data;
  logic [7:0]   ring_valid;
  logic [7:0]   ring_data [8];
  logic [7:0]   req_valid;
  logic [49:0]  req_data [8];
  logic [7:0]   req_ready;
  logic [3:0]   channel_epoch [8];
  logic [7:0]   channel_notice_valid;
  logic [15:0]  channel_notice_tag [8];
  logic [7:0]   lane_valid;
  logic [15:0]  lane_tag [8];
  logic [7:0]   chain_out [8];
  logic [39:0]  fab0_reserved_unused;
  logic [39:0]  fab1_reserved_unused;
  logic [6:0]   ring_return_unused;
  logic [11:0]  cmd_reserved_unused [8];

  // clock root and reset
  clock_mux u_clock_mux (
    .clk      (clk),
    .scan_clk (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clk)
  );

  reset_distribution u_reset (
    .clk     (core_clk),
    .rst_n        (rst_n),
    .reset_n_sync (reset_n_sync),
    .reset_n      (reset_n)
  );

  // fabric ingress, reserved bits 77:38 dropped
  assign fab_valid = {fab1_valid, fab0_valid};
  assign fab_word[0] = {fab0_data[95:78], fab0_data[37:0]};
  assign fab_word[1] = {fab1_data[95:78], fab1_data[37:0]};
  assign fab0_reserved_unused = fab0_data[77:38];
  assign fab1_reserved_unused = fab1_data[77:38];
  assign fab0_ready = fab_ready[0];
  assign fab1_ready = fab_ready[1];

  for (genvar p = 0; p < 2; p++) begin : gen_port
    fabric_ingress #(
      .WIDTH (56)
    ) u_ingress (
      .clk          (core_clk),
      .reset_n      (reset_n),
      .reset_n_sync (reset_n_sync),
      .test_enable  (scan_en),
      .fab_valid    (fab_valid[p]),
      .fab_data     (fab_word[p]),
      .fab_ready    (fab_ready[p]),
      .head_valid   (head_valid[p]),
      .head_data    (head_word[p]),
      .head_pop     (head_pop[p])
    );

    assign config_valid[p] = head_valid[p] & head_word[p][55];
    assign config_register[p] = head_word[p][51:48];
    assign config_value[p] = head_word[p][15:0];
    assign steer_head[p] = head_word[p][55:6];
  end

  // configuration decoder and ring
  config_decoder u_config (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .word_valid     (config_valid),
    .word_register  (config_register),
    .word_value     (config_value),
    .word_pop       (config_pop),
    .port_hold      (port_hold),
    .ring_out_valid (ring_top_valid),
    .ring_out_data  (ring_top_data),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_start  (ring_data[4][7]),
    .window_length  (window_length)
  );

  assign ring_return_unused = ring_data[4][6:0];

  // steering
  request_steering u_steering (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .test_enable   (scan_en),
    .head_valid    (head_valid),
    .head_data     (steer_head),
    .port_hold     (port_hold),
    .config_pop    (config_pop),
    .head_pop      (head_pop),
    .credit_return (credit_return),
    .steer_valid   (steer_valid),
    .steer_data    (steer_data)
  );

  // epoch generator
  epoch_generator u_epoch (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .window_length (window_length),
    .epoch         (epoch)
  );

  // spine and request buffers
  for (genvar n = 0; n < 8; n++) begin : gen_spine
    localparam int STAGES = SPINE_STAGES[n % 4];

    logic        buffer_valid;
    logic [49:0] buffer_data;
    logic        buffer_credit;

    if (STAGES == 0) begin : gen_direct
      assign buffer_valid = steer_valid[n];
      assign buffer_data = steer_data[n];
      assign credit_return[n] = buffer_credit;
      assign channel_epoch[n] = epoch;
      assign lane_valid[n] = channel_notice_valid[n];
      assign lane_tag[n] = channel_notice_tag[n];
    end else begin : gen_registered
      spine_pipeline #(
        .WIDTH  (50),
        .STAGES (STAGES)
      ) u_request_pipeline (
        .clk         (core_clk),
        .reset_n     (reset_n),
        .test_enable (scan_en),
        .valid_in    (steer_valid[n]),
        .data_in     (steer_data[n]),
        .valid_out   (buffer_valid),
        .data_out    (buffer_data)
      );

      spine_control_pipeline #(
        .WIDTH  (1),
        .STAGES (STAGES)
      ) u_credit_pipeline (
        .clk      (core_clk),
        .reset_n  (reset_n),
        .data_in  (buffer_credit),
        .data_out (credit_return[n])
      );

      spine_control_pipeline #(
        .WIDTH  (4),
        .STAGES (STAGES)
      ) u_epoch_pipeline (
        .clk      (core_clk),
        .reset_n  (reset_n),
        .data_in  (epoch),
        .data_out (channel_epoch[n])
      );

      spine_pipeline #(
        .WIDTH  (16),
        .STAGES (STAGES)
      ) u_notice_pipeline (
        .clk         (core_clk),
        .reset_n     (reset_n),
        .test_enable (scan_en),
        .valid_in    (channel_notice_valid[n]),
        .data_in     (channel_notice_tag[n]),
        .valid_out   (lane_valid[n]),
        .data_out    (lane_tag[n])
      );
    end

    request_buffer u_request_buffer (
      .clk           (core_clk),
      .reset_n       (reset_n),
      .test_enable   (scan_en),
      .write_valid   (buffer_valid),
      .write_data    (buffer_data),
      .req_valid     (req_valid[n]),
      .req_data      (req_data[n]),
      .req_ready     (req_ready[n]),
      .credit_return (buffer_credit)
    );
  end

  // notice merge
  notice_merge u_notice (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .test_enable  (scan_en),
    .lane_valid   (lane_valid),
    .lane_tag     (lane_tag),
    .notice_valid (notice_valid),
    .notice_tag   (notice_tag)
  );

  // Bits 11:0 of the command word are reserved and always 0 (doc/interface.rst, Command word).
  // The top drives them as constants: the partitions' own reserved bits are constants inside
  // the partition, which its timing view cannot carry to the top's ports.
  assign cmd0_data[11:0] = '0;
  assign cmd1_data[11:0] = '0;
  assign cmd2_data[11:0] = '0;
  assign cmd3_data[11:0] = '0;
  assign cmd4_data[11:0] = '0;
  assign cmd5_data[11:0] = '0;
  assign cmd6_data[11:0] = '0;
  assign cmd7_data[11:0] = '0;

  // partitions, ring order 0, 1, 2, 3, 7, 6, 5, 4 and scan chains 0 to 3 and 4 to 7
  actsched_channel u_channel0 (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .req_valid     (req_valid[0]),
    .req_data      (req_data[0]),
    .req_ready     (req_ready[0]),
    .cfg_in_valid  (ring_top_valid),
    .cfg_in_data   (ring_top_data),
    .cfg_out_valid (ring_valid[0]),
    .cfg_out_data  (ring_data[0]),
    .epoch         (channel_epoch[0]),
    .notice_valid  (channel_notice_valid[0]),
    .notice_tag    (channel_notice_tag[0]),
    .cmd_valid     (cmd0_valid),
    .cmd_data      ({cmd0_data[47:12], cmd_reserved_unused[0]}),
    .cmd_pause     (cmd0_pause),
    .cmd_paused    (cmd0_paused),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (chain_out[0])
  );

  actsched_channel u_channel1 (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .req_valid     (req_valid[1]),
    .req_data      (req_data[1]),
    .req_ready     (req_ready[1]),
    .cfg_in_valid  (ring_valid[0]),
    .cfg_in_data   (ring_data[0]),
    .cfg_out_valid (ring_valid[1]),
    .cfg_out_data  (ring_data[1]),
    .epoch         (channel_epoch[1]),
    .notice_valid  (channel_notice_valid[1]),
    .notice_tag    (channel_notice_tag[1]),
    .cmd_valid     (cmd1_valid),
    .cmd_data      ({cmd1_data[47:12], cmd_reserved_unused[1]}),
    .cmd_pause     (cmd1_pause),
    .cmd_paused    (cmd1_paused),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (chain_out[0]),
    .scan_out      (chain_out[1])
  );

  actsched_channel u_channel2 (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .req_valid     (req_valid[2]),
    .req_data      (req_data[2]),
    .req_ready     (req_ready[2]),
    .cfg_in_valid  (ring_valid[1]),
    .cfg_in_data   (ring_data[1]),
    .cfg_out_valid (ring_valid[2]),
    .cfg_out_data  (ring_data[2]),
    .epoch         (channel_epoch[2]),
    .notice_valid  (channel_notice_valid[2]),
    .notice_tag    (channel_notice_tag[2]),
    .cmd_valid     (cmd2_valid),
    .cmd_data      ({cmd2_data[47:12], cmd_reserved_unused[2]}),
    .cmd_pause     (cmd2_pause),
    .cmd_paused    (cmd2_paused),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (chain_out[1]),
    .scan_out      (chain_out[2])
  );

  actsched_channel u_channel3 (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .req_valid     (req_valid[3]),
    .req_data      (req_data[3]),
    .req_ready     (req_ready[3]),
    .cfg_in_valid  (ring_valid[2]),
    .cfg_in_data   (ring_data[2]),
    .cfg_out_valid (ring_valid[3]),
    .cfg_out_data  (ring_data[3]),
    .epoch         (channel_epoch[3]),
    .notice_valid  (channel_notice_valid[3]),
    .notice_tag    (channel_notice_tag[3]),
    .cmd_valid     (cmd3_valid),
    .cmd_data      ({cmd3_data[47:12], cmd_reserved_unused[3]}),
    .cmd_pause     (cmd3_pause),
    .cmd_paused    (cmd3_paused),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (chain_out[2]),
    .scan_out      (chain_out[3])
  );

  actsched_channel u_channel4 (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .req_valid     (req_valid[4]),
    .req_data      (req_data[4]),
    .req_ready     (req_ready[4]),
    .cfg_in_valid  (ring_valid[5]),
    .cfg_in_data   (ring_data[5]),
    .cfg_out_valid (ring_valid[4]),
    .cfg_out_data  (ring_data[4]),
    .epoch         (channel_epoch[4]),
    .notice_valid  (channel_notice_valid[4]),
    .notice_tag    (channel_notice_tag[4]),
    .cmd_valid     (cmd4_valid),
    .cmd_data      ({cmd4_data[47:12], cmd_reserved_unused[4]}),
    .cmd_pause     (cmd4_pause),
    .cmd_paused    (cmd4_paused),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (chain_out[4])
  );

  actsched_channel u_channel5 (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .req_valid     (req_valid[5]),
    .req_data      (req_data[5]),
    .req_ready     (req_ready[5]),
    .cfg_in_valid  (ring_valid[6]),
    .cfg_in_data   (ring_data[6]),
    .cfg_out_valid (ring_valid[5]),
    .cfg_out_data  (ring_data[5]),
    .epoch         (channel_epoch[5]),
    .notice_valid  (channel_notice_valid[5]),
    .notice_tag    (channel_notice_tag[5]),
    .cmd_valid     (cmd5_valid),
    .cmd_data      ({cmd5_data[47:12], cmd_reserved_unused[5]}),
    .cmd_pause     (cmd5_pause),
    .cmd_paused    (cmd5_paused),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (chain_out[4]),
    .scan_out      (chain_out[5])
  );

  actsched_channel u_channel6 (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .req_valid     (req_valid[6]),
    .req_data      (req_data[6]),
    .req_ready     (req_ready[6]),
    .cfg_in_valid  (ring_valid[7]),
    .cfg_in_data   (ring_data[7]),
    .cfg_out_valid (ring_valid[6]),
    .cfg_out_data  (ring_data[6]),
    .epoch         (channel_epoch[6]),
    .notice_valid  (channel_notice_valid[6]),
    .notice_tag    (channel_notice_tag[6]),
    .cmd_valid     (cmd6_valid),
    .cmd_data      ({cmd6_data[47:12], cmd_reserved_unused[6]}),
    .cmd_pause     (cmd6_pause),
    .cmd_paused    (cmd6_paused),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (chain_out[5]),
    .scan_out      (chain_out[6])
  );

  actsched_channel u_channel7 (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .req_valid     (req_valid[7]),
    .req_data      (req_data[7]),
    .req_ready     (req_ready[7]),
    .cfg_in_valid  (ring_valid[3]),
    .cfg_in_data   (ring_data[3]),
    .cfg_out_valid (ring_valid[7]),
    .cfg_out_data  (ring_data[7]),
    .epoch         (channel_epoch[7]),
    .notice_valid  (channel_notice_valid[7]),
    .notice_tag    (channel_notice_tag[7]),
    .cmd_valid     (cmd7_valid),
    .cmd_data      ({cmd7_data[47:12], cmd_reserved_unused[7]}),
    .cmd_pause     (cmd7_pause),
    .cmd_paused    (cmd7_paused),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (chain_out[6]),
    .scan_out      (chain_out[7])
  );

  assign scan_out = {chain_out[7], chain_out[3]};

endmodule
