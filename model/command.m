const
  -- FAULT selects a rule from before its fix: 0 none, 1 over-budget urgent
  -- entry, 2 reset without PREA, 3 reset PREA without waiting, 4 pause PREA
  -- without waiting, 5 urgent PRE held by every hit, 6 youngest row hit first
  -- without the same-address check, 7 over-budget row hit not urgent
  FAULT: 0;
  QUEUE: 3;
  BANKS: 4;
  ADDRESSES: 4;
  ROW_GROUPS: 8;
  BANK_LIMIT: 2;
  T_RCD: 1;
  T_RP: 1;
  T_RAS: 1;
  T_RTP: 1;
  T_WR: 2;
  RESET_WAIT: 1;
  -- longest wait found for the oldest urgent request, in cycles
  WAIT_LIMIT: 17;

type
  slot: 0..QUEUE-1;
  tag_t: scalarset(QUEUE);
  fill: 0..QUEUE;
  bank_t: 0..BANKS-1;
  row_t: 0..1;
  col_t: 0..1;
  address: 0..ADDRESSES-1;
  row_group: 0..ROW_GROUPS-1;
  value: 0..1;
  timer: 0..2;
  wait_t: 0..WAIT_LIMIT;
  mode_t: enum { RESET, CLEARING, RESET_PREA1, RESET_RP, RUN, DRAIN, PAUSE_PREA1, PAUSE_RP, PAUSED };
  kind_t: enum { HIT, CONFLICT, CLOSED };

  entry_t: record
    write: boolean;
    addr: address;
    tag: tag_t;
    data: value;
    aged: boolean;
    pending: boolean;
    over_seen: boolean;
  end;

  bank_state: record
    open: boolean;
    row: row_t;
    rcd: timer;
    pre: timer;
    rp: timer;
  end;

  request_t: record
    valid: boolean;
    addr: address;
    write: boolean;
    expect: value;
    rank: slot;
  end;

var
  mode: mode_t;
  clear_count: 0..RESET_WAIT;
  reset_held: boolean;
  queue: array [slot] of entry_t;
  queued: fill;
  tracker: array [bank_t] of bank_state;
  dram: array [bank_t] of bank_state;
  memory: value;
  over: array [row_group] of boolean;
  outstanding: array [tag_t] of request_t;
  latest: value;
  pause: boolean;
  refresh_busy: boolean;
  pause_used: boolean;
  watch_valid: boolean;
  watch_tag: tag_t;
  watch: wait_t;

-- address set
-- 0 and 1 share a row of bank 0, 2 is another row group of bank 0 and 3 is
-- in bank 2 of the other bank group, banks 1 and 3 are reached only by PREA
function bank_of(a: address): bank_t;
begin
  if a = 3 then return 2; end;
  return 0;
end;

function row_of(a: address): row_t;
begin
  if a = 2 then return 1; end;
  return 0;
end;

function col_of(a: address): col_t;
begin
  if a = 1 then return 1; end;
  return 0;
end;

function group_of(a: address): row_group;
begin
  return bank_of(a) * 2 + row_of(a);
end;

-- picker
function kind(i: slot): kind_t;
var b: bank_t;
begin
  b := bank_of(queue[i].addr);
  if !tracker[b].open then return CLOSED; end;
  if tracker[b].row = row_of(queue[i].addr) then return HIT; end;
  return CONFLICT;
end;

function blocked(i: slot): boolean;
begin
  return over[group_of(queue[i].addr)];
end;

function urgent(i: slot): boolean;
begin
  if FAULT = 1 then return queue[i].aged; end;
  if kind(i) = HIT & FAULT != 7 then return queue[i].aged; end;
  return queue[i].aged & !blocked(i) & !queue[i].pending;
end;

function hits_open_row(j: slot; b: bank_t): boolean;
begin
  return bank_of(queue[j].addr) = b & kind(j) = HIT;
end;

