-- SIZES
const
  LINES0: 2;                -- data lines of group 0
  LINES: 3;                 -- group 1 holds the last line
  MAXV: 2;                  -- writes per line
  SLOTS: 4;                 -- read return slots
  REQUESTS: 5;              -- foreground requests per run
  WINDOWS: 1;               -- scrub windows per run
  FAULT: 0;                 -- 1 broadcast, 2 merge, 3 no copy, 4 no write-back, 5 no cancel

type
  line_t: 0..LINES-1;
  group_t: 0..1;
  ver_t: 0..MAXV;
  count_t: 0..SLOTS;
  kind_t: enum { FILL, DATA, SCHK, SDATA };
  op_t: enum { NOP, WRITEBACK, MERGE, SENT };

  read_t: record
    kind: kind_t;
    grp: group_t;
    line: line_t;           -- DATA and SDATA only
    value: array[line_t] of ver_t;   -- check bytes of the group (FILL, SCHK) or data (DATA, SDATA)
    copy: ver_t;            -- DATA: check bytes taken at issue or from its fill
    copied: boolean;
  end;

var
  -- DRAM, updated in command order; a read carries what DRAM held when it was issued
  dram_data: array[line_t] of ver_t;
  dram_check: array[line_t] of ver_t;
  newest: array[line_t] of ver_t;      -- last write accepted for the line

  -- one-entry check-line cache
  held: boolean;
  tag: group_t;
  valid: array[line_t] of boolean;
  dirty: array[line_t] of boolean;
  check: array[line_t] of ver_t;
  waiting_fill: boolean;               -- the allocation waits for its own fill

  -- reads in flight, oldest first
  reads: array[0..SLOTS-1] of read_t;
  count: count_t;

  -- scrub window and staging
  open: boolean;
  window: group_t;
  check_sent: boolean;
  data_sent: array[line_t] of boolean;
  staged_check: array[line_t] of ver_t;
  staged_data: array[line_t] of ver_t;
  decoded: array[line_t] of boolean;
  pending: array[line_t] of op_t;
  cancel: array[line_t] of boolean;

  requests: 0..REQUESTS;
  windows: 0..WINDOWS;

-- FUNCTIONS

function group_of(l: line_t): group_t;
begin
  if l < LINES0 then return 0; else return 1; endif;
end;

function fill_between(g: group_t; first: count_t; last: count_t): boolean;
begin
  for i := 0 to SLOTS-1 do
    if i >= first & i < last & i < count then
      if reads[i].kind = FILL & reads[i].grp = g then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure push(r: read_t);
begin
  assert count < SLOTS "read issued without a free slot";
  reads[count] := r;
  count := count + 1;
end;

procedure pop();
begin
  for i := 0 to SLOTS-2 do
    reads[i] := reads[i+1];
  endfor;
  undefine reads[SLOTS-1];
  count := count - 1;
end;

procedure write_back();
begin
  for l: line_t do
    if held & group_of(l) = tag & dirty[l] then
      dram_check[l] := check[l];
      dirty[l] := false;
    endif;
  endfor;
end;

procedure drop_entry();
begin
  held := false;
  waiting_fill := false;
  undefine tag;
  for l: line_t do
    valid[l] := false;
    dirty[l] := false;
    undefine check[l];
  endfor;
end;

function in_flight(k: kind_t; g: group_t): boolean;
begin
  for i := 0 to SLOTS-1 do
    if i < count then
      if reads[i].kind = k & reads[i].grp = g then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure allocate(g: group_t);
begin
  if !(held & tag = g) then
    cover "group evicted while its scrub check read is in flight" held & in_flight(SCHK, tag);
    cover "group allocated again while its old fill is in flight" in_flight(FILL, g);
    write_back();
    drop_entry();
    held := true;
    tag := g;
  endif;
end;

procedure issue_fill(g: group_t);
var r: read_t;
begin
  undefine r;
  r.kind := FILL;
  r.grp := g;
  for l: line_t do
    if group_of(l) = g then r.value[l] := dram_check[l]; endif;
  endfor;
  push(r);
  waiting_fill := true;
end;

procedure merge_check(l: line_t; v: ver_t);
begin
  allocate(group_of(l));
  valid[l] := true;
  dirty[l] := true;
  check[l] := v;
end;

-- LANE REQUESTS

