-- Write-verify engine message model

-- BREAK selects a fault to re-introduce (0 = the rules as specified):
--   1 br_wr_ready high before the lookup, so a held line is taken
--   2 a DONE entry takes new hits
--   3 the encoder picks a filling entry
--   4 release and replacement ignore the forward-pending count
--   5 a hit is answered at lookup, ahead of older reads
--   6 a write is allocated, marked filling and ordered at its beat 0 transfer
--   7 a same-line write may replace an entry that is still filling
--   8 a pulse may start while a miss to its bank waits in the read queue
--   9 a write held on a forward-pending count leaves br_rd_ready high
--  10 a miss also waits while a lane holds a line of its bank
const
  ENTRIES    : 2;
  LINES      : 2;
  LANES      : 2;
  QDEPTH     : 2;
  ITER_LIMIT : 2;
  BREAK      : 0;

type
  entry_t : scalarset(ENTRIES);
  line_t  : scalarset(LINES);
  lane_t  : scalarset(LANES);
  bit_t   : 0..1;
  beat_t  : 0..1;
  slot_t  : 0..QDEPTH-1;
  count_t : 0..QDEPTH;
  wait_t  : 0..QDEPTH+1;
  iter_t  : 0..ITER_LIMIT-1;

  estate_t : enum { FREE, NEW, PREREAD, READY, PICKED, INLANE, DONE };
  wstage_t : enum { W_IDLE, W_ADDR, W_GRANT, W_BEAT1 };
  lstage_t : enum { L_IDLE, L_PULSE, L_VERIFY };
  kind_t   : enum { HIT, MISS };

  data_t : array [beat_t] of bit_t;

  entry_rec : record
    state     : estate_t;
    line      : line_t;
    filling   : boolean;
    newd      : data_t;
    old       : bit_t;
    fp        : count_t;
    lane      : lane_t;
    doneReads : wait_t;
  end;

  lane_rec : record
    stage  : lstage_t;
    entry  : entry_t;
    line   : line_t;
    k      : iter_t;
    target : bit_t;
    mask   : boolean;
  end;

  staging_rec : record
    full   : boolean;
    entry  : entry_t;
    target : bit_t;
    mask   : boolean;
  end;

  port_rec : record
    stage     : wstage_t;
    line      : line_t;
    val       : bit_t;
    entry     : entry_t;
    heldReads : wait_t;
  end;

  fill_rec : record
    pend : boolean;
    val  : bit_t;
  end;

  preread_rec : record
    busy : boolean;
    data : bit_t;
  end;

  read_rec : record
    kind   : kind_t;
    entry  : entry_t;
    line   : line_t;
    sent   : boolean;
    data   : bit_t;
    expv   : bit_t;
    poison : boolean;
  end;

  gold_rec : record
    v      : bit_t;
    poison : boolean;
  end;

var
  ent     : array [entry_t] of entry_rec;
  lanes   : array [lane_t] of lane_rec;
  stg     : staging_rec;
  wr      : port_rec;
  fill    : array [entry_t] of fill_rec;
  pr      : array [entry_t] of preread_rec;
  rq      : array [slot_t] of read_rec;
  rqCount : count_t;
  arr     : array [line_t] of bit_t;
  gold    : array [line_t] of gold_rec;

-- Entry table lookups

function holds(e : entry_t; l : line_t) : boolean;
begin
  return ent[e].state != FREE & ent[e].line = l;
end;

function held(l : line_t) : boolean;
begin
  return exists e : entry_t do holds(e, l) end;
end;

function anyFree() : boolean;
begin
  return exists e : entry_t do ent[e].state = FREE end;
end;

function replaceable(e : entry_t) : boolean;
begin
  return (ent[e].state = NEW | ent[e].state = PREREAD | ent[e].state = READY)
       & (ent[e].fp = 0 | BREAK = 4)
       & (!ent[e].filling | BREAK = 7);
end;

