const
  -- FAULT selects a rule from before its fix: 0 none, 1 lane forwarding
  -- on a same-edge read and write of one word, 2 lookup computed before an
  -- epoch change writes its result, 3 threshold write skips entries that have
  -- activated, 4 new decay rate applied at once, 5 no sweep, 6 broadcast
  -- computed before an epoch change sets the blocked bit
  -- RING selects the ring writes: 0 none, 1 threshold, 2 decay rate
  FAULT: 0;
  RING: 0;
  ENTRIES: 2;
  GROUPS: 3;
  WORDS: 2;
  COUNT_MAX: 2;
  COUNT_BITS: 2;
  STAMPS: 4;
  RELOOKUP_LIMIT: 4;

type
  entry_i: 0..ENTRIES-1;
  slot_t: 0..ENTRIES;
  group_t: 0..GROUPS-1;
  word_t: 0..WORDS-1;
  sweep_t: 0..WORDS;
  count_t: 0..COUNT_MAX;
  age_t: 0..STAMPS-1;
  rate_t: 1..2;
  threshold_t: 1..COUNT_MAX;
  op_t: enum { IDLE, UPDATE, LOOKUP, SWEEP };
  grant_t: enum { NONE, BY_UPDATE, BY_OVERDUE, BY_NEW, BY_RELOOKUP, BY_SWEEP };
  config_t: enum { NO_WRITE, THRESHOLD_WRITE, RATE_WRITE };

  lane_t: record
    count: count_t;
    age: age_t;
  end;

  stage_t: record
    op: op_t;
    group: group_t;
    entry: entry_i;
    word: word_t;
    data: array [group_t] of lane_t;
    keep: array [group_t] of boolean;
    result: boolean;
    stale: boolean;
  end;

  entry_t: record
    valid: boolean;
    group: group_t;
    acted: boolean;
    blocked: boolean;
    pending: boolean;
  end;

var
  memory: array [group_t] of lane_t;
  truth: array [group_t] of count_t;
  epoch: 0..1;
  behind: 0..1;
  rate: rate_t;
  rate_next: rate_t;
  rate_change: boolean;
  threshold: threshold_t;
  entries: array [entry_i] of entry_t;
  read_stage: stage_t;
  write_stage: stage_t;
  sweep_active: boolean;
  sweep_overdue: boolean;
  sweep_next: sweep_t;
  relookup_wait: 0..RELOOKUP_LIMIT;
  settle: array [word_t] of 0..2;

-- score memory layout
-- groups 0 and 1 are two lanes of word 0 in bank 0, group 2 is in word 1 of bank 1
function word_of(g: group_t): word_t;
begin
  if g < 2 then return 0; end;
  return 1;
end;

function bank_of(g: group_t): word_t;
begin
  return word_of(g);
end;

-- a lane keeps its stamp as the age E - S, which is all the decay uses,
-- and a zero count as age 0, which the decay cannot tell apart
function decayed(count: count_t; age: age_t; r: rate_t): count_t;
var shift: 0..8; value: count_t;
begin
  shift := r * age;
  if shift >= COUNT_BITS then return 0; end;
  value := count;
  for k: 1..COUNT_BITS do
    if k <= shift then value := value / 2; end;
  end;
  return value;
end;

function step(v: count_t; r: rate_t): count_t;
begin
  if r >= COUNT_BITS then return 0; end;
  return v / 2;
end;

function writes(s: stage_t; g: group_t): boolean;
begin
  if s.op = UPDATE then return s.group = g; end;
  if s.op = SWEEP then return word_of(g) = s.word & s.keep[g]; end;
  return false;
end;

function writes_word(s: stage_t; w: word_t): boolean;
begin
  if s.op = UPDATE then return word_of(s.group) = w; end;
  if s.op = SWEEP then return s.word = w & exists g: group_t do s.keep[g] end; end;
  return false;
end;

function in_flight(e: entry_i): boolean;
begin
  return (read_stage.op = LOOKUP & read_stage.entry = e)
       | (write_stage.op = LOOKUP & write_stage.entry = e);
end;

