-- SIZES
const
  LINES0: 2;                -- data lines of group 0, the scrubbed group
  LINES: 3;                 -- group 1 holds the last line
  MAXV: 2;                  -- foreground writes per line
  SLOTS: 3;                 -- read return slots
  WRITES: 2;                -- write buffer lines
  REQUESTS: 4;              -- foreground requests per run
  FAULT: 0;                 -- 1 late cancel, 2 compare on arrival only, 3 no wait for a fill,
                            -- 4 no slot stall, 5 no write-buffer stall, 6 second entry not compared

type
  line_t: 0..LINES-1;
  group_t: 0..1;
  ver_t: 0..MAXV;
  count_t: 0..SLOTS;
  fill_t: 0..WRITES;
  arrival_t: 0..2*LINES;    -- 0 none, then a read of each line, then a write of each line
  kind_t: enum { FILL, DATA, SCHK, SDATA };
  req_kind_t: enum { READ, WRITE, SCRUB_CHECK, SCRUB_DATA, WRITEBACK, MERGE };
  op_t: enum { NOP, OP_WRITEBACK, OP_MERGE };

  read_t: record
    kind: kind_t;
    grp: group_t;
    line: line_t;
    value: array[line_t] of ver_t;
    copy: ver_t;
    copied: boolean;
  end;

  req_t: record
    kind: req_kind_t;
    line: line_t;
    value: ver_t;           -- data of a write-back or merge
  end;

var
  -- DRAM in command order
  dram_data: array[line_t] of ver_t;
  dram_check: array[line_t] of ver_t;
  newest: array[line_t] of ver_t;

  -- lane: input register, cache entry, read slots with the expected-read queue, write buffer
  lane_in: boolean;
  lane_req: req_t;
  held: boolean;
  tag: group_t;
  valid: array[line_t] of boolean;
  dirty: array[line_t] of boolean;
  check: array[line_t] of ver_t;
  waiting_fill: boolean;
  reads: array[0..SLOTS-1] of read_t;
  count: count_t;
  buffered: fill_t;

  -- top: two-entry controller request stage, scrub sequencer, lock
  stage: array[0..1] of req_t;
  stage_count: 0..2;
  stage_fresh: array[0..1] of boolean;
  requests: 0..REQUESTS;
  open: boolean;
  scrubbed: boolean;
  next_read: 0..LINES0+1;   -- 0 check line, then each data line, LINES0+1 all sent
  staged_check: array[line_t] of ver_t;
  staged_data: array[line_t] of ver_t;
  decoded: array[line_t] of boolean;
  pending: array[line_t] of op_t;
  cancel: array[line_t] of boolean;
  registered: array[line_t] of boolean;  -- a foreground write was registered while the window was open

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

procedure buffer_line();
begin
  assert buffered < WRITES "write buffer overflow";
  buffered := buffered + 1;
end;

function has_dirty(): boolean;
begin
  return exists l: line_t do dirty[l] endexists;
end;

procedure write_back();
begin
  if held & has_dirty() then
    buffer_line();
    for l: line_t do
      if dirty[l] then
        dram_check[l] := check[l];
        dirty[l] := false;
      endif;
    endfor;
  endif;
end;

procedure allocate(g: group_t);
begin
  if !(held & tag = g) then
    write_back();
    held := true;
    tag := g;
    waiting_fill := false;
    for l: line_t do
      valid[l] := false;
      undefine check[l];
    endfor;
  endif;
end;

procedure merge_check(l: line_t; v: ver_t);
begin
  allocate(group_of(l));
  valid[l] := true;
  dirty[l] := true;
  check[l] := v;
end;

procedure check_read(kind: kind_t; g: group_t);
var r: read_t;
begin
  undefine r;
  r.kind := kind;
  r.grp := g;
  for l: line_t do
    if group_of(l) = g then r.value[l] := dram_check[l]; endif;
  endfor;
  push(r);
end;

procedure data_read(kind: kind_t; l: line_t; v: ver_t; copied: boolean);
var r: read_t;
begin
  undefine r;
  r.kind := kind;
  r.grp := group_of(l);
  r.line := l;
  r.value[l] := dram_data[l];
  r.copied := copied;
  if copied then r.copy := v; endif;
  push(r);