-- write held only because reads are pending on its entry
function heldOnReads() : boolean;
begin
  if wr.stage != W_ADDR then
    return false;
  end;
  return exists e : entry_t do
    holds(e, wr.line)
    & (ent[e].state = NEW | ent[e].state = PREREAD | ent[e].state = READY)
    & !ent[e].filling & ent[e].fp > 0
  end;
end;

-- each line is its own bank here, so a miss to the line is a miss to the bank
function missWaiting(l : line_t) : boolean;
begin
  for i : slot_t do
    if i < rqCount then
      if rq[i].kind = MISS & !rq[i].sent & rq[i].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function laneOn(l : line_t) : boolean;
begin
  return exists n : lane_t do lanes[n].stage != L_IDLE & lanes[n].line = l end;
end;

function queuedHits(e : entry_t) : count_t;
var c : count_t;
begin
  c := 0;
  for i : slot_t do
    if i < rqCount then
      if rq[i].kind = HIT & rq[i].entry = e then
        c := c + 1;
      end;
    end;
  end;
  return c;
end;

procedure clearEntry(e : entry_t);
begin
  ent[e].state := FREE;
  ent[e].filling := false;
  ent[e].fp := 0;
  ent[e].doneReads := 0;
  undefine ent[e].line;
  undefine ent[e].newd;
  undefine ent[e].old;
  undefine ent[e].lane;
end;

procedure clearLane(n : lane_t);
begin
  lanes[n].stage := L_IDLE;
  undefine lanes[n].entry;
  undefine lanes[n].line;
  undefine lanes[n].k;
  undefine lanes[n].target;
  undefine lanes[n].mask;
end;

procedure clearPort();
begin
  wr.stage := W_IDLE;
  wr.heldReads := 0;
  undefine wr.line;
  undefine wr.val;
  undefine wr.entry;
end;

-- Accept a write into the golden memory
procedure order(l : line_t; v : bit_t);
begin
  gold[l].v := v;
  gold[l].poison := false;
end;

-- Take the line into an entry (allocate or replace)
procedure takeLine(e : entry_t; l : line_t);
begin
  if ent[e].state = FREE then
    ent[e].state := NEW;
    ent[e].line := l;
    ent[e].fp := 0;
  end;
  ent[e].filling := true;
end;

-- Lane release message to the entry table
procedure release(n : lane_t; exhausted : boolean);
var e : entry_t;
begin
  e := lanes[n].entry;
  if ent[e].state != INLANE then
    error "release for an entry that is not in a lane";
  end;
  if ent[e].lane != n then
    error "release for an entry that is in another lane";
  end;
  if exhausted then
    gold[lanes[n].line].poison := true;
  end;
  ent[e].state := DONE;
  undefine ent[e].lane;
  if ent[e].fp = 0 | BREAK = 4 then
    clearEntry(e);
  end;
  clearLane(n);
end;

procedure popRead();
begin
  for i : slot_t do
    if i + 1 < rqCount then
      rq[i] := rq[i + 1];
    end;
  end;
  rqCount := rqCount - 1;
  undefine rq[rqCount];
end;

procedure checkResponse(d : data_t; expv : bit_t; poison : boolean);
begin
  if !poison then
    for j : beat_t do
      if d[j] != expv then
        error "read returned other data than the newest write accepted before it";
      end;
    end;
  end;
end;

startstate
begin
  for e : entry_t do
    clearEntry(e);
    fill[e].pend := false;
    undefine fill[e].val;
    pr[e].busy := false;
    undefine pr[e].data;
  end;
  for n : lane_t do
    clearLane(n);
  end;
  stg.full := false;
  undefine stg.entry;
  undefine stg.target;
  undefine stg.mask;
  clearPort();
  rqCount := 0;
  undefine rq;
  for l : line_t do
    arr[l] := 0;
    gold[l].v := 0;
    gold[l].poison := false;
  end;
end;

-- Host write: address presented, ready low