function read_slots(l: line_t): count_t;
begin
  if held & tag = group_of(l) & (valid[l] | waiting_fill) then return 1; else return 2; endif;
end;

procedure lane_read(l: line_t);
var r: read_t;
begin
  undefine r;
  r.kind := DATA;
  r.grp := group_of(l);
  r.line := l;
  r.value[l] := dram_data[l];
  if held & tag = group_of(l) & valid[l] then
    r.copy := check[l];
    r.copied := true;
  else
    r.copied := false;
    if !(held & tag = group_of(l) & waiting_fill) then
      allocate(group_of(l));
      issue_fill(group_of(l));
    endif;
  endif;
  push(r);
end;

procedure lane_write(l: line_t; v: ver_t);
begin
  merge_check(l, v);
  dram_data[l] := v;
end;

procedure lane_scrub_check(g: group_t);
var r: read_t;
begin
  if FAULT != 4 & held & tag = g then write_back(); endif;
  undefine r;
  r.kind := SCHK;
  r.grp := g;
  for l: line_t do
    if group_of(l) = g then r.value[l] := dram_check[l]; endif;
  endfor;
  push(r);
end;

procedure lane_scrub_data(l: line_t);
var r: read_t;
begin
  undefine r;
  r.kind := SDATA;
  r.grp := group_of(l);
  r.line := l;
  r.value[l] := dram_data[l];
  push(r);
end;

-- RETURNS

procedure return_fill();
var g: group_t;
    readers: 0..SLOTS;
begin
  g := reads[0].grp;
  readers := 0;
  for i := 1 to SLOTS-1 do
    if i < count then
      if reads[i].kind = DATA & reads[i].grp = g & !reads[i].copied
         & (FAULT = 1 | !fill_between(g, 1, i)) then
        reads[i].copy := reads[0].value[reads[i].line];
        reads[i].copied := true;
        readers := readers + 1;
      endif;
    endif;
  endfor;
  cover "one fill serves two reads" readers >= 2;
  if readers = 0 & !(held & tag = g & waiting_fill & !fill_between(g, 1, count)) then
    error "fill returned that no read and no allocation waits for";
  endif;

  if held & tag = g & (FAULT = 2 | (waiting_fill & !fill_between(g, 1, count))) then
    for l: line_t do
      if group_of(l) = g & !valid[l] then
        valid[l] := true;
        check[l] := reads[0].value[l];
      endif;
    endfor;
    if !fill_between(g, 1, count) then waiting_fill := false; endif;
  endif;
end;

procedure return_data();
var l: line_t;
    used: ver_t;
begin
  l := reads[0].line;
  if !reads[0].copied then error "read decoded without its check bytes"; endif;
  used := reads[0].copy;
  if FAULT = 3 & held & tag = group_of(l) & valid[l] then used := check[l]; endif;
  if used != reads[0].value[l] then error "read decoded against check bytes of another write"; endif;
end;

procedure return_scrub_check();
begin
  if !(open & window = reads[0].grp & check_sent) then error "scrub check line with no window"; endif;
  for l: line_t do
    if group_of(l) = window then
      if !isundefined(staged_check[l]) then error "second scrub check line"; endif;
      staged_check[l] := reads[0].value[l];
    endif;
  endfor;
end;

procedure return_scrub_data();
var l: line_t;
begin
  l := reads[0].line;
  if !(open & window = reads[0].grp & data_sent[l] & isundefined(staged_data[l])) then
    error "scrub data line with no window";
  endif;
  staged_data[l] := reads[0].value[l];
end;

-- START

startstate
begin
  undefine dram_data; undefine dram_check; undefine newest;
  for l: line_t do
    dram_data[l] := 0;
    dram_check[l] := 0;
    newest[l] := 0;
  endfor;
  undefine reads;
  count := 0;
  undefine tag; undefine check;
  held := false;
  drop_entry();
  open := false;
  undefine window;
  undefine staged_check; undefine staged_data;
  for l: line_t do
    data_sent[l] := false;
    decoded[l] := false;
    pending[l] := NOP;
    cancel[l] := false;
  endfor;
  check_sent := false;
  requests := 0;
  windows := 0;
end;

-- FOREGROUND REQUESTS, IN THE MULTIPLEXER ORDER

