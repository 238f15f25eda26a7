module actsched_channel #(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [49:0] req_data,
  output logic        req_ready,
  input  logic        cfg_in_valid,
  input  logic [7:0]  cfg_in_data,
  output logic        cfg_out_valid,
  output logic [7:0]  cfg_out_data,
  input  logic [3:0]  epoch,
  output logic        notice_valid,
  output logic [15:0] notice_tag,
  output logic        cmd_valid,
  output logic [47:0] cmd_data,
  input  logic        cmd_pause,
  output logic        cmd_paused,
  input  logic        scan_en,
  input  logic        test_mode,
  // the scan chains are stitched by the flow, which connects these ports
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int ENTRY_BITS = $clog2(QUEUE_DEPTH);

  logic                                    reset;
  logic [3:0]                              epoch_q;

  logic                                    head_valid;
  logic [49:0]                             head_data;
  logic                                    allocate;
  logic [QUEUE_DEPTH-1:0]                  allocate_entry;
  logic                                    ready_allowed;

  logic                                    head_bank_open;
  logic [15:0]                             head_bank_row;
  logic                                    head_bank_column;
  logic [5:0]                              head_bank_count;
  logic [15:0]                             activate_ok;
  logic [15:0]                             read_ok;
  logic [15:0]                             write_ok;
  logic [1:0]                              precharge_all_ok;

  logic [QUEUE_DEPTH-1:0]                  grant;
  logic                                    grant_valid;
  logic                                    pick_enable;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older;
  logic [QUEUE_DEPTH-1:0]                  eligible;
  logic [QUEUE_DEPTH-1:0]                  urgent;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] same_bank;
  logic [QUEUE_DEPTH-1:0]                  entry_sub;
  logic [QUEUE_DEPTH-1:0]                  entry_open;
  logic [QUEUE_DEPTH-1:0]                  entry_hit;

  logic                                    selected_write;
  logic [15:0]                             selected_tag;
  logic [5:0]                              selected_bank;
  logic [15:0]                             selected_row;
  logic [10:0]                             selected_column;
  logic                                    selected_open;
  logic                                    selected_hit;

  logic                                    event_activate;
  logic                                    event_close;
  logic                                    event_all_banks;
  logic                                    event_read;
  logic                                    event_write;
  logic [5:0]                              event_bank;
  logic [15:0]                             event_row;

  logic                                    reset_precharge;
  logic                                    reset_precharge_sub;
  logic                                    pause_precharge;
  logic                                    pause_precharge_sub;

  logic                                    threshold_write;
  logic [11:0]                             threshold_value;
  logic                                    rate_write;
  logic [3:0]                              rate_value;
  logic                                    clearing;
  logic                                    relookup_all;
  logic                                    relookup_blocked;
  logic                                    lookup_valid;
  logic [ENTRY_BITS-1:0]                   lookup_entry;
  logic [5:0]                              lookup_bank;
  logic [5:0]                              lookup_row_group;
  logic                                    lookup_granted;
  logic [7:0]                              relookup_valid;
  logic [7:0][ENTRY_BITS-1:0]              relookup_entry;
  logic [7:0][2:0]                         relookup_bank_low;
  logic [7:0][5:0]                         relookup_row_group;
  logic [7:0]                              relookup_granted;
  logic                                    update_valid;
  logic [5:0]                              update_bank;
  logic [5:0]                              update_row_group;
  logic [7:0]                              result_valid;
  logic [7:0][ENTRY_BITS-1:0]              result_entry;
  logic [7:0]                              result_blocked;
  logic                                    broadcast_valid;
  logic [5:0]                              broadcast_bank;
  logic [5:0]                              broadcast_row_group;
  logic                                    broadcast_blocked;

  // reset and epoch registers
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch_q <= 4'd0;
    end else begin
      epoch_q <= epoch;
    end
  end

  assign scan_out = 8'd0;

  reset_sequencer u_reset (
    .clk           (clk),
    .reset         (reset),
    .clearing      (clearing),
    .paused        (cmd_paused),
    .precharge     (reset_precharge),
    .precharge_sub (reset_precharge_sub),
    .ready         (ready_allowed)
  );

  pause_control u_pause (
    .clk              (clk),
    .reset            (reset),
    .cmd_pause        (cmd_pause),
    .cmd_paused       (cmd_paused),
    .started          (ready_allowed),
    .precharge_all_ok (precharge_all_ok),
    .pick_enable      (pick_enable),
    .precharge        (pause_precharge),
    .precharge_sub    (pause_precharge_sub)
  );

  request_input u_input (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_ready     (req_ready),
    .ready_allowed (ready_allowed),
    .allocate      (allocate),
    .head_valid    (head_valid),
    .head_data     (head_data)
  );

  reorder_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_write          (head_data[49]),
    .head_tag            (head_data[48:33]),
    .head_bank           (head_data[32:27]),
    .head_row            (head_data[26:11]),
    .head_column         (head_data[10:0]),
    .allocate            (allocate),
    .allocate_entry      (allocate_entry),
    .head_bank_open      (head_bank_open),
    .head_bank_row       (head_bank_row),
    .head_bank_column    (head_bank_column),
    .head_bank_count     (head_bank_count),
    .activate_ok         (activate_ok),
    .read_ok             (read_ok),
    .write_ok            (write_ok),
    .grant               (grant),
    .event_activate      (event_activate),
    .event_close         (event_close),
    .event_all_banks     (event_all_banks),
    .event_read          (event_read),
    .event_write         (event_write),
    .event_bank          (event_bank),
    .event_row           (event_row),
    .selected_write      (selected_write),
    .selected_tag        (selected_tag),
    .selected_bank       (selected_bank),
    .selected_row        (selected_row),
    .selected_column     (selected_column),
    .selected_open       (selected_open),
    .selected_hit        (selected_hit),
    .older               (older),
    .eligible            (eligible),
    .urgent              (urgent),
    .same_bank           (same_bank),
    .entry_sub           (entry_sub),
    .entry_open          (entry_open),
    .entry_hit           (entry_hit),
    .lookup_valid        (lookup_valid),
    .lookup_entry        (lookup_entry),
    .lookup_bank         (lookup_bank),
    .lookup_row_group    (lookup_row_group),
    .lookup_granted      (lookup_granted),
    .relookup_valid      (relookup_valid),
    .relookup_entry      (relookup_entry),
    .relookup_bank_low   (relookup_bank_low),
    .relookup_row_group  (relookup_row_group),
    .relookup_granted    (relookup_granted),
    .result_valid        (result_valid),
    .result_entry        (result_entry),
    .result_blocked      (result_blocked),
    .broadcast_valid     (broadcast_valid),
    .broadcast_bank      (broadcast_bank),
    .broadcast_row_group (broadcast_row_group),
    .broadcast_blocked   (broadcast_blocked),
    .relookup_all        (relookup_all),
    .relookup_blocked    (relookup_blocked)
  );

  age_matrix #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_age (
    .clk      (clk),
    .allocate (allocate_entry),
    .older    (older)
  );

  timing_tracker u_tracker (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .event_activate   (event_activate),
    .event_close      (event_close),
    .event_all_banks  (event_all_banks),
    .event_read       (event_read),
    .event_write      (event_write),
    .event_bank       (event_bank),
    .event_row        (event_row),
    .read_bank        (head_data[32:27]),
    .read_open        (head_bank_open),
    .read_row         (head_bank_row),
    .read_column      (head_bank_column),
    .read_count       (head_bank_count),
    .activate_ok      (activate_ok),
    .read_ok          (read_ok),
    .write_ok         (write_ok),
    .precharge_all_ok (precharge_all_ok)
  );

  picker #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_picker (
    .clk           (clk),
    .reset         (reset),
    .pick_enable   (pick_enable),
    .eligible      (eligible),
    .urgent        (urgent),
    .older         (older),
    .same_bank     (same_bank),
    .entry_sub     (entry_sub),
    .entry_open    (entry_open),
    .entry_hit     (entry_hit),
    .previous_sub  (selected_bank[5]),
    .previous_open (selected_open),
    .previous_hit  (selected_hit),
    .grant         (grant),
    .grant_valid   (grant_valid)
  );

  command_output u_command (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .grant_valid         (grant_valid),
    .selected_write      (selected_write),
    .selected_tag        (selected_tag),
    .selected_bank       (selected_bank),
    .selected_row        (selected_row),
    .selected_column     (selected_column),
    .selected_open       (selected_open),
    .selected_hit        (selected_hit),
    .reset_precharge     (reset_precharge),
    .reset_precharge_sub (reset_precharge_sub),
    .pause_precharge     (pause_precharge),
    .pause_precharge_sub (pause_precharge_sub),
    .event_activate      (event_activate),
    .event_close         (event_close),
    .event_all_banks     (event_all_banks),
    .event_read          (event_read),
    .event_write         (event_write),
    .event_bank          (event_bank),
    .event_row           (event_row),
    .cmd_valid           (cmd_valid),
    .cmd_data            (cmd_data),
    .notice_valid        (notice_valid),
    .notice_tag          (notice_tag),
    .update_valid        (update_valid),
    .update_bank         (update_bank),
    .update_row_group    (update_row_group)
  );

  config_receiver u_config (
    .clk             (clk),
    .reset           (reset),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_data     (cfg_in_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_data    (cfg_out_data),
    .threshold_write (threshold_write),
    .threshold_value (threshold_value),
    .rate_write      (rate_write),
    .rate_value      (rate_value)
  );

  score_unit #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_score (
    .clk                 (clk),
    .rst                 (reset),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .threshold_write     (threshold_write),
    .threshold_value     (threshold_value),
    .rate_write          (rate_write),
    .rate_value          (rate_value),
    .epoch_in            (epoch_q),
    .clearing            (clearing),
    .relookup_all        (relookup_all),
    .relookup_blocked    (relookup_blocked),
    .lookup_valid        (lookup_valid),
    .lookup_entry        (lookup_entry),
    .lookup_bank         (lookup_bank),
    .lookup_row_group    (lookup_row_group),
    .lookup_granted      (lookup_granted),
    .relookup_valid      (relookup_valid),
    .relookup_entry      (relookup_entry),
    .relookup_bank_low   (relookup_bank_low),
    .relookup_row_group  (relookup_row_group),
    .relookup_granted    (relookup_granted),
    .update_valid        (update_valid),
    .update_bank         (update_bank),
    .update_row_group    (update_row_group),
    .result_valid        (result_valid),
    .result_entry        (result_entry),
    .result_blocked      (result_blocked),
    .broadcast_valid     (broadcast_valid),
    .broadcast_bank      (broadcast_bank),
    .broadcast_row_group (broadcast_row_group),
    .broadcast_blocked   (broadcast_blocked)
  );

endmodule