-- tRC is far longer than the pipeline, so a bank stays busy until a sweep
-- read before its update has been written too
function bank_busy(b: word_t): boolean;
begin
  return settle[b] != 0
       | (read_stage.op = UPDATE & bank_of(read_stage.group) = b)
       | (write_stage.op = UPDATE & bank_of(write_stage.group) = b);
end;

function may_activate(e: entry_i): boolean;
begin
  return entries[e].valid & !entries[e].acted
       & !entries[e].blocked & !entries[e].pending & !bank_busy(bank_of(entries[e].group));
end;

procedure age_lane(var l: lane_t);
begin
  if !isundefined(l.count) then
    if l.count != 0 then l.age := (l.age + 1) % STAMPS; end;
  end;
end;

procedure advance_epoch();
begin
  epoch := 1 - epoch;
  for h: group_t do
    truth[h] := step(truth[h], rate);
    age_lane(memory[h]);
    age_lane(read_stage.data[h]);
    age_lane(write_stage.data[h]);
  end;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.op := IDLE;
end;

procedure remove_entry(e: entry_i);
begin
  undefine entries[e];
  entries[e].valid := false;
  if read_stage.op = LOOKUP & read_stage.entry = e then clear_stage(read_stage); end;
  if write_stage.op = LOOKUP & write_stage.entry = e then clear_stage(write_stage); end;
end;

-- read port
-- the macro gives X for a word read and written at one edge, so every
-- lane that the write does not carry is left undefined
procedure read_word(var s: stage_t; w: word_t);
begin
  for g: group_t do
    if word_of(g) = w & (s.op = SWEEP | s.group = g) then
      if writes_word(write_stage, w) then
        if writes(write_stage, g) then
          s.data[g] := write_stage.data[g];
        else
          undefine s.data[g];
        end;
      else
        s.data[g] := memory[g];
      end;
    end;
  end;
end;

function collides(w: word_t): boolean;
begin
  return FAULT != 1 & writes_word(write_stage, w);
end;

function relookup_candidate(): slot_t;
begin
  for e: entry_i do
    if entries[e].valid & entries[e].pending & !in_flight(e) & !collides(word_of(entries[e].group)) then
      return e;
    end;
  end;
  return ENTRIES;
end;

-- results computed at this edge used the old threshold, rate or epoch
procedure mark_results_stale(lookups: boolean; updates: boolean);
begin
  if (lookups & write_stage.op = LOOKUP) | (updates & write_stage.op = UPDATE) then write_stage.stale := true; end;
end;

procedure relookup_all(also_acted: boolean);
begin
  for e: entry_i do
    if entries[e].valid & (also_acted | !entries[e].acted) then entries[e].pending := true; end;
  end;
end;

startstate
begin
  for g: group_t do
    memory[g].count := 0;
    memory[g].age := 0;
    truth[g] := 0;
  end;
  epoch := 0;
  behind := 0;
  rate := 1;
  rate_next := 1;
  rate_change := false;
  threshold := COUNT_MAX;
  for e: entry_i do
    undefine entries[e];
    entries[e].valid := false;
  end;
  clear_stage(read_stage);
  clear_stage(write_stage);
  sweep_active := false;
  sweep_overdue := false;
  sweep_next := 0;
  relookup_wait := 0;
  for b: word_t do settle[b] := 0; end;
end;

-- one clock edge
-- the inputs of the cycle before the edge are the rule's parameters: a
-- request, a pick of an ACT, an epoch change and a ring write. A window is
-- far longer than a sweep pass, so no epoch change arrives while a pass is
-- overdue, and at most one during a decay-rate sweep
ruleset arrive: 0..GROUPS; act: 0..ENTRIES; step_epoch: boolean; write: 0..4 do
rule "clock"
  (arrive = GROUPS | exists k: entry_i do !entries[k].valid end)
  & (act = ENTRIES | may_activate(act))
  & (!step_epoch | (!sweep_overdue & !(rate_change & behind = 1)))
  & (write = 0 | (RING = 1 & (write = 2 | write = 3)) | (RING = 2 & (write = 1 | write = 4)))
==>
var computed: stage_t; issued: stage_t; grant: grant_t; free: slot_t; r: slot_t;
    g: group_t; e: entry_i; v: count_t; old_epoch: 0..1;
    arrival: boolean; arrival_group: group_t; activate: boolean; activate_group: group_t;
    epoch_step: boolean; config: config_t; config_value: 1..COUNT_MAX;
