module score_pipeline #(
  parameter int ENTRY_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  test_mode,

  input  logic                  update_request,
  input  logic [6:0]            update_word,
  input  logic [1:0]            update_lane,

  input  logic                  lookup_request,
  input  logic [ENTRY_BITS-1:0] lookup_entry,
  input  logic [6:0]            lookup_word,
  input  logic [1:0]            lookup_lane,
  output logic                  lookup_granted,

  input  logic                  relookup_request,
  input  logic [ENTRY_BITS-1:0] relookup_entry,
  input  logic [6:0]            relookup_word,
  input  logic [1:0]            relookup_lane,
  output logic                  relookup_granted,

  input  logic                  sweep_request,
  input  logic                  sweep_overdue,
  input  logic [6:0]            sweep_word,
  output logic                  sweep_granted,
  output logic                  sweep_busy,

  input  logic                  lookup_enable,
  input  logic                  kill,
  input  logic                  clearing,
  input  logic [6:0]            clear_word,
  input  logic [3:0]            epoch,
  input  logic [7:0][3:0]       shift_by_stamp,
  input  logic [7:0][12:0]      limit_by_stamp,
  input  logic [11:0]           threshold_less,

  output logic                  result_valid,
  output logic [ENTRY_BITS-1:0] result_entry,
  output logic                  result_blocked,

  output logic                  update_done,
  output logic [6:0]            update_done_word,
  output logic [1:0]            update_done_lane,
  output logic                  update_blocked
);

  logic                  sweep_first;
  logic                  lookup_open;
  logic                  lookup_clash;
  logic                  sweep_clash;
  logic                  update_absorb;
  logic                  read_enable;
  logic [6:0]            read_word;
  logic [1:0]            read_lane;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [63:0]           read_data;
  logic                  address_clk;

  logic                  s1_lookup;
  logic                  s1_update;
  logic                  s1_sweep;
  logic                  s1_absorb;
  logic                  s1_any;
  logic                  s1_modify;
  logic [6:0]            s1_word;
  logic [1:0]            s1_lane;
  logic [ENTRY_BITS-1:0] s1_entry;

  logic                  match_ahead;
  logic [63:0]           source_word;
  logic [1:0]            source_lane;
  logic [15:0]           forward_lane;
  logic                  low_clk;
  logic                  high_clk;

  logic                  s2_lookup;
  logic                  s2_update;
  logic                  s2_sweep;
  logic                  s2_absorb;
  logic                  s2_modify;
  logic [6:0]            s2_word;
  logic [1:0]            s2_lane;
  logic [ENTRY_BITS-1:0] s2_entry;
  logic [15:0]           s2_low;
  logic [63:16]          s2_high;
  logic [63:0]           s2_data;

  logic [3:0][11:0]      decayed;
  logic [3:0][11:0]      incremented;
  logic [3:0][11:0]      new_count;
  logic [3:0]            lane_update;
  logic [3:0]            lane_write;
  logic [63:0]           post_word;
  logic [12:0]           limit;

  logic                  write_enable;
  logic [6:0]            write_word;
  logic [63:0]           write_data;
  logic [63:0]           write_mask;

  // read port arbitration
  // the macro returns x for a word read at the edge that writes it, so no read meets the write in compute:
  // a lookup of that word is refused, a re-lookup waits for any write, a sweep is deferred, and an update
  // takes over a sweep of its word by writing the whole word itself
  assign lookup_clash = s2_modify & (s2_word == lookup_word);
  assign sweep_clash = s2_modify & (s2_word == sweep_word);
  assign update_absorb = update_request & s2_sweep & (s2_word == update_word);

  assign sweep_first = sweep_request & sweep_overdue;
  assign lookup_open = lookup_enable & ~update_request & ~sweep_first;
  assign lookup_granted = lookup_request & lookup_open & ~lookup_clash;
  assign relookup_granted = relookup_request & lookup_open & ~lookup_request & ~s2_modify;
  assign sweep_granted = sweep_request & ~update_request & ~sweep_clash & (sweep_overdue | ~(lookup_granted | (relookup_request & lookup_enable)));
  assign read_enable = update_request | lookup_granted | relookup_granted | sweep_granted;

  always_comb begin
    if (update_request) begin
      read_word = update_word;
      read_lane = update_lane;
    end else if (lookup_granted) begin
      read_word = lookup_word;
      read_lane = lookup_lane;
    end else if (relookup_granted) begin
      read_word = relookup_word;
      read_lane = relookup_lane;
    end else begin
      read_word = sweep_word;
      read_lane = 2'd0;
    end
  end

  assign read_entry = lookup_request ? lookup_entry : relookup_entry;

  // stage 1, address in the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_lookup <= 1'b0;
      s1_update <= 1'b0;
      s1_sweep <= 1'b0;
      s1_absorb <= 1'b0;
    end else begin
      s1_lookup <= lookup_granted | relookup_granted;
      s1_update <= update_request;
      s1_sweep <= sweep_granted;
      s1_absorb <= update_absorb;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    s1_word <= read_word;
    s1_lane <= read_lane;
    s1_entry <= read_entry;
  end

  score_ram u_ram (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable),
    .read_address  (read_word),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_word),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // forwarding from the write in compute, which lands after this read
  assign s1_any = s1_lookup | s1_update | s1_sweep;
  assign s1_modify = s1_update | s1_sweep;
  assign match_ahead = s2_modify & (s2_word == s1_word);
  assign source_word = match_ahead ? post_word : read_data;

  assign source_lane = s1_lookup ? s1_lane : 2'd0;
  assign forward_lane = source_word[16*source_lane +: 16];

  // stage 2, lane selected and forwarded
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_lookup <= 1'b0;
      s2_update <= 1'b0;
      s2_sweep <= 1'b0;
      s2_absorb <= 1'b0;
    end else begin
      s2_lookup <= s1_lookup & ~kill;
      s2_update <= s1_update;
      s2_sweep <= s1_sweep;
      s2_absorb <= s1_absorb;
    end
  end

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (s1_any),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    s2_word <= s1_word;
    s2_lane <= s1_lane;
    s2_entry <= s1_entry;
    s2_low <= forward_lane;
  end

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (s1_modify),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    s2_high <= source_word[63:16];
  end

  assign s2_data = {s2_high, s2_low};

  // lookup compare, count >> shift >= threshold taken as count >= limit of the stamp
  assign limit = limit_by_stamp[s2_data[2:0]];
  assign result_valid = s2_lookup & ~kill;
  assign result_entry = s2_entry;
  assign result_blocked = ({1'b0, s2_data[15:4]} >= limit);

  // update and sweep, decay every lane to the epoch, add one to the updated lane
  assign s2_modify = s2_update | s2_sweep;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    assign decayed[i] = s2_data[16*i+4 +: 12] >> shift_by_stamp[s2_data[16*i +: 3]];
    assign incremented[i] = (decayed[i] == 12'hfff) ? 12'hfff : decayed[i] + 12'd1;
    assign lane_update[i] = s2_update & (s2_lane == 2'(i));
    assign new_count[i] = lane_update[i] ? incremented[i] : decayed[i];
    assign lane_write[i] = s2_sweep | lane_update[i] | (s2_update & s2_absorb);
    assign post_word[16*i +: 16] = lane_write[i] ? {new_count[i], epoch} : s2_data[16*i +: 16];
    assign write_mask[16*i +: 16] = {16{lane_write[i] | clearing}};
  end

  // write port, a sweep taken over by an update is not written
  assign write_enable = s2_update | (s2_sweep & ~update_absorb) | clearing;
  assign write_word = clearing ? clear_word : s2_word;
  assign write_data = clearing ? 64'd0 : post_word;

  // update result for the broadcast, count + 1 >= threshold taken as count >= threshold - 1
  assign update_done = s2_update;
  assign update_done_word = s2_word;
  assign update_done_lane = s2_lane;
  assign update_blocked = s2_update & (decayed[s2_lane] >= threshold_less);
  assign sweep_busy = s1_sweep | s2_sweep;

endmodule
