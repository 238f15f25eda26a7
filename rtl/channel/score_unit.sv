module score_unit #(
  parameter int QUEUE_DEPTH = 32,
  localparam int ENTRY_BITS = $clog2(QUEUE_DEPTH)
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        test_mode,

  input  logic                        threshold_write,
  input  logic [11:0]                 threshold_value,
  input  logic                        rate_write,
  input  logic [3:0]                  rate_value,
  input  logic [3:0]                  epoch_in,
  output logic                        clearing,
  output logic                        relookup_all,
  output logic                        relookup_blocked,

  input  logic                        lookup_valid,
  input  logic [ENTRY_BITS-1:0]       lookup_entry,
  input  logic [5:0]                  lookup_bank,
  input  logic [5:0]                  lookup_row_group,
  output logic                        lookup_granted,

  input  logic [7:0]                  relookup_valid,
  input  logic [7:0][ENTRY_BITS-1:0]  relookup_entry,
  input  logic [7:0][2:0]             relookup_bank_low,
  input  logic [7:0][5:0]             relookup_row_group,
  output logic [7:0]                  relookup_granted,

  input  logic                        update_valid,
  input  logic [5:0]                  update_bank,
  input  logic [5:0]                  update_row_group,

  output logic [7:0]                  result_valid,
  output logic [7:0][ENTRY_BITS-1:0]  result_entry,
  output logic [7:0]                  result_blocked,

  output logic                        broadcast_valid,
  output logic [5:0]                  broadcast_bank,
  output logic [5:0]                  broadcast_row_group,
  output logic                        broadcast_blocked
);

  logic [11:0]       threshold;
  logic [3:0]        rate_next;
  logic              rate_apply;
  logic              rate_start;
  logic              rate_pass;
  logic              build_start;
  logic              building;
  logic [3:0]        epoch_used;
  logic              epoch_step;
  logic              epoch_wrap;
  logic              epoch_waiting;
  logic              kill;
  logic              lookup_enable;
  logic [6:0]        clear_word;
  logic [7:0][3:0]   shift_by_stamp;
  logic [7:0][12:0]  limit_by_stamp;

  logic [7:0]        sweep_request;
  logic [7:0]        sweep_overdue;
  logic [7:0][6:0]   sweep_word;
  logic [7:0]        sweep_granted;
  logic [7:0]        sweep_busy;
  logic              sweep_done;
  logic              sweep_idle;

  logic [7:0]        update_request;
  logic [7:0]        lookup_request;
  logic [7:0]        lookup_granted_macro;
  logic [7:0]        update_done;
  logic [7:0][6:0]   update_done_word;
  logic [7:0][1:0]   update_done_lane;
  logic [7:0]        update_blocked;
  logic [11:0]       threshold_less;

  logic [2:0]        done_macro;
  logic [6:0]        done_word;
  logic [1:0]        done_lane;

  score_control u_control (
    .clk              (clk),
    .rst              (rst),
    .threshold_write  (threshold_write),
    .threshold_value  (threshold_value),
    .rate_write       (rate_write),
    .rate_value       (rate_value),
    .epoch_in         (epoch_in),
    .sweep_idle       (sweep_idle),
    .building         (building),
    .broadcast_valid  (broadcast_valid),
    .threshold        (threshold),
    .rate_next        (rate_next),
    .rate_apply       (rate_apply),
    .rate_start       (rate_start),
    .rate_pass        (rate_pass),
    .build_start      (build_start),
    .epoch_used       (epoch_used),
    .epoch_step       (epoch_step),
    .epoch_wrap       (epoch_wrap),
    .epoch_waiting    (epoch_waiting),
    .kill             (kill),
    .lookup_enable    (lookup_enable),
    .clearing         (clearing),
    .clear_word       (clear_word),
    .relookup_all     (relookup_all),
    .relookup_blocked (relookup_blocked)
  );

  score_tables u_tables (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rate_load      (rate_apply),
    .rate           (rate_next),
    .threshold      (threshold),
    .epoch          (epoch_used[2:0]),
    .epoch_step     (epoch_step),
    .build_start    (build_start),
    .building       (building),
    .shift_by_stamp (shift_by_stamp),
    .limit_by_stamp (limit_by_stamp)
  );

  score_sweep u_sweep (
    .clk           (clk),
    .rst           (rst),
    .epoch_step    (epoch_step),
    .epoch_wrap    (epoch_wrap),
    .rate_start    (rate_start),
    .rate_pass     (rate_pass),
    .epoch_waiting (epoch_waiting),
    .granted       (sweep_granted),
    .request       (sweep_request),
    .overdue       (sweep_overdue),
    .word          (sweep_word),
    .done          (sweep_done)
  );

  assign sweep_idle = sweep_done & (sweep_busy == 8'd0);
  assign threshold_less = threshold - 12'd1;

  // one read and one write port for each macro
  for (genvar m = 0; m < 8; m++) begin : g_macro
    assign update_request[m] = update_valid & (update_bank[5:3] == 3'(m));
    assign lookup_request[m] = lookup_valid & (lookup_bank[5:3] == 3'(m));

    score_pipeline #(
      .ENTRY_BITS (ENTRY_BITS)
    ) u_pipeline (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .update_request   (update_request[m]),
      .update_word      ({update_bank[2:0], update_row_group[5:2]}),
      .update_lane      (update_row_group[1:0]),
      .lookup_request   (lookup_request[m]),
      .lookup_entry     (lookup_entry),
      .lookup_word      ({lookup_bank[2:0], lookup_row_group[5:2]}),
      .lookup_lane      (lookup_row_group[1:0]),
      .lookup_granted   (lookup_granted_macro[m]),
      .relookup_request (relookup_valid[m]),
      .relookup_entry   (relookup_entry[m]),
      .relookup_word    ({relookup_bank_low[m], relookup_row_group[m][5:2]}),
      .relookup_lane    (relookup_row_group[m][1:0]),
      .relookup_granted (relookup_granted[m]),
      .sweep_request    (sweep_request[m]),
      .sweep_overdue    (sweep_overdue[m]),
      .sweep_word       (sweep_word[m]),
      .sweep_granted    (sweep_granted[m]),
      .sweep_busy       (sweep_busy[m]),
      .lookup_enable    (lookup_enable),
      .kill             (kill),
      .clearing         (clearing),
      .clear_word       (clear_word),
      .epoch            (epoch_used),
      .shift_by_stamp   (shift_by_stamp),
      .limit_by_stamp   (limit_by_stamp),
      .result_valid     (result_valid[m]),
      .result_entry     (result_entry[m]),
      .result_blocked   (result_blocked[m]),
      .update_done      (update_done[m]),
      .update_done_word (update_done_word[m]),
      .update_done_lane (update_done_lane[m]),
      .threshold_less   (threshold_less),
      .update_blocked   (update_blocked[m])
    );
  end

  assign lookup_granted = (lookup_granted_macro != 8'd0);

  // broadcast of the update in compute, at most one macro at a time
  always_comb begin
    done_macro = 3'd0;
    done_word = 7'd0;
    done_lane = 2'd0;
    for (int m = 0; m < 8; m++) begin
      done_macro = done_macro | ({3{update_done[m]}} & 3'(m));
      done_word = done_word | ({7{update_done[m]}} & update_done_word[m]);
      done_lane = done_lane | ({2{update_done[m]}} & update_done_lane[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= (update_done != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    broadcast_bank <= {done_macro, done_word[6:4]};
    broadcast_row_group <= {done_word[3:0], done_lane};
    broadcast_blocked <= (update_blocked != 8'd0);
  end

endmodule