begin
  arrival := arrive < GROUPS;
  if arrival then arrival_group := arrive; else undefine arrival_group; end;
  activate := act < ENTRIES;
  if activate then
    activate_group := entries[act].group;
    assert truth[entries[act].group] < threshold "ACT to a row group at or over the threshold";
    entries[act].acted := true;
    if RING = 2 then remove_entry(act); end;
  else
    undefine activate_group;
  end;
  epoch_step := step_epoch;
  switch write
    case 0:
      config := NO_WRITE;
      undefine config_value;
    case 2, 3:
      config := THRESHOLD_WRITE;
      config_value := write - 1;
    case 1:
      config := RATE_WRITE;
      config_value := 2;
    else
      config := RATE_WRITE;
      config_value := 1;
  end;

  -- lane select, forwarding and decay of the read stage
  computed := read_stage;
  switch read_stage.op
    case UPDATE:
      g := read_stage.group;
      if writes(write_stage, g) then computed.data[g] := write_stage.data[g]; end;
      v := decayed(computed.data[g].count, computed.data[g].age, rate);
      if v < COUNT_MAX then v := v + 1; end;
      computed.data[g].count := v;
      computed.data[g].age := 0;
      computed.result := v >= threshold;
      computed.stale := false;
      if truth[g] < COUNT_MAX then truth[g] := truth[g] + 1; end;
    case LOOKUP:
      g := read_stage.group;
      if writes(write_stage, g) then computed.data[g] := write_stage.data[g]; end;
      v := decayed(computed.data[g].count, computed.data[g].age, rate);
      computed.result := v >= threshold;
      undefine computed.data;
    case SWEEP:
      for h: group_t do
        if word_of(h) = read_stage.word then
          if write_stage.op = UPDATE & write_stage.group = h then
            computed.keep[h] := false;
            undefine computed.data[h];
          elsif computed.keep[h] then
            if writes(write_stage, h) then computed.data[h] := write_stage.data[h]; end;
            computed.data[h].count := decayed(computed.data[h].count, computed.data[h].age, rate);
            computed.data[h].age := 0;
          end;
        end;
      end;
  end;

  -- read port grant
  -- update, overdue sweep, new lookup, re-lookup, then sweep
  clear_stage(issued);
  grant := NONE;
  free := ENTRIES;
  if arrival then
    for k: entry_i do
      if free = ENTRIES & !entries[k].valid then free := k; end;
    end;
    assert free < ENTRIES "request without a free entry";
  end;
  r := relookup_candidate();
  if activate then
    grant := BY_UPDATE;
    issued.op := UPDATE;
    issued.group := activate_group;
    assert FAULT = 1 | write_stage.op != UPDATE | word_of(write_stage.group) != word_of(issued.group) "update reads a word that an update writes";
    read_word(issued, word_of(issued.group));
  elsif (sweep_overdue | rate_change) & sweep_active & sweep_next < WORDS & !collides(sweep_next) then
    grant := BY_OVERDUE;
  elsif arrival & !collides(word_of(arrival_group)) then
    grant := BY_NEW;
    issued.op := LOOKUP;
    issued.group := arrival_group;
    issued.entry := free;
    issued.stale := false;
    read_word(issued, word_of(arrival_group));
  elsif r < ENTRIES then
    grant := BY_RELOOKUP;
    issued.op := LOOKUP;
    issued.group := entries[r].group;
    issued.entry := r;
    issued.stale := false;
    read_word(issued, word_of(entries[r].group));
  elsif sweep_active & sweep_next < WORDS & !collides(sweep_next) then
    grant := BY_SWEEP;
  end;
  if grant = BY_OVERDUE | grant = BY_SWEEP then
    issued.op := SWEEP;
    issued.word := sweep_next;
    for h: group_t do
      issued.keep[h] := word_of(h) = sweep_next;
    end;
    read_word(issued, sweep_next);
    sweep_next := sweep_next + 1;
  end;

  -- re-lookup waiting with the read port idle or on a plain sweep
  if grant = NONE | grant = BY_SWEEP then
    if exists k: entry_i do entries[k].valid & entries[k].pending & !in_flight(k) end then
      assert relookup_wait + 1 < RELOOKUP_LIMIT "re-lookup waits with the read port free";
      relookup_wait := relookup_wait + 1;
    end;
  else
    relookup_wait := 0;
  end;

  -- write stage: memory write, broadcast and lookup result
  switch write_stage.op
    case UPDATE:
      g := write_stage.group;
      memory[g] := write_stage.data[g];
      settle[bank_of(g)] := 2;
      for k: entry_i do
        if entries[k].valid & entries[k].group = g then
          entries[k].blocked := write_stage.result;
          if write_stage.stale & write_stage.result then entries[k].pending := true; end;
        end;
      end;
    case SWEEP:
      for h: group_t do
        if writes(write_stage, h) then memory[h] := write_stage.data[h]; end;
      end;
    case LOOKUP:
      e := write_stage.entry;
      if !write_stage.stale then
        entries[e].blocked := write_stage.result;
        entries[e].pending := false;
      end;
  end;

  -- allocation
  if arrival then
    entries[free].valid := true;
    entries[free].group := arrival_group;
    entries[free].acted := false;
    entries[free].blocked := false;
    entries[free].pending := true;
  end;

  -- pipeline advance
  write_stage := computed;
  read_stage := issued;

  -- configuration write
  switch config
    case THRESHOLD_WRITE:
      threshold := config_value;
      relookup_all(FAULT != 3);
      mark_results_stale(true, false);
    case RATE_WRITE:
      if FAULT = 4 then
        rate := config_value;
        relookup_all(true);
        mark_results_stale(true, false);
      else
        rate_next := config_value;
        if !rate_change then
          rate_change := true;
          sweep_active := true;
          sweep_next := 0;
        end;
      end;
  end;

  -- epoch
  old_epoch := epoch;
  if epoch_step then
    if rate_change then
      behind := behind + 1;
    else
      advance_epoch();
    end;
  end;

  -- end of the sweep for a new decay rate
  if rate_change & sweep_next = WORDS & read_stage.op != SWEEP & write_stage.op != SWEEP then
    rate := rate_next;
    rate_change := false;
    sweep_active := false;
    sweep_overdue := false;
    sweep_next := 0;
    for k: 1..1 do
      if k <= behind then
        advance_epoch();
      end;
    end;
    behind := 0;
    relookup_all(FAULT != 3);
    mark_results_stale(true, false);
  end;

  -- epoch change: re-lookup of blocked entries and sweep schedule
  if epoch != old_epoch then
    for k: entry_i do
      if entries[k].valid & entries[k].blocked then entries[k].pending := true; end;
    end;
    mark_results_stale(FAULT != 2, FAULT != 6);
    if FAULT != 5 then
      if epoch = 0 then
        assert !sweep_active "sweep pass missed its deadline";
        sweep_active := true;
        sweep_overdue := false;
        sweep_next := 0;
      elsif sweep_active then
        sweep_overdue := true;
      end;
    end;
  end;
  if sweep_active & !rate_change & sweep_next = WORDS & read_stage.op != SWEEP & write_stage.op != SWEEP then
    sweep_active := false;
    sweep_overdue := false;
    sweep_next := 0;
  end;

  -- inputs of the next cycle
  for b: word_t do
    if settle[b] > 0 then settle[b] := settle[b] - 1; end;
  end;
end;
end;

-- column commands and closed rows
ruleset e: entry_i do
rule "column"
  entries[e].valid & entries[e].acted
==>
begin
  remove_entry(e);
end;

rule "row closed"
  entries[e].valid & entries[e].acted
==>
begin
  entries[e].acted := false;
end;
end;

invariant "score memory holds the true value"
  forall g: group_t do
    (write_stage.op = UPDATE & write_stage.group = g)
    | decayed(memory[g].count, memory[g].age, rate) = truth[g]
  end;

invariant "settled entry agrees with its score"
  forall k: entry_i do
    (entries[k].valid & !entries[k].pending & !entries[k].acted
     & !(write_stage.op = UPDATE & write_stage.group = entries[k].group))
    -> (entries[k].blocked = (truth[entries[k].group] >= threshold))
  end;