ruleset l: line_t do
  rule "foreground read"
    requests < REQUESTS & count + read_slots(l) <= SLOTS
  ==>
  begin
    requests := requests + 1;
    lane_read(l);
  end;

  rule "foreground write"
    requests < REQUESTS & newest[l] < MAXV
  ==>
  begin
    cover "write to a line whose read is in flight"
      exists i: 0..SLOTS-1 do i < count & reads[i].kind = DATA & reads[i].line = l endexists;
    cover "write to a line whose scrub write-back waits"
      open & window = group_of(l) & (pending[l] = WRITEBACK | pending[l] = MERGE);
    cover "write to a line whose scrub write-back is already in the lane" open & pending[l] = SENT;
    requests := requests + 1;
    newest[l] := newest[l] + 1;
    if FAULT != 5 & open & window = group_of(l) then cancel[l] := true; endif;
    lane_write(l, newest[l]);
  end;
end;

rule "clean"
  held & (exists l: line_t do dirty[l] endexists)
==>
begin
  write_back();
end;

-- SCRUB WINDOW

ruleset g: group_t do
  rule "open window"
    !open & windows < WINDOWS
  ==>
  begin
    windows := windows + 1;
    open := true;
    window := g;
  end;
end;

rule "scrub check read"
  open & !check_sent & count < SLOTS
==>
begin
  check_sent := true;
  lane_scrub_check(window);
end;

ruleset l: line_t do
  rule "scrub data read"
    open & check_sent & group_of(l) = window & !data_sent[l] & count < SLOTS
  ==>
  begin
    data_sent[l] := true;
    lane_scrub_data(l);
  end;

  ruleset outcome: op_t do
    rule "scrub decode"
      open & outcome != SENT & !decoded[l] & !isundefined(staged_check[l]) & !isundefined(staged_data[l])
    ==>
    begin
      decoded[l] := true;
      if !cancel[l] then
        if staged_check[l] != staged_data[l] then error "scrub decoded against stale check bytes"; endif;
        pending[l] := outcome;
      endif;
    end;
  end;

  rule "scrub write-back or merge"
    open & (pending[l] = WRITEBACK | pending[l] = MERGE)
  ==>
  begin
    if !open | group_of(l) != window then error "scrub write-back outside its window"; endif;
    if cancel[l] then
      pending[l] := NOP;
    else
      if pending[l] = WRITEBACK then
        lane_write(l, staged_data[l]);
      else
        merge_check(l, staged_data[l]);
      endif;
      pending[l] := SENT;
    endif;
  end;
end;

rule "close window"
  open & (forall l: line_t do group_of(l) != window | (decoded[l] & (pending[l] = NOP | pending[l] = SENT)) endforall)
==>
begin
  open := false;
  undefine window;
  check_sent := false;
  undefine staged_check; undefine staged_data;
  for l: line_t do
    data_sent[l] := false;
    decoded[l] := false;
    pending[l] := NOP;
    cancel[l] := false;
  endfor;
end;

-- READ RETURN, IN COMMAND ORDER

rule "read return"
  count > 0
==>
begin
  switch reads[0].kind
    case FILL: return_fill();
    case DATA: return_data();
    case SCHK: return_scrub_check();
    case SDATA: return_scrub_data();
  endswitch;
  pop();
end;

rule "finished"
  requests = REQUESTS & windows = WINDOWS & !open & count = 0
  & (forall l: line_t do !dirty[l] endforall)
==>
begin
  for l: line_t do
    assert dram_data[l] = newest[l] & dram_check[l] = newest[l] "DRAM differs from the last write";
  endfor;
end;

-- INVARIANTS

invariant "DRAM data is the last write in order"
  forall l: line_t do dram_data[l] = newest[l] endforall;

invariant "newest check bytes match the newest data"
  forall l: line_t do
    (held & tag = group_of(l) & valid[l] -> check[l] = dram_data[l])
    & (!(held & tag = group_of(l) & valid[l]) -> dram_check[l] = dram_data[l])
  endforall;

invariant "dirty bytes are valid bytes of the held group"
  forall l: line_t do dirty[l] -> (held & tag = group_of(l) & valid[l]) endforall;

invariant "an allocation waiting for a fill has one in flight"
  waiting_fill -> (held & fill_between(tag, 0, count));

invariant "a read without check bytes has its fill ahead of it"
  forall i: 0..SLOTS-1 do
    (i < count & reads[i].kind = DATA & !reads[i].copied) -> fill_between(reads[i].grp, 0, i)
  endforall;