function eligible(i: slot): boolean;
var b: bank_t;
begin
  b := bank_of(queue[i].addr);
  if FAULT != 6 then
    for j: slot do
      if j < i & queue[j].addr = queue[i].addr then return false; end;
    end;
  end;
  switch kind(i)
    case HIT:
      if tracker[b].rcd != 0 then return false; end;
      if FAULT = 5 then return true; end;
      for j: slot do
        if j < i & bank_of(queue[j].addr) = b & kind(j) = CONFLICT & urgent(j) then return false; end;
      end;
      return true;
    case CONFLICT:
      if tracker[b].pre != 0 then return false; end;
      for j: slot do
        if j < queued & j != i & hits_open_row(j, b) then
          if FAULT = 5 | !urgent(i) | j < i then return false; end;
        end;
      end;
      return true;
    case CLOSED:
      return tracker[b].rp = 0 & !blocked(i) & !queue[i].pending;
  end;
end;

function pick(): fill;
begin
  for i: slot do
    if i < queued & urgent(i) & eligible(i) then return i; end;
  end;
  if FAULT = 6 then
    for i: slot do
      if QUEUE - 1 - i < queued & kind(QUEUE - 1 - i) = HIT & eligible(QUEUE - 1 - i) then return QUEUE - 1 - i; end;
    end;
  end;
  for i: slot do
    if i < queued & kind(i) = HIT & eligible(i) then return i; end;
  end;
  for i: slot do
    if i < queued & eligible(i) then return i; end;
  end;
  return QUEUE;
end;

-- only the two row groups of bank 0 can go over budget
function activates(): boolean;
var i: fill;
begin
  if mode != RUN | pause then return false; end;
  i := pick();
  return i < QUEUE & kind(i) = CLOSED & bank_of(queue[i].addr) = 0;
end;

-- monitored request
-- the oldest aged request that has never been over budget
function monitored(): fill;
begin
  for i: slot do
    if i < queued & queue[i].aged & !queue[i].over_seen then return i; end;
  end;
  return QUEUE;
end;

procedure follow_watch(count: boolean);
var m: fill;
begin
  m := monitored();
  if m = QUEUE then
    if watch_valid then
      watch_valid := false;
      undefine watch_tag;
      watch := 0;
      pause_used := pause;
    end;
  elsif watch_valid & queue[m].tag = watch_tag then
    if count then
      assert watch < WAIT_LIMIT "request waits past the bound";
      watch := watch + 1;
    end;
  else
    watch_valid := true;
    watch_tag := queue[m].tag;
    watch := 0;
    pause_used := pause;
  end;
end;

-- queue and requester
procedure remove(i: slot);
var t: tag_t;
begin
  t := queue[i].tag;
  for j: slot do
    if j >= i & j + 1 < queued then queue[j] := queue[j + 1]; end;
  end;
  undefine queue[queued - 1];
  queued := queued - 1;
  for k: tag_t do
    if outstanding[k].valid & outstanding[k].rank > outstanding[t].rank then
      outstanding[k].rank := outstanding[k].rank - 1;
    end;
  end;
  undefine outstanding[t];
  outstanding[t].valid := false;
end;

procedure mark_over(g: row_group);
begin
  over[g] := true;
  for i: slot do
    if i < queued & group_of(queue[i].addr) = g then queue[i].over_seen := true; end;
  end;
end;

-- DRAM side
procedure set_closed(var s: bank_state);
begin
  s.open := false;
  undefine s.row;
  s.rcd := 0;
  s.pre := 0;
  s.rp := T_RP;
end;

procedure open_bank(var s: bank_state; r: row_t);
begin
  s.open := true;
  s.row := r;
  s.rcd := T_RCD;
  s.pre := T_RAS;
  s.rp := 0;
end;

procedure hold_pre(var s: bank_state; t: timer);
begin
  if s.pre < t then s.pre := t; end;
end;

procedure precharge_all(sub: 0..1);
begin
  -- the model's four banks are all in sub-channel 0
  if sub = 0 then
    for b: bank_t do
      assert !dram[b].open | dram[b].pre = 0 "PREA before tRAS or write recovery";
      set_closed(dram[b]);
      set_closed(tracker[b]);
    end;
  end;
