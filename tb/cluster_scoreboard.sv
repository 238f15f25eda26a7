package cluster_scoreboard_pkg;

  import actsched_ref_pkg::*;

  localparam int CHANNELS = 8;
  localparam int PORTS = 2;
  localparam int NOTICE_LAG_LIMIT = 8;
  localparam int ERRORS_SHOWN = 20;
  localparam longint FAR = 64'sd1 << 60;

  // cycles counted from the first cycle in which rst_n is sampled low or high at the top
  localparam int RESET_COMMAND_CYCLES = 4;
  localparam int RESET_NOTICE_CYCLES = 8;
  localparam int RESET_PREA_EARLIEST = RESET_PREA_CYCLE;
  localparam int RESET_PREA_LATEST = RESET_PREA_CYCLE + 16;
  localparam int RESET_READY_EARLIEST = RESET_READY_CYCLE;

  // the epoch seen by a partition trails the top's window counter by registers that the ports do
  // not show, so its phase is an unknown K (boundary m at K + m * window after rst_n rises); a run
  // passes the budget check when one K in the range explains every ACT
  localparam int PHASE_EARLIEST = -16;
  localparam int PHASE_LATEST = 64;
  localparam int WINDOW_SET_CYCLES = 64;

  // an ACT's update is stamped at or after its pick, one cycle before the command leaves
  localparam int STAMP_SLACK = 2;

  typedef struct {
    int tag;
    int port;
    int order;
    int channel;
    int bank;
    int row;
    int column;
    bit write;
    longint accepted;
    longint served;
    bit lost;
  } fabric_request_t;

  typedef struct {
    int value;
    int port;
    int order;
    longint accepted;
    longint returned;
  } packet_t;

  typedef struct {
    longint cycle;
    int bank;
    int row;
    int column;
    bit write;
    bit excused;
  } column_t;

  typedef struct {
    longint cycle;
    int channel;
    int bank;
    int row;
    int first;
    int count;
  } activate_t;

  typedef struct {
    longint cycle;
    logic [47:0] data;
  } logged_t;

  class scoreboard;
    int errors;
    longint last_cycle;

    fabric_request_t requests[int];
    int port_order[PORTS];
    int same_address[longint][$];
    int row_waiting[longint][$];
    int bank_waiting[CHANNELS][64];
    int outstanding;

    column_t columns[CHANNELS][$];
    int notice_lag[CHANNELS];
    bit bank_open[CHANNELS][64];
    int bank_row[CHANNELS][64];
    logged_t history[CHANNELS][$];
    int commands[CHANNELS];
    int column_commands[CHANNELS];

    bit started;
    bit in_reset;
    longint reset_fall;
    longint reset_rise;
    longint grace_end;
    int prea_expected[CHANNELS];
    longint prea_cycle[CHANNELS];
    bit prea_deferred[CHANNELS];
    int prea_offset_min;
    int prea_offset_max;

    longint epoch_base;
    int window_length;
    packet_t thresholds[$];
    packet_t rates[$];
    activate_t activates[$];
    int candidates[$];
    int activates_checked;
    int budget_peak;

    function new();
      errors = 0;
      last_cycle = 0;
      outstanding = 0;
      for (int p = 0; p < PORTS; p++)
        port_order[p] = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        notice_lag[c] = -1;
        commands[c] = 0;
        column_commands[c] = 0;
        prea_expected[c] = 0;
        prea_cycle[c] = -1;
        prea_deferred[c] = 0;
        for (int b = 0; b < 64; b++) begin
          bank_open[c][b] = 0;
          bank_row[c][b] = 0;
          bank_waiting[c][b] = 0;
        end
      end
      started = 0;
      in_reset = 1;
      reset_fall = 0;
      reset_rise = 0;
      grace_end = -1;
      prea_offset_min = 1 << 30;
      prea_offset_max = -1;
      epoch_base = 0;
      window_length = WINDOW_LENGTH_RESET;
      activates_checked = 0;
      budget_peak = 0;
    endfunction

    function void fail(longint cycle, string text);
      errors++;
      if (errors <= ERRORS_SHOWN)
        $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function longint address_key(int port, int channel, int bank, int row, int column);
      return (longint'(port) << 40) | (longint'(channel) << 36) | (longint'(bank) << 30)
             | (longint'(row) << 11) | longint'(column);
    endfunction

    function longint row_key(int channel, int bank, int row);
      return (longint'(channel) << 24) | (longint'(bank) << 16) | longint'(row);
    endfunction

    // fabric side

    function void accept_request(int port, logic [95:0] word, longint cycle);
      fabric_request_t request;
      logic [37:0] address = word[37:0];
      request.tag = int'(word[93:78]);
      request.port = port;
      request.order = port_order[port]++;
      request.channel = address_channel(address);
      request.bank = address_bank(address);
      request.row = address_row(address);
      request.column = address_column(address);
      request.write = word[94];
      request.accepted = cycle;
      request.served = -1;
      request.lost = 0;
      if (requests.exists(request.tag))
        $fatal(1, "bench: tag 0x%04h used twice", request.tag);
      requests[request.tag] = request;
      same_address[address_key(port, request.channel, request.bank, request.row, request.column)].push_back(request.tag);
      row_waiting[row_key(request.channel, request.bank, request.row)].push_back(request.tag);
      bank_waiting[request.channel][request.bank]++;
      outstanding++;
    endfunction

    function void accept_config(int port, logic [95:0] word, longint cycle);
      int target = int'(word[91:88]);
      int value = int'(word[15:0]);
      packet_t packet;
      int order = port_order[port]++;
      if (!config_legal(target, value))
        return;
      packet.port = port;
      packet.order = order;
      packet.accepted = cycle;
      packet.returned = FAR;
      case (target)
        REGISTER_THRESHOLD: begin
          packet.value = value & 12'hfff;
          thresholds.push_back(packet);
        end
        REGISTER_DECAY_RATE: begin
          packet.value = value & 4'hf;
          rates.push_back(packet);
        end
        default: begin
          if (cycle > epoch_base + WINDOW_SET_CYCLES)
            $fatal(1, "bench: window length written %0d cycles after reset, the budget model cannot follow", cycle - epoch_base);
          window_length = value;
        end
      endcase
    endfunction

    // a packet has reached every partition before any later request of its port is served
    function void returned_by(fabric_request_t request);
      foreach (thresholds[i])
        if (thresholds[i].port == request.port && thresholds[i].order < request.order && thresholds[i].returned > request.served)
          thresholds[i].returned = request.served;
      foreach (rates[i])
        if (rates[i].port == request.port && rates[i].order < request.order && rates[i].returned > request.served)
          rates[i].returned = request.served;
    endfunction

    // command side

    function void command(int channel, logic [47:0] data, longint cycle, bit counted);
      command_t decoded = decode_command(data);
      int bank = decoded.bank;
      int waiting[$];
      logged_t entry;

      entry.cycle = cycle;
      entry.data = data;
      history[channel].push_back(entry);
      if (counted)
        commands[channel]++;
      if (!started)
        return;

      if (in_reset && cycle > reset_fall + RESET_COMMAND_CYCLES) begin
        fail(cycle, $sformatf("channel %0d: %s while rst_n is low", channel, command_text(data)));
        return;
      end

      if (!in_reset && prea_expected[channel] > 0) begin
        int subchannel = prea_expected[channel] - 1;
        if (decoded.opcode != OP_PREA || (bank >> 5) != subchannel)
          fail(cycle, $sformatf("channel %0d: %s after reset, PREA of sub-channel %0d expected first",
                                channel, command_text(data), subchannel));
        else if (subchannel == 0 && prea_deferred[channel]) begin
          // a pause held across the reset delays the PREA pair until cmd_pause falls, which the run checks
          prea_cycle[channel] = cycle;
          prea_deferred[channel] = 0;
        end else if (subchannel == 0) begin
          int offset = int'(cycle - reset_rise);
          prea_cycle[channel] = cycle;
          if (offset < prea_offset_min)
            prea_offset_min = offset;
          if (offset > prea_offset_max)
            prea_offset_max = offset;
          if (offset < RESET_PREA_EARLIEST || offset > RESET_PREA_LATEST)
            fail(cycle, $sformatf("channel %0d: reset PREA %0d cycles after rst_n rose, expected %0d to %0d",
                                  channel, offset, RESET_PREA_EARLIEST, RESET_PREA_LATEST));
        end
        prea_expected[channel] = subchannel == 0 ? 2 : 0;
      end else if (!in_reset && decoded.opcode != OP_PREA && cycle < reset_rise + RESET_READY_EARLIEST)
        fail(cycle, $sformatf("channel %0d: %s %0d cycles after rst_n rose, before the partition can be ready",
                              channel, command_text(data), cycle - reset_rise));

      case (decoded.opcode)
        OP_ACT: begin
          activate_t activate;
          longint key = row_key(channel, bank, decoded.row);
          bank_open[channel][bank] = 1;
          bank_row[channel][bank] = decoded.row;
          if (!row_waiting.exists(key) || row_waiting[key].size() == 0) begin
            fail(cycle, $sformatf("channel %0d: %s with no request waiting for that row", channel, command_text(data)));
            return;
          end
          activate.cycle = cycle;
          activate.channel = channel;
          activate.bank = bank;
          activate.row = decoded.row;
          waiting = row_waiting[key];
          activate.first = candidates.size();
          activate.count = waiting.size();
          foreach (waiting[i])
            candidates.push_back(waiting[i]);
          activates.push_back(activate);
        end
        OP_PRE: begin
          longint key = row_key(channel, bank, bank_row[channel][bank]);
          int hits = row_waiting.exists(key) ? row_waiting[key].size() : 0;
          if (!bank_open[channel][bank])
            fail(cycle, $sformatf("channel %0d: %s to a closed bank", channel, command_text(data)));
          else if (bank_waiting[channel][bank] <= hits)
            fail(cycle, $sformatf("channel %0d: %s closes row 0x%04h, which no waiting request misses",
                                  channel, command_text(data), bank_row[channel][bank]));
          bank_open[channel][bank] = 0;
        end
        OP_PREA:
          for (int b = 0; b < 32; b++)
            bank_open[channel][(bank & 32) + b] = 0;
        OP_RD, OP_WR: begin
          column_t column;
          bit write = decoded.opcode == OP_WR;
          bit wanted = 0;
          longint key = row_key(channel, bank, bank_row[channel][bank]);
          column_commands[channel]++;
          if (!bank_open[channel][bank]) begin
            fail(cycle, $sformatf("channel %0d: %s to a closed bank", channel, command_text(data)));
            return;
          end
          if (row_waiting.exists(key))
            waiting = row_waiting[key];
          foreach (waiting[i])
            if (requests[waiting[i]].column == decoded.column && requests[waiting[i]].write == write)
              wanted = 1;
          if (!wanted)
            fail(cycle, $sformatf("channel %0d: %s on row 0x%04h that no waiting request asked for",
                                  channel, command_text(data), bank_row[channel][bank]));
          column.cycle = cycle;
          column.bank = bank;
          column.row = bank_row[channel][bank];
          column.column = decoded.column;
          column.write = write;
          column.excused = in_reset;
          columns[channel].push_back(column);
        end
        default: ;
      endcase
    endfunction

    function void notice(int channel, int tag, longint cycle);
      fabric_request_t request;
      int found = -1;
      int lag;
      int queue[$];
      longint key;

      if (!started)
        return;
      if (!requests.exists(tag)) begin
        fail(cycle, $sformatf("notice lane %0d: tag 0x%04h was never accepted", channel, tag));
        return;
      end
      request = requests[tag];
      if (request.lost) begin
        fail(cycle, $sformatf("notice lane %0d: tag 0x%04h was lost in a reset and may not return now", channel, tag));
        return;
      end
      if (request.served >= 0) begin
        fail(cycle, $sformatf("notice lane %0d: tag 0x%04h returned a second time", channel, tag));
        return;
      end
      if (request.channel != channel) begin
        fail(cycle, $sformatf("notice lane %0d: tag 0x%04h belongs to channel %0d", channel, tag, request.channel));
        return;
      end

      foreach (columns[channel][i]) begin
        column_t column = columns[channel][i];
        if (found < 0 && column.cycle >= cycle - NOTICE_LAG_LIMIT && column.bank == request.bank
            && column.row == request.row && column.column == request.column && column.write == request.write)
          found = i;
      end
      if (found < 0) begin
        fail(cycle, $sformatf("notice lane %0d: tag 0x%04h has no %s to bank %0d row 0x%04h column 0x%03h before it",
                              channel, tag, request.write ? "WR" : "RD", request.bank, request.row, request.column));
        return;
      end
      lag = int'(cycle - columns[channel][found].cycle);
      if (notice_lag[channel] < 0)
        notice_lag[channel] = lag;
      else if (lag != notice_lag[channel])
        fail(cycle, $sformatf("notice lane %0d: tag 0x%04h trails its column command by %0d cycles, earlier notices by %0d",
                              channel, tag, lag, notice_lag[channel]));
      request.served = columns[channel][found].cycle;
      columns[channel].delete(found);

      key = address_key(request.port, request.channel, request.bank, request.row, request.column);
      queue = same_address[key];
      if (queue[0] != tag)
        fail(cycle, $sformatf("channel %0d: tag 0x%04h from port %0d overtook tag 0x%04h of the same port and address",
                              channel, tag, request.port, queue[0]));
      queue = queue.find(item) with (item != tag);
      if (queue.size() == 0)
        same_address.delete(key);
      else
        same_address[key] = queue;
      key = row_key(request.channel, request.bank, request.row);
      queue = row_waiting[key];
      queue = queue.find(item) with (item != tag);
      if (queue.size() == 0)
        row_waiting.delete(key);
      else
        row_waiting[key] = queue;
      requests[tag] = request;
      bank_waiting[request.channel][request.bank]--;
      outstanding--;
      returned_by(request);
    endfunction

    function void end_cycle(longint cycle);
      last_cycle = cycle;
      for (int c = 0; c < CHANNELS; c++) begin
        int limit = notice_lag[c] < 0 ? NOTICE_LAG_LIMIT : notice_lag[c];
        while (columns[c].size() > 0 && columns[c][0].cycle < cycle - limit) begin
          if (!columns[c][0].excused)
            fail(cycle, $sformatf("channel %0d: column command of cycle %0d has no notice", c, columns[c][0].cycle));
          void'(columns[c].pop_front());
        end
      end
      if (cycle == grace_end)
        forget_waiting();
    endfunction

    // reset

    function void reset_low(longint cycle);
      in_reset = 1;
      reset_fall = cycle;
      grace_end = cycle + RESET_NOTICE_CYCLES;
      for (int c = 0; c < CHANNELS; c++)
        foreach (columns[c][i])
          columns[c][i].excused = 1;
    endfunction

    function void forget_waiting();
      foreach (requests[tag])
        if (requests[tag].served < 0 && !requests[tag].lost) begin
          requests[tag].lost = 1;
          outstanding--;
        end
      same_address.delete();
      row_waiting.delete();
      for (int c = 0; c < CHANNELS; c++)
        for (int b = 0; b < 64; b++)
          bank_waiting[c][b] = 0;
      for (int c = 0; c < CHANNELS; c++)
        columns[c].delete();
    endfunction

    function void reset_high(longint cycle);
      if (grace_end >= cycle)
        forget_waiting();
      check_budget();
      started = 1;
      in_reset = 0;
      reset_rise = cycle;
      for (int c = 0; c < CHANNELS; c++) begin
        prea_expected[c] = 1;
        prea_cycle[c] = -1;
      end
      epoch_base = cycle;
      window_length = WINDOW_LENGTH_RESET;
      thresholds.delete();
      rates.delete();
      activates.delete();
      candidates.delete();
    endfunction

    // budget model

    function longint rate_hold_end(packet_t packet);
      return packet.returned >= FAR ? FAR : packet.returned + SWEEP_LIMIT;
    endfunction

    function longint boundary(int phase, int m);
      return epoch_base + phase + longint'(m) * window_length;
    endfunction

    // an epoch change during a decay-rate sweep takes effect when the sweep ends
    function longint boundary_late(int phase, int m);
      longint late = boundary(phase, m);
      foreach (rates[i])
        if (late >= rates[i].accepted && late < rate_hold_end(rates[i]))
          late = rate_hold_end(rates[i]);
      return late;
    endfunction

    function longint epoch_max(int phase, longint cycle);
      int m = 1;
      while (boundary(phase, m) <= cycle)
        m++;
      return m - 1;
    endfunction

    function longint epoch_min(int phase, longint cycle);
      int m = 1;
      int count = 0;
      while (boundary(phase, m) <= cycle) begin
        if (boundary_late(phase, m) <= cycle)
          count++;
        m++;
      end
      return count;
    endfunction

    function int rate_max(longint first, longint last);
      int base = -1;
      int value;
      foreach (rates[i])
        if (rate_hold_end(rates[i]) <= first)
          base = i;
      value = base < 0 ? DECAY_RATE_RESET : rates[base].value;
      foreach (rates[i])
        if (i > base && rates[i].accepted < last && rates[i].value > value)
          value = rates[i].value;
      return value;
    endfunction

    // the highest threshold that the partition may be using for this request at this cycle
    function int threshold_max(fabric_request_t request, longint cycle);
      int base = -1;
      int value;
      foreach (thresholds[i])
        if (thresholds[i].accepted < cycle
            && (thresholds[i].returned <= cycle || (thresholds[i].port == request.port && thresholds[i].order < request.order)))
          base = i;
      value = base < 0 ? THRESHOLD_RESET : thresholds[base].value;
      foreach (thresholds[i])
        if (i > base && thresholds[i].accepted < cycle && thresholds[i].value > value)
          value = thresholds[i].value;
      return value;
    endfunction

    // replayed when the segment between resets is over and every packet's return is known; the
    // count kept is a lower bound of the partition's value, so an ACT fails only when it is over
    // budget under every rate and threshold the partition may have had
    function int replay(int phase, bit report);
      int count[int];
      longint stamp[int];
      int failures = 0;
      foreach (activates[a]) begin
        activate_t activate = activates[a];
        int lane = (activate.channel << 12) | lane_of(activate.bank, activate.row);
        int value = 0;
        int limit = 0;
        if (count.exists(lane)) begin
          longint from = stamp[lane] - STAMP_SLACK;
          value = decayed(count[lane], epoch_min(phase, from), epoch_max(phase, activate.cycle),
                          rate_max(from, activate.cycle));
        end
        for (int i = activate.first; i < activate.first + activate.count; i++) begin
          int allowed = threshold_max(requests[candidates[i]], activate.cycle);
          if (allowed > limit)
            limit = allowed;
        end
        if (value >= limit) begin
          failures++;
          if (report)
            fail(activate.cycle, $sformatf("channel %0d: ACT bank %0d row 0x%04h to row group %0d with a value of at least %0d, threshold %0d (epoch phase %0d)",
                                           activate.channel, activate.bank, activate.row, activate.row >> 10, value, limit, phase));
        end
        if (report && value + 1 > budget_peak)
          budget_peak = value + 1;
        count[lane] = value + 1 > COUNT_MAX ? COUNT_MAX : value + 1;
        stamp[lane] = activate.cycle;
      end
      return failures;
    endfunction

    function void check_budget();
      int fewest = -1;
      int closest = 0;
      int first = PHASE_LATEST + 1;
      int last = PHASE_EARLIEST - 1;
      if (activates.size() == 0)
        return;
      for (int phase = PHASE_EARLIEST; phase <= PHASE_LATEST; phase++) begin
        int failures = replay(phase, 0);
        if (failures == 0) begin
          if (phase < first)
            first = phase;
          last = phase;
        end
        if (fewest < 0 || failures < fewest) begin
          fewest = failures;
          closest = phase;
        end
      end
      if (fewest > 0)
        $display("budget: no epoch phase from %0d to %0d explains every ACT", PHASE_EARLIEST, PHASE_LATEST);
      else
        $display("budget: %0d ACTs fit epoch phases %0d to %0d cycles after rst_n rose", activates.size(), first, last);
      void'(replay(fewest > 0 ? closest : first, 1));
      activates_checked += activates.size();
    endfunction

    // queries for the runs

    function int first_command(int channel, int bank, longint after);
      int first = -1;
      for (int i = history[channel].size() - 1; i >= 0 && history[channel][i].cycle > after; i--)
        if (bank < 0 || int'(history[channel][i].data[44:39]) == bank)
          first = i;
      return first;
    endfunction

    function int commands_between(int channel, longint first, longint last);
      int count = 0;
      for (int i = history[channel].size() - 1; i >= 0 && history[channel][i].cycle >= first; i--)
        if (history[channel][i].cycle < last)
          count++;
      return count;
    endfunction

    function bit any_open(int channel);
      for (int b = 0; b < 64; b++)
        if (bank_open[channel][b])
          return 1;
      return 0;
    endfunction

    function void finish(longint cycle);
      check_budget();
      foreach (requests[tag])
        if (requests[tag].served < 0 && !requests[tag].lost)
          fail(cycle, $sformatf("tag 0x%04h from port %0d for channel %0d bank %0d row 0x%04h, accepted in cycle %0d, was never served",
                                tag, requests[tag].port, requests[tag].channel, requests[tag].bank, requests[tag].row,
                                requests[tag].accepted));
      for (int c = 0; c < CHANNELS; c++)
        if (prea_expected[c] != 0)
          fail(cycle, $sformatf("channel %0d: no reset PREA of both sub-channels", c));
    endfunction
  endclass

endpackage