ruleset l : line_t; v : bit_t do
  rule "host presents write"
    wr.stage = W_IDLE
  ==>
  begin
    wr.stage := W_ADDR;
    wr.line := l;
    wr.val := v;
    wr.heldReads := 0;
  end;
end;

-- Write lookup: raise br_wr_ready when the line may proceed

ruleset e : entry_t do
  rule "write lookup allocates"
    wr.stage = W_ADDR & BREAK != 1 & ent[e].state = FREE & !held(wr.line)
  ==>
  begin
    if BREAK != 6 then
      takeLine(e, wr.line);
      order(wr.line, wr.val);
    end;
    wr.entry := e;
    wr.stage := W_GRANT;
    wr.heldReads := 0;
  end;

  rule "write lookup replaces"
    wr.stage = W_ADDR & BREAK != 1 & holds(e, wr.line) & replaceable(e)
  ==>
  begin
    if BREAK != 6 then
      takeLine(e, wr.line);
      order(wr.line, wr.val);
    end;
    wr.entry := e;
    wr.stage := W_GRANT;
    wr.heldReads := 0;
  end;

  -- faulty port: beat 0 taken before the lookup
  rule "write beat 0 taken without lookup"
    wr.stage = W_ADDR & BREAK = 1
    & (holds(e, wr.line) | (ent[e].state = FREE & !held(wr.line)))
  ==>
  begin
    if ent[e].state = PICKED | ent[e].state = INLANE | ent[e].state = DONE then
      error "write beat for an entry that is picked, in a lane or done";
    end;
    takeLine(e, wr.line);
    order(wr.line, wr.val);
    ent[e].newd[0] := wr.val;
    wr.entry := e;
    wr.stage := W_BEAT1;
  end;
end;

-- Beat 0 transfer

rule "write beat 0"
  wr.stage = W_GRANT
==>
var e : entry_t;
begin
  e := wr.entry;
  if BREAK = 6 then
    if ent[e].state != FREE & !replaceable(e) then
      error "write beat 0 for an entry that may no longer be replaced";
    end;
    takeLine(e, wr.line);
    order(wr.line, wr.val);
  end;
  if !holds(e, wr.line) | !ent[e].filling then
    error "write beat 0 for an entry that is not filling this line";
  end;
  if ent[e].state = PICKED | ent[e].state = INLANE | ent[e].state = DONE then
    error "write beat 0 for an entry that is picked, in a lane or done";
  end;
  ent[e].newd[0] := wr.val;
  wr.stage := W_BEAT1;
end;

-- Beat 1 transfer, any gap after beat 0

rule "write beat 1"
  wr.stage = W_BEAT1
==>
var e : entry_t;
begin
  e := wr.entry;
  if fill[e].pend then
    error "write beat 1 while the entry has a fill outstanding";
  end;
  fill[e].pend := true;
  fill[e].val := wr.val;
  clearPort();
end;

ruleset e : entry_t do

  -- beat 1 in the line buffer: filling ends
  rule "fill done"
    fill[e].pend
  ==>
  begin
    if ent[e].state = FREE | !ent[e].filling then
      error "fill done for an entry that is not filling";
    end;
    if ent[e].state = PICKED | ent[e].state = INLANE | ent[e].state = DONE then
      error "fill done for an entry that is picked, in a lane or done";
    end;
    ent[e].newd[1] := fill[e].val;
    ent[e].filling := false;
    fill[e].pend := false;
    undefine fill[e].val;
  end;

  -- pre-read of the old line
  rule "pre-read sent"
    ent[e].state = NEW & !ent[e].filling & !pr[e].busy
  ==>
  begin
    ent[e].state := PREREAD;
    pr[e].busy := true;
    pr[e].data := arr[ent[e].line];
  end;

  rule "pre-read data"
    pr[e].busy
  ==>
  begin
    if ent[e].state != PREREAD then
      error "pre-read data for an entry that is not in PREREAD";
    end;
    ent[e].old := pr[e].data;
    ent[e].state := READY;
    pr[e].busy := false;
    undefine pr[e].data;
  end;

  -- encoder pick into the staging register
  rule "encoder picks entry"
    ent[e].state = READY & (!ent[e].filling | BREAK = 3) & !stg.full
  ==>
  begin
    if ent[e].newd[0] != ent[e].newd[1] then
      error "encoder picks a line that mixes the beats of two writes";
    end;
    stg.target := ent[e].newd[0];
    stg.mask := ent[e].newd[0] != ent[e].old;
    stg.entry := e;
    stg.full := true;
    ent[e].state := PICKED;
  end;