end;

-- RESOURCES A REQUEST NEEDS TO ISSUE, FROM THE CACHE STATE

function slots_needed(q: req_t; hit: boolean; waiting: boolean): count_t;
begin
  switch q.kind
    case READ:
      if held & tag = group_of(q.line) & (hit | waiting) then return 1; endif;
      return 2;
    case SCRUB_CHECK, SCRUB_DATA: return 1;
  else
    return 0;
  endswitch;
end;

function writes_needed(q: req_t): fill_t;
var evict: boolean;
begin
  evict := held & has_dirty() & tag != group_of(q.line);
  switch q.kind
    case READ, MERGE:
      if evict then return 1; endif;
    case WRITE, WRITEBACK:
      if evict then return 2; endif;
      return 1;
    case SCRUB_CHECK:
      if held & has_dirty() & tag = group_of(q.line) then return 1; endif;
  else
  endswitch;
  return 0;
end;

function writes_pending(l: line_t): 0..3;
var n: 0..3;
begin
  n := 0;
  if lane_in & lane_req.kind = WRITE & lane_req.line = l then n := n + 1; endif;
  for e := 0 to 1 do
    if e < stage_count then
      if stage[e].kind = WRITE & stage[e].line = l then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- LANE ISSUE

procedure issue(q: req_t; hit: boolean; waiting: boolean);
var l: line_t;
    g: group_t;
begin
  l := q.line;
  g := group_of(l);
  switch q.kind
    case READ:
      if held & tag = g & hit then
        data_read(DATA, l, check[l], true);
      else
        if !(held & tag = g & waiting) then
          allocate(g);
          check_read(FILL, g);
          waiting_fill := true;
        endif;
        data_read(DATA, l, 0, false);
      endif;
    case WRITE:
      merge_check(l, newest[l] + 1);
      newest[l] := newest[l] + 1;
      dram_data[l] := newest[l];
      buffer_line();
    case WRITEBACK:
      merge_check(l, q.value);
      dram_data[l] := q.value;
      buffer_line();
    case MERGE:
      merge_check(l, q.value);
    case SCRUB_CHECK:
      if held & tag = g then write_back(); endif;
      check_read(SCHK, g);
    case SCRUB_DATA:
      data_read(SDATA, l, 0, false);
  endswitch;
end;

-- READ RETURN

procedure return_fill();
var g: group_t;
begin
  g := reads[0].grp;
  for i := 1 to SLOTS-1 do
    if i < count then
      if reads[i].kind = DATA & reads[i].grp = g & !reads[i].copied & !fill_between(g, 1, i) then
        reads[i].copy := reads[0].value[reads[i].line];
        reads[i].copied := true;
      endif;
    endif;
  endfor;
  if held & tag = g & waiting_fill & !fill_between(g, 1, count) then
    for l: line_t do
      if group_of(l) = g & !valid[l] then
        valid[l] := true;
        check[l] := reads[0].value[l];
      endif;
    endfor;
    waiting_fill := false;
  endif;
end;

procedure return_line();
var l: line_t;
begin
  switch reads[0].kind
    case FILL:
      return_fill();
    case DATA:
      l := reads[0].line;
      if !reads[0].copied then error "read decoded without its check bytes"; endif;
      if reads[0].copy != reads[0].value[l] then error "read decoded against check bytes of another write"; endif;
    case SCHK:
      if !open then error "scrub check line with no window"; endif;
      for m: line_t do
        if group_of(m) = 0 then staged_check[m] := reads[0].value[m]; endif;
      endfor;
    case SDATA:
      l := reads[0].line;
      if !open | !isundefined(staged_data[l]) then error "scrub data line with no window"; endif;
      staged_data[l] := reads[0].value[l];
  endswitch;
  pop();
end;

-- START

