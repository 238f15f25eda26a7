module cluster_tb;

  import actsched_ref_pkg::*;
  import cluster_scoreboard_pkg::*;

  localparam int ORDINARY = 0;
  localparam int HAMMER = 1;
  localparam int PROBE = 2;
  localparam int SETTING = 3;
  localparam int PROBE_BANK = 63;
  localparam int JUNK_TAG = 16'hff00;

  localparam longint WATCHDOG_CYCLES = 24000;
  localparam int DRAIN_CYCLES = 4000;
  localparam int POWER_UP_RESET_CYCLES = 20;
  localparam int READY_CYCLES = 200;

  // pause timing seen at the top, counted from the cycle in which cmdN_pause is sampled
  localparam int PAUSE_COMMAND_CYCLES = 4;
  localparam int PAUSE_LIMIT_CYCLES = 80;
  localparam int PAUSED_SLACK_CYCLES = 3;
  localparam int UNPAUSE_EARLIEST = PAUSE_RELEASE_CYCLES;
  localparam int UNPAUSE_LATEST = PAUSE_RELEASE_CYCLES + 3;

  // rst_n sampled low in cycle k: the synchronizer's output is low from k+2 and the spine register's,
  // which resets the top's logic, from k+3
  localparam int SYNC_RESET_CYCLES = 2;
  localparam int TOP_RESET_CYCLES = 3;

  // a request after a ring packet waits for both flits to pass all eight partitions
  localparam int RING_HOLD_CYCLES = RING_FORWARD_CYCLES * CHANNELS + 1 + FIRST_COMMAND_CYCLE;
  localparam int LATENCY_LIMIT = 32;
  localparam int FABRIC_TO_PARTITION = 3;
  localparam int SPINE_REGISTERS [4] = '{0, 1, 1, 2};
  localparam int BUDGET_THRESHOLD = 2;
  localparam int OTHER_PORT_HOLD_LIMIT = 64;
  localparam int HOT_WAITING = 12;
  localparam int HELD_ENTRIES = 19;
  localparam int HELD_GROUP = 21;
  localparam int RELEASE_GROUP = 37;
  localparam int PEAK_SETTLE_CYCLES = 400;
  localparam int PEAK_CYCLES = 2400;
  localparam int SCORE_WINDOW = 512;
  localparam int SWEEP_GUESSES = 32;
  localparam int VICTIM_MACRO = 3;
  localparam int RESET_BANK = 61;
  localparam int RATE_BANK = 44;
  localparam int RATE_GROUP = 9;
  localparam int RELEASE_SLACK = 32;
  localparam int LIMIT_BANK = 36;
  localparam int LIMIT_ROW = 16'h3a00;
  localparam int LIMIT_TAIL = 16;
  localparam int LIMIT_STALL_CYCLES = 32;
  localparam int LIMIT_ROUNDS = 3;
  localparam int INPUT_ENTRIES = 2;
  localparam int REQUEST_BUFFER_ENTRIES = 8;
  localparam int SKID_ENTRIES = 2;

  // entries of the requests to LIMIT_BANK in the rounds of the bank_limit test: two in entries 0 to 7
  // and one beyond, all three in entries 8 to 11, then one in each group of eight entries, so that
  // the bank tally has to add partial counts from different subtrees
  localparam int LIMIT_PATTERNS [LIMIT_ROUNDS][3] = '{'{0, 1, 8}, '{8, 9, 10}, '{0, 12, 16}};

  // cycles from the top's window end to the first read of a sweep pass in a column-0 partition with an
  // idle read port, as simulated; the timed updates cover 32 cycles around it
  localparam int SWEEP_START = 5;

  typedef struct {
    logic [95:0] word;
    int kind;
  } offer_t;

  typedef struct {
    int tag;
    int channel;
    bit after_ring;
  } probe_t;

  real period_ns = 1.176;
  string test = "workload";
  bit clock_running = 0;
  bit reset_at_edge = 0;
  logic clk = 0;
  logic check_clk = 0;
  logic scan_clk = 0;
  logic rst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic fab_valid [PORTS] = '{default: 1'b0};
  logic [95:0] fab_data [PORTS] = '{default: '0};
  logic fab_ready [PORTS];
  logic cmd_valid [CHANNELS];
  logic [47:0] cmd_data [CHANNELS];
  logic cmd_pause [CHANNELS] = '{default: 1'b0};
  logic cmd_paused [CHANNELS];
  logic [7:0] notice_valid;
  logic [127:0] notice_tag;

  actsched_cluster dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .fab0_valid(fab_valid[0]),
    .fab0_data(fab_data[0]),
    .fab0_ready(fab_ready[0]),
    .fab1_valid(fab_valid[1]),
    .fab1_data(fab_data[1]),
    .fab1_ready(fab_ready[1]),
    .cmd0_valid(cmd_valid[0]),
    .cmd0_data(cmd_data[0]),
    .cmd0_pause(cmd_pause[0]),
    .cmd0_paused(cmd_paused[0]),
    .cmd1_valid(cmd_valid[1]),
    .cmd1_data(cmd_data[1]),
    .cmd1_pause(cmd_pause[1]),
    .cmd1_paused(cmd_paused[1]),
    .cmd2_valid(cmd_valid[2]),
    .cmd2_data(cmd_data[2]),
    .cmd2_pause(cmd_pause[2]),
    .cmd2_paused(cmd_paused[2]),
    .cmd3_valid(cmd_valid[3]),
    .cmd3_data(cmd_data[3]),
    .cmd3_pause(cmd_pause[3]),
    .cmd3_paused(cmd_paused[3]),
    .cmd4_valid(cmd_valid[4]),
    .cmd4_data(cmd_data[4]),
    .cmd4_pause(cmd_pause[4]),
    .cmd4_paused(cmd_paused[4]),
    .cmd5_valid(cmd_valid[5]),
    .cmd5_data(cmd_data[5]),
    .cmd5_pause(cmd_pause[5]),
    .cmd5_paused(cmd_paused[5]),
    .cmd6_valid(cmd_valid[6]),
    .cmd6_data(cmd_data[6]),
    .cmd6_pause(cmd_pause[6]),
    .cmd6_paused(cmd_paused[6]),
    .cmd7_valid(cmd_valid[7]),
    .cmd7_data(cmd_data[7]),
    .cmd7_pause(cmd_pause[7]),
    .cmd7_paused(cmd_paused[7]),
    .notice_valid(notice_valid),
    .notice_tag(notice_tag),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // dram legality per channel
  bit checker_enable = 0;
  int checker_commands [CHANNELS];
  int checker_errors [CHANNELS];

  for (genvar n = 0; n < CHANNELS; n++) begin : channel_check
    ddr5_checker #(.CHANNEL(n)) legality (
      .clk(check_clk),
      .enable(checker_enable),
      .cmd_valid(cmd_valid[n]),
      .cmd_data(cmd_data[n]),
      .notice_valid(notice_valid[n]),
      .notice_tag(notice_tag[16 * n +: 16]),
      .commands(checker_commands[n]),
      .errors(checker_errors[n])
    );
  end

  // inputs change at the falling edge, where outputs are also read, and the checkers sample at
  // three quarters of the cycle, so nothing in the bench races the design's clock edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      if (!clock_running)
        @(posedge clock_running);
      #(period_ns / 4) check_clk = 1'b1;
      #(period_ns / 4) begin
        check_clk = 1'b0;
        if (reset_at_edge) begin
          rst_n = 1'b0;
          reset_at_edge = 1'b0;
        end
        clk = 1'b1;
      end
      #(period_ns / 2) clk = 1'b0;
    end
  end

  scoreboard board = new();
  longint cycle = 0;
  int budget_held[$];
  int sweeps_running;

  offer_t waiting_words [PORTS][$];
  int offer_percent [PORTS] = '{100, 100};
  bit offer_junk [PORTS] = '{0, 0};
  longint head_since [PORTS] = '{-1, -1};
  longint hold_max [PORTS][4];
  int accepted_words [PORTS] = '{0, 0};
  longint window_from = -1;
  longint window_to = -1;
  int window_offers [PORTS] = '{0, 0};
  int window_accepts [PORTS] = '{0, 0};
  longint first_ready [PORTS] = '{-1, -1};
  longint first_accept [PORTS] = '{-1, -1};
  int next_tag = 1;
  int bench_errors = 0;

  // pause state per channel: 0 running, 1 stopping, 2 paused, 3 resuming
  int pause_stage [CHANNELS] = '{default: 0};
  longint pause_raised [CHANNELS];
  longint pause_dropped [CHANNELS];
  longint pause_prea [CHANNELS][2];
  longint pause_last_column [CHANNELS];
  longint paused_at [CHANNELS];
  int pauses_done [CHANNELS] = '{default: 0};
  bit pause_late_reported [CHANNELS] = '{default: 1'b0};
  bit pause_fell_reported [CHANNELS] = '{default: 1'b0};

  // pause acknowledged before a reset and held across it
  bit pause_held [CHANNELS] = '{default: 1'b0};
  bit held_fell_reported [CHANNELS] = '{default: 1'b0};
  longint held_prea [CHANNELS];

  int limit_tags [CHANNELS][$];

  longint watchdog_end = WATCHDOG_CYCLES;
  bit ready_watch = 0;
  int ready_resets = 0;

  function automatic void bench_fail(string text);
    bench_errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // cycle by cycle

  always @(negedge clk) begin
    cycle++;
    checker_enable = !board.in_reset;
    observe();
    offer();
    board.end_cycle(cycle);
    if (cycle > watchdog_end) begin
      $display("ERROR watchdog: test %s still running after %0d cycles, %0d requests waiting", test, cycle, board.outstanding);
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic bit reset_quiet();
    if (board.in_reset)
      return cycle > board.reset_fall + RESET_COMMAND_CYCLES;
    return cycle <= board.reset_rise + 1 && board.reset_rise > board.reset_fall + RESET_COMMAND_CYCLES;
  endfunction

  function automatic void observe();
    for (int c = 0; c < CHANNELS; c++)
      if (cmd_valid[c]) begin
        board.command(c, cmd_data[c], cycle, checker_enable);
        if (!board.in_reset)
          watch_pause_command(c);
      end
    for (int c = 0; c < CHANNELS; c++)
      if (notice_valid[c])
        board.notice(c, int'(notice_tag[16 * c +: 16]), cycle);

    if (reset_quiet()) begin
      for (int p = 0; p < PORTS; p++)
        if (fab_ready[p])
          bench_fail($sformatf("fab%0d_ready high while rst_n holds the top in reset", p));
      if (notice_valid != 0 && (!board.in_reset || cycle > board.reset_fall + RESET_NOTICE_CYCLES))
        bench_fail($sformatf("notice_valid 0x%02h while rst_n holds the top in reset", notice_valid));
      // the notice tags at the top are 0 while its reset is asserted (doc/interface.rst, Reset), a
      // tag left from before a reset included
      if (board.in_reset && cycle > board.reset_fall + RESET_NOTICE_CYCLES)
        for (int c = 0; c < CHANNELS; c++)
          if (notice_tag[16 * c +: 16] != 16'd0)
            bench_fail($sformatf("notice_tag of lane %0d is 0x%04h while rst_n holds the top in reset", c,
                                 notice_tag[16 * c +: 16]));
      for (int c = 0; c < CHANNELS; c++)
        if (cmd_paused[c] && !pause_held[c])
          bench_fail($sformatf("cmd%0d_paused high while rst_n holds the top in reset", c));
    end else if (!board.in_reset) begin
      for (int p = 0; p < PORTS; p++)
        if (fab_ready[p] && first_ready[p] < 0)
          first_ready[p] = cycle;
      for (int c = 0; c < CHANNELS; c++)
        watch_pause(c);
    end
    // the fall of cmdN_paused after cmdN_pause is timed inside a reset too
    if (board.in_reset)
      for (int c = 0; c < CHANNELS; c++)
        if (pause_stage[c] == 3)
          watch_pause(c);
    if (ready_watch && board.started)
      watch_reset_ready();
    for (int c = 0; c < CHANNELS; c++)
      if (pause_held[c])
        watch_held_pause(c);
  endfunction

  // The top's logic is in reset from cycle k+3 until r+3, and the registered readies may rise in r+4.
  // The readies are taken low from the synchronizer's output, so the second check holds them low from
  // k+2 as well.
  function automatic void watch_reset_ready();
    longint offset = cycle - board.reset_fall;
    if (offset < SYNC_RESET_CYCLES || !(board.in_reset || cycle <= board.reset_rise + TOP_RESET_CYCLES))
      return;
    for (int p = 0; p < PORTS; p++)
      if (fab_ready[p] && offset >= TOP_RESET_CYCLES)
        bench_fail($sformatf("fab%0d_ready high in cycle k+%0d of a reset, with the top's logic in reset from cycle k+%0d",
                             p, offset, TOP_RESET_CYCLES));
      else if (fab_ready[p])
        bench_fail($sformatf("fab%0d_ready high in cycle k+%0d of a reset, with the synchronizer's output low from cycle k+%0d",
                             p, offset, SYNC_RESET_CYCLES));
  endfunction

  // once cmdN_paused has risen, nothing leaves the channel until cmdN_pause falls, whatever a reset
  // does meanwhile; the reset's PREA pair follows the fall
  function automatic void watch_held_pause(int c);
    bit holding = pause_stage[c] == 2 || cycle < pause_dropped[c] + PAUSE_RESUME_CYCLES;
    command_t command = decode_command(cmd_data[c]);
    if (cmd_valid[c] && holding)
      bench_fail($sformatf("channel %0d: %s while cmd%0d_pause is held across a reset%s", c, command_text(cmd_data[c]), c,
                           pause_stage[c] == 2 ? "" : $sformatf(", %0d cycles after it fell", cycle - pause_dropped[c])));
    if (pause_stage[c] == 2 && !cmd_paused[c] && !held_fell_reported[c]) begin
      held_fell_reported[c] = 1;
      bench_fail($sformatf("cmd%0d_paused fell while cmd%0d_pause is held across a reset, %0d cycles after rst_n fell", c, c,
                           cycle - board.reset_fall));
    end
    // the partition's r is the top's r+3, and the PREA comes in its r+48 or in q+4, whichever is later
    if (cmd_valid[c] && !holding && command.opcode == OP_PREA && (command.bank >> 5) == 0 && held_prea[c] < 0) begin
      longint due = board.reset_rise + TOP_RESET_CYCLES + RESET_PREA_CYCLE;
      if (pause_dropped[c] + PAUSE_RESUME_CYCLES > due)
        due = pause_dropped[c] + PAUSE_RESUME_CYCLES;
      held_prea[c] = cycle - pause_dropped[c];
      if (cycle < due || cycle > due + 1)
        bench_fail($sformatf("channel %0d: reset PREA in cycle %0d, %0d cycles after cmd%0d_pause fell, expected in cycle %0d",
                             c, cycle, held_prea[c], c, due));
    end
    if (!holding && pause_stage[c] == 0 && !board.in_reset && board.prea_expected[c] == 0)
      pause_held[c] = 0;
  endfunction

  function automatic void watch_pause_command(int c);
    command_t command = decode_command(cmd_data[c]);
    if (cmd_paused[c])
      bench_fail($sformatf("channel %0d: %s while cmd%0d_paused is high", c, command_text(cmd_data[c]), c));
    if (pause_stage[c] != 1)
      return;
    if (command.opcode == OP_ACT || command.opcode == OP_RD || command.opcode == OP_WR) begin
      pause_last_column[c] = cycle;
      if (cycle > pause_raised[c] + PAUSE_COMMAND_CYCLES)
        bench_fail($sformatf("channel %0d: %s %0d cycles after cmd%0d_pause rose", c, command_text(cmd_data[c]),
                             cycle - pause_raised[c], c));
    end
    if (command.opcode == OP_PREA) begin
      int subchannel = command.bank >> 5;
      if (subchannel == 1 && pause_prea[c][0] < 0)
        bench_fail($sformatf("channel %0d: pause PREA of sub-channel 1 before sub-channel 0", c));
      pause_prea[c][subchannel] = cycle;
    end
  endfunction

  function automatic void watch_pause(int c);
    case (pause_stage[c])
      0:
        if (cmd_paused[c])
          bench_fail($sformatf("cmd%0d_paused high without cmd%0d_pause", c, c));
      1:
        if (cmd_paused[c]) begin
          paused_at[c] = cycle;
          pause_stage[c] = 2;
          if (pause_prea[c][0] < 0 || pause_prea[c][1] < 0)
            bench_fail($sformatf("channel %0d: paused without PREA of both sub-channels", c));
          else if (cycle < pause_prea[c][1] + T_RP || cycle > pause_prea[c][1] + T_RP + PAUSED_SLACK_CYCLES)
            bench_fail($sformatf("channel %0d: paused %0d cycles after the second PREA, expected %0d to %0d", c,
                                 cycle - pause_prea[c][1], T_RP, T_RP + PAUSED_SLACK_CYCLES));
          if (board.any_open(c))
            bench_fail($sformatf("channel %0d: paused with a bank open", c));
        end else if (cycle > pause_raised[c] + PAUSE_LIMIT_CYCLES && !pause_late_reported[c]) begin
          pause_late_reported[c] = 1;
          bench_fail($sformatf("channel %0d: not paused %0d cycles after cmd%0d_pause rose", c, PAUSE_LIMIT_CYCLES, c));
        end
      2:
        if (!cmd_paused[c] && !pause_fell_reported[c]) begin
          pause_fell_reported[c] = 1;
          bench_fail($sformatf("cmd%0d_paused fell while cmd%0d_pause is high", c, c));
        end
      3:
        if (!cmd_paused[c]) begin
          if (cycle < pause_dropped[c] + UNPAUSE_EARLIEST)
            bench_fail($sformatf("cmd%0d_paused fell %0d cycles after cmd%0d_pause, expected at least %0d", c,
                                 cycle - pause_dropped[c], c, UNPAUSE_EARLIEST));
          pause_stage[c] = 0;
          pauses_done[c]++;
        end else if (cycle > pause_dropped[c] + UNPAUSE_LATEST) begin
          bench_fail($sformatf("cmd%0d_paused still high %0d cycles after cmd%0d_pause fell", c, cycle - pause_dropped[c], c));
          pause_stage[c] = 0;
        end
      default: ;
    endcase
  endfunction

  function automatic logic [95:0] junk_word();
    logic [95:0] word = {$urandom, $urandom, $urandom};
    word[95] = 1'b0;
    word[93:78] = 16'(JUNK_TAG | $urandom_range(255));
    return word;
  endfunction

  function automatic void offer();
    for (int p = 0; p < PORTS; p++) begin
      if (waiting_words[p].size() > 0 && $urandom_range(99) < offer_percent[p]) begin
        fab_valid[p] = 1'b1;
        fab_data[p] = waiting_words[p][0].word;
        if (head_since[p] < 0)
          head_since[p] = cycle;
        if (cycle >= window_from && cycle < window_to) begin
          window_offers[p]++;
          if (fab_ready[p])
            window_accepts[p]++;
        end
        if (fab_ready[p])
          accept(p, waiting_words[p].pop_front());
      end else if (offer_junk[p] && !fab_ready[p] && $urandom_range(1) == 1) begin
        fab_valid[p] = 1'b1;
        fab_data[p] = junk_word();
      end else begin
        fab_valid[p] = 1'b0;
        fab_data[p] = {$urandom, $urandom, $urandom};
      end
    end
  endfunction

  function automatic void accept(int p, offer_t item);
    longint held = cycle - head_since[p];
    head_since[p] = -1;
    if (held > hold_max[p][item.kind])
      hold_max[p][item.kind] = held;
    if (first_accept[p] < 0)
      first_accept[p] = cycle;
    accepted_words[p]++;
    if (item.word[95])
      board.accept_config(p, item.word, cycle);
    else
      board.accept_request(p, item.word, cycle);
  endfunction

  function automatic void clear_holds();
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 4; k++)
        hold_max[p][k] = 0;
  endfunction

  // stimulus

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge check_clk);
  endtask

  function automatic int push_request(int port, bit write, logic [37:0] address, int kind = ORDINARY);
    offer_t item;
    int tag = next_tag++;
    address[5:0] = 6'($urandom);
    item.word = fabric_request(write, tag, address);
    item.word[77:38] = {8'($urandom), 32'($urandom)};
    item.kind = kind;
    waiting_words[port].push_back(item);
    return tag;
  endfunction

  function automatic void push_config(int port, int target, int value);
    offer_t item;
    item.word = fabric_config(target, value);
    item.word[94:92] = 3'($urandom);
    item.word[87:16] = {8'($urandom), 32'($urandom), 32'($urandom)};
    item.kind = SETTING;
    waiting_words[port].push_back(item);
  endfunction

  function automatic logic [37:0] random_address(int channel = -1, int avoid = -1);
    int chosen = channel;
    while (chosen < 0 || chosen == avoid)
      chosen = $urandom_range(CHANNELS - 1);
    return make_address(chosen, $urandom_range(PROBE_BANK - 1), $urandom_range(16'hffff), $urandom_range(127) << 4);
  endfunction

  function automatic bit random_write();
    return $urandom_range(2) == 0;
  endfunction

  function automatic void note_reset();
    for (int c = 0; c < CHANNELS; c++)
      if (pause_stage[c] == 2 && cmd_pause[c]) begin
        pause_held[c] = 1;
        held_fell_reported[c] = 0;
        held_prea[c] = -1;
        board.prea_deferred[c] = 1;
      end
    board.reset_low(cycle);
  endfunction

  task automatic reset_low();
    rst_n = 1'b0;
    note_reset();
  endtask

  // rst_n falls with the next rising edge of clk, at which the synchronizer samples it low
  task automatic reset_low_at_edge();
    reset_at_edge = 1'b1;
    note_reset();
  endtask

  task automatic reset_high();
    rst_n = 1'b1;
    board.reset_high(cycle);
    first_ready = '{-1, -1};
    first_accept = '{-1, -1};
  endtask

  task automatic power_up();

    // a later test of the same run starts from a reset of the minimum length
    if (clock_running) begin
      reset_low();
      step(RESET_MIN_CYCLES);
      reset_high();
      return;
    end
    rst_n = 1'b0;
    clock_running = 1;
    step(POWER_UP_RESET_CYCLES);
    reset_high();
  endtask

  task automatic drain(int limit = DRAIN_CYCLES);
    longint start = cycle;
    while (waiting_words[0].size() + waiting_words[1].size() + board.outstanding > 0) begin
      if (cycle > start + limit) begin
        bench_fail($sformatf("%0d requests still waiting %0d cycles after the traffic stopped",
                             waiting_words[0].size() + waiting_words[1].size() + board.outstanding, limit));
        return;
      end
      step();
    end
    step(16);
  endtask

  function automatic bit served(int tag);
    return board.requests.exists(tag) && board.requests[tag].served >= 0;
  endfunction

  task automatic wait_served(int tag, int limit);
    longint start = cycle;
    while (!served(tag)) begin
      if (cycle > start + limit) begin
        bench_fail($sformatf("tag 0x%04h not served within %0d cycles", tag, limit));
        return;
      end
      step();
    end
  endtask

  task automatic raise_pause(int c);
    if (!board.any_open(c))
      bench_fail($sformatf("channel %0d has no open row when the pause is raised", c));
    cmd_pause[c] = 1'b1;
    pause_stage[c] = 1;
    pause_raised[c] = cycle;
    pause_prea[c] = '{-1, -1};
    pause_last_column[c] = -1;
    pause_late_reported[c] = 0;
    pause_fell_reported[c] = 0;
  endtask

  task automatic drop_pause(int c);
    if (pause_stage[c] != 2)
      bench_fail($sformatf("channel %0d: pause dropped before cmd%0d_paused rose", c, c));
    cmd_pause[c] = 1'b0;
    pause_stage[c] = 3;
    pause_dropped[c] = cycle;
    $display("pause channel %0d: last ACT, RD or WR %0d cycles after cmd%0d_pause rose, paused after %0d, held %0d cycles",
             c, pause_last_column[c] < 0 ? 0 : pause_last_column[c] - pause_raised[c], c,
             paused_at[c] - pause_raised[c], cycle - paused_at[c]);
  endtask

  function automatic int random_column();
    return $urandom_range(127) << 4;
  endfunction

  // first command of a request that nothing holds back, counted from its fabric handshake
  function automatic int first_command_cycles(int c);
    return FABRIC_TO_PARTITION + SPINE_REGISTERS[c % 4] + FIRST_COMMAND_CYCLE;
  endfunction

  function automatic longint command_after(int c, int bank, int opcode, longint after);
    longint found = -1;
    for (int i = board.history[c].size() - 1; i >= 0 && board.history[c][i].cycle > after; i--)
      if (int'(board.history[c][i].data[44:39]) == bank && int'(board.history[c][i].data[47:45]) == opcode)
        found = board.history[c][i].cycle;
    return found;
  endfunction

  function automatic longint last_command(int c, int bank, int opcode);
    for (int i = board.history[c].size() - 1; i >= 0; i--)
      if (int'(board.history[c][i].data[44:39]) == bank && int'(board.history[c][i].data[47:45]) == opcode)
        return board.history[c][i].cycle;
    return -1;
  endfunction

  task automatic wait_command(int c, int bank, int opcode, longint after);
    longint start = cycle;
    while (command_after(c, bank, opcode, after) < 0) begin
      if (cycle > start + 400) begin
        bench_fail($sformatf("channel %0d: no %s to bank %0d within 400 cycles", c, opcode_name(opcode), bank));
        return;
      end
      step();
    end
  endtask

  // handshake in the given cycle, or later when the port is taken by another channel's request
  task automatic request_at(longint at, int c, bit write, int bank, int row, int column, output int tag);
    while (cycle < at - 1)
      step();
    tag = push_request(c / 4, write, make_address(c, bank, row, column));
    while (!board.requests.exists(tag))
      step();
  endtask

  // the stimulus made this command legal at the request's first command cycle, with no other command due
  task automatic expect_first(int c, int tag, int bank, int opcode);
    longint due = board.requests[tag].accepted + first_command_cycles(c);
    bit found = 0;
    while (cycle < due)
      step();
    for (int i = board.history[c].size() - 1; i >= 0 && board.history[c][i].cycle >= due; i--)
      if (board.history[c][i].cycle == due && int'(board.history[c][i].data[44:39]) == bank
          && int'(board.history[c][i].data[47:45]) == opcode)
        found = 1;
    if (!found) begin
      int index = board.first_command(c, bank, board.requests[tag].accepted);
      bench_fail($sformatf("channel %0d: tag 0x%04h did not issue %s to bank %0d %0d cycles after its handshake; first to the bank: %s after %0d",
                           c, tag, opcode_name(opcode), bank, first_command_cycles(c),
                           index < 0 ? "none" : command_text(board.history[c][index].data),
                           index < 0 ? 0 : board.history[c][index].cycle - board.requests[tag].accepted));
    end
  endtask

  // one bank is closed in the first cycle that tRAS, tRTP and then write recovery allow
  task automatic sweep_bank(int c, int bank);
    int row = 16'h4000 + 4 * bank;
    int lat = first_command_cycles(c);
    int first;
    int second;
    int opcode = !board.bank_open[c][bank] ? OP_ACT : board.bank_row[c][bank] == row ? OP_RD : OP_PRE;

    request_at(cycle + 1, c, 1'b0, bank, row, random_column(), first);
    expect_first(c, first, bank, opcode);
    wait_command(c, bank, OP_RD, board.requests[first].accepted);
    request_at(last_command(c, bank, OP_ACT) + T_RAS - lat, c, 1'b0, bank, row + 1, random_column(), first);
    expect_first(c, first, bank, OP_PRE);
    wait_command(c, bank, OP_RD, board.requests[first].accepted);

    // a late read hit, so that tRTP and not tRAS bounds the next precharge
    request_at(last_command(c, bank, OP_ACT) + T_RAS - T_RTP + 1 - lat, c, 1'b0, bank, row + 1, random_column(), first);
    request_at(board.requests[first].accepted + T_RTP, c, 1'b0, bank, row + 2, random_column(), second);
    expect_first(c, first, bank, OP_RD);
    expect_first(c, second, bank, OP_PRE);
    wait_command(c, bank, OP_RD, board.requests[second].accepted + lat);

    // two write hits, the second one allocated after the first one's WR
    request_at(last_command(c, bank, OP_ACT) + T_RCD + 8 - lat, c, 1'b1, bank, row + 2, 16'h010, first);
    request_at(board.requests[first].accepted + 6, c, 1'b1, bank, row + 2, 16'h020, second);
    expect_first(c, first, bank, OP_WR);
    expect_first(c, second, bank, OP_WR);
    request_at(board.requests[second].accepted + T_WR, c, 1'b0, bank, row + 3, random_column(), first);
    expect_first(c, first, bank, OP_PRE);
    wait_command(c, bank, OP_RD, board.requests[first].accepted);
  endtask

  // one row group for each lane of each score memory
  function automatic int lane_bank(int t);
    return 8 * (t / 4) + 2 * (t % 4);
  endfunction

  function automatic int lane_group(int t);
    return (((t / 4 + t) % 16) << 2) | (t % 4);
  endfunction

  // over-budget requests fill the queue, each followed by a probe to a row group under the threshold
  task automatic fill_queue(int c);
    int held = 0;
    int depth = 0;
    while (depth == 0 && held < 48) begin
      int tag;
      int probe_bank;
      int opcode;
      longint start;
      request_at(cycle + 1, c, 1'b0, lane_bank(held % 32), (lane_group(held % 32) << 10) | (16'h0100 + held),
                 random_column(), tag);
      budget_held.push_back(tag);
      held++;
      step(first_command_cycles(c) + 4);
      probe_bank = 8 * (held % 8) + 1 + 2 * ((held / 8) % 4);
      opcode = board.bank_open[c][probe_bank] ? OP_PRE : OP_ACT;
      request_at(cycle + 1, c, 1'b0, probe_bank, ((40 + held / 32) << 10) | held, random_column(), tag);
      start = cycle;
      while (!served(tag) && cycle < start + 64)
        step();
      if (served(tag))
        expect_first(c, tag, probe_bank, opcode);
      else
        depth = held;
    end
    $display("budget: u_channel%0d held %0d over-budget requests with its queue full", c, depth);
    if (depth < QUEUE_DEPTH_MIN || depth > 40)
      bench_fail($sformatf("channel %0d: the queue held %0d over-budget requests, outside the depths of 24 to 40", c, depth));
  endtask

  task automatic budget_lanes();

    // port 1 offers six threshold packets against one of port 0, which must not wait for all six
    reset_low();
    step(RESET_MIN_CYCLES);
    reset_high();
    push_config(0, REGISTER_WINDOW_LENGTH, 16'hffff);
    push_config(0, REGISTER_THRESHOLD, THRESHOLD_RESET);
    repeat (6)
      push_config(1, REGISTER_THRESHOLD, BUDGET_THRESHOLD);
    step(READY_CYCLES + 300);

    for (int round = 0; round < BUDGET_THRESHOLD; round++) begin
      int tags[$];
      for (int t = 0; t < 32; t++)
        for (int c = 0; c < CHANNELS; c++)
          tags.push_back(push_request(c / 4, random_write(),
                                      make_address(c, lane_bank(t), (lane_group(t) << 10) | (16 * round + t), random_column())));
      foreach (tags[i])
        wait_served(tags[i], 1500);
    end

    sweeps_running = CHANNELS;
    for (int c = 0; c < CHANNELS; c++)
      fork
        automatic int channel = c;
        begin
          fill_queue(channel);
          sweeps_running--;
        end
      join_none
    while (sweeps_running > 0)
      step();

    step(200);
    foreach (budget_held[i])
      if (served(budget_held[i]))
        bench_fail($sformatf("tag 0x%04h to a row group at the threshold was served", budget_held[i]));
    push_config(0, REGISTER_THRESHOLD, THRESHOLD_RESET);
    drain();
  endtask

  // the stimulus made this command legal in the given cycle, with no other command due
  task automatic expect_command(int c, int bank, int opcode, longint at);
    longint found;
    while (cycle < at)
      step();
    found = command_after(c, bank, opcode, at - 1);
    if (found != at)
      bench_fail($sformatf("channel %0d: no %s to bank %0d in cycle %0d, the first cycle that its timing allows",
                           c, opcode_name(opcode), bank, at));
  endtask

  // Entries are taken lowest first, so over-budget requests hold entries 0 to 8 and 10 to 19 of u_channel3
  // around a request in entry 9. Three more to its address take entries 20 to 22 and fill the bank, and a
  // younger hit to its row waits at the input and reuses entry 9 once the first is served. The older hits
  // must still go first.
  task automatic reused_entry();
    int channel = 3;
    int bank = 44;
    int row = 16'h2c40;
    int column = 16'h350;
    int primers[$];
    int hits[$];
    int late;

    reset_low();
    step(RESET_MIN_CYCLES);
    reset_high();
    offer_percent = '{100, 100};
    offer_junk = '{0, 0};
    push_config(0, REGISTER_THRESHOLD, 1);
    step(READY_CYCLES);

    // one ACT puts each held row group at the threshold
    for (int k = 0; k < HELD_ENTRIES; k++)
      primers.push_back(push_request(0, 1'b0, make_address(channel, 2 * k + 1, (HELD_GROUP << 10) | k, random_column())));
    foreach (primers[i])
      wait_served(primers[i], 400);
    step(8);

    for (int k = 0; k < HELD_ENTRIES; k++) begin
      if (k == 9)
        hits.push_back(push_request(0, 1'b0, make_address(channel, bank, row, column)));
      void'(push_request(0, 1'b0, make_address(channel, 2 * k + 1, (HELD_GROUP << 10) | (k + 32), random_column())));
    end
    repeat (BANK_LIMIT - 1)
      hits.push_back(push_request(0, 1'b0, make_address(channel, bank, row, column)));
    late = push_request(0, 1'b0, make_address(channel, bank, row, column ^ 16'h400));
    wait_served(late, 400);
    foreach (hits[i])
      if (!served(hits[i]) || board.requests[hits[i]].served > board.requests[late].served)
        bench_fail($sformatf("channel %0d: hit tag 0x%04h, allocated before tag 0x%04h, was not served before it",
                             channel, hits[i], late));
    $display("order: hits to bank %0d served in cycles %0d %0d %0d %0d, the one that reused an entry in cycle %0d", bank,
             board.requests[hits[0]].served, board.requests[hits[1]].served, board.requests[hits[2]].served,
             board.requests[hits[3]].served, board.requests[late].served);

    push_config(0, REGISTER_THRESHOLD, THRESHOLD_RESET);
    drain();
  endtask

  // With a threshold of 1, one ACT in epoch 0 puts a row group at the threshold, and one epoch of decay
  // at rate 1 takes it back under. Another row of that group in epoch 1 must be opened without waiting.
  task automatic decay_release();
    int bank = 45;
    int primers [CHANNELS];
    longint epoch_end;

    reset_low();
    step(RESET_MIN_CYCLES);
    reset_high();
    offer_percent = '{100, 100};
    push_config(0, REGISTER_WINDOW_LENGTH, 256);
    push_config(0, REGISTER_THRESHOLD, 1);
    for (int c = 0; c < CHANNELS; c++)
      primers[c] = push_request(c / 4, 1'b0, make_address(c, bank, (RELEASE_GROUP << 10) | 1, random_column()));
    foreach (primers[c])
      wait_served(primers[c], 400);
    epoch_end = board.epoch_base + PHASE_EARLIEST + board.window_length;
    foreach (primers[c])
      if (board.requests[primers[c]].served >= epoch_end)
        bench_fail($sformatf("channel %0d: the row group was not filled before epoch 0 could end", c));

    // epoch 1 under every phase that the budget model allows
    while (cycle < board.epoch_base + PHASE_LATEST + board.window_length + 8)
      step();
    sweeps_running = CHANNELS;
    for (int c = 0; c < CHANNELS; c++)
      fork
        automatic int channel = c;
        begin
          int tag;
          longint precharge;
          request_at(cycle + 1, channel, 1'b0, bank, (RELEASE_GROUP << 10) | 2, random_column(), tag);
          precharge = board.requests[tag].accepted + first_command_cycles(channel);
          expect_first(channel, tag, bank, OP_PRE);
          expect_command(channel, bank, OP_ACT, precharge + T_RP);
          sweeps_running--;
        end
      join_none
    while (sweeps_running > 0)
      step();
    $display("config: u_channel0 opened its row group filled in epoch 0 again %0d cycles after rst_n rose",
             command_after(0, bank, OP_ACT, board.requests[primers[0]].served) - board.reset_rise);
    drain();
  endtask

  // score memory words with one lane filled in epoch 0, and the requests that later touch them
  typedef struct {
    int channel;
    int bank;
    int group;
    int fill_row;
    longint act;
  } victim_t;

  victim_t victims[$];
  longint accept_at[$];

  // Channels 0 to 3: each macro gets one ACT in the first sweep pass, at epoch 4, timed so that its
  // update reads its word just as the sweep writes it, under one of 32 guesses of the cycle in which
  // the pass starts (the ports do not show it). The sweep of an idle macro reads word w in cycle
  // start + w, one cycle later once the update's own lookup has taken the read port, and writes it two
  // cycles after its read. Words 40 + 10m keep the PRE, ACT and RD of the eight updates of a channel
  // in different cycles.
  function automatic void plan_updates();
    for (int c = 0; c < 4; c++)
      for (int m = 0; m < 8; m++) begin
        victim_t victim;
        int word = 40 + 10 * m;
        int guess = 8 * c + m - SWEEP_GUESSES / 2;
        longint start = board.epoch_base + 4 * SCORE_WINDOW + SWEEP_START + SPINE_REGISTERS[c] + guess;
        victim.channel = c;
        victim.bank = 8 * m + word / 16;
        victim.group = 4 * (word % 16) + 1;
        victim.fill_row = (victim.group << 10) | 16'h0011;
        victim.act = start + word + 3;
        victims.push_back(victim);
        accept_at.push_back(victim.act - T_RP - first_command_cycles(c));
      end
  endfunction

  int reset_first [CHANNELS];
  int reset_second [CHANNELS];

  // every channel opens a row as soon as it takes requests, and a second row of that group must wait
  // for the partition's first epoch change
  task automatic epoch_after_reset();
    int group = 5;
    for (int c = 0; c < CHANNELS; c++)
      reset_first[c] = push_request(c / 4, 1'b0, make_address(c, RESET_BANK, (group << 10) | 1, random_column()));
    for (int c = 0; c < CHANNELS; c++)
      reset_second[c] = push_request(c / 4, 1'b0, make_address(c, RESET_BANK, (group << 10) | 2, random_column()));
  endtask

  task automatic epoch_after_reset_check();
    longint earliest = board.epoch_base + PHASE_EARLIEST + SCORE_WINDOW;
    longint latest = board.epoch_base + PHASE_LATEST + SCORE_WINDOW + RELEASE_SLACK;
    for (int c = 0; c < CHANNELS; c++)
      wait_served(reset_second[c], 2 * SCORE_WINDOW);
    for (int c = 0; c < CHANNELS; c++) begin
      longint served_first = board.requests[reset_first[c]].served;
      longint opened = command_after(c, RESET_BANK, OP_ACT, served_first);
      if (served_first >= earliest)
        bench_fail($sformatf("channel %0d: the first request after reset was served in cycle %0d, after epoch 0 could end",
                             c, served_first));
      if (opened < earliest || opened > latest)
        bench_fail($sformatf("channel %0d: a second ACT to a row group at the threshold in cycle %0d, outside the first epoch change (cycles %0d to %0d)",
                             c, opened, earliest, latest));
      if (c == 0)
        $display("score: u_channel0 opened the held row group %0d cycles after rst_n rose", opened - board.reset_rise);
    end
  endtask

  // row hits to the open rows of one macro on channels 5 and 7, alternating its two bank groups
  task automatic keep_macro_busy(longint stop);
    int busy [2] = '{5, 7};
    int tags[$];
    for (int k = 0; cycle < stop; k++) begin
      int c = busy[(k / 8) % 2];
      int bank = 8 * VICTIM_MACRO + (k % 2) * 4 + (k / 2) % 4;
      int waiting = 0;
      foreach (tags[i])
        if (!served(tags[i]))
          waiting++;
      while (waiting_words[1].size() > 0)
        step();
      if (waiting < 12 && board.bank_open[c][bank])
        tags.push_back(push_request(1, 1'b0, make_address(c, bank, board.bank_row[c][bank], random_column())));
      else
        step();
    end
  endtask

  task automatic run_score();
    int fills[$];
    int held [CHANNELS];
    longint start;
    power_up();
    push_config(0, REGISTER_WINDOW_LENGTH, SCORE_WINDOW);
    push_config(1, REGISTER_THRESHOLD, 1);
    epoch_after_reset();

    // one lane of each word filled in epoch 0; channels 4 to 7 fill all eight banks of one macro
    plan_updates();
    for (int c = 4; c < CHANNELS; c++)
      for (int j = 0; j < 8; j++) begin
        victim_t victim;
        victim.channel = c;
        victim.bank = 8 * VICTIM_MACRO + j;
        victim.group = 4 * (4 + j) + 1;
        victim.fill_row = (victim.group << 10) | 16'h0022;
        victim.act = -1;
        victims.push_back(victim);
      end
    foreach (victims[i])
      fills.push_back(push_request(victims[i].channel / 4, 1'b0,
                                   make_address(victims[i].channel, victims[i].bank, victims[i].fill_row, random_column())));
    foreach (fills[i])
      wait_served(fills[i], SCORE_WINDOW);
    epoch_after_reset_check();
    foreach (fills[i])
      if (board.requests[fills[i]].served >= board.epoch_base + PHASE_EARLIEST + SCORE_WINDOW)
        bench_fail($sformatf("tag 0x%04h filled its lane after epoch 0 could end", fills[i]));

    // the pass at epoch 4: timed updates on channels 0 to 3, row hits keeping the read port of the
    // filled macro busy on channels 5 and 7
    start = board.epoch_base + 4 * SCORE_WINDOW;
    while (cycle < start - 64)
      step();
    fork
      begin
        int order[$];
        foreach (accept_at[i])
          order.push_back(i);
        order.sort() with (accept_at[item]);
        foreach (order[k]) begin
          victim_t victim = victims[order[k]];
          while (cycle < accept_at[order[k]] - 1)
            step();
          void'(push_request(0, 1'b0, make_address(victim.channel, victim.bank, (victim.group - 1) << 10 | 16'h0033,
                                                   random_column())));
        end
      end
      keep_macro_busy(start + 400);
    join
    foreach (victims[i])
      if (victims[i].act >= 0) begin
        if (command_after(victims[i].channel, victims[i].bank, OP_ACT, victims[i].act - 1) != victims[i].act)
          bench_fail($sformatf("channel %0d: no ACT to bank %0d in cycle %0d, where the update was timed against the sweep",
                               victims[i].channel, victims[i].bank, victims[i].act));
      end

    // epoch 8: a lane of age 8 that missed the pass at epoch 4 would read as age 0 and hold its row group
    while (cycle < board.epoch_base + PHASE_LATEST + 8 * SCORE_WINDOW + 200)
      step();
    sweeps_running = CHANNELS;
    for (int c = 0; c < CHANNELS; c++)
      fork
        automatic int channel = c;
        begin
          foreach (victims[i])
            if (victims[i].channel == channel) begin
              int tag;
              longint precharge;
              request_at(cycle + 1, channel, 1'b0, victims[i].bank, victims[i].fill_row + 1, random_column(), tag);
              precharge = board.requests[tag].accepted + first_command_cycles(channel);
              expect_first(channel, tag, victims[i].bank, OP_PRE);
              expect_command(channel, victims[i].bank, OP_ACT, precharge + T_RP);
            end
          sweeps_running--;
        end
      join_none
    while (sweeps_running > 0)
      step();
    $display("score: %0d lanes filled in epoch 0 opened again without delay at epoch 8", victims.size());

    // Epoch 12: a decay-rate write 100 cycles before the wrap leaves its pass unfinished when the
    // epoch changes at the port, so the pass turns overdue beside the busy macros and must end within
    // 256 cycles. A row group held at the threshold since epoch 11 is released only after it.
    start = board.epoch_base + 12 * SCORE_WINDOW;
    while (cycle < start - SCORE_WINDOW + 100)
      step();
    for (int c = 0; c < CHANNELS; c++)
      held[c] = push_request(c / 4, 1'b0, make_address(c, RATE_BANK, (RATE_GROUP << 10) | 1, random_column()));
    foreach (held[c])
      wait_served(held[c], SCORE_WINDOW);
    for (int c = 0; c < CHANNELS; c++)
      held[c] = push_request(c / 4, 1'b0, make_address(c, RATE_BANK, (RATE_GROUP << 10) | 2, random_column()));
    fork
      keep_macro_busy(start + 400);
      begin
        while (cycle < start - 100)
          step();
        push_config(0, REGISTER_DECAY_RATE, 2);
      end
    join
    foreach (held[c]) begin
      longint earliest = start + PHASE_EARLIEST;
      longint latest = start + PHASE_LATEST + 256 + RELEASE_SLACK;
      longint opened;
      wait_served(held[c], SCORE_WINDOW);
      opened = command_after(c, RATE_BANK, OP_ACT, board.requests[held[c]].accepted);
      if (opened < earliest || opened > latest)
        bench_fail($sformatf("channel %0d: a row group held across the rate write opened in cycle %0d, outside cycles %0d to %0d",
                             c, opened, earliest, latest));
      if (c == 5)
        $display("score: u_channel5 opened the held row group %0d cycles after epoch 12 could begin", opened - earliest);
    end
    drain();
  endtask

  // runs

  task automatic run_workload();
    longint start;
    longint stop;
    power_up();
    start = cycle;
    while (cycle < start + 2500) begin
      for (int p = 0; p < PORTS; p++)
        while (waiting_words[p].size() < 2)
          void'(push_request(p, random_write(), random_address()));
      step();
    end
    stop = cycle;
    drain();
    $display("FIGURE workload_requests %0d", accepted_words[0] + accepted_words[1]);
    $display("FIGURE workload_from_ns %0d", longint'((start + READY_CYCLES) * period_ns));
    $display("FIGURE workload_to_ns %0d", longint'(stop * period_ns));
    $display("workload: %0d and %0d requests accepted on the two ports in %0d cycles",
             accepted_words[0], accepted_words[1], stop - start);
  endtask

  function automatic int channel_waiting(int c);
    int count = 0;
    for (int b = 0; b < 64; b++)
      count += board.bank_waiting[c][b];
    return count;
  endfunction

  // a random row miss to a channel other than the one the other port offers, never a fifth to a bank
  // or a 25th to a channel
  function automatic logic [37:0] peak_address(int avoid);
    int open [$];
    int channel;
    int bank;
    for (int c = 0; c < CHANNELS; c++)
      if (c != avoid && channel_waiting(c) < QUEUE_DEPTH_MIN)
        open.push_back(c);
    if (open.size() == 0)
      return random_address(-1, avoid);
    channel = open[$urandom_range(open.size() - 1)];
    do
      bank = $urandom_range(PROBE_BANK - 1);
    while (board.bank_waiting[channel][bank] >= BANK_LIMIT);
    return make_address(channel, bank, $urandom_range(16'hffff), $urandom_range(127) << 4);
  endfunction

  // Both ports offer a word in every cycle, to two different channels, and no bank or queue is
  // offered more than it holds. By the specification no port may then stall, so each must accept
  // every word of the steady window, a quarter of a request a cycle for each channel.
  task automatic run_peak();
    int lowest = 1000;
    power_up();
    step(READY_CYCLES);
    window_from = cycle + PEAK_SETTLE_CYCLES;
    window_to = cycle + PEAK_CYCLES;
    while (cycle < window_to) begin
      for (int p = 0; p < PORTS; p++)
        if (waiting_words[p].size() == 0) begin
          int other = -1;
          if (waiting_words[1 - p].size() > 0)
            other = address_channel(waiting_words[1 - p][0].word[37:0]);
          void'(push_request(p, random_write(), peak_address(other)));
        end
      step();
    end
    drain();

    for (int p = 0; p < PORTS; p++) begin
      int permille = window_accepts[p] * 1000 / int'(window_to - window_from);
      $display("peak: port %0d offered %0d words and accepted %0d in cycles %0d to %0d", p, window_offers[p],
               window_accepts[p], window_from, window_to - 1);
      if (permille < lowest)
        lowest = permille;
    end
    for (int c = 0; c < CHANNELS; c++)
      $display("peak: u_channel%0d issued %0d commands in the window", c, board.commands_between(c, window_from, window_to));
    $display("FIGURE peak_accept_permille %0d", lowest);
    $display("FIGURE peak_requests %0d", window_accepts[0] + window_accepts[1]);
    $display("FIGURE peak_from_ns %0d", longint'(window_from * period_ns));
    $display("FIGURE peak_to_ns %0d", longint'(window_to * period_ns));
    if (lowest < 1000)
      bench_fail($sformatf("a fabric port accepted %0d words per 1000 cycles of the peak stream, with no bank or queue full", lowest));
  endtask

  task automatic run_throughput();
    int channels [PORTS] = '{3, 7};
    int rate [PORTS];
    int lowest;
    longint first [PORTS] = '{-1, -1};
    power_up();
    for (int i = 0; i < 1700; i++)
      for (int p = 0; p < PORTS; p++) begin
        int bank = ((i & 1) << 5) | (((i >> 1) & 7) << 2);
        void'(push_request(p, 1'b0, make_address(channels[p], bank, 16'h0040 + (bank >> 2), $urandom_range(127) << 4)));
      end
    while (first[0] < 0 || first[1] < 0 || cycle < first[0] + 1300 || cycle < first[1] + 1300) begin
      for (int p = 0; p < PORTS; p++)
        if (first[p] < 0 && board.history[channels[p]].size() > 2)
          first[p] = board.history[channels[p]][2].cycle;
      step();
    end
    lowest = 1000;
    for (int p = 0; p < PORTS; p++) begin
      rate[p] = board.commands_between(channels[p], first[p] + 300, first[p] + 1300);
      $display("throughput: u_channel%0d issued %0d commands in cycles %0d to %0d", channels[p], rate[p],
               first[p] + 300, first[p] + 1299);
      if (rate[p] < lowest)
        lowest = rate[p];
    end
    $display("FIGURE issue_rate_permille %0d", lowest);
    drain();
  endtask

  task automatic run_hammer();
    int channel = 2;
    int bank = 9;
    int group = 17;
    int hammer_tags[$];
    power_up();
    push_config(0, REGISTER_WINDOW_LENGTH, 256);
    push_config(0, REGISTER_THRESHOLD, 4);
    step(READY_CYCLES);
    clear_holds();
    for (int h = 0; h < 20; h++) begin
      hammer_tags.push_back(push_request(0, 1'b0, make_address(channel, bank, (group << 10) | (h + 1), $urandom_range(127) << 4), HAMMER));
      repeat (3)
        void'(push_request(0, random_write(), random_address(-1, channel)));
    end
    offer_percent[1] = 50;
    while (waiting_words[0].size() > 0) begin
      while (waiting_words[1].size() < 2)
        void'(push_request(1, random_write(), random_address(-1, channel)));
      step();
    end
    drain();
    $display("FIGURE hammer_hold_cycles %0d", hold_max[0][ORDINARY]);
    $display("FIGURE hammer_other_port_hold_cycles %0d", hold_max[1][ORDINARY]);
    $display("hammer: 20 requests to 20 rows of row group %0d of bank %0d on u_channel%0d, the last served in cycle %0d",
             group, bank, channel, board.requests[hammer_tags[$]].served);
    if (hold_max[1][ORDINARY] > OTHER_PORT_HOLD_LIMIT)
      bench_fail($sformatf("port 1 carries no request for u_channel%0d but was held %0d cycles", channel, hold_max[1][ORDINARY]));
    offer_percent[1] = 100;
    budget_lanes();
  endtask

  task automatic run_config();
    int hot_channel [4] = '{0, 3, 4, 7};
    int hot_bank [4] = '{5, 40, 17, 58};
    int hot_group [4] = '{9, 50, 33, 2};
    int hot_tags[$];
    probe_t probes[$];
    longint start;
    power_up();
    push_config(0, REGISTER_WINDOW_LENGTH, 256);
    push_config(1, REGISTER_DECAY_RATE, 3);
    step(READY_CYCLES);
    offer_percent = '{60, 60};
    start = cycle;
    while (cycle < start + 2600) begin
      longint now = cycle - start;
      if (now == 800 || now == 1300 || now == 1900 || now == 2300) begin
        probe_t probe;
        case (now)
          800: push_config(0, REGISTER_THRESHOLD, 4);
          1300: push_config(0, REGISTER_DECAY_RATE, 1);
          1900: push_config(0, REGISTER_THRESHOLD, 16'hf003);
          default: begin
            push_config(0, REGISTER_THRESHOLD, 16'h1000);
            push_config(0, REGISTER_DECAY_RATE, 16'h0030);
            push_config(0, REGISTER_WINDOW_LENGTH, 200);
            push_config(0, 3, 2);
            push_config(0, 15, 1);
          end
        endcase
        probe.channel = $urandom_range(CHANNELS - 1);
        probe.tag = push_request(0, 1'b0, make_address(probe.channel, PROBE_BANK, (now / 100) << 10, 0), PROBE);
        probe.after_ring = now != 2300;
        probes.push_back(probe);
      end
      hot_tags = hot_tags.find(tag) with (!served(tag));
      for (int p = 0; p < PORTS; p++)
        while (waiting_words[p].size() < 2) begin
          if (hot_tags.size() < HOT_WAITING && $urandom_range(1) == 1) begin
            int which = $urandom_range(3);
            hot_tags.push_back(push_request(p, random_write(), make_address(hot_channel[which], hot_bank[which],
                                                                            (hot_group[which] << 10) | $urandom_range(1023),
                                                                            $urandom_range(127) << 4)));
          end else begin
            logic [37:0] address = random_address();
            while (address_bank(address) inside {hot_bank})
              address = random_address();
            void'(push_request(p, random_write(), address));
          end
        end
      step();
    end
    drain(6000);

    foreach (probes[i]) begin
      int index = board.first_command(probes[i].channel, PROBE_BANK, board.requests[probes[i].tag].accepted);
      longint packet = -1;
      if (!probes[i].after_ring)
        continue;
      foreach (board.thresholds[k])
        if (board.thresholds[k].order == board.requests[probes[i].tag].order - 1)
          packet = board.thresholds[k].accepted;
      foreach (board.rates[k])
        if (board.rates[k].order == board.requests[probes[i].tag].order - 1)
          packet = board.rates[k].accepted;
      if (packet < 0 || index < 0)
        bench_fail($sformatf("probe tag 0x%04h: no packet before it or no command for it", probes[i].tag));
      else begin
        longint first = board.history[probes[i].channel][index].cycle;
        $display("config: request after a ring packet issued its first command %0d cycles after the packet", first - packet);
        if (first < packet + RING_HOLD_CYCLES)
          bench_fail($sformatf("tag 0x%04h after a ring packet issued %0d cycles after it, before the packet could return",
                               probes[i].tag, first - packet));
      end
    end
    decay_release();
  endtask

  task automatic run_reset();
    int hot_rows [CHANNELS];
    longint start;
    longint fall;
    foreach (hot_rows[c])
      hot_rows[c] = $urandom_range(16'hffff);
    offer_junk = '{1, 1};
    power_up();
    start = cycle;
    fall = start + 700 + $urandom_range(15);
    while (cycle < start + 1300) begin
      if (cycle == fall) begin
        $display("reset: rst_n falls in cycle %0d with %0d requests waiting", cycle, board.outstanding);
        reset_low();
      end
      if (cycle == fall + RESET_MIN_CYCLES)
        reset_high();
      for (int p = 0; p < PORTS; p++)
        while (waiting_words[p].size() < 2) begin
          logic [37:0] address = random_address();
          if ($urandom_range(1) == 1) begin
            int c = address_channel(address);
            address = make_address(c, 8 * p + 1, hot_rows[c], $urandom_range(127) << 4);
          end
          void'(push_request(p, random_write(), address));
        end
      step();
    end
    drain();
    for (int p = 0; p < PORTS; p++) begin
      $display("reset: fab%0d_ready rose %0d cycles after rst_n, first word accepted in cycle %0d", p,
               first_ready[p] - board.reset_rise, first_accept[p]);
      if (first_ready[p] < 0 || first_accept[p] != first_ready[p])
        bench_fail($sformatf("port %0d: the word offered in the first ready cycle %0d was accepted in cycle %0d",
                             p, first_ready[p], first_accept[p]));
    end
  endtask

  task automatic run_order();
    logic [37:0] hot [8];
    hot[0] = make_address(1, 5, 16'h0100, 16'h040);
    hot[1] = make_address(1, 5, 16'h0200, 16'h040);
    hot[2] = make_address(1, 12, 16'h0300, 16'h010);
    hot[3] = make_address(1, 12, 16'h0300, 16'h020);
    hot[4] = make_address(6, 33, 16'h1100, 16'h7f0);
    hot[5] = make_address(6, 33, 16'h2200, 16'h7f0);
    hot[6] = make_address(6, 60, 16'hffff, 16'h100);
    hot[7] = make_address(3, 0, 16'h0000, 16'h000);
    power_up();
    offer_percent = '{70, 70};
    offer_junk = '{1, 1};
    for (int i = 0; i < 450; i++)
      for (int p = 0; p < PORTS; p++)
        void'(push_request(p, random_write(), $urandom_range(1) == 1 ? hot[$urandom_range(7)] : random_address()));
    drain();

    // every queue full, six banks a channel cycling through three rows, so that addresses repeat
    offer_percent = '{100, 100};
    offer_junk = '{0, 0};
    for (int i = 0; i < 120; i++)
      for (int c = 0; c < CHANNELS; c++) begin
        int bank = 9 * (i % 6) + c % 4;
        void'(push_request(c / 4, random_write(), make_address(c, bank, 16'h0100 * (1 + (i / 6) % 3) + c, 16'h040)));
      end
    drain();
    reused_entry();
  endtask

  // The bound runs from allocation, which the ports do not show. Each miss is therefore offered alone,
  // once its bank holds at most three requests, so that it is allocated in the cycle after it reaches
  // the partition port. Hits resume behind it and keep the row open until the miss turns urgent.
  task automatic run_wait_bound();
    int channel = 5;
    int bank = 20;
    int miss_ports [2] = '{0, 1};
    int miss_at [2] = '{300, 650};
    bit miss_writes [2] = '{1'b0, 1'b1};
    int miss_rows [2] = '{16'h4567, 16'h89ab};
    int miss_columns [2] = '{16'h200, 16'h310};
    int misses [2];
    int hits[$];
    int missed = 0;
    bit quiet = 0;
    longint start;
    longint worst = 0;
    power_up();
    start = cycle;
    while (cycle < start + 1100) begin
      int waiting_hits = 0;
      foreach (hits[i])
        if (!served(hits[i]))
          waiting_hits++;
      if (missed < 2 && cycle == start + miss_at[missed])
        quiet = 1;
      if (quiet) begin
        if (waiting_words[0].size() + waiting_words[1].size() == 0 && board.bank_waiting[channel][bank] < BANK_LIMIT) begin
          misses[missed] = push_request(miss_ports[missed], miss_writes[missed],
                                        make_address(channel, bank, miss_rows[missed], miss_columns[missed]));
          missed++;
          quiet = 0;
        end
      end else begin
        if (waiting_hits < 6)
          hits.push_back(push_request(1, 1'b0, make_address(channel, bank, 16'h0123, $urandom_range(127) << 4)));
        if ((cycle - start) % 16 == 0)
          hits.push_back(push_request(0, 1'b0, make_address(channel, bank, 16'h0123, $urandom_range(127) << 4)));
      end
      step();
    end
    drain();
    if (missed < 2)
      bench_fail($sformatf("only %0d of the two misses were offered", missed));
    for (int i = 0; i < missed; i++) begin
      longint allocated = board.requests[misses[i]].accepted + FABRIC_TO_PARTITION + SPINE_REGISTERS[channel % 4] + 1;
      longint waited = board.requests[misses[i]].served - allocated;
      $display("wait_bound: miss tag 0x%04h allocated in cycle %0d and served %0d cycles later", misses[i], allocated, waited);
      if (waited > worst)
        worst = waited;
      if (waited < URGENT_AGE)
        bench_fail($sformatf("miss tag 0x%04h served %0d cycles after allocation, before it could be urgent, so no hit held it",
                             misses[i], waited));
      if (waited > WAIT_BOUND)
        bench_fail($sformatf("miss tag 0x%04h waited %0d cycles from allocation beside the hot page", misses[i], waited));
    end
    $display("FIGURE wait_bound_cycles %0d", worst);
  endtask

  task automatic run_latency();
    int worst = 0;
    power_up();

    // the longest window, so that no epoch change meets a lookup during the run
    push_config(0, REGISTER_WINDOW_LENGTH, 16'hffff);
    step(READY_CYCLES);
    for (int c = 0; c < CHANNELS; c++) begin
      int channel_worst = 0;
      for (int p = 0; p < PORTS; p++)
        for (int hit = 0; hit < 2; hit++) begin
          int bank = (p << 5) | (c << 2) | 1;
          int row = 16'h0800 * c + 16'h0010 * p + 1;
          int column = hit ? 16'h7f0 : 16'h120;
          int tag = push_request(p, hit, make_address(c, bank, row, column));
          int index;
          wait_served(tag, 400);
          index = board.first_command(c, -1, board.requests[tag].accepted - 1);
          if (index < 0)
            bench_fail($sformatf("channel %0d: no command for tag 0x%04h", c, tag));
          else begin
            logic [47:0] first = board.history[c][index].data;
            int delay = int'(board.history[c][index].cycle - board.requests[tag].accepted);
            logic [47:0] expected = hit ? {3'(OP_WR), 6'(bank), 16'h0, 11'(column), 12'h0}
                                        : {3'(OP_ACT), 6'(bank), 16'(row), 11'h0, 12'h0};
            if (first != expected)
              bench_fail($sformatf("channel %0d: first command %s, expected %s", c, command_text(first), command_text(expected)));
            if (delay > channel_worst)
              channel_worst = delay;
          end
          step(30);
        end
      $display("latency: u_channel%0d first command %0d cycles after the fabric handshake", c, channel_worst);
      if (channel_worst > worst)
        worst = channel_worst;
    end
    $display("FIGURE first_command_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      bench_fail($sformatf("first command %0d cycles after the handshake without contention", worst));

    // every bank of every channel, the channels of one port started a few cycles apart
    sweeps_running = CHANNELS;
    for (int c = 0; c < CHANNELS; c++)
      fork
        automatic int channel = c;
        begin
          step(1 + 7 * (channel % 4));
          for (int bank = 0; bank < 64; bank++)
            sweep_bank(channel, bank);
          sweeps_running--;
        end
      join_none
    while (sweeps_running > 0)
      step();
    drain();
  endtask

  task automatic run_pause();
    int paused_channels [2] = '{1, 6};
    longint start;
    power_up();
    offer_percent = '{60, 60};
    offer_junk = '{1, 1};
    start = cycle;
    while (cycle < start + 1100) begin
      longint now = cycle - start;
      if (now == 350)
        raise_pause(1);
      if (now == 390)
        raise_pause(6);
      foreach (paused_channels[i]) begin
        int c = paused_channels[i];
        if (pause_stage[c] == 2 && cycle == paused_at[c] + 150 - 30 * i)
          drop_pause(c);
      end
      for (int p = 0; p < PORTS; p++)
        while (waiting_words[p].size() < 2) begin
          logic [37:0] address = random_address();
          if ($urandom_range(9) < 6) begin
            int c = paused_channels[$urandom_range(1)];
            int bank = $urandom_range(3) * 9;
            address = make_address(c, bank, 16'h0500 + bank, $urandom_range(127) << 4);
          end
          void'(push_request(p, random_write(), address));
        end
      step();
    end
    drain();
    foreach (paused_channels[i])
      if (pauses_done[paused_channels[i]] != 1)
        bench_fail($sformatf("channel %0d went through %0d pauses, expected one", paused_channels[i], pauses_done[paused_channels[i]]));
  endtask

  task automatic run_shift();
    longint start;
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    repeat (300) begin
      scan_in = 16'($urandom);
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    #5;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #5;
    power_up();
    start = cycle;
    while (cycle < start + 600) begin
      for (int p = 0; p < PORTS; p++)
        while (waiting_words[p].size() < 2)
          void'(push_request(p, random_write(), random_address()));
      step();
    end
    drain();
  endtask

  // both ports offer a word in every cycle, to channels and banks with room, so neither port stalls
  function automatic void feed_peak();
    for (int p = 0; p < PORTS; p++)
      if (waiting_words[p].size() == 0) begin
        int other = -1;
        if (waiting_words[1 - p].size() > 0)
          other = address_channel(waiting_words[1 - p][0].word[37:0]);
        void'(push_request(p, random_write(), peak_address(other)));
      end
  endfunction

  // Both readies are high when rst_n falls, and the ports go on offering through the reset. The odd
  // rounds take rst_n low together with a rising edge of clk, the even ones a quarter cycle before it.
  // The synchronizer samples it low first at that edge either way, in cycle k.
  task automatic run_reset_ready();
    power_up();
    ready_watch = 1;
    for (int round = 0; round < 4; round++) begin
      longint fall = board.reset_rise + READY_CYCLES + 150 + $urandom_range(40);
      while (cycle < fall) begin
        feed_peak();
        step();
      end
      if (!fab_ready[0] || !fab_ready[1])
        bench_fail($sformatf("fab0_ready %0b and fab1_ready %0b before the reset, so the run tests nothing",
                             fab_ready[0], fab_ready[1]));
      if (round % 2 == 1)
        reset_low_at_edge();
      else
        reset_low();
      repeat (RESET_MIN_CYCLES) begin
        feed_peak();
        step();
      end
      reset_high();
      ready_resets++;
    end
    while (cycle < board.reset_rise + READY_CYCLES + 100) begin
      feed_peak();
      step();
    end
    ready_watch = 0;
    drain();
    for (int p = 0; p < PORTS; p++)
      if (first_ready[p] < 0 || first_accept[p] != first_ready[p])
        bench_fail($sformatf("port %0d: the word offered in the first ready cycle %0d was accepted in cycle %0d",
                             p, first_ready[p], first_accept[p]));
    $display("reset_ready: %0d resets with both ports offering, half of them at a rising edge of clk", ready_resets);
  endtask

  // Threshold packets on port 0, first back to back, each forwarded once the one before has returned
  // round the ring, then one every pace cycles for a few slower paces, with row misses to u_channel3 at
  // the full rate on port 1. The misses go to the even banks, so that a bank often holds two of them.
  // The ports do not show allocation, so port 1 offers a request only while the channel holds fewer
  // than QUEUE_DEPTH_MIN requests and its bank fewer than BANK_LIMIT, those still in the spine
  // included. Every request is then allocated in the cycle after it reaches the partition port,
  // FABRIC_TO_PARTITION plus the spine registers after its fabric handshake, and the bound of 512
  // cycles runs from there.
  task automatic run_config_storm();
    int channel = 3;
    int paces [5] = '{0, 28, 44, 48, 52};
    int tags[$];
    longint start;
    longint worst = 0;
    int over = 0;
    power_up();
    step(READY_CYCLES);
    start = cycle;
    while (cycle < start + 4300) begin
      int pace = paces[cycle - start < 1500 ? 0 : 1 + (cycle - start - 1500) / 700];
      if (pace == 0)
        while (waiting_words[0].size() < 2)
          push_config(0, REGISTER_THRESHOLD, 2048 + $urandom_range(2047));
      else if ((cycle - start) % pace == 0)
        push_config(0, REGISTER_THRESHOLD, 2048 + $urandom_range(2047));
      if (waiting_words[1].size() == 0 && channel_waiting(channel) < QUEUE_DEPTH_MIN) begin
        int bank;
        do
          bank = 2 * $urandom_range(31);
        while (board.bank_waiting[channel][bank] >= BANK_LIMIT);
        tags.push_back(push_request(1, random_write(), make_address(channel, bank, $urandom_range(16'hffff), random_column())));
      end
      step();
    end
    drain();
    foreach (tags[i])
      if (served(tags[i])) begin
        longint allocated = board.requests[tags[i]].accepted + FABRIC_TO_PARTITION + SPINE_REGISTERS[channel % 4] + 1;
        longint waited = board.requests[tags[i]].served - allocated;
        if (waited > worst)
          worst = waited;
        if (waited > WAIT_BOUND) begin
          over++;
          if (over <= 10)
            bench_fail($sformatf("channel %0d: tag 0x%04h allocated in cycle %0d waited %0d cycles for its column command among threshold writes",
                                 channel, tags[i], allocated, waited));
        end
      end
    $display("config_storm: %0d threshold packets, %0d requests to u_channel%0d, %0d over the bound, longest wait from allocation %0d cycles",
             board.thresholds.size(), tags.size(), channel, over, worst);
    $display("FIGURE config_storm_wait_cycles %0d", worst);
  endtask

  // Refresh inside an acknowledged pause on two channels: the bench issues nothing itself and holds
  // cmdN_pause for tRFC from the cycle in which cmdN_paused rose. The top is reset inside that time,
  // 30 cycles after u_channel6 paused and about 100 cycles after u_channel1 did.
  task automatic run_pause_reset();
    int paused_channels [2] = '{1, 6};
    int pauses_before [2];
    longint fall = -1;
    longint start;
    int probes[$];
    power_up();
    foreach (paused_channels[i])
      pauses_before[i] = pauses_done[paused_channels[i]];
    offer_percent = '{60, 60};
    start = cycle;
    while (cycle < start + 1300) begin
      longint now = cycle - start;
      if (now == 350)
        raise_pause(1);
      if (pause_stage[1] == 2 && cycle == paused_at[1] + 60)
        raise_pause(6);
      if (pause_stage[6] == 2 && cycle == paused_at[6] + 30 && fall < 0) begin
        fall = cycle;
        reset_low();
      end
      if (fall >= 0 && cycle == fall + RESET_MIN_CYCLES)
        reset_high();
      foreach (paused_channels[i]) begin
        int c = paused_channels[i];
        if (pause_stage[c] == 2 && cycle == paused_at[c] + T_RFC) begin
          drop_pause(c);
          probes.push_back(push_request(c / 4, 1'b0, random_address(c)));
        end
      end
      for (int p = 0; p < PORTS; p++)
        while (waiting_words[p].size() < 2) begin
          logic [37:0] address = random_address();
          if ($urandom_range(9) < 3)
            address = random_address(paused_channels[$urandom_range(1)]);
          void'(push_request(p, random_write(), address));
        end
      step();
    end
    drain();
    if (fall < 0)
      bench_fail("the reset inside the pause never came");
    foreach (paused_channels[i]) begin
      int c = paused_channels[i];
      $display("pause_reset: channel %0d paused %0d cycles before rst_n fell, reset PREA %0d cycles after cmd%0d_pause fell",
               c, fall - paused_at[c], held_prea[c], c);
      if (held_prea[c] < 0)
        bench_fail($sformatf("channel %0d: no reset PREA after cmd%0d_pause fell", c, c));
      if (pauses_done[c] != pauses_before[i] + 1)
        bench_fail($sformatf("channel %0d went through %0d pauses, expected one", c, pauses_done[c] - pauses_before[i]));
    end
    foreach (probes[i])
      if (!served(probes[i]))
        bench_fail($sformatf("tag 0x%04h after the pause was not served", probes[i]));
  endtask

  // Every channel holds an acknowledged pause when rst_n falls, and cmdN_pause falls while the
  // partitions are still in reset, in cycle DROP_FIRST + 2N after the fall for channel N. The eight
  // falls are spread over the partitions' reset, from its first cycles to its last.
  task automatic run_pause_drop_reset();
    localparam int DROP_FIRST = 4;
    int pauses_before [CHANNELS];
    longint fall = -1;
    longint start;
    int probes[$];
    power_up();
    for (int c = 0; c < CHANNELS; c++)
      pauses_before[c] = pauses_done[c];
    offer_percent = '{60, 60};
    start = cycle;
    while (cycle < start + 1000) begin
      longint now = cycle - start;
      int paused = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (now == 300 + 6 * c)
          raise_pause(c);
        if (pause_stage[c] == 2)
          paused++;
      end
      if (paused == CHANNELS && fall < 0) begin
        fall = cycle;
        reset_low();
      end
      if (fall >= 0 && cycle == fall + RESET_MIN_CYCLES)
        reset_high();
      for (int c = 0; c < CHANNELS; c++)
        if (fall >= 0 && pause_stage[c] == 2 && cycle == fall + DROP_FIRST + 2 * c) begin
          drop_pause(c);
          probes.push_back(push_request(c / 4, 1'b0, random_address(c)));
        end
      for (int p = 0; p < PORTS; p++)
        while (waiting_words[p].size() < 2)
          void'(push_request(p, random_write(), random_address()));
      step();
    end
    drain();
    if (fall < 0)
      bench_fail("the reset with every channel paused never came");
    for (int c = 0; c < CHANNELS; c++) begin
      $display("pause_drop_reset: channel %0d paused %0d cycles before rst_n fell, cmd%0d_pause fell %0d cycles after it, reset PREA %0d cycles after that",
               c, fall - paused_at[c], c, pause_dropped[c] - fall, held_prea[c]);
      if (held_prea[c] < 0)
        bench_fail($sformatf("channel %0d: no reset PREA after cmd%0d_pause fell", c, c));
      if (pauses_done[c] != pauses_before[c] + 1)
        bench_fail($sformatf("channel %0d went through %0d pauses, expected one", c, pauses_done[c] - pauses_before[c]));
    end
    foreach (probes[i])
      if (!served(probes[i]))
        bench_fail($sformatf("tag 0x%04h after the pause was not served", probes[i]));
  endtask

  // A channel paused with an empty queue fills without serving anything, and entries are taken lowest
  // first. Each round places the first BANK_LIMIT requests to LIMIT_BANK in the entries of its
  // pattern, with fillers to other banks in the entries between, and offers a fourth to LIMIT_BANK
  // and a tail to other banks behind them. The fourth waits at the head of the input with one tail
  // request behind it, the request buffer and the port's skid buffer take the next, and the port
  // must then stall with exactly that many words taken.
  task automatic limit_round(int port, int c, int round);
    int tags[$];
    int last_entry = LIMIT_PATTERNS[round][BANK_LIMIT - 1];
    int expected = last_entry + 1 + INPUT_ENTRIES + REQUEST_BUFFER_ENTRIES + SKID_ENTRIES;
    int row = LIMIT_ROW + 16 * round + c;
    int first;
    int seen;
    int taken;
    int fillers = 0;
    longint offered;
    longint last = -1;

    // the previous round is served first, so that the queue is empty again
    foreach (limit_tags[c][i])
      wait_served(limit_tags[c][i], 600);
    limit_tags[c].delete();
    raise_pause(c);
    while (pause_stage[c] == 1)
      step();

    first = accepted_words[port];
    seen = first;
    for (int e = 0; e <= last_entry; e++)
      if (e == LIMIT_PATTERNS[round][0] || e == LIMIT_PATTERNS[round][1] || e == LIMIT_PATTERNS[round][2])
        tags.push_back(push_request(port, random_write(), make_address(c, LIMIT_BANK, row, random_column())));
      else
        tags.push_back(push_request(port, random_write(), make_address(c, (LIMIT_BANK + 1 + fillers++) % 64,
                                                                        $urandom_range(16'hffff), random_column())));
    tags.push_back(push_request(port, random_write(), make_address(c, LIMIT_BANK, row, random_column())));
    for (int k = 0; k < LIMIT_TAIL; k++)
      tags.push_back(push_request(port, random_write(), make_address(c, (LIMIT_BANK + 25 + k) % 64,
                                                                      $urandom_range(16'hffff), random_column())));

    // the port may still hold words of its previous channel, so the stall is timed from the first
    // word of this round
    offered = cycle;
    while (last < 0 || cycle < last + LIMIT_STALL_CYCLES) begin
      step();
      if (accepted_words[port] != seen) begin
        seen = accepted_words[port];
        last = cycle;
      end
      if (last < 0 && cycle > offered + 400) begin
        bench_fail($sformatf("channel %0d: port %0d took no request in 400 cycles", c, port));
        break;
      end
    end
    taken = accepted_words[port] - first;

    // the words still offered are withdrawn, which a port allows while its ready is low
    waiting_words[port].delete();
    foreach (tags[i])
      if (board.requests.exists(tags[i]))
        limit_tags[c].push_back(tags[i]);
    $display("bank_limit: u_channel%0d took %0d requests while paused, bank %0d in entries %0d %0d %0d, expected %0d",
             c, taken, LIMIT_BANK, LIMIT_PATTERNS[round][0], LIMIT_PATTERNS[round][1], LIMIT_PATTERNS[round][2], expected);
    if (taken > expected)
      bench_fail($sformatf("channel %0d: %0d requests taken while paused, more than %0d, so bank %0d in entries %0d %0d %0d was allocated more than BANK_LIMIT = %0d",
                           c, taken, expected, LIMIT_BANK, LIMIT_PATTERNS[round][0], LIMIT_PATTERNS[round][1],
                           LIMIT_PATTERNS[round][2], BANK_LIMIT));
    else if (taken < expected)
      bench_fail($sformatf("channel %0d: only %0d requests taken while paused with bank %0d in entries %0d %0d %0d, expected %0d",
                           c, taken, LIMIT_BANK, LIMIT_PATTERNS[round][0], LIMIT_PATTERNS[round][1],
                           LIMIT_PATTERNS[round][2], expected));
    drop_pause(c);
  endtask

  task automatic limit_port(int port);
    for (int round = 0; round < LIMIT_ROUNDS; round++)
      for (int c = 4 * port; c < 4 * port + 4; c++)
        limit_round(port, c, round);
  endtask

  task automatic run_bank_limit();
    int opened [CHANNELS];
    power_up();
    step(READY_CYCLES);

    // a row open in every channel, for the pause to close
    for (int c = 0; c < CHANNELS; c++)
      opened[c] = push_request(c / 4, 1'b0, make_address(c, LIMIT_BANK, LIMIT_ROW + c, random_column()));
    foreach (opened[c])
      wait_served(opened[c], 400);

    // each port fills its channels in turn, since a stalled port holds words for one channel only
    fork
      limit_port(0);
      limit_port(1);
    join
    drain();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "peak": run_peak();
      "score": run_score();
      "throughput": run_throughput();
      "hammer": run_hammer();
      "config": run_config();
      "config_storm": run_config_storm();
      "reset": run_reset();
      "reset_ready": run_reset_ready();
      "order": run_order();
      "wait_bound": run_wait_bound();
      "latency": run_latency();
      "pause": run_pause();
      "pause_reset": run_pause_reset();
      "pause_drop_reset": run_pause_drop_reset();
      "bank_limit": run_bank_limit();
      "shift": run_shift();
      default: $fatal(1, "unknown test %s", name);
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    clear_holds();

    // a run may name several tests, separated by commas, each from its own reset
    for (int from = 0, i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        watchdog_end = cycle + WATCHDOG_CYCLES;
        offer_percent = '{100, 100};
        offer_junk = '{0, 0};
        run_test(test.substr(from, i - 1));
        from = i + 1;
      end
    conclude();
  end

  task automatic conclude();
    int errors;
    step(4);
    board.finish(cycle);
    for (int c = 0; c < CHANNELS; c++) begin
      if (checker_commands[c] != board.commands[c])
        bench_fail($sformatf("channel %0d: the checker saw %0d commands, the bench %0d", c, checker_commands[c], board.commands[c]));
      bench_errors += checker_errors[c];
    end
    $display("notice lag in cycles behind the command, u_channel0 to u_channel7: %0d %0d %0d %0d %0d %0d %0d %0d",
             board.notice_lag[0], board.notice_lag[1], board.notice_lag[2], board.notice_lag[3],
             board.notice_lag[4], board.notice_lag[5], board.notice_lag[6], board.notice_lag[7]);
    $display("reset PREA %0d to %0d cycles after rst_n rose; %0d ACTs checked against the budget, highest value %0d",
             board.prea_offset_min, board.prea_offset_max, board.activates_checked, board.budget_peak);
    $display("test %s: %0d cycles, %0d requests, %0d commands", test, cycle, board.requests.size(),
             board.commands[0] + board.commands[1] + board.commands[2] + board.commands[3]
             + board.commands[4] + board.commands[5] + board.commands[6] + board.commands[7]);
    errors = bench_errors + board.errors;
    if (errors > 0)
      $display("BENCH FAIL %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

endmodule