end;

ruleset n : lane_t do

  -- lane load from the staging register
  rule "lane loaded"
    stg.full & lanes[n].stage = L_IDLE
  ==>
  var e : entry_t;
  begin
    e := stg.entry;
    if ent[e].state != PICKED then
      error "lane load for an entry that is not PICKED";
    end;
    ent[e].state := INLANE;
    ent[e].lane := n;
    lanes[n].entry := e;
    lanes[n].line := ent[e].line;
    lanes[n].k := 0;
    lanes[n].target := stg.target;
    lanes[n].mask := stg.mask;
    lanes[n].stage := L_PULSE;
    stg.full := false;
    undefine stg.entry;
    undefine stg.target;
    undefine stg.mask;
    if !lanes[n].mask then
      release(n, false);
    end;
  end;

  -- pulse; the cell may or may not program
  rule "lane pulse"
    lanes[n].stage = L_PULSE & (!missWaiting(lanes[n].line) | BREAK = 8)
  ==>
  begin
    if ent[lanes[n].entry].state != INLANE then
      error "pulse from a lane whose entry is not INLANE";
    end;
    arr[lanes[n].line] := lanes[n].target;
    lanes[n].stage := L_VERIFY;
  end;

  rule "lane pulse fails"
    lanes[n].stage = L_PULSE & (!missWaiting(lanes[n].line) | BREAK = 8)
  ==>
  begin
    lanes[n].stage := L_VERIFY;
  end;

  -- verify read and mask update
  rule "lane verify"
    lanes[n].stage = L_VERIFY
  ==>
  begin
    lanes[n].mask := lanes[n].mask & arr[lanes[n].line] != lanes[n].target;
    if !lanes[n].mask then
      release(n, false);
    elsif lanes[n].k = ITER_LIMIT - 1 then
      release(n, true);
    else
      lanes[n].k := lanes[n].k + 1;
      lanes[n].stage := L_PULSE;
    end;
  end;
end;

-- Host read: registered and looked up

ruleset l : line_t do
  rule "host read"
    rqCount < QDEPTH & (!heldOnReads() | BREAK = 9)
  ==>
  var hit : boolean;
      e : entry_t;
  begin
    for x : entry_t do
      if ent[x].state = DONE & ent[x].doneReads < QDEPTH + 1 then
        ent[x].doneReads := ent[x].doneReads + 1;
      end;
    end;
    if heldOnReads() & wr.heldReads < QDEPTH + 1 then
      wr.heldReads := wr.heldReads + 1;
    end;
    hit := false;
    for x : entry_t do
      if holds(x, l) & (ent[x].state != DONE | BREAK = 2) then
        hit := true;
        e := x;
      end;
    end;
    if hit & BREAK = 5 then
      if !ent[e].filling then
        if rqCount > 0 then
          error "response ahead of an older read";
        end;
        checkResponse(ent[e].newd, gold[l].v, gold[l].poison);
        return;
      end;
    end;
    rq[rqCount].line := l;
    rq[rqCount].sent := false;
    rq[rqCount].expv := gold[l].v;
    rq[rqCount].poison := gold[l].poison;
    if hit then
      rq[rqCount].kind := HIT;
      rq[rqCount].entry := e;
      ent[e].fp := ent[e].fp + 1;
    else
      rq[rqCount].kind := MISS;
    end;
    rqCount := rqCount + 1;
  end;