end;

procedure issue(i: slot);
var b: bank_t; r: row_t; a: address; t: tag_t;
begin
  a := queue[i].addr;
  b := bank_of(a);
  r := row_of(a);
  switch kind(i)
    case CLOSED:
      assert !dram[b].open & dram[b].rp = 0 "ACT to an open or precharging bank";
      assert !over[group_of(a)] "ACT over budget";
      open_bank(dram[b], r);
      open_bank(tracker[b], r);
    case CONFLICT:
      assert dram[b].open & dram[b].pre = 0 "PRE to a closed bank or before tRAS";
      set_closed(dram[b]);
      set_closed(tracker[b]);
    case HIT:
      assert dram[b].open & dram[b].row = r & dram[b].rcd = 0 "column command to a closed row";
      t := queue[i].tag;
      assert outstanding[t].valid & outstanding[t].addr = a & outstanding[t].write = queue[i].write "notice for no such request";
      for k: tag_t do
        if outstanding[k].valid & outstanding[k].addr = a & outstanding[k].rank < outstanding[t].rank then
          error "same-address requests out of order";
        end;
      end;
      if queue[i].write then
        if a = 0 then memory := queue[i].data; end;
        hold_pre(dram[b], T_WR);
        hold_pre(tracker[b], T_WR);
      else
        if a = 0 then assert memory = outstanding[t].expect "read returns stale data"; end;
        hold_pre(dram[b], T_RTP);
        hold_pre(tracker[b], T_RTP);
      end;
      remove(i);
  end;
end;

procedure count_down(var s: bank_state);
begin
  if s.rcd > 0 then s.rcd := s.rcd - 1; end;
  if s.pre > 0 then s.pre := s.pre - 1; end;
  if s.rp > 0 then s.rp := s.rp - 1; end;
end;

function bank_count(b: bank_t): fill;
var n: fill;
begin
  n := 0;
  for j: slot do
    if j < queued & bank_of(queue[j].addr) = b then n := n + 1; end;
  end;
  return n;
end;

function accepting(): boolean;
begin
  return mode = RUN | mode = DRAIN | mode = PAUSE_PREA1 | mode = PAUSE_RP | mode = PAUSED;
end;

function banks_idle(): boolean;
begin
  return forall b: bank_t do !tracker[b].open | tracker[b].pre = 0 end;
end;

function precharged(): boolean;
begin
  return forall b: bank_t do tracker[b].rp = 0 end;
end;

procedure clear_tracker();
begin
  for b: bank_t do
    tracker[b].open := false;
    undefine tracker[b].row;
    tracker[b].rcd := 0;
    tracker[b].pre := 0;
    tracker[b].rp := 0;
  end;
end;

startstate
begin
  mode := RESET;
  clear_count := 0;
  reset_held := false;
  undefine queue;
  queued := 0;
  clear_tracker();
  for b: bank_t do
    dram[b] := tracker[b];
  end;
  memory := 0;
  latest := 0;
  for g: row_group do over[g] := false; end;
  undefine outstanding;
  for k: tag_t do outstanding[k].valid := false; end;
  pause := false;
  refresh_busy := false;
  pause_used := false;
  watch_valid := false;
  undefine watch_tag;
  watch := 0;
end;

-- one clock cycle
ruleset rise: boolean do
rule "cycle"
  !rise | activates()