procedure initialize();
begin
  undefine dram_data; undefine dram_check; undefine newest;
  for l: line_t do
    dram_data[l] := 0;
    dram_check[l] := 0;
    newest[l] := 0;
  endfor;
  lane_in := false;
  undefine lane_req;
  held := false;
  undefine tag;
  undefine check;
  for l: line_t do
    valid[l] := false;
    dirty[l] := false;
  endfor;
  waiting_fill := false;
  undefine reads;
  count := 0;
  buffered := 0;
  undefine stage;
  stage_count := 0;
  stage_fresh[0] := false;
  stage_fresh[1] := false;
  requests := 0;
  open := false;
  scrubbed := false;
  next_read := 0;
  undefine staged_check; undefine staged_data;
  for l: line_t do
    decoded[l] := false;
    pending[l] := NOP;
    cancel[l] := false;
    registered[l] := false;
  endfor;
end;

startstate
begin
  initialize();
end;

-- ONE CORE CYCLE

ruleset arrival: arrival_t; foreground_first: boolean; returned: boolean; driven: boolean do
  rule "clock"
    (arrival != 0 -> (requests < REQUESTS & stage_count < 2))
    & (arrival > LINES -> newest[arrival - LINES - 1] + writes_pending(arrival - LINES - 1) < MAXV)
    & (foreground_first -> (stage_count > 0 & open))
    & (returned -> count > 0) & (driven -> buffered > 0)
  ==>
  var old_count: count_t;
      old_buffered: fill_t;
      old_stage_count: 0..2;
      fill_returning: boolean;
      hit: boolean;
      waiting: boolean;
      stall: boolean;
      ready: boolean;
      now_cancel: array[line_t] of boolean;
      scrub: boolean;
      scrub_req: req_t;
      looked: boolean;
      to_lane: boolean;
      l: line_t;
  begin
    old_count := count;
    old_buffered := buffered;
    old_stage_count := stage_count;

    -- lookup before this cycle's return, used only when issue does not wait for a fill
    if lane_in then
      hit := valid[lane_req.line];
      waiting := waiting_fill;
    endif;

    -- read return and write drive; a freed slot or line is used from the next cycle
    fill_returning := returned & count > 0;
    if fill_returning then fill_returning := reads[0].kind = FILL; endif;
    if fill_returning & lane_in then
      cover "read waiting to issue in the cycle its group's fill returns"
        lane_req.kind = READ & reads[0].grp = group_of(lane_req.line);
    endif;
    if returned then return_line(); endif;
    if driven then buffered := buffered - 1; endif;

    -- lane issue: wait in a fill's cycle, on full read slots or on a full write buffer
    ready := true;
    if lane_in then
      if FAULT != 3 then
        hit := valid[lane_req.line];
        waiting := waiting_fill;
      endif;
      stall := (FAULT != 3 & fill_returning)
             | (FAULT != 4 & old_count + slots_needed(lane_req, hit, waiting) > SLOTS)
             | (FAULT != 5 & old_buffered + writes_needed(lane_req) > WRITES);
      cover "request held on full read slots" old_count + slots_needed(lane_req, hit, waiting) > SLOTS;
      cover "request held on a full write buffer" old_buffered + writes_needed(lane_req) > WRITES;
      if stall then
        ready := false;
      else
        issue(lane_req, hit, waiting);
        lane_in := false;
        undefine lane_req;
      endif;
    endif;

    -- lock compare on the registered foreground write
    for m: line_t do now_cancel[m] := false; endfor;
    for e := 0 to 1 do
      if e < stage_count then
        if stage[e].kind = WRITE & open & group_of(stage[e].line) = 0 then
          registered[stage[e].line] := true;
          if (FAULT != 2 | stage_fresh[e]) & (FAULT != 6 | e = 0) then
            now_cancel[stage[e].line] := true;
          endif;
        endif;
      endif;
    endfor;

    -- scrub candidate, dropped when its line is cancelled
    scrub := false;
    undefine scrub_req;
    if open & next_read <= LINES0 then
      scrub := true;
      if next_read = 0 then
        scrub_req.kind := SCRUB_CHECK;
        scrub_req.line := 0;
      else
        scrub_req.kind := SCRUB_DATA;
        scrub_req.line := next_read - 1;
      endif;
    elsif open then
      looked := false;
      for m: line_t do
        if !looked & pending[m] != NOP then
          looked := true;
          scrub := true;
          scrub_req.line := m;
          scrub_req.value := staged_data[m];
          if pending[m] = OP_WRITEBACK then scrub_req.kind := WRITEBACK; else scrub_req.kind := MERGE; endif;
          cover "write-back dropped in the cycle its line's write is registered" now_cancel[m] & !cancel[m];
          cover "write-back dropped by a cancel of an earlier cycle" cancel[m];
          if cancel[m] | (FAULT != 1 & now_cancel[m]) then
            pending[m] := NOP;
            scrub := false;
            undefine scrub_req;
          endif;
        endif;
      endfor;
    endif;

    -- request multiplexer
    to_lane := false;
    if ready & stage_count > 0 & (foreground_first | !scrub) then
      lane_req := stage[0];
      to_lane := true;
      stage[0] := stage[1];
      stage_fresh[0] := stage_fresh[1];
      undefine stage[1];
      stage_fresh[1] := false;
      stage_count := stage_count - 1;
    elsif ready & scrub then
      lane_req := scrub_req;
      to_lane := true;
      if scrub_req.kind = WRITEBACK | scrub_req.kind = MERGE then
        l := scrub_req.line;
        if registered[l] then error "write-back of a cancelled line entered the lane"; endif;
        pending[l] := NOP;
      else
        next_read := next_read + 1;
      endif;
    endif;
    lane_in := to_lane | lane_in;

    for m: line_t do cancel[m] := cancel[m] | now_cancel[m]; endfor;

    -- controller request stage, ready while its second entry was free at the start of the cycle
    stage_fresh[0] := false;
    stage_fresh[1] := false;
    if arrival != 0 & old_stage_count < 2 then
      if arrival <= LINES then
        stage[stage_count].kind := READ;
        stage[stage_count].line := arrival - 1;
      elsif newest[arrival - LINES - 1] + writes_pending(arrival - LINES - 1) < MAXV then
        stage[stage_count].kind := WRITE;
        stage[stage_count].line := arrival - LINES - 1;
      endif;
      if !isundefined(stage[stage_count].kind) then
        stage_fresh[stage_count] := FAULT = 2;
        requests := requests + 1;
        stage_count := stage_count + 1;
      endif;
    endif;
  end;
