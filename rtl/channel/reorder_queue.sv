module reorder_queue
  import ddr5_timing_pkg::*;
#(
  parameter int QUEUE_DEPTH = 32,
  localparam int ENTRY_BITS = $clog2(QUEUE_DEPTH)
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,

  // request at the head of the input
  input  logic                                    head_valid,
  input  logic                                    head_write,
  input  logic [15:0]                             head_tag,
  input  logic [5:0]                              head_bank,
  input  logic [15:0]                             head_row,
  input  logic [10:0]                             head_column,
  output logic                                    allocate,
  output logic [QUEUE_DEPTH-1:0]                  allocate_entry,

  // tracker
  input  logic                                    head_bank_open,
  input  logic [15:0]                             head_bank_row,
  input  logic                                    head_bank_column,
  input  logic [5:0]                              head_bank_count,
  input  logic [15:0]                             activate_ok,
  input  logic [15:0]                             read_ok,
  input  logic [15:0]                             write_ok,

  // command in the pick register
  input  logic [QUEUE_DEPTH-1:0]                  grant,
  input  logic                                    event_activate,
  input  logic                                    event_close,
  input  logic                                    event_all_banks,
  input  logic                                    event_read,
  input  logic                                    event_write,
  input  logic [5:0]                              event_bank,
  input  logic [15:0]                             event_row,
  output logic                                    selected_write,
  output logic [15:0]                             selected_tag,
  output logic [5:0]                              selected_bank,
  output logic [15:0]                             selected_row,
  output logic [10:0]                             selected_column,
  output logic                                    selected_open,
  output logic                                    selected_hit,

  // picker
  input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older,
  output logic [QUEUE_DEPTH-1:0]                  eligible,
  output logic [QUEUE_DEPTH-1:0]                  urgent,
  output logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] same_bank,
  output logic [QUEUE_DEPTH-1:0]                  entry_sub,
  output logic [QUEUE_DEPTH-1:0]                  entry_open,
  output logic [QUEUE_DEPTH-1:0]                  entry_hit,

  // score unit
  output logic                                    lookup_valid,
  output logic [ENTRY_BITS-1:0]                   lookup_entry,
  output logic [5:0]                              lookup_bank,
  output logic [5:0]                              lookup_row_group,
  input  logic                                    lookup_granted,
  output logic [7:0]                              relookup_valid,
  output logic [7:0][ENTRY_BITS-1:0]              relookup_entry,
  output logic [7:0][2:0]                         relookup_bank_low,
  output logic [7:0][5:0]                         relookup_row_group,
  input  logic [7:0]                              relookup_granted,
  input  logic [7:0]                              result_valid,
  input  logic [7:0][ENTRY_BITS-1:0]              result_entry,
  input  logic [7:0]                              result_blocked,
  input  logic                                    broadcast_valid,
  input  logic [5:0]                              broadcast_bank,
  input  logic [5:0]                              broadcast_row_group,
  input  logic                                    broadcast_blocked,
  input  logic                                    relookup_all,
  input  logic                                    relookup_blocked
);

  localparam int AGE_BITS = $clog2(URGENT_AGE + 1);

  // a new entry takes no command before the edge that registers its lookup result, so every first
  // command, hit or miss, leaves at the same cycle
  localparam int FIRST_PICK_AGE = 3;

  logic [QUEUE_DEPTH-1:0]                  valid;
  logic [QUEUE_DEPTH-1:0]                  write;
  logic [QUEUE_DEPTH-1:0][15:0]            tag;
  logic [QUEUE_DEPTH-1:0][5:0]             entry_bank;
  logic [QUEUE_DEPTH-1:0][15:0]            row;
  logic [QUEUE_DEPTH-1:0][5:0]             row_group;
  logic [QUEUE_DEPTH-1:0][10:0]            column;
  logic [QUEUE_DEPTH-1:0]                  hit;
  logic [QUEUE_DEPTH-1:0]                  blocked;
  logic [QUEUE_DEPTH-1:0]                  pending;
  logic [QUEUE_DEPTH-1:0]                  inflight;
  logic [QUEUE_DEPTH-1:0]                  aged;
  logic [QUEUE_DEPTH-1:0]                  tail;

  logic [QUEUE_DEPTH-1:0]                  freeing;
  logic [QUEUE_DEPTH-1:0]                  available;
  logic [QUEUE_DEPTH-1:0]                  allocate_first;
  logic [QUEUE_DEPTH-1:0]                  bank_same;
  logic [QUEUE_DEPTH-1:0]                  address_same;
  logic [QUEUE_DEPTH-1:0]                  follow;
  logic                                    bank_full;
  logic                                    head_hit;
  logic                                    head_depends;
  logic [ENTRY_BITS-1:0]                   allocate_index;
  logic [ENTRY_BITS-1:0]                   head_dependency;
  logic [ENTRY_BITS-1:0]                   grant_index;
  logic                                    event_column;
  logic                                    kill;

  logic [QUEUE_DEPTH-1:0]                  hit_live;
  logic [QUEUE_DEPTH-1:0]                  urgent_miss;
  logic [QUEUE_DEPTH-1:0]                  precharge_hold;
  logic [QUEUE_DEPTH-1:0]                  hit_hold;
  logic [QUEUE_DEPTH-1:0]                  urgent_hit;
  logic [1:0][QUEUE_DEPTH-1:0]             urgent_column;
  logic [1:0][QUEUE_DEPTH-1:0]             oldest_column;
  logic [1:0]                              lead_valid;
  logic [1:0]                              lead_write;
  logic [QUEUE_DEPTH-1:0]                  column_hold;

  logic [QUEUE_DEPTH-1:0]                  result_match;
  logic [QUEUE_DEPTH-1:0]                  result_block;
  logic [QUEUE_DEPTH-1:0]                  slotted;
  logic [QUEUE_DEPTH-1:0]                  slot_free_for;
  logic [QUEUE_DEPTH-1:0]                  candidate;
  logic [QUEUE_DEPTH-1:0]                  candidate_clear;
  logic [QUEUE_DEPTH-1:0]                  candidate_miss;
  logic [QUEUE_DEPTH-1:0]                  candidate_class;
  logic [QUEUE_DEPTH-1:0]                  candidate_onehot;
  logic                                    candidate_valid;
  logic [ENTRY_BITS-1:0]                   candidate_index;
  logic [5:0]                              candidate_bank;
  logic [5:0]                              candidate_row_group;
  logic [QUEUE_DEPTH-1:0]                  relookup_grant;
  logic                                    column_freeing;
  logic [7:0]                              slot_valid;
  logic [7:0]                              slot_clear;
  logic [7:0]                              slot_taken;

  assign event_column = event_read | event_write;
  assign kill = relookup_all | relookup_blocked;
  assign freeing = grant & hit;
  assign available = ~(valid & ~freeing) & ~inflight;

  // allocation
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      bank_same[i] = valid[i] && !freeing[i] && entry_bank[i] == head_bank;
      address_same[i] = bank_same[i] && row[i] == head_row && column[i] == head_column;
    end
  end

  queue_tally #(
    .WIDTH (QUEUE_DEPTH),
    .LIMIT (BANK_LIMIT)
  ) u_bank_tally (
    .bits    (bank_same),
    .reached (bank_full)
  );

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      allocate_first[i] = available[i] & !taken;
      taken = taken | available[i];
    end
  end

  assign allocate = head_valid & (available != '0) & !bank_full;
  assign allocate_entry = allocate_first & {QUEUE_DEPTH{allocate}};
  assign head_hit = head_bank_open & (head_bank_row == head_row);

  // a request behind others to the same address waits for the youngest of them
  assign follow = address_same & tail;
  assign head_depends = (follow != '0);

  always_comb begin
    allocate_index = '0;
    head_dependency = '0;
    grant_index = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      allocate_index = allocate_index | ({ENTRY_BITS{allocate_first[i]}} & ENTRY_BITS'(i));
      head_dependency = head_dependency | ({ENTRY_BITS{follow[i]}} & ENTRY_BITS'(i));
      grant_index = grant_index | ({ENTRY_BITS{grant[i]}} & ENTRY_BITS'(i));
    end
  end

  // new lookup
  assign lookup_valid = allocate;
  assign lookup_entry = allocate_index;
  assign lookup_bank = head_bank;
  assign lookup_row_group = head_row[15:10];

  // lookup results, an entry's result comes on its own macro's port
  always_comb begin
    result_match = '0;
    result_block = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      for (int m = 0; m < 8; m++) begin
        if (result_valid[m] && result_entry[m] == ENTRY_BITS'(i)) begin
          result_match[i] = 1'b1;
          result_block[i] = result_blocked[m];
        end
      end
    end
  end

  // Re-lookup slots, one for each macro, presented from registers until the macro grants them. One
  // pending entry a cycle moves into the empty slot of its macro: misses last found under budget, then
  // the other misses, then hits, and the oldest first in each class. Configuration writes can come
  // faster than the whole queue is looked up again, so the oldest must not be passed over.
  assign column_freeing = (freeing != '0);

  for (genvar m = 0; m < 8; m++) begin : g_slot
    logic [ENTRY_BITS-1:0] slot_entry;
    logic [2:0]            slot_bank_low;
    logic [5:0]            slot_row_group;
    logic                  slot_load;

    // a slot whose entry takes its column command now is dropped, so that no stale result reaches the
    // next request allocated to that entry
    assign slot_clear[m] = slot_valid[m] & column_freeing & (slot_entry == grant_index);
    assign slot_taken[m] = slot_valid[m] & !slot_clear[m] & relookup_granted[m];
    assign slot_load = candidate_valid && candidate_bank[5:3] == 3'(m);

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[m] <= 1'b0;
      end else begin
        slot_valid[m] <= slot_load | (slot_valid[m] & !slot_clear[m] & !slot_taken[m]);
      end
    end

    always_ff @(posedge clk) begin
      if (slot_load) begin
        slot_entry <= candidate_index;
        slot_bank_low <= candidate_bank[2:0];
        slot_row_group <= candidate_row_group;
      end
    end

    assign relookup_valid[m] = slot_valid[m] & !slot_clear[m];
    assign relookup_entry[m] = slot_entry;
    assign relookup_bank_low[m] = slot_bank_low;
    assign relookup_row_group[m] = slot_row_group;
  end

  assign candidate = valid & ~freeing & pending & ~inflight & ~slotted & slot_free_for;
  assign candidate_miss = candidate & ~hit;
  assign candidate_clear = candidate_miss & ~blocked;

  always_comb begin
    if (candidate_clear != '0) begin
      candidate_class = candidate_clear;
    end else if (candidate_miss != '0) begin
      candidate_class = candidate_miss;
    end else begin
      candidate_class = candidate;
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_candidate
    localparam logic [QUEUE_DEPTH-1:0] SELF = QUEUE_DEPTH'(1) << i;

    assign candidate_onehot[i] = candidate_class[i] & (&(~candidate_class | older[i] | SELF));
  end

  assign candidate_valid = (candidate != '0);

  always_comb begin
    candidate_index = '0;
    candidate_bank = '0;
    candidate_row_group = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      candidate_index = candidate_index | ({ENTRY_BITS{candidate_onehot[i]}} & ENTRY_BITS'(i));
      candidate_bank = candidate_bank | ({6{candidate_onehot[i]}} & entry_bank[i]);
      candidate_row_group = candidate_row_group | ({6{candidate_onehot[i]}} & row_group[i]);
    end
  end

  // fields of the picked entry
  always_comb begin
    selected_write = 1'b0;
    selected_tag = '0;
    selected_bank = '0;
    selected_row = '0;
    selected_column = '0;
    selected_open = 1'b0;
    selected_hit = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      selected_write = selected_write | (grant[i] & write[i]);
      selected_tag = selected_tag | ({16{grant[i]}} & tag[i]);
      selected_bank = selected_bank | ({6{grant[i]}} & entry_bank[i]);
      selected_row = selected_row | ({16{grant[i]}} & row[i]);
      selected_column = selected_column | ({11{grant[i]}} & column[i]);
      selected_open = selected_open | (grant[i] & entry_open[i]);
      selected_hit = selected_hit | (grant[i] & hit[i]);
    end
  end

  // bank peers, stored as the upper triangle
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_peer_row
    assign same_bank[i][i] = 1'b0;

    for (genvar j = i + 1; j < QUEUE_DEPTH; j++) begin : g_peer
      logic peer;

      always_ff @(posedge clk) begin
        peer <= (allocate_entry[i] & bank_same[j]) | (allocate_entry[j] & bank_same[i])
              | (peer & !allocate_entry[i] & !allocate_entry[j]);
      end

      assign same_bank[i][j] = peer;
      assign same_bank[j][i] = peer;
    end
  end

  // hold rules
  // A blocked entry that misses is not urgent, so that it closes no row that a younger request could
  // use. A blocked row hit stays urgent, since its column command needs no budget. A lookup-pending
  // entry stays urgent unless its last result was over budget, because configuration writes can make
  // every entry pending again faster than the turnaround and row cycles take.
  assign urgent = aged & (hit | ~blocked);
  assign hit_live = valid & hit;
  assign urgent_miss = valid & ~hit & urgent;
  assign urgent_hit = valid & hit & urgent;

  // The oldest urgent row hit of each sub-channel leads its direction. Row hits of the other direction
  // wait, so that no column command restarts the lead's turnaround, and row hits of the lead's direction
  // go in any order, so that older urgent hits whose directions alternate with their age are served a
  // direction at a time rather than one turnaround each.
  for (genvar s = 0; s < 2; s++) begin : g_urgent_sub
    assign urgent_column[s] = urgent_hit & (s ? entry_sub : ~entry_sub);

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_oldest
      localparam logic [QUEUE_DEPTH-1:0] SELF = QUEUE_DEPTH'(1) << i;

      assign oldest_column[s][i] = urgent_column[s][i] & (&(~urgent_column[s] | older[i] | SELF));
    end

    assign lead_valid[s] = (urgent_column[s] != '0);
    assign lead_write[s] = |(oldest_column[s] & write);
  end

  // off the diagonal, ~older[i][j] means that entry j arrived before entry i
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_hold
    assign precharge_hold[i] = (allocate & head_hit & bank_same[i] & !urgent[i])
                             | (|(same_bank[i] & hit_live & (~older[i] | {QUEUE_DEPTH{!urgent[i]}})));
    assign hit_hold[i] = |(same_bank[i] & urgent_miss & ~older[i]);
    assign column_hold[i] = lead_valid[entry_sub[i]] & (lead_write[entry_sub[i]] != write[i]);
  end

  // entries
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                  payload_clk;
    logic                  payload_write;
    logic [15:0]           payload_tag;
    logic [5:0]            payload_bank;
    logic [15:0]           payload_row;
    logic [10:0]           payload_column;

    logic                  valid_q;
    logic                  hit_q;
    logic                  blocked_q;
    logic                  pending_q;
    logic                  inflight_q;
    logic                  slotted_q;
    logic [AGE_BITS-1:0]   age_q;
    logic                  depends_q;
    logic [ENTRY_BITS-1:0] dependency_q;
    logic                  tail_q;
    logic                  eligible_q;

    logic                  loading;
    logic                  bank_event;
    logic                  row_event;
    logic                  activate_event;
    logic                  close_event;
    logic                  broadcast_event;
    logic                  result_accept;
    logic                  open_next;
    logic                  column_next;
    logic [5:0]            count_next;

    logic                  valid_next;
    logic                  hit_next;
    logic                  blocked_next;
    logic                  pending_next;
    logic                  inflight_next;
    logic                  slotted_next;
    logic [AGE_BITS-1:0]   age_next;
    logic                  depends_next;
    logic                  activate_kind;
    logic                  precharge_kind;
    logic                  timer_ok;
    logic                  group_ok;
    logic                  budget_ok;
    logic                  rule_hold;
    logic                  eligible_next;

    assign loading = allocate_entry[i];

    // payload, written once at allocation
    clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (loading),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      payload_write <= head_write;
      payload_tag <= head_tag;
      payload_bank <= head_bank;
      payload_row <= head_row;
      payload_column <= head_column;
    end

    assign write[i] = payload_write;
    assign tag[i] = payload_tag;
    assign entry_bank[i] = payload_bank;
    assign entry_sub[i] = payload_bank[5];
    assign row[i] = payload_row;
    assign row_group[i] = payload_row[15:10];
    assign column[i] = payload_column;

    // bank state as seen by this entry
    assign bank_event = event_bank[5] == payload_bank[5] && (event_all_banks || event_bank[4:0] == payload_bank[4:0]);
    assign row_event = event_row == payload_row;
    assign activate_event = event_activate & bank_event;
    assign close_event = event_close & bank_event;

    bank_timers u_timers (
      .clk             (clk),
      .reset           (reset),
      .load            (loading),
      .load_open       (head_bank_open),
      .load_column     (head_bank_column),
      .load_count      (head_bank_count),
      .activate        (activate_event),
      .close           (close_event),
      .read            (event_read & bank_event),
      .write           (event_write & bank_event),
      .open            (entry_open[i]),
      .open_next       (open_next),
      .column_next     (column_next),
      .count_next      (count_next)
    );

    // re-lookup slot of this entry's macro
    assign slot_free_for[i] = !slot_valid[payload_bank[5:3]];
    assign relookup_grant[i] = slotted_q & slot_taken[payload_bank[5:3]];

    // next state
    assign broadcast_event = broadcast_valid && payload_bank == broadcast_bank && payload_row[15:10] == broadcast_row_group;
    assign result_accept = result_match[i] & inflight_q;

    always_comb begin
      valid_next = valid_q & !freeing[i];
      hit_next = hit_q;
      blocked_next = blocked_q;
      age_next = (age_q == AGE_BITS'(URGENT_AGE)) ? age_q : age_q + 1'b1;
      depends_next = depends_q;
      if (activate_event) begin
        hit_next = row_event;
      end else if (close_event) begin
        hit_next = 1'b0;
      end
      if (broadcast_event) begin
        blocked_next = broadcast_blocked;
      end else if (result_accept) begin
        blocked_next = result_block[i];
      end
      if (event_column && dependency_q == grant_index) begin
        depends_next = 1'b0;
      end
      pending_next = (pending_q & !result_accept) | relookup_all | (relookup_blocked & blocked_next);
      inflight_next = !kill & ((inflight_q & !result_match[i]) | relookup_grant[i]);
      slotted_next = candidate_onehot[i] | (slotted_q & !relookup_grant[i] & !freeing[i]);
      if (loading) begin
        valid_next = 1'b1;
        hit_next = head_hit;
        blocked_next = 1'b0;
        pending_next = 1'b1;
        inflight_next = lookup_granted & !kill;
        slotted_next = 1'b0;
        age_next = AGE_BITS'(1);
        depends_next = head_depends;
      end
    end

    // eligibility for the next pick
    assign activate_kind = !open_next;
    assign precharge_kind = open_next & !hit_next;
    assign timer_ok = (hit_next && (column_next || count_next <= 6'(T_RAS - T_RCD))) || (!hit_next && count_next == 6'd0);
    assign group_ok = hit_next ? (payload_write ? write_ok[payload_bank[5:2]] : read_ok[payload_bank[5:2]])
                    : activate_kind ? activate_ok[payload_bank[5:2]] : 1'b1;
    assign budget_ok = !activate_kind | (!blocked_next & !pending_next);
    assign rule_hold = hit_next ? hit_hold[i] | column_hold[i]
                     : precharge_kind ? precharge_hold[i] : hit_hold[i];
    assign eligible_next = valid_next && age_next >= AGE_BITS'(FIRST_PICK_AGE) && !depends_next
                         && timer_ok && group_ok && budget_ok && !rule_hold;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q <= 1'b0;
        inflight_q <= 1'b0;
        slotted_q <= 1'b0;
        eligible_q <= 1'b0;
      end else begin
        valid_q <= valid_next;
        inflight_q <= inflight_next;
        slotted_q <= slotted_next;
        eligible_q <= eligible_next;
      end
    end

    always_ff @(posedge clk) begin
      hit_q <= hit_next;
      blocked_q <= blocked_next;
      pending_q <= pending_next;
      age_q <= age_next;
      depends_q <= depends_next;
    end

    always_ff @(posedge clk) begin
      if (loading) begin
        dependency_q <= head_dependency;
        tail_q <= 1'b1;
      end else if (allocate && follow[i]) begin
        tail_q <= 1'b0;
      end
    end

    assign valid[i] = valid_q;
    assign hit[i] = hit_q;
    assign blocked[i] = blocked_q;
    assign pending[i] = pending_q;
    assign inflight[i] = inflight_q;
    assign slotted[i] = slotted_q;
    assign aged[i] = (age_q == AGE_BITS'(URGENT_AGE));
    assign tail[i] = tail_q;
    assign entry_hit[i] = hit_q;
    assign eligible[i] = eligible_q;
  end

endmodule
