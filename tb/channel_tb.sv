`timescale 1ns/1ps

module channel_tb;

  import actsched_ref_pkg::*;

  logic        clk;
  logic        rst_n;
  logic        req_valid;
  logic [49:0] req_data;
  logic        req_ready;
  logic        cfg_in_valid;
  logic [7:0]  cfg_in_data;
  logic        cfg_out_valid;
  logic [7:0]  cfg_out_data;
  logic [3:0]  epoch;
  logic        notice_valid;
  logic [15:0] notice_tag;
  logic        cmd_valid;
  logic [47:0] cmd_data;
  logic        cmd_pause;
  logic        cmd_paused;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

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

  logic checker_enable;
  int   checker_commands;
  int   checker_errors;

  ddr5_checker #(.CHANNEL(0)) u_checker (
    .clk          (clk),
    .enable       (checker_enable),
    .cmd_valid    (cmd_valid),
    .cmd_data     (cmd_data),
    .notice_valid (notice_valid),
    .notice_tag   (notice_tag),
    .commands     (checker_commands),
    .errors       (checker_errors)
  );

  // run control
  string  test_name;
  int     seed;
  int     rounds;
  real    period_ns;
  longint cycle;
  longint cycle_limit;
  bit     armed;
  longint arm_at;
  int     bench_errors;
  channel_scoreboard board;
  int unsigned random_state;
  bit     trace;

  // request offers
  typedef struct {
    logic [49:0] data;
    int group;
    bit exact;
  } offer_t;

  offer_t offers[$];
  int     next_tag;
  int     stall;
  int     max_stall;
  int     window_stalls;
  longint last_handshake;

  // epoch generator
  bit epoch_running;
  int window_length;
  int window_count;
  bit epoch_advance;

  // ring
  logic [7:0] ring_flits[$];
  int         ring_in_flight;
  bit         ring_history_valid[$];
  logic [7:0] ring_history_data[$];
  bit         ring_second_due;
  int         ring_register;
  int         ring_high;

  // reset observation
  int     reset_phase;
  longint reset_start;
  longint reset_end;
  longint reset_prea[2];
  int     reset_to_ready;
  int     resets_checked;

  // pause observation
  int     pause_phase;
  longint pause_start;
  longint pause_prea[2];
  longint pause_release;
  int     pause_to_paused;
  int     pauses_checked;

  // pause kept across a reset
  bit     held_pause;
  bit     held_paused_fell;
  longint held_release;
  int     held_prea_cycles;
  int     held_ready_cycles;
  int     held_resets_checked;

  // req_ready in the first cycle of reset
  bit     ready_reset_check;
  int     ready_reset_checked;

  // figures
  bit     latency_mode;
  bit     latency_pending;
  bit     latency_exact;
  longint latency_handshake;
  int     exact_count;
  int     latency_max;
  int     latency_count;
  longint count_from;
  longint count_to;
  int     counted;
  int     opcode_count[8];
  longint last_write;
  longint last_read;
  longint last_act;
  longint last_command;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void reseed(int value);
    random_state = 32'h9e3779b9 ^ (value * 32'h85ebca6b);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic void fail(string text);
    bench_errors++;
    $error("cycle %0d: %s", cycle, text);
  endfunction

  // clock
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // output monitor
  always @(posedge clk) begin
    command_t command;
    bit handshake;

    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running in cycle %0d", test_name, cycle));
      $finish;
    end
    command = decode_command(cmd_data);
    handshake = req_valid && req_ready;

    // reset
    if (!rst_n && reset_phase != 1) begin
      reset_phase = 1;
      reset_start = cycle;
      reset_prea[0] = NEVER;
      reset_prea[1] = NEVER;
      ring_second_due = 0;
      if (armed && cmd_pause && (pause_phase == 2 || held_pause)) begin
        held_pause = 1;
        held_paused_fell = 0;
        held_release = NEVER;
      end
      if (armed)
        board.design_reset(cycle, 1);
      else
        arm_at = cycle + 2;
    end else if (rst_n && reset_phase == 1) begin
      reset_phase = 2;
      reset_end = cycle;
      if (reset_end - reset_start < RESET_MIN_CYCLES)
        fail($sformatf("bench held rst_n for %0d cycles only", reset_end - reset_start));
    end
    if (!armed && arm_at != NEVER && cycle >= arm_at)
      armed = 1;

    if (armed && reset_phase == 1 && cycle >= reset_start + 2) begin
      if (req_ready || cmd_valid || notice_valid || cfg_out_valid || (cmd_paused && !held_pause))
        fail($sformatf("output high during reset: req_ready %0b cmd_valid %0b notice_valid %0b cfg_out_valid %0b cmd_paused %0b",
                       req_ready, cmd_valid, notice_valid, cfg_out_valid, cmd_paused));
    end

    // the reset register at the boundary puts the logic behind req_ready in reset from cycle k+1
    if (armed && ready_reset_check && reset_phase == 1 && cycle == reset_start + 1) begin
      ready_reset_checked++;
      if (req_ready)
        fail("req_ready high in cycle k+1 of a reset, with the partition's logic in reset");
    end

    // once cmd_paused has risen, nothing leaves until cmd_pause falls, whatever a reset does meanwhile
    if (armed && held_pause) begin
      if (held_release == NEVER && !cmd_pause)
        held_release = cycle;
      if (cmd_valid && (held_release == NEVER || cycle < held_release + PAUSE_RESUME_CYCLES))
        fail($sformatf("%s while cmd_pause is held across a reset (%s)", command_text(cmd_data),
                       held_release == NEVER ? "cmd_pause high"
                                             : $sformatf("%0d cycles after cmd_pause was sampled low", cycle - held_release)));
      if (held_release == NEVER && !cmd_paused && !held_paused_fell) begin
        fail($sformatf("cmd_paused fell while cmd_pause is held across a reset, %0d cycles after rst_n was sampled low",
                       cycle - reset_start));
        held_paused_fell = 1;
      end
      if (held_release != NEVER && cycle >= held_release + 2 && cmd_paused && !held_paused_fell) begin
        fail($sformatf("cmd_paused still high %0d cycles after cmd_pause was sampled low", cycle - held_release));
        held_paused_fell = 1;
      end
    end

    if (armed && reset_phase == 2) begin
      if (cmd_valid) begin
        automatic int subchannel = command.bank >> 5;
        if (command.opcode != OP_PREA)
          fail($sformatf("%s before req_ready rose after reset", command_text(cmd_data)));
        else if (reset_prea[subchannel] != NEVER || (subchannel == 1 && reset_prea[0] == NEVER))
          fail($sformatf("%s out of order after reset", command_text(cmd_data)));
        else begin
          reset_prea[subchannel] = cycle;
          // a kept pause sends the reset's PREA in cycle r+48 or q+4, whichever is later
          if (held_pause && subchannel == 0 && held_release != NEVER) begin
            automatic longint due = reset_end + RESET_PREA_CYCLE;
            if (held_release + PAUSE_RESUME_CYCLES > due)
              due = held_release + PAUSE_RESUME_CYCLES;
            held_prea_cycles = int'(cycle - held_release);
            if (cycle < due || cycle > due + 1)
              fail($sformatf("PREA to sub-channel 0 %0d cycles after reset ended and %0d after cmd_pause was sampled low, expected in cycle %0d",
                             cycle - reset_end, cycle - held_release, due));
          end
          if (!held_pause && subchannel == 0
              && (cycle - reset_end < RESET_PREA_CYCLE || cycle - reset_end > RESET_PREA_CYCLE + 1))
            fail($sformatf("PREA to sub-channel 0 %0d cycles after reset ended, expected %0d",
                           cycle - reset_end, RESET_PREA_CYCLE));
          if (subchannel == 1 && cycle - reset_prea[0] > 2)
            fail($sformatf("PREA to sub-channel 1 %0d cycles after the one to sub-channel 0",
                           cycle - reset_prea[0]));
        end
      end
      if (notice_valid || (cmd_paused && !held_pause))
        fail("notice or cmd_paused before req_ready rose after reset");
      if (req_ready) begin
        reset_to_ready = int'(cycle - reset_end);
        if (reset_prea[1] == NEVER)
          fail("req_ready rose before PREA reached both sub-channels");
        if (held_pause) begin
          held_pause = 0;
          held_resets_checked++;
          if (held_release == NEVER) begin
            fail("req_ready rose while cmd_pause is held across a reset");
            pause_phase = 1;
            pause_start = cycle;
            pause_prea[0] = NEVER;
            pause_prea[1] = NEVER;
          end else begin
            automatic longint due = reset_end + RESET_READY_CYCLE;
            if (held_release + KEPT_PAUSE_READY_CYCLE > due)
              due = held_release + KEPT_PAUSE_READY_CYCLE;
            held_ready_cycles = int'(cycle - held_release);
            pause_phase = 0;
            if (cycle < due || cycle > due + 1)
              fail($sformatf("req_ready rose %0d cycles after reset ended and %0d after cmd_pause was sampled low, expected in cycle %0d",
                             reset_to_ready, held_ready_cycles, due));
          end
        end else if (reset_to_ready < RESET_READY_CYCLE || reset_to_ready > RESET_READY_CYCLE + 1)
          fail($sformatf("req_ready rose %0d cycles after reset ended, expected %0d",
                         reset_to_ready, RESET_READY_CYCLE));
        resets_checked++;
        reset_phase = 0;
      end else if (!(held_pause && held_release == NEVER)
                   && cycle - (held_pause && held_release > reset_end ? held_release : reset_end) > RESET_READY_CYCLE + 64) begin
        fail("req_ready did not rise after reset");
        reset_phase = 0;
      end
    end

    // pause
    if (armed && reset_phase == 0) begin
      case (pause_phase)
        0: begin
          if (cmd_paused)
            fail("cmd_paused high without a pause request");
          if (cmd_valid && command.opcode == OP_PREA)
            fail($sformatf("%s outside pause and reset", command_text(cmd_data)));
          if (cmd_pause) begin
            pause_phase = 1;
            pause_start = cycle;
            pause_prea[0] = NEVER;
            pause_prea[1] = NEVER;
          end
        end
        1: begin
          // a command valid two cycles after cmd_pause was sampled was picked at the edge that registered it
          if (cmd_valid && cycle >= pause_start + 3
              && (command.opcode == OP_ACT || command.opcode == OP_RD || command.opcode == OP_WR))
            fail($sformatf("%s %0d cycles after cmd_pause was sampled", command_text(cmd_data), cycle - pause_start));
          if (cmd_valid && command.opcode == OP_PREA) begin
            automatic int subchannel = command.bank >> 5;
            if (pause_prea[subchannel] != NEVER || (subchannel == 1 && pause_prea[0] == NEVER))
              fail($sformatf("%s out of order during pause", command_text(cmd_data)));
            pause_prea[subchannel] = cycle;
          end
          if (cmd_paused) begin
            pause_to_paused = int'(cycle - pause_start);
            if (pause_prea[1] == NEVER)
              fail("cmd_paused rose before PREA reached both sub-channels");
            else if (cycle < pause_prea[1] + T_RP)
              fail($sformatf("cmd_paused rose %0d cycles after the second PREA, before tRP", cycle - pause_prea[1]));
            pause_phase = 2;
          end else if (cycle > pause_start + 120) begin
            fail("cmd_paused did not rise within 120 cycles of cmd_pause");
            pause_phase = 2;
          end
        end
        2: begin
          if (cmd_valid)
            fail($sformatf("%s while cmd_paused is high", command_text(cmd_data)));
          if (!cmd_paused)
            fail("cmd_paused fell while cmd_pause is high");
          if (!cmd_pause) begin
            pause_phase = 3;
            pause_release = cycle;
          end
        end
        3: begin
          if (cycle == pause_release + 1) begin
            if (!cmd_paused || cmd_valid)
              fail("cmd_paused fell or a command left one cycle after cmd_pause was sampled low");
          end else begin
            if (cmd_paused)
              fail($sformatf("cmd_paused still high %0d cycles after cmd_pause was sampled low", cycle - pause_release));
            pauses_checked++;
            pause_phase = 0;
          end
        end
        default: ;
      endcase
    end

    // scoreboard
    if (armed) begin
      board.step(cycle, cmd_valid, cmd_data, notice_valid, notice_tag, cmd_pause || cmd_paused);
      board.epoch_input(cycle, int'(epoch));
    end

    if (trace && (cmd_valid || handshake || cmd_pause || cmd_paused || !rst_n))
      $display("%0d: rst_n %0b ready %0b%s%s%s pause %0b paused %0b", cycle, rst_n, req_ready,
               handshake ? $sformatf(" take 0x%013h", req_data) : "",
               cmd_valid ? {" ", command_text(cmd_data)} : "",
               notice_valid ? $sformatf(" notice 0x%04h", notice_tag) : "", cmd_pause, cmd_paused);

    if (armed && cmd_valid) begin
      opcode_count[command.opcode]++;
      last_command = cycle;
      if (command.opcode == OP_WR)
        last_write = cycle;
      if (command.opcode == OP_RD)
        last_read = cycle;
      if (command.opcode == OP_ACT)
        last_act = cycle;
      if (cycle >= count_from && cycle < count_to)
        counted++;
      if ((latency_mode || latency_exact) && latency_pending) begin
        automatic int latency = int'(cycle - latency_handshake);
        latency_pending = 0;
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency > FIRST_COMMAND_LIMIT)
          fail($sformatf("first command %s in cycle %0d after the handshake, limit %0d",
                         command_text(cmd_data), latency, FIRST_COMMAND_LIMIT));

        // the stimulus made this command legal from cycle 6 with nothing else to issue
        if (latency_exact) begin
          exact_count++;
          if (latency != FIRST_COMMAND_CYCLE)
            fail($sformatf("first command %s in cycle %0d after the handshake, legal and uncontended from cycle %0d",
                           command_text(cmd_data), latency, FIRST_COMMAND_CYCLE));
        end
      end
    end

    // ring forwarding and decode
    ring_history_valid.push_back(cfg_in_valid);
    ring_history_data.push_back(cfg_in_data);
    if (ring_history_valid.size() > RING_FORWARD_CYCLES + 1) begin
      void'(ring_history_valid.pop_front());
      void'(ring_history_data.pop_front());
    end
    if (armed && reset_phase == 0 && ring_history_valid.size() == RING_FORWARD_CYCLES + 1) begin
      if (cfg_out_valid !== ring_history_valid[0] || (cfg_out_valid && cfg_out_data !== ring_history_data[0]))
        fail($sformatf("ring output %0b/0x%02h, expected %0b/0x%02h from two cycles before",
                       cfg_out_valid, cfg_out_data, ring_history_valid[0], ring_history_data[0]));
    end
    if (cfg_out_valid && ring_in_flight > 0)
      ring_in_flight--;
    if (armed && cfg_in_valid) begin
      if (ring_second_due) begin
        automatic int value = (ring_high << 8) | int'(cfg_in_data);
        ring_second_due = 0;
        if (ring_register == REGISTER_THRESHOLD)
          board.threshold_write(cycle + 1, value);
        else
          board.rate_write(cycle + 1, value & 15);
      end else if (cfg_in_data[7]) begin
        ring_second_due = 1;
        ring_register = int'(cfg_in_data[4]);
        ring_high = int'(cfg_in_data[3:0]);
      end
    end

    // requests
    if (req_valid && !req_ready) begin
      if (cycle >= count_from && cycle < count_to)
        window_stalls++;
      stall++;
      if (stall > max_stall)
        max_stall = stall;
    end else begin
      stall = 0;
    end
    if (armed && handshake) begin
      if (offers.size() == 0 || offers[0].data !== req_data)
        fail("handshake of a word that the bench did not offer");
      else begin
        board.request(cycle, req_data, offers[0].group);
        latency_exact = offers[0].exact;
        void'(offers.pop_front());
      end
      last_handshake = cycle;
      latency_pending = 1;
      latency_handshake = cycle;
    end
  end

  // input drivers, half a cycle after the monitor
  always @(negedge clk) begin
    checker_enable = armed;

    if (offers.size() > 0) begin
      req_valid = 1;
      req_data = offers[0].data;
    end else begin
      req_valid = 0;
      req_data = '0;
    end

    if (epoch_running) begin
      window_count++;
      if (window_count >= window_length || epoch_advance) begin
        epoch = epoch + 1;
        window_count = 0;
        epoch_advance = 0;
      end
    end

    if (ring_flits.size() > 0) begin
      cfg_in_valid = 1;
      cfg_in_data = ring_flits.pop_front();
    end else begin
      cfg_in_valid = 0;
      cfg_in_data = '0;
    end
  end

  // test steps run a quarter cycle after the monitor
  task automatic tick(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  function automatic void offer(bit write, int bank, int row, int column, int group = 0);
    offer_t entry;
    entry.data = make_request(write, next_tag, bank, row, column);
    entry.group = group;
    entry.exact = 0;
    next_tag = (next_tag + 1) & 16'hffff;
    offers.push_back(entry);
  endfunction

  // the stimulus makes the first command of this request legal from cycle 6, with nothing else queued to issue
  function automatic void offer_exact(bit write, int bank, int row, int column, int group = 0);
    offer(write, bank, row, column, group);
    offers[$].exact = 1;
  endfunction

  // handshake in the given cycle, or in the next one if that has passed
  task automatic offer_at(longint handshake, bit write, int bank, int row, int column);
    while (cycle < handshake - 1)
      tick(1);
    offer_exact(write, bank, row, column);
    tick(1);
    if (last_handshake != cycle)
      fail($sformatf("request offered for cycle %0d was not taken", cycle));
  endtask

  function automatic int random_column();
    return random_below(128) << 4;
  endfunction

  function automatic void offer_random(int group = 0, int avoid_low = -1, int avoid_high = -1,
                                       int write_percent = 30);
    int bank;
    do
      bank = random_below(64);
    while (bank >= avoid_low && bank <= avoid_high);
    offer(random_below(100) < write_percent, bank, random_below(65536), random_column(), group);
  endfunction

  task automatic apply_reset();
    rst_n = 0;
    epoch_running = 0;
    epoch = 0;
    window_count = 0;
    tick(RESET_MIN_CYCLES);
    rst_n = 1;
    epoch_running = 1;
  endtask

  task automatic wait_ready();
    int limit = RESET_READY_CYCLE + 100;
    while ((reset_phase != 0 || !armed) && limit > 0) begin
      tick(1);
      limit--;
    end
  endtask

  task automatic start(int window);
    window_length = window;
    apply_reset();
    wait_ready();
  endtask

  task automatic ring_write(int register, int value);
    while (ring_in_flight > 0)
      tick(1);
    ring_flits.push_back(ring_first(register, value));
    ring_flits.push_back(ring_second(value));
    ring_in_flight = 2;
    while (ring_in_flight > 0)
      tick(1);
    tick(2);
  endtask

  task automatic drain(int limit = 6000);
    while ((offers.size() > 0 || board.queue.size() > 0) && limit > 0) begin
      tick(1);
      limit--;
    end
    if (limit == 0)
      fail($sformatf("requests still queued after the drain: %0d offered, %0d queued",
                     offers.size(), board.queue.size()));
    tick(64);
  endtask

  task automatic wait_epoch_change();
    logic [3:0] now = epoch;
    while (epoch == now)
      tick(1);
  endtask

  task automatic advance_epoch();
    epoch_advance = 1;
    wait_epoch_change();
  endtask

  task automatic wait_served(int limit = 4000);
    while ((offers.size() > 0 || board.queue.size() > 0) && limit > 0) begin
      tick(1);
      limit--;
    end
  endtask

  task automatic wait_pause_phase(int phase, int limit = 400);
    while (pause_phase != phase && limit > 0) begin
      tick(1);
      limit--;
    end
  endtask

  // requests offered while paused go to banks with room, so every one must be taken
  task automatic pause_once(int hold, int requests_during);
    int accepted_before;
    int offered = 0;
    cmd_pause = 1;
    wait_pause_phase(2);
    accepted_before = board.requests;
    if (offers.size() == 0 && board.queue.size() + requests_during <= QUEUE_DEPTH_MIN)
      for (int bank = random_below(64), i = 0; i < 64 && offered < requests_during; i++)
        if (board.bank_count((bank + i * 5) % 64) < BANK_LIMIT) begin
          offer(random_below(2), (bank + i * 5) % 64, random_below(65536), random_column());
          offered++;
        end
    tick(hold);
    if (board.requests - accepted_before < offered)
      fail($sformatf("%0d of %0d requests accepted during the pause", board.requests - accepted_before, offered));
    cmd_pause = 0;
    wait_pause_phase(0, 8);
  endtask

  // tests
  task automatic test_workload();
    start(1024);
    count_from = cycle + 2000;
    count_to = cycle + 14000;
    for (int i = 0; i < 14000; i++) begin
      if (offers.size() < 2)
        offer_random();
      tick(1);
    end
    drain();
    $display("FIGURE workload_command_permille %0d", counted * 1000 / (count_to - count_from));
    $display("FIGURE workload_requests %0d", board.served);
    $display("FIGURE workload_wait_max %0d", board.max_wait_group[0]);
  endtask

  function automatic int bank_waiting(int bank);
    int count = 0;
    foreach (board.queue[i])
      if (board.queue[i].request.bank == bank)
        count++;
    foreach (offers[i])
      if (decode_request(offers[i].data).bank == bank)
        count++;
    return count;
  endfunction

  // One channel's share of the cluster's peak stream: a random row miss in a quarter of the cycles.
  // Like the cluster bench, it never sends a fifth request to a bank or a 25th to the partition, so by
  // the specification req_ready must take every request.
  task automatic test_peak();
    int taken;
    start(1024);
    count_from = cycle + 400;
    count_to = cycle + 2400;
    for (int i = 0; i < 2400; i++) begin
      if (random_below(4) == 0 && board.queue.size() + offers.size() < QUEUE_DEPTH_MIN) begin
        int bank;
        do
          bank = random_below(64);
        while (bank_waiting(bank) >= BANK_LIMIT);
        offer(random_below(3) == 0, bank, random_below(65536), random_column());
      end
      if (cycle == count_from)
        taken = board.requests;
      tick(1);
    end
    taken = board.requests - taken;
    drain();
    $display("peak: %0d requests taken and %0d commands issued in cycles %0d to %0d, %0d cycles stalled",
             taken, counted, count_from, count_to - 1, window_stalls);
    $display("FIGURE peak_requests %0d", taken);
    $display("FIGURE peak_command_permille %0d", counted * 1000 / int'(count_to - count_from));
    $display("FIGURE peak_stall_cycles %0d", window_stalls);
    $display("FIGURE peak_from_ns %0d", longint'(count_from * period_ns));
    $display("FIGURE peak_to_ns %0d", longint'(count_to * period_ns));
    if (window_stalls > 0)
      fail($sformatf("req_ready held %0d requests of the peak stream back", window_stalls));
  endtask

  task automatic test_throughput();
    int banks[16];
    int rows[16];
    int stream = 0;
    int permille;
    start(1024);
    for (int k = 0; k < 16; k++) begin
      banks[k] = ((k & 1) << 5) | ((k >> 1) << 2) | random_below(4);
      rows[k] = random_below(65536);
    end
    count_from = cycle + 1000;
    count_to = cycle + 5000;
    for (int i = 0; i < 6000; i++) begin
      while (offers.size() < 4) begin
        offer(0, banks[stream % 16], rows[stream % 16], ((stream / 16) % 128) << 4);
        stream++;
      end
      tick(1);
    end
    drain();
    permille = counted * 1000 / int'(count_to - count_from);
    $display("FIGURE issue_rate_permille %0d", permille);
    if (permille < 1000)
      fail($sformatf("row-hit stream issued %0d commands per 1000 cycles, goal 1000", permille));
  endtask

  task automatic test_latency();
    int bank;
    int row;

    // The window outlasts the run. An epoch change next to a handshake delays that request's
    // lookup, and the measured cycle would then not be the one without contention.
    start(1 << 30);
    latency_mode = 1;
    for (int i = 0; i < 40; i++) begin
      case (i % 4)
        0: begin
          bank = random_below(64);
          row = random_below(65536);
        end
        1: ;
        2: row = row ^ (1 + random_below(65535));
        default: bank = random_below(64);
      endcase
      latency_pending = 0;
      offer_exact(random_below(2), bank, row, random_column());
      wait_served(400);
      tick(100);
    end

    // each bank is closed in the first cycle that tRAS, tRTP and then write recovery allow
    for (int bank = 0; bank < 64; bank++) begin
      longint opened;
      longint column_at;
      row = 16'h4000 + 4 * bank;

      offer_exact(0, bank, row, random_column());
      wait_served(400);
      opened = last_act;
      offer_at(opened + T_RAS - FIRST_COMMAND_CYCLE, 0, bank, row + 1, random_column());
      wait_served(400);

      // a late read hit makes tRTP, not tRAS, the bound of the next precharge
      opened = last_act;
      offer_at(opened + T_RAS - T_RTP + 1 - FIRST_COMMAND_CYCLE, 0, bank, row + 1, random_column());
      wait_served(400);
      column_at = last_read;
      offer_at(column_at + T_RTP - FIRST_COMMAND_CYCLE, 0, bank, row + 2, random_column());
      wait_served(400);

      opened = last_act;
      offer_at(opened + T_RCD + 8 - FIRST_COMMAND_CYCLE, 1, bank, row + 2, random_column());
      wait_served(400);
      column_at = last_write;
      offer_at(column_at + T_WR - FIRST_COMMAND_CYCLE, 0, bank, row + 3, random_column());
      wait_served(400);
    end
    latency_mode = 0;
    drain();
    $display("FIGURE first_command_cycles %0d", latency_max);
    $display("FIGURE first_command_exact %0d", exact_count);
    if (exact_count < 40 + 64 * 6)
      fail($sformatf("only %0d first commands measured", exact_count));
  endtask

  task automatic test_order();
    int bank[8];
    int row[8];
    int column[8];
    start(1024);
    for (int a = 0; a < 8; a++) begin
      bank[a] = a < 3 ? 3 : a < 5 ? 17 : 40 + (a & 1);
      row[a] = a == 2 ? 16'h0022 : (a == 4 ? 16'h0006 : 16'h0010 + a);
      column[a] = a == 1 ? 16'h0050 : 16'h0040;
    end
    row[1] = row[0];
    for (int i = 0; i < 8000; i++) begin
      if (offers.size() < 2) begin
        if (random_below(100) < 60) begin
          int a = random_below(8);
          offer(random_below(2), bank[a], row[a], column[a], 1);
        end else begin
          offer_random();
        end
      end
      tick(1);
    end
    drain();
    $display("FIGURE order_requests %0d", board.served);
    $display("FIGURE order_same_address_pairs %0d", board.same_address_ordered);
    if (board.same_address_ordered < 100)
      fail($sformatf("only %0d requests were served ahead of a queued request to the same address",
                     board.same_address_ordered));
  endtask

  task automatic test_wait_bound();
    int hot_bank;
    int hot_row;
    int blocked_bank;
    start(2048);

    // hot page beside an urgent miss
    hot_bank = 5;
    hot_row = 16'h0100;
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 500; i++) begin
        if (i == 40)
          offer(0, hot_bank, 16'h0200 + k, random_column(), 1);
        else if (offers.size() < 2) begin
          if (i % 3 == 0)
            offer(random_below(4) == 0, hot_bank, hot_row, random_column());
          else
            offer_random(0, hot_bank, hot_bank);
        end
        tick(1);
      end
    end
    drain();

    // one bank with four writes to different rows queued
    for (int k = 0; k < 40; k++) begin
      offer(1, 12, 16'h0300 + k, random_column(), 2);
      offer_random(0, 12, 12, 0);
      while (offers.size() > 2)
        tick(1);
    end
    drain();

    // an over-budget miss beside a served row of another row group
    ring_write(REGISTER_THRESHOLD, 6);
    advance_epoch();
    blocked_bank = 9;
    for (int k = 0; k < 6; k++)
      offer(0, blocked_bank, 16'h0400 + k * 3, random_column());
    wait_served();
    offer(0, blocked_bank, 16'h0400 + 100, random_column());
    offer_random(0, blocked_bank, blocked_bank);
    for (int i = 0; i < 900; i++) begin
      if (offers.size() < 2) begin
        if (i % 4 == 0)
          offer(random_below(4) == 0, blocked_bank, 16'h0800, random_column(), 3);
        else if (i % 97 == 0)
          offer(0, blocked_bank, 16'h0c00 + (i / 97) * 16'h0400, random_column(), 3);
        else
          offer_random(0, blocked_bank, blocked_bank);
      end
      tick(1);
    end
    if (board.over_budget_requests == 0)
      fail("the blocked request never went over budget");
    advance_epoch();
    drain();
    ring_write(REGISTER_THRESHOLD, THRESHOLD_RESET);
    drain();
    $display("FIGURE wait_bound_urgent_miss_max %0d", board.max_wait_group[1]);
    $display("FIGURE wait_bound_write_bank_max %0d", board.max_wait_group[2]);
    $display("FIGURE wait_bound_beside_blocked_max %0d", board.max_wait_group[3]);
    $display("FIGURE wait_bound_all_max %0d", board.max_wait_group[0]);
  endtask

  // one row group on each lane of each score memory is taken to a threshold of two
  task automatic budget_lanes();
    int target_bank[32];
    int target_group[32];
    int held = 0;
    int depth = 0;

    window_length = 1 << 30;
    ring_write(REGISTER_THRESHOLD, 2);
    advance_epoch();
    for (int t = 0; t < 32; t++) begin
      target_bank[t] = 8 * (t / 4) + 2 * (t % 4);
      target_group[t] = (((t / 4 + t) % 16) << 2) | (t % 4);
    end
    for (int round = 0; round < 2; round++) begin
      for (int t = 0; t < 32; t++)
        offer(random_below(2), target_bank[t], (target_group[t] << 10) | (16 * round + t), random_column(), 2);
      wait_served(1200);
      if (offers.size() > 0 || board.queue.size() > 0)
        fail($sformatf("%0d requests to row groups under the threshold still wait", offers.size() + board.queue.size()));
    end

    // the pause closes every bank, so that each probe opens with an ACT
    pause_once(30, 0);

    // over-budget requests fill the queue, each followed by a probe to a row group under the threshold
    while (depth == 0 && held < 48) begin
      int probe_bank;
      int served_before = board.served_group[2];
      int limit = 64;
      offer(0, target_bank[held % 32], (target_group[held % 32] << 10) | (16'h0100 + held), random_column(), 3);
      held++;
      while (offers.size() > 0)
        tick(1);
      tick(12);
      probe_bank = 8 * (held % 8) + 1 + 2 * ((held / 8) % 4);
      offer_exact(0, probe_bank, ((40 + held / 32) << 10) | held, random_column(), 2);
      while ((offers.size() > 0 || board.served_group[2] == served_before) && limit > 0) begin
        tick(1);
        limit--;
      end
      if (board.served_group[2] == served_before) begin
        depth = held;
        latency_pending = 0;
      end
    end
    latency_exact = 0;
    $display("FIGURE budget_queue_depth %0d", depth);
    if (depth < QUEUE_DEPTH_MIN || depth > 40)
      fail($sformatf("the queue held %0d over-budget requests, outside the depths of 24 to 40", depth));

    // the sweep of a rate write keeps every value, so the held requests stay held
    ring_write(REGISTER_DECAY_RATE, 1);
    tick(600);
    if (board.served_group[3] != 0)
      fail($sformatf("%0d requests to row groups at the threshold were served", board.served_group[3]));

    // each epoch halves the counts to one, under the threshold
    for (int e = 0; e < 3 && board.queue.size() > 0; e++) begin
      advance_epoch();
      wait_served(800);
    end
    if (board.queue.size() > 0)
      fail($sformatf("%0d requests still held three epochs after their row groups went over budget", board.queue.size()));
  endtask

  task automatic test_hammer();
    int hammer_bank = 20;
    int hammer_row = 16'h0c00;
    start(512);
    ring_write(REGISTER_THRESHOLD, 16);
    for (int i = 0; i < 12000; i++) begin
      if (offers.size() < 1) begin
        if (random_below(8) == 0) begin
          offer(0, hammer_bank, hammer_row, random_column(), 1);
          hammer_row = 16'h0c00 | ((hammer_row + 1) & 16'h03ff);
        end else begin
          offer_random(0, hammer_bank, hammer_bank);
        end
      end
      tick(1);
    end
    drain(8000);
    if (board.over_budget_requests == 0)
      fail("the hammered row group never went over budget");
    budget_lanes();
    $display("FIGURE hammer_over_budget_requests %0d", board.over_budget_requests);
    $display("FIGURE hammer_served %0d", board.served_group[1]);
    $display("FIGURE hammer_release_wait_max %0d", board.max_release_wait);
    $display("FIGURE hammer_ordinary_wait_max %0d", board.max_wait_group[0]);
    $display("FIGURE hammer_port_stall_max %0d", max_stall);
  endtask

  task automatic keep_loaded(int cycles, int avoid_low = -1, int avoid_high = -1);
    repeat (cycles) begin
      if (offers.size() < 2)
        offer_random(0, avoid_low, avoid_high);
      tick(1);
    end
  endtask

  // row groups over budget and then untouched for eight and for sixteen epochs have decayed to zero
  task automatic stale_lanes();
    int stale_bank[32];
    int stale_group[32];

    for (int k = 0; k < 32; k++) begin
      stale_bank[k] = 8 * (k % 8) + 1 + 2 * (k / 8);
      stale_group[k] = ((k % 16) << 2) | ((k % 8 + k / 8) % 4);
    end
    window_length = 1 << 30;
    advance_epoch();
    for (int round = 0; round < 12; round++) begin
      for (int k = 0; k < 32; k++)
        offer(0, stale_bank[k], (stale_group[k] << 10) | round, random_column());
      wait_served(1200);
    end
    ring_write(REGISTER_THRESHOLD, 2);

    // windows of the shortest legal length
    window_length = 256;
    window_count = 0;
    for (int age = 1; age <= 16; age++) begin
      wait_epoch_change();
      if (age == 8 || age == 16) begin
        for (int k = 0; k < 32; k++)
          if ((k / 8) % 2 == age / 16)
            offer(random_below(2), stale_bank[k], (stale_group[k] << 10) | (16'h0100 + age), random_column(), 1);
      end
    end
    wait_served(600);
    if (board.served_group[1] != 16 + 32)
      fail($sformatf("%0d of 32 requests to row groups that decayed to zero were served", board.served_group[1] - 16));
  endtask

  task automatic test_config();
    int sure_bank = 40;
    int blocked_bank = 41;
    start(2048);
    ring_write(REGISTER_DECAY_RATE, 3);
    keep_loaded(500);

    // sixteen ACTs to one row group within one epoch
    advance_epoch();
    for (int k = 0; k < 16; k++) begin
      offer(0, sure_bank, 16'h1400 + k, random_column(), 1);
      offer_random(0, sure_bank, blocked_bank);
    end
    while (board.served_group[1] < 16) begin
      keep_loaded(1, sure_bank, blocked_bank);
      if (window_count > window_length - 64) begin
        fail("the loaded row group did not get its sixteen ACTs within one epoch");
        break;
      end
    end

    // four ACTs in the next epoch, then the rate falls to 1 and the epoch moves during the sweep
    advance_epoch();
    for (int k = 0; k < 4; k++)
      offer(0, blocked_bank, 16'h1800 + k, random_column(), 2);
    while (board.served_group[2] < 4)
      keep_loaded(1, sure_bank, blocked_bank);
    keep_loaded(100, sure_bank, blocked_bank);
    ring_write(REGISTER_DECAY_RATE, 1);
    keep_loaded(40, sure_bank, blocked_bank);
    epoch_advance = 1;
    keep_loaded(700, sure_bank, blocked_bank);

    // at the lowered threshold the first row group is under it and the second over it
    ring_write(REGISTER_THRESHOLD, 2);
    ring_flits.push_back(8'h35);
    tick(4);
    offer(0, sure_bank, 16'h1400 + 20, random_column(), 3);
    offer(0, blocked_bank, 16'h1800 + 20, random_column(), 2);
    keep_loaded(600, sure_bank, blocked_bank);
    if (board.served_group[3] != 1)
      fail("the request to the decayed row group was not served after the rate change");
    if (board.served_group[2] != 4)
      fail("the request to the row group over budget was served");
    advance_epoch();
    ring_write(REGISTER_THRESHOLD, 40);
    keep_loaded(2000);
    drain(6000);
    stale_lanes();
    $display("FIGURE config_over_budget_requests %0d", board.over_budget_requests);
    $display("FIGURE config_release_wait_max %0d", board.max_release_wait);
    $display("FIGURE config_wait_max %0d", board.max_wait_group[0]);
  endtask

  task automatic test_reset();
    start(1024);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 1500 + random_below(500); i++) begin
        if (offers.size() < 2)
          offer_random(0, -1, -1, 50);
        tick(1);
      end
      if (round == 1)
        while (last_write != cycle)
          keep_loaded(1);
      if (round == 2)
        while (last_act != cycle)
          keep_loaded(1);
      if (board.dram.any_open(0) == 0 && board.dram.any_open(1) == 0)
        fail("no row open before the reset");
      offers = {};
      apply_reset();
      offer(random_below(2), random_below(64), random_below(65536), random_column(), 1);
      latency_mode = 1;
      latency_pending = 0;
      while (reset_phase != 0)
        tick(1);
      if (last_handshake != cycle)
        fail($sformatf("the request offered through the reset was not taken in the first ready cycle %0d", cycle));
      wait_served(200);
      latency_mode = 0;
      if (board.served_group[1] != round + 1)
        fail("the first request after the reset was not served");
    end
    drain();
    if (resets_checked < 4)
      fail($sformatf("%0d resets checked", resets_checked));
    $display("FIGURE reset_to_ready_cycles %0d", reset_to_ready);
    $display("FIGURE reset_first_command_cycles %0d", latency_max);
  endtask

  task automatic test_pause();
    int bank;
    start(1024);
    for (int round = 0; round < 4; round++) begin
      keep_loaded(800);
      while (offers.size() > 0 || board.queue.size() > 8)
        tick(1);

      // pause right behind a write, behind an ACT whose read still waits, and with rows idle
      bank = random_below(64);
      if (round == 1) begin
        offer(1, bank, random_below(65536), random_column());
        while (last_write != cycle)
          tick(1);
      end
      if (round == 2) begin
        offer(0, bank, random_below(65536), random_column());
        while (last_act != cycle)
          tick(1);
      end
      if (round == 3)
        tick(200);
      if (board.dram.any_open(0) == 0 && board.dram.any_open(1) == 0)
        fail("no row open before the pause");
      pause_once(60 + random_below(100), round == 3 ? 0 : 8);
    end
    keep_loaded(500);
    drain();
    if (pauses_checked < 4)
      fail($sformatf("%0d pauses checked", pauses_checked));
    $display("FIGURE pause_to_paused_cycles %0d", pause_to_paused);
    $display("FIGURE pause_wait_max %0d", board.max_wait_group[0]);
  endtask

  task automatic test_mixed();
    int recent_bank[8];
    int recent_row[8];
    start(256 + random_below(1024));
    for (int k = 0; k < 8; k++) begin
      recent_bank[k] = random_below(64);
      recent_row[k] = random_below(65536);
    end
    for (int phase = 0; phase < 6; phase++) begin
      int load = 20 + random_below(81);
      for (int i = 0; i < 2500; i++) begin
        if (offers.size() < 2 && random_below(100) < load) begin
          int pick = random_below(100);
          int k = random_below(8);
          if (pick < 45) begin
            offer(random_below(100) < 30, recent_bank[k], recent_row[k], random_column());
          end else if (pick < 55) begin
            offer(random_below(2), recent_bank[k], recent_row[k], 16'h0070);
          end else begin
            offer_random();
            if (random_below(4) == 0) begin
              request_t last = decode_request(offers[$].data);
              recent_bank[k] = last.bank;
              recent_row[k] = last.row;
            end
          end
        end
        tick(1);
      end
      case (random_below(3))
        0: pause_once(40 + random_below(80), random_below(6));
        1: ring_write(REGISTER_THRESHOLD, 24 + random_below(4072));
        default: ring_write(REGISTER_DECAY_RATE, 1 + random_below(15));
      endcase
    end
    drain(8000);
    $display("FIGURE mixed_requests %0d", board.served);
    $display("FIGURE mixed_wait_max %0d", board.max_wait_group[0]);
  endtask

  // A row hit waits behind a stream of row hits of the other direction to the other bank groups of its
  // sub-channel. The stream leaves a column command every second cycle, and each one restarts the
  // turnaround (WR to RD 18 or 24 cycles, RD to WR 3) for the whole sub-channel. The read stream starts
  // lead requests ahead of the write, because a RD to WR turnaround is over before a new write's first
  // pick.
  task automatic turnaround_stream(bit write_stream, int lead, output int waited);
    int groups[$];
    int probe_bank = 17;
    bit probe_write = !write_stream;
    longint taken;
    longint issued = NEVER;

    // the stream to bank group 4 itself only for writes, so that reads go to the other bank groups
    for (int g = 0; g < 8; g++)
      if (write_stream || g != probe_bank >> 2)
        groups.push_back(g);

    // open the rows
    offer(probe_write, probe_bank, 16'h0010, 0);
    foreach (groups[i])
      offer(write_stream, groups[i] << 2, 16'h0020, 0);
    wait_served(400);

    for (int i = 0; i < 1200 + lead; i++) begin
      if (i == lead)
        offer(probe_write, probe_bank, 16'h0010, 16'h040, 1);
      offer(write_stream, groups[i % groups.size()] << 2, 16'h0020, ((i % 64) + 1) << 4);
    end
    while (offers.size() > 1200)
      tick(1);
    taken = last_handshake;
    while (issued == NEVER && cycle < taken + 4000) begin
      tick(1);
      if ((probe_write ? last_write : last_read) > taken)
        issued = probe_write ? last_write : last_read;
    end
    waited = issued == NEVER ? 4000 : int'(issued - taken - 1);
    $display("turnaround: %s to bank %0d taken in cycle %0d, its column command %0d cycles after allocation",
             probe_write ? "WR" : "RD", probe_bank, taken, waited);
    if (waited > WAIT_BOUND)
      fail($sformatf("%s row hit to bank %0d waited %0d cycles from allocation behind %s row hits, over the bound of %0d",
                     probe_write ? "WR" : "RD", probe_bank, waited, write_stream ? "WR" : "RD", WAIT_BOUND));
    wait_served(4000);
  endtask

  task automatic test_turnaround();
    int read_wait;
    int write_wait;
    start(1 << 30);
    turnaround_stream(1, 0, read_wait);
    turnaround_stream(0, 16, write_wait);
    drain();
    $display("FIGURE turnaround_read_wait %0d", read_wait);
    $display("FIGURE turnaround_write_wait %0d", write_wait);
  endtask

  // Row hits to bank groups 0 to 5 alternate in direction by arrival, each RD in the bank group of the
  // hit WR before it and two pairs in a row in one bank group. Every 16th request starts a WR hit, a RD
  // miss and a WR miss to one bank of groups 6 and 7. The older urgent hits then alternate in direction
  // with their age, so a pick order that served them one at a time would cost the last WR of a triple a
  // turnaround for each of them, and its wait would grow with the queue depth.
  task automatic test_alternation();
    int open_row[32];
    int position = 0;
    int pairs = 0;
    int triples = 0;
    int group = 0;
    start(1 << 30);

    // one open row per bank of sub-channel 0
    for (int bank = 0; bank < 32; bank++) begin
      open_row[bank] = 16'h0200 + bank;
      offer(0, bank, open_row[bank], 0, 4);
    end
    wait_served(800);

    for (int i = 0; i < 6000; i++) begin
      while (offers.size() < 2) begin
        int column = (position % 128) << 4;
        if (position % 16 == 14) begin
          int bank = 24 + 4 * (triples % 2) + (triples / 2) % 4;
          int row = 16'h0400 + 2 * triples;
          offer(1, bank, open_row[bank], column, 4);
          offer(0, bank, row, column, 4);
          offer(1, bank, row + 1, column, 4);
          open_row[bank] = row + 1;
          triples++;
          position += 3;
        end else begin
          bit write = position % 2 == 0;
          int bank;
          if (write)
            group = (pairs / 2) % 6;
          bank = 4 * group + (pairs + pairs / 12 + (write ? 0 : 2)) % 4;
          offer(write, bank, open_row[bank], column, 4);
          if (!write)
            pairs++;
          position++;
        end
      end
      tick(1);
    end
    drain();
    $display("alternation: %0d hit pairs and %0d miss triples, longest wait from allocation %0d cycles",
             pairs, triples, board.max_wait_group[4]);
    $display("FIGURE alternation_wait_max %0d", board.max_wait_group[4]);
  endtask

  // Random inputs of the alternation kind, drawn from the seed: requests that alternate WR, RD by
  // arrival to 16 to 32 banks of sub-channel 0, with 0 to 69% of them to a new row, and 80 to 100% of the
  // RDs to the bank group of the WR before them. The input stays full for 8,000 cycles, with threshold
  // 4095, no configuration packet and no pause. make check-wait-random runs many seeds.
  task automatic test_alternation_random();
    int open_row[32];
    int banks = 16 + random_below(17);
    int first = random_below(33 - banks);
    int miss_percent = random_below(70);
    int group_percent = 80 + random_below(21);
    int write_bank = first;
    int position = 0;
    start(1 << 30);

    // one open row per bank of sub-channel 0
    for (int bank = 0; bank < 32; bank++) begin
      open_row[bank] = 16'h0200 + bank;
      offer(0, bank, open_row[bank], 0, 4);
    end
    wait_served(800);

    for (int i = 0; i < 8000; i++) begin
      while (offers.size() < 2) begin
        bit write = position % 2 == 0;
        int bank;
        if (!write && random_below(100) < group_percent)
          bank = (write_bank & ~3) + random_below(4);
        else
          bank = first + random_below(banks);
        if (random_below(100) < miss_percent)
          open_row[bank] = 16'h0400 + random_below(4096);
        if (write)
          write_bank = bank;
        offer(write, bank, open_row[bank], random_column(), 4);
        position++;
      end
      tick(1);
    end
    drain();
    $display("alternation_random: %0d banks from bank %0d, %0d%% new rows, %0d%% of RDs in the WR's bank group, longest wait from allocation %0d cycles",
             banks, first, miss_percent, group_percent, board.max_wait_group[4]);
    $display("FIGURE alternation_random_wait_max %0d", board.max_wait_group[4]);
  endtask

  function automatic queued_request queued_entry(int tag);
    foreach (board.queue[i])
      if (board.queue[i].request.tag == tag)
        return board.queue[i];
    return null;
  endfunction

  // A RD hit to bank 29 whose row group is over budget waits beside WR hits to bank group 0, offered
  // in every cycle, which keep an urgent WR leading sub-channel 0. A younger WR to another row of bank
  // 29, never over budget, needs that RD before its PRE. The stream runs until the WR is served, so a
  // RD held until the next epoch step takes the WR past the bound.
  task automatic test_over_budget_hit();
    int hit_bank = 29;
    int hit_row = 16'h4003;
    int miss_row = 16'h4c03;
    int open_row[4];
    int hit_tag;
    int miss_tag;
    queued_request hit_entry = null;
    queued_request miss_entry = null;
    longint hit_served = NEVER;
    longint miss_served = NEVER;
    int stream = 0;
    int hit_served_before;
    int miss_served_before;
    start(1024);

    // four ACTs to row group 16, the last row left open
    for (int k = 0; k < 4; k++) begin
      offer(0, hit_bank, 16'h4000 + k, 0);
      wait_served(200);
    end

    ring_write(REGISTER_THRESHOLD, 2);

    // one open row in each stream bank
    for (int bank = 0; bank < 4; bank++) begin
      open_row[bank] = ((50 + bank) << 10) | bank;
      offer(0, bank, open_row[bank], 0);
    end
    wait_served(200);

    // row group 16 decays to 2 and stays over budget, the stream's row groups decay to 0
    advance_epoch();

    // WR hits to bank group 0 in every cycle
    hit_served_before = board.served_group[2];
    miss_served_before = board.served_group[1];
    for (int i = 0; i < 2000 && (miss_served == NEVER || cycle < miss_served + 64); i++) begin
      if (i == 124) begin
        if (!board.dram.bank_open[hit_bank] || board.dram.bank_row[hit_bank] != hit_row)
          fail($sformatf("bank %0d is not open on row 0x%04h", hit_bank, hit_row));
        hit_tag = next_tag;
        offer(0, hit_bank, hit_row, 16'h040, 2);
        miss_tag = next_tag;
        offer(1, hit_bank, miss_row, 16'h040, 1);
      end
      if (offers.size() < 1) begin
        offer(1, stream % 4, open_row[stream % 4], ((stream / 4) % 128) << 4);
        stream++;
      end
      tick(1);

      if (i >= 124 && hit_entry == null)
        hit_entry = queued_entry(hit_tag);
      if (i >= 124 && miss_entry == null)
        miss_entry = queued_entry(miss_tag);
      if (hit_served == NEVER && board.served_group[2] > hit_served_before)
        hit_served = cycle;
      if (miss_served == NEVER && board.served_group[1] > miss_served_before)
        miss_served = cycle;
    end
    drain();

    if (hit_entry == null || miss_entry == null || hit_served == NEVER || miss_served == NEVER)
      fail("the RD hit or the WR miss to bank 29 was not taken and served");
    else begin
      if (!hit_entry.ever_over)
        fail("the RD hit to bank 29 was never over budget, so the run does not test the hold");
      if (miss_entry.ever_over)
        fail("the WR miss to bank 29 went over budget, so the run does not test the bound");
      $display("over_budget_hit: RD hit allocated in cycle %0d, its RD in cycle %0d; WR miss allocated in cycle %0d, its WR in cycle %0d",
               hit_entry.allocation, hit_served, miss_entry.allocation, miss_served);
      $display("FIGURE over_budget_hit_read_wait %0d", hit_served - hit_entry.allocation);
      $display("FIGURE over_budget_hit_write_wait %0d", miss_served - miss_entry.allocation);
    end
  endtask

  // threshold packets every pace to pace + spread - 1 cycles, beside random requests at the full rate
  task automatic storm_phase(int cycles, int pace, int spread, inout int packets);
    longint next_packet = cycle + pace;
    repeat (cycles) begin
      if (offers.size() < 2)
        offer_random();
      if (cycle >= next_packet && ring_flits.size() == 0) begin
        int value = 2048 + random_below(2048);
        ring_flits.push_back(ring_first(REGISTER_THRESHOLD, value));
        ring_flits.push_back(ring_second(value));
        ring_in_flight = 2;
        packets++;
        next_packet = cycle + pace + random_below(spread);
      end
      tick(1);
    end
  endtask

  // Thresholds of 2048 and more keep every row group under budget. The top forwards a packet once the
  // one before has returned, about every 20 cycles, and the fixed paces after the random one cover the
  // slower rates, at which a write can fall in every re-lookup.
  task automatic test_config_storm();
    int packets = 0;
    int over_before;
    start(1024);
    over_before = board.over_budget_requests;
    foreach (board.max_wait_group[g])
      board.max_wait_group[g] = 0;
    storm_phase(4000, 20, 12, packets);
    for (int pace = 20; pace <= 64; pace += 4)
      storm_phase(1500, pace, 1, packets);
    drain();
    if (board.over_budget_requests != over_before)
      fail($sformatf("%0d requests went over budget, so the run does not test the bound", board.over_budget_requests - over_before));
    $display("config_storm: %0d threshold packets, %0d requests served, longest wait from allocation %0d cycles",
             packets, board.served, board.max_wait_group[0]);
    $display("FIGURE config_storm_wait_max %0d", board.max_wait_group[0]);
    if (board.max_wait_group[0] > WAIT_BOUND)
      fail($sformatf("a request waited %0d cycles from allocation among threshold writes, over the bound of %0d",
                     board.max_wait_group[0], WAIT_BOUND));
  endtask

  // a request is offered in every cycle of each reset; the first round resets an idle partition, so
  // that req_ready is high when rst_n falls
  task automatic test_reset_ready();
    start(1024);
    ready_reset_check = 1;
    for (int round = 0; round < 4; round++) begin
      if (round == 0) begin
        drain();
        offer_random();
        tick(2);
      end else begin
        for (int i = 0; i < 200 + random_below(300); i++) begin
          if (offers.size() < 2)
            offer_random();
          tick(1);
        end
        while (!req_ready) begin
          if (offers.size() < 2)
            offer_random();
          tick(1);
        end
      end
      if (offers.size() < 2)
        offer_random();
      rst_n = 0;
      epoch_running = 0;
      epoch = 0;
      window_count = 0;
      for (int i = 0; i < RESET_MIN_CYCLES; i++) begin
        if (offers.size() < 2)
          offer_random();
        tick(1);
      end
      rst_n = 1;
      epoch_running = 1;
      wait_ready();
      if (last_handshake != cycle)
        fail($sformatf("the request offered through the reset was not taken in the first ready cycle %0d", cycle));
    end
    ready_reset_check = 0;
    keep_loaded(300);
    drain();
    if (ready_reset_checked < 4)
      fail($sformatf("req_ready checked in cycle k+1 of %0d resets", ready_reset_checked));
  endtask

  // Refresh inside an acknowledged pause: the bench issues nothing itself and holds cmd_pause for tRFC
  // from the cycle in which cmd_paused rose, with a reset of the partition inside that time. The resets
  // end before, between and after the reset sequence's PREA and ready counts.
  task automatic test_pause_reset();
    int reset_after [3] = '{30, 120, 200};
    start(1024);
    for (int round = 0; round < 3; round++) begin
      longint paused;
      int served_before;
      keep_loaded(600);
      while (offers.size() > 0 || board.queue.size() > 8)
        tick(1);
      if (board.dram.any_open(0) == 0 && board.dram.any_open(1) == 0)
        fail("no row open before the pause");
      cmd_pause = 1;
      wait_pause_phase(2);
      paused = cycle;
      while (cycle < paused + reset_after[round])
        tick(1);
      held_prea_cycles = -1;
      held_ready_cycles = -1;
      apply_reset();
      served_before = board.served_group[1];
      offer(random_below(2), random_below(64), random_below(65536), random_column(), 1);
      while (cycle < paused + T_RFC)
        tick(1);
      cmd_pause = 0;
      latency_mode = 1;
      latency_pending = 0;
      for (int limit = 0; reset_phase != 0 && limit < RESET_READY_CYCLE + 100; limit++)
        tick(1);
      $display("pause_reset: rst_n low %0d cycles after cmd_paused rose, cmd_pause low after %0d; PREA %0d and req_ready %0d cycles after that",
               reset_after[round], T_RFC, held_prea_cycles, held_ready_cycles);
      if (last_handshake != cycle)
        fail($sformatf("the request offered through the reset was not taken in the first ready cycle %0d", cycle));
      wait_served(200);
      latency_mode = 0;
      if (board.served_group[1] != served_before + 1)
        fail("the first request after the reset and the pause was not served");
    end
    keep_loaded(500);
    drain();
    if (held_resets_checked < 3)
      fail($sformatf("%0d resets checked inside a pause", held_resets_checked));
    $display("FIGURE pause_reset_prea_cycles %0d", held_prea_cycles);
    $display("FIGURE pause_reset_ready_cycles %0d", held_ready_cycles);
  endtask

  // An acknowledged pause meets a reset, and cmd_pause falls while rst_n is still low: in the first
  // cycle of the reset, midway and in its last cycle.
  task automatic test_pause_drop_reset();
    int drop_after [3] = '{1, RESET_MIN_CYCLES / 2, RESET_MIN_CYCLES - 1};
    int checked_before = held_resets_checked;
    start(1024);
    for (int round = 0; round < 3; round++) begin
      longint paused;
      int served_before;
      keep_loaded(400);
      while (offers.size() > 0 || board.queue.size() > 8)
        tick(1);
      if (board.dram.any_open(0) == 0 && board.dram.any_open(1) == 0)
        fail("no row open before the pause");
      cmd_pause = 1;
      wait_pause_phase(2);
      paused = cycle;
      tick(20 + random_below(40));
      held_prea_cycles = -1;
      held_ready_cycles = -1;
      rst_n = 0;
      epoch_running = 0;
      epoch = 0;
      window_count = 0;
      tick(drop_after[round]);
      cmd_pause = 0;
      tick(RESET_MIN_CYCLES - drop_after[round]);
      rst_n = 1;
      epoch_running = 1;
      served_before = board.served_group[1];
      offer(random_below(2), random_below(64), random_below(65536), random_column(), 1);
      latency_mode = 1;
      latency_pending = 0;
      for (int limit = 0; reset_phase != 0 && limit < RESET_READY_CYCLE + 100; limit++)
        tick(1);
      $display("pause_drop_reset: rst_n low %0d cycles after cmd_paused rose, cmd_pause low %0d cycles after rst_n; PREA %0d and req_ready %0d cycles after that",
               reset_start - paused, drop_after[round], held_prea_cycles, held_ready_cycles);
      if (last_handshake != cycle)
        fail($sformatf("the request offered through the reset was not taken in the first ready cycle %0d", cycle));
      wait_served(200);
      latency_mode = 0;
      if (board.served_group[1] != served_before + 1)
        fail("the first request after the reset and the pause was not served");
    end
    keep_loaded(500);
    drain();
    if (held_resets_checked - checked_before < 3)
      fail($sformatf("%0d resets checked inside a pause", held_resets_checked - checked_before));
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "peak": test_peak();
      "throughput": test_throughput();
      "latency": test_latency();
      "order": test_order();
      "wait_bound": test_wait_bound();
      "turnaround": test_turnaround();
      "alternation": test_alternation();
      "alternation_random": test_alternation_random();
      "over_budget_hit": test_over_budget_hit();
      "hammer": test_hammer();
      "config": test_config();
      "config_storm": test_config_storm();
      "reset": test_reset();
      "reset_ready": test_reset_ready();
      "pause": test_pause();
      "pause_reset": test_pause_reset();
      "pause_drop_reset": test_pause_drop_reset();
      "mixed":
        // each round is the run of the next seed, from its own reset
        for (int round = 0; round < rounds; round++) begin
          reseed(seed + round);
          test_mixed();
        end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    rst_n = 1;
    req_valid = 0;
    req_data = '0;
    cfg_in_valid = 0;
    cfg_in_data = '0;
    epoch = 0;
    cmd_pause = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    checker_enable = 0;
    cycle = 0;
    cycle_limit = 60000;
    armed = 0;
    arm_at = NEVER;
    bench_errors = 0;
    next_tag = 0;
    stall = 0;
    max_stall = 0;
    window_stalls = 0;
    last_handshake = NEVER;
    epoch_running = 0;
    window_length = WINDOW_LENGTH_RESET;
    window_count = 0;
    epoch_advance = 0;
    ring_in_flight = 0;
    ring_second_due = 0;
    reset_phase = 0;
    resets_checked = 0;
    pause_phase = 0;
    pauses_checked = 0;
    held_pause = 0;
    held_paused_fell = 0;
    held_release = NEVER;
    held_prea_cycles = 0;
    held_ready_cycles = 0;
    held_resets_checked = 0;
    ready_reset_check = 0;
    ready_reset_checked = 0;
    latency_mode = 0;
    latency_pending = 0;
    latency_exact = 0;
    latency_max = 0;
    latency_count = 0;
    exact_count = 0;
    count_from = NEVER;
    count_to = NEVER;
    counted = 0;
    last_write = NEVER;
    last_read = NEVER;
    last_act = NEVER;
    last_command = NEVER;
    foreach (opcode_count[i])
      opcode_count[i] = 0;
    board = new("channel");

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 1;
    reseed(seed);

    tick(3);

    // a run may name several tests, separated by commas, each from its own reset
    for (int from = 0, i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        cycle_limit = cycle + 60000;
        run_test(test_name.substr(from, i - 1));
        from = i + 1;
      end

    board.final_check();
    $display("run %s seed %0d: %0d cycles, %0d requests, %0d served, commands ACT %0d PRE %0d PREA %0d RD %0d WR %0d",
             test_name, seed, cycle, board.requests, board.served, opcode_count[OP_ACT], opcode_count[OP_PRE],
             opcode_count[OP_PREA], opcode_count[OP_RD], opcode_count[OP_WR]);
    $display("FIGURE cycles %0d", cycle);
    if (checker_commands != board.dram.commands)
      fail($sformatf("checker counted %0d commands, scoreboard %0d", checker_commands, board.dram.commands));
    if (board.errors + checker_errors + bench_errors == 0 && board.served > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d scoreboard, %0d checker, %0d bench errors", board.errors, checker_errors,
               bench_errors);
    $finish;
  end

endmodule