end;

-- SCRUB WINDOW AND DECODE PIPE, BETWEEN CLOCK EDGES

rule "open window"
  !open & !scrubbed
==>
begin
  open := true;
  scrubbed := true;
  next_read := 0;
end;

ruleset l: line_t; outcome: op_t do
  rule "scrub decode"
    open & group_of(l) = 0 & !decoded[l] & !isundefined(staged_check[l]) & !isundefined(staged_data[l])
  ==>
  begin
    decoded[l] := true;
    if !cancel[l] then
      if staged_check[l] != staged_data[l] then error "scrub decoded against stale check bytes"; endif;
      pending[l] := outcome;
    endif;
  end;
end;

rule "close window"
  open & next_read = LINES0 + 1
  & (forall l: line_t do group_of(l) != 0 | (decoded[l] & pending[l] = NOP) endforall)
==>
begin
  open := false;
  undefine staged_check; undefine staged_data;
  for l: line_t do
    decoded[l] := false;
    cancel[l] := false;
    registered[l] := false;
  endfor;
end;

-- PROPERTIES

invariant "DRAM data is the last write in order"
  forall l: line_t do dram_data[l] = newest[l] endforall;

invariant "newest check bytes match the newest data"
  forall l: line_t do
    (held & tag = group_of(l) & valid[l] -> check[l] = dram_data[l])
    & (!(held & tag = group_of(l) & valid[l]) -> dram_check[l] = dram_data[l])
  endforall;

invariant "a read without check bytes has its fill ahead of it"
  forall i: 0..SLOTS-1 do
    (i < count & reads[i].kind = DATA & !reads[i].copied) -> fill_between(reads[i].grp, 0, i)
  endforall;

invariant "an allocation waiting for a fill has one in flight"
  waiting_fill -> (held & fill_between(tag, 0, count));

-- Every request issued and drained: start the next run, so that only a stalled state loops on itself
rule "next run"
  requests = REQUESTS & scrubbed & !open & stage_count = 0 & !lane_in & count = 0 & buffered = 0
==>
begin
  initialize();
end;