end;

-- Miss sent to the array, in queue order

ruleset i : slot_t do
  rule "miss sent"
    i < rqCount & rq[i].kind = MISS & !rq[i].sent
    & forall j : slot_t do j < i -> (rq[j].kind = MISS & rq[j].sent) end
    & (BREAK != 10 | !laneOn(rq[i].line))
  ==>
  begin
    rq[i].data := arr[rq[i].line];
    rq[i].sent := true;
  end;
end;

-- Response from the queue head

rule "miss answered"
  rqCount > 0 & rq[0].kind = MISS & rq[0].sent
==>
var d : data_t;
begin
  d[0] := rq[0].data;
  d[1] := rq[0].data;
  checkResponse(d, rq[0].expv, rq[0].poison);
  popRead();
end;

rule "hit forwarded"
  rqCount > 0 & rq[0].kind = HIT & !ent[rq[0].entry].filling
==>
var e : entry_t;
begin
  e := rq[0].entry;
  if !holds(e, rq[0].line) | ent[e].fp = 0 then
    error "forward for an entry that no longer holds the line";
  end;
  checkResponse(ent[e].newd, rq[0].expv, rq[0].poison);
  ent[e].fp := ent[e].fp - 1;
  if ent[e].state = DONE & ent[e].fp = 0 then
    clearEntry(e);
  end;
  popRead();
end;

-- Ownership

invariant "one entry per line"
  forall a : entry_t do forall b : entry_t do
    (a != b & ent[a].state != FREE & ent[b].state != FREE) -> ent[a].line != ent[b].line
  end end;

invariant "one lane per entry"
  forall a : lane_t do forall b : lane_t do
    (a != b & lanes[a].stage != L_IDLE & lanes[b].stage != L_IDLE) -> lanes[a].entry != lanes[b].entry
  end end;

invariant "lane and entry agree"
  forall n : lane_t do
    lanes[n].stage != L_IDLE ->
      (ent[lanes[n].entry].state = INLANE & ent[lanes[n].entry].lane = n
       & ent[lanes[n].entry].line = lanes[n].line)
  end;

invariant "forward-pending count matches the queue"
  BREAK = 4 | forall e : entry_t do ent[e].fp = queuedHits(e) end;

-- Bounded waits

invariant "a DONE entry is released within the reads already queued"
  forall e : entry_t do ent[e].doneReads < QDEPTH end;

invariant "a write held on pending reads is not kept waiting by new reads"
  wr.heldReads < QDEPTH;

-- Collisions reached

cover "read registered between a same-line grant and its beat 0"
  wr.stage = W_GRANT & ent[wr.entry].fp > 0;

cover "replacement granted while the pre-read is out"
  wr.stage = W_GRANT & ent[wr.entry].state = PREREAD;

cover "hit waits at the head for a filling entry"
  rqCount > 0 & rq[0].kind = HIT & ent[rq[0].entry].filling;

cover "miss queued behind a hit"
  rqCount = QDEPTH & rq[0].kind = HIT & rq[1].kind = MISS;

cover "DONE entry kept by pending forwards"
  exists e : entry_t do ent[e].state = DONE end;

cover "pulse held by a miss waiting for its bank"
  exists n : lane_t do lanes[n].stage = L_PULSE & missWaiting(lanes[n].line) end;

cover "write held on pending reads"
  heldOnReads();

cover "both lanes busy"
  forall n : lane_t do lanes[n].stage != L_IDLE end;

cover "line exhausted"
  exists l : line_t do gold[l].poison end;

cover "line needs no pulse"
  stg.full & !stg.mask;

-- Deadlock freedom

liveness "the engine drains"
  wr.stage = W_IDLE & rqCount = 0 & !stg.full
  & (forall e : entry_t do ent[e].state = FREE & !fill[e].pend end)
  & (forall n : lane_t do lanes[n].stage = L_IDLE end);