==>
var i: fill; g: row_group;
begin
  switch mode
    case RESET:
      reset_held := true;
    case CLEARING:
      if clear_count = 0 then
        if FAULT != 2 then precharge_all(0); end;
        mode := RESET_PREA1;
      else
        clear_count := clear_count - 1;
      end;
    case RESET_PREA1:
      if FAULT != 2 then precharge_all(1); end;
      mode := RESET_RP;
    case RESET_RP:
      if precharged() then mode := RUN; end;
    case RUN:
      if pause & FAULT = 4 then
        precharge_all(0);
        mode := PAUSE_PREA1;
      elsif pause then
        mode := DRAIN;
      else
        i := pick();
        if i < QUEUE then
          g := group_of(queue[i].addr);
          issue(i);
          if rise then mark_over(g); end;
        end;
      end;
    case DRAIN:
      if banks_idle() then
        precharge_all(0);
        mode := PAUSE_PREA1;
      end;
    case PAUSE_PREA1:
      precharge_all(1);
      mode := PAUSE_RP;
    case PAUSE_RP:
      if precharged() then mode := PAUSED; end;
    case PAUSED:
      if !pause then mode := RUN; end;
  end;

  for b: bank_t do
    count_down(dram[b]);
    count_down(tracker[b]);
  end;
  for k: slot do
    if k < queued then queue[k].pending := false; end;
  end;
  refresh_busy := false;
  follow_watch(mode != PAUSED);
end;
end;

-- requests
ruleset a: address; w: boolean; v: value; t: tag_t do
rule "request"
  accepting() & queued < QUEUE & !outstanding[t].valid
  & (!w | a = 0) & (v = 0 | (w & a = 0)) & bank_count(bank_of(a)) < BANK_LIMIT
==>
begin
  queue[queued].write := w;
  queue[queued].addr := a;
  queue[queued].tag := t;
  if w & a = 0 then queue[queued].data := v; else undefine queue[queued].data; end;
  queue[queued].aged := false;
  queue[queued].pending := true;
  queue[queued].over_seen := over[group_of(a)];
  outstanding[t].valid := true;
  outstanding[t].addr := a;
  outstanding[t].write := w;
  outstanding[t].rank := queued;
  undefine outstanding[t].expect;
  if a = 0 then
    if w then latest := v; else outstanding[t].expect := latest; end;
  end;
  queued := queued + 1;
end;
end;

-- ageing and decay
rule "age"
  exists i: slot do i < queued & !queue[i].aged end
==>
var done: boolean;
begin
  done := false;
  for i: slot do
    if !done & i < queued & !queue[i].aged then
      queue[i].aged := true;
      done := true;
    end;
  end;
  follow_watch(false);
end;

ruleset g: row_group do
rule "decay"
  over[g]
==>
begin
  over[g] := false;
end;
end;

-- pause handshake
rule "pause request"
  !pause & mode != RESET & mode != PAUSED & !pause_used
==>
begin
  pause := true;
  pause_used := true;
end;

rule "refresh"
  mode = PAUSED & pause & !refresh_busy
==>
begin
  for b: bank_t do
    assert !dram[b].open & dram[b].rp = 0 "refresh with a bank open";
  end;
  refresh_busy := true;
end;

rule "pause release"
  pause & mode = PAUSED & !refresh_busy
==>
begin
  pause := false;
end;

-- reset
rule "reset"
  mode != RESET
==>
begin
  mode := RESET;
  reset_held := FAULT = 3;
  undefine queue;
  queued := 0;
  clear_tracker();
  for g: row_group do over[g] := false; end;
  undefine outstanding;
  for k: tag_t do outstanding[k].valid := false; end;
  latest := memory;
  pause := false;
  pause_used := false;
  refresh_busy := false;
  watch_valid := false;
  undefine watch_tag;
  watch := 0;
end;

rule "reset release"
  mode = RESET & reset_held
==>
begin
  mode := CLEARING;
  if FAULT = 3 then clear_count := 0; else clear_count := RESET_WAIT; end;
end;

invariant "one entry per request"
  forall i: slot do forall j: slot do
    (i < queued & j < queued & i != j) -> queue[i].tag != queue[j].tag
  end end;

invariant "every queued request is outstanding"
  forall i: slot do i < queued -> outstanding[queue[i].tag].valid end;

invariant "every outstanding request is queued"
  forall k: tag_t do outstanding[k].valid -> exists i: slot do i < queued & queue[i].tag = k end end;
