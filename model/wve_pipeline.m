-- Write-verify engine scheduler and cancel pipeline model

-- One rule is one clock edge. Every register takes its next value from the
-- cycle before the edge, so local copies hold the old values.

-- BREAK selects a fault to re-introduce (0 = the rules as specified):
--   1 arr_cancel for a pulse in any stage, no beats withdrawn
--   2 arr_cancel only after both beats are sampled, earlier stages ignored
--   3 a pulse may be granted to a bank that has a registered read
--   4 a replayed pulse may be cancelled again
--   5 host-read lines always first, no slot for other requests after a line
--   6 no br_rd_ready hold after K_STARVE refused pulses
--   7 a running pulse is cancellable until its verify wait ends
--   8 a hit cancels like a miss
--   9 a bank is granted in the 2 cycles after it took pulse beat 1
const
  LANES       : 2;
  BANKS       : 2;
  QDEPTH      : 2;
  RD_LAT      : 2;
  PULSE_TIME  : 2;
  VERIFY_WAIT : 4;
  ITER_LIMIT  : 2;
  K_STARVE    : 4;
  BREAK       : 0;

  -- 0: every arbitration order, no wait counters; 1: the specified order with wait bounds
  LIVE        : 0;

  -- banks that host reads may go to in the LIVE = 1 run
  READ_BANKS  : BANKS;

  -- grant choices: host read, lane n + 1, pre-read, none
  CH_READ : 0;
  CH_PRE  : LANES + 1;
  CH_NONE : LANES + 2;

  -- last RUN count at which a running pulse is still cancelled
  CANCEL_LAST : PULSE_TIME - 1;

  -- verify read: grant, 2 beats, read latency, pin register and compare
  VREAD_TIME  : RD_LAT + 4;

  -- worst waits for a grant in cycles, found with these sizes
  PULSE_BOUND : 29;
  VREQ_BOUND  : 17;
  PRE_BOUND   : 24;
  READ_BOUND  : 11;

type
  lane_t   : 0..LANES-1;
  bank_t   : 0..BANKS-1;
  slot_t   : 0..QDEPTH-1;
  qcount_t : 0..QDEPTH;
  iter_t   : 0..ITER_LIMIT-1;
  cnt_t    : 0..VREAD_TIME;
  age_t    : 0..PULSE_TIME;
  lwait_t  : 0..PULSE_BOUND+1;
  pwait_t  : 0..PRE_BOUND+1;
  rwait_t  : 0..READ_BOUND+1;
  starve_t : 0..K_STARVE;
  recent_t : 0..2;
  choice_t : 0..LANES+2;

  lstage_t : enum { IDLE, REQ, GRANT, BEAT0, BEAT1, RUN, VREQ, VREAD };
  kind_t   : enum { PULSE, VERIFY, HREAD, PRE };
  astate_t : enum { A_IDLE, A_HALF, A_RUN };

  lane_rec : record
    stage  : lstage_t;
    bank   : bank_t;
    k      : iter_t;
    replay : boolean;
    cnt    : cnt_t;
    wait   : lwait_t;
    starve : starve_t;
    cancels : 0..2;
  end;

  cmd_rec : record
    valid  : boolean;
    kind   : kind_t;
    bank   : bank_t;
    lane   : lane_t;
    replay : boolean;
    beat   : 0..1;
  end;

  cancel_rec : record
    valid : boolean;
    bank  : bank_t;
  end;

  read_rec : record
    valid : boolean;
    bank  : bank_t;
    hit   : boolean;
  end;

  queue_rec : record
    bank : bank_t;
    age  : 0..3;
    wait : rwait_t;
  end;

  pre_rec : record
    valid : boolean;
    bank  : bank_t;
    wait  : pwait_t;
  end;

  -- array bank as the testbench's array model sees it
  abank_rec : record
    st     : astate_t;
    age    : age_t;
    lane   : lane_t;
    replay : boolean;
  end;

var
  lanes  : array [lane_t] of lane_rec;
  rdy    : boolean;
  rin    : read_rec;
  q      : array [slot_t] of queue_rec;
  qn     : qcount_t;
  pre    : pre_rec;
  gnt    : cmd_rec;
  b1     : cmd_rec;
  cout   : cmd_rec;
  can    : cancel_rec;
  busyR  : array [bank_t] of boolean;
  recent : array [bank_t] of recent_t;
  turn   : boolean;

  -- array model and observers
  arr    : array [bank_t] of abank_rec;
  pulsed : array [lane_t] of boolean;
  reg1   : read_rec;

procedure noCmd(var c : cmd_rec);
begin
  c.valid := false;
  undefine c.kind;
  undefine c.bank;
  undefine c.lane;
  undefine c.replay;
  undefine c.beat;
end;

procedure noRead(var r : read_rec);
begin
  r.valid := false;
  undefine r.bank;
  undefine r.hit;
end;

procedure idleLane(var l : lane_rec);
begin
  l.stage := IDLE;
  undefine l.bank;
  undefine l.k;
  undefine l.replay;
  undefine l.cnt;
  undefine l.wait;
  undefine l.starve;
  undefine l.cancels;
end;

procedure idleBank(var a : abank_rec);
begin
  a.st := A_IDLE;
  undefine a.age;
  undefine a.lane;
  undefine a.replay;
end;

function lwInc(w : lwait_t) : lwait_t;
begin
  if w < PULSE_BOUND + 1 then return w + 1; end;
  return w;
end;

-- a pulse of this engine not yet sampled by the array
function pulseInFlight(b : bank_t) : boolean;
begin
  return (gnt.valid & gnt.kind = PULSE & gnt.bank = b)
       | (b1.valid & b1.kind = PULSE & b1.bank = b)
       | (cout.valid & cout.kind = PULSE & cout.bank = b);
end;

function bankFree(b : bank_t) : boolean;
begin
  return !busyR[b] & (recent[b] = 0 | BREAK = 9) & !pulseInFlight(b);
end;

-- a registered read: looked up this cycle, or a miss not yet sent
function readOn(b : bank_t) : boolean;
begin
  if rin.valid & rin.bank = b then
    return true;
  end;
  for i : slot_t do
    if i < qn then
      if q[i].bank = b then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a lane whose verify compare ends at this edge
function comparing(n : lane_t) : boolean;
begin
  return lanes[n].stage = VREAD & lanes[n].cnt = 0;
end;

function grantable(c : choice_t) : boolean;
var n : lane_t;
begin
  if c = CH_NONE then
    return gnt.valid | !exists x : choice_t do x != CH_NONE & grantable(x) end;
  end;
  if gnt.valid then
    return false;
  end;
  if c = CH_READ then
    return qn > 0 & bankFree(q[0].bank);
  end;
  if c = CH_PRE then
    return pre.valid & bankFree(pre.bank);
  end;
  n := c - 1;
  if lanes[n].stage = REQ then
    return bankFree(lanes[n].bank) & (!readOn(lanes[n].bank) | BREAK = 3);
  end;
  return lanes[n].stage = VREQ & bankFree(lanes[n].bank);
end;

-- specified order: host-read lines first, then the oldest other request
function policy() : choice_t;
var c : choice_t;
    best : lwait_t;
    other : boolean;
begin
  if gnt.valid then
    return CH_NONE;
  end;
  other := false;
  best := 0;
  c := CH_NONE;
  for n : lane_t do
    if lanes[n].stage = REQ & grantable(n + 1) then
      if !other | lanes[n].wait > best then
        other := true;
        best := lanes[n].wait;
        c := n + 1;
      end;
    end;
  end;
  for n : lane_t do
    if lanes[n].stage = VREQ & grantable(n + 1) then
      if !other | lanes[n].wait > best then
        other := true;
        best := lanes[n].wait;
        c := n + 1;
      end;
    end;
  end;
  if grantable(CH_PRE) then
    if !other | pre.wait > best then
      other := true;
      c := CH_PRE;
    end;
  end;
  if grantable(CH_READ) & !(turn & BREAK != 5 & other) then
    return CH_READ;
  end;
  return c;
end;

startstate
begin
  for n : lane_t do
    idleLane(lanes[n]);
    pulsed[n] := false;
  end;
  rdy := true;
  noRead(rin);
  noRead(reg1);
  undefine q;
  qn := 0;
  pre.valid := false;
  undefine pre.bank;
  undefine pre.wait;
  noCmd(gnt);
  noCmd(b1);
  noCmd(cout);
  can.valid := false;
  undefine can.bank;
  for b : bank_t do
    busyR[b] := false;
    recent[b] := 0;
    idleBank(arr[b]);
  end;
  turn := false;
end;

-- Inputs: hr host read (0 none, 1..BANKS miss, BANKS+1.. hit), ld lane load
-- (0 none, else bank + 1), pr pre-read request (0 none, else bank + 1),
-- vr verify result per lane (bit set = cells still failing), gc grant choice

ruleset hr : 0..2*BANKS; ld : 0..BANKS; pr : 0..BANKS; vr : 0..3; gc : choice_t do
rule "clock edge"
  (hr = 0 | rdy)
  & (pr = 0 | !pre.valid)
  & (LIVE = 0 | (hr <= READ_BANKS & vr = 0 & gc = CH_NONE))
  & (ld = 0 | exists n : lane_t do lanes[n].stage = IDLE end)
  & (forall n : lane_t do ((vr / (1 << n)) % 2 = 1) -> comparing(n) end)
  & (LIVE = 1 | grantable(gc))
==>
var
  nl      : array [lane_t] of lane_rec;
  nq      : array [slot_t] of queue_rec;
  nqn     : qcount_t;
  narr    : array [bank_t] of abank_rec;
  ngnt    : cmd_rec;
  nb1     : cmd_rec;
  nout    : cmd_rec;
  ncan    : cancel_rec;
  nrin    : read_rec;
  npre    : pre_rec;
  cancelled : array [lane_t] of boolean;
  drop0   : boolean;
  drop1   : boolean;
  b       : bank_t;
  grantKind : kind_t;
  grantLane : lane_t;
  granted : boolean;
  hold    : boolean;
  occupied : 0..QDEPTH+1;
  loading : boolean;
  choice  : choice_t;
begin
  nl := lanes;
  narr := arr;

  ---- Array: cancel, pulse progress, then the command

  if can.valid then
    b := can.bank;
    if arr[b].st = A_IDLE then
      error "arr_cancel to a bank with no pulse started or half-sent";
    end;
    idleBank(narr[b]);
  end;

  for x : bank_t do
    if arr[x].st = A_RUN & !(can.valid & can.bank = x) then
      if arr[x].age = PULSE_TIME then
        pulsed[arr[x].lane] := true;
        idleBank(narr[x]);
      else
        narr[x].age := arr[x].age + 1;
      end;
    end;
    if arr[x].st = A_HALF & !(can.valid & can.bank = x) then
      if !(cout.valid & cout.kind = PULSE & cout.beat = 1 & cout.bank = x) then
        error "half pulse neither completed nor cancelled at the next edge";
      end;
    end;
  end;

  if cout.valid then
    b := cout.bank;
    if can.valid & can.bank = b then
      error "command and arr_cancel to one bank at one edge";
    end;
    if cout.kind = PULSE & cout.beat = 1 then
      if arr[b].st != A_HALF | arr[b].lane != cout.lane then
        error "pulse beat 1 without its beat 0 at the previous edge";
      end;
      if pulsed[cout.lane] then
        error "second pulse without a verify read";
      end;
      narr[b].st := A_RUN;
      narr[b].age := 0;
    else
      if arr[b].st != A_IDLE then
        error "command to a bank that is busy or holds a half pulse";
      end;
      if cout.kind = PULSE then
        narr[b].st := A_HALF;
        narr[b].lane := cout.lane;
        narr[b].replay := cout.replay;
      end;
      if cout.kind = VERIFY & cout.beat = 1 then
        pulsed[cout.lane] := false;
      end;
    end;

    -- observer: no pulse beat after a registered miss
    if cout.kind = PULSE then
      for i : slot_t do
        if i < qn then
          if q[i].bank = b then
            if !cout.replay | (cout.beat = 0 & q[i].age >= 2) | (cout.beat = 1 & q[i].age >= 3) then
              error "pulse beat reaches a bank two edges after a miss to it was registered";
            end;
          end;
        end;
      end;
    end;
  end;

  -- observer: every arr_cancel answers a miss registered two edges earlier
  if can.valid then
    if !reg1.valid then
      error "arr_cancel without a read registered two edges earlier";
    elsif reg1.hit | reg1.bank != can.bank then
      error "arr_cancel that no miss to its bank asked for";
    end;
  end;

  -- observer: a cancellable pulse is gone 3 edges after the miss
  if reg1.valid & !reg1.hit then
    b := reg1.bank;
    if narr[b].st = A_HALF & !narr[b].replay then
      error "half pulse left in the array 3 edges after a miss to its bank";
    end;
    if narr[b].st = A_RUN & !narr[b].replay & narr[b].age <= CANCEL_LAST + 2 then
      error "pulse still running 3 edges after a miss to its bank";
    end;
  end;

  ---- Cancel compare for the read registered at the previous edge

  drop0 := false;
  drop1 := false;
  ncan.valid := false;
  undefine ncan.bank;
  for n : lane_t do
    cancelled[n] := false;
  end;
  if rin.valid & (!rin.hit | BREAK = 8) then
    for n : lane_t do
      if lanes[n].stage != IDLE & lanes[n].stage != REQ & lanes[n].stage != VREQ & lanes[n].stage != VREAD then
        if lanes[n].bank = rin.bank & (!lanes[n].replay | BREAK = 4) then
          switch lanes[n].stage
          case GRANT:
            if BREAK = 1 then
              ncan.valid := true;
              cancelled[n] := true;
            elsif BREAK != 2 then
              drop0 := true;
              cancelled[n] := true;
            end;
          case BEAT0:
            if BREAK = 1 then
              ncan.valid := true;
              cancelled[n] := true;
            elsif BREAK != 2 then
              drop1 := true;
              ncan.valid := true;
              cancelled[n] := true;
            end;
          case BEAT1:
            ncan.valid := true;
            cancelled[n] := true;
          case RUN:
            if lanes[n].cnt <= CANCEL_LAST | BREAK = 7 then
              ncan.valid := true;
              cancelled[n] := true;
            end;
          end;
        end;
      end;
    end;
    if ncan.valid then
      ncan.bank := rin.bank;
    end;
  end;

  ---- Command pipeline: grant register, beat-1 register, output register

  noCmd(nout);
  noCmd(nb1);
  if b1.valid & !drop1 then
    nout := b1;
    nout.beat := 1;
  elsif gnt.valid & !drop0 then
    nout := gnt;
    nout.beat := 0;
  end;
  if gnt.valid & !drop0 then
    nb1 := gnt;
  end;

  ---- Scheduler: the grant chosen by gc, or by the specified order

  choice := gc;
  if LIVE = 1 then
    choice := policy();
  end;
  granted := choice != CH_NONE;
  noCmd(ngnt);
  if granted then
    ngnt.valid := true;
    if choice = CH_READ then
      grantKind := HREAD;
      ngnt.bank := q[0].bank;
    elsif choice = CH_PRE then
      grantKind := PRE;
      ngnt.bank := pre.bank;
    else
      grantLane := choice - 1;
      ngnt.bank := lanes[grantLane].bank;
      ngnt.lane := grantLane;
      if lanes[grantLane].stage = REQ then
        grantKind := PULSE;
        ngnt.replay := lanes[grantLane].replay;
      else
        grantKind := VERIFY;
      end;
    end;
    ngnt.kind := grantKind;
    if LIVE = 1 then
      turn := grantKind = HREAD;
    end;
  end;

  ---- Lanes

  for n : lane_t do
    if cancelled[n] then
      -- replayed with the same iteration and amplitudes
      nl[n].stage := REQ;
      nl[n].replay := true;
      undefine nl[n].cnt;
      if LIVE = 1 then
        nl[n].wait := 0;
        nl[n].starve := 0;
      end;
      if lanes[n].cancels < 2 then
        nl[n].cancels := lanes[n].cancels + 1;
      end;
    else
      switch lanes[n].stage
      case REQ:
        if granted & grantKind = PULSE & grantLane = n then
          nl[n].stage := GRANT;
          undefine nl[n].wait;
          undefine nl[n].starve;
        elsif LIVE = 1 then
          nl[n].wait := lwInc(lanes[n].wait);
          if readOn(lanes[n].bank) & BREAK != 6 & lanes[n].starve < K_STARVE then
            nl[n].starve := lanes[n].starve + 1;
          end;
        end;
      case GRANT:
        nl[n].stage := BEAT0;
      case BEAT0:
        nl[n].stage := BEAT1;
      case BEAT1:
        nl[n].stage := RUN;
        nl[n].cnt := 0;
      case RUN:
        if lanes[n].cnt + 1 = VERIFY_WAIT then
          nl[n].stage := VREQ;
          undefine nl[n].cnt;
          if LIVE = 1 then
            nl[n].wait := 0;
          end;
        else
          nl[n].cnt := lanes[n].cnt + 1;
        end;
      case VREQ:
        if granted & grantKind = VERIFY & grantLane = n then
          nl[n].stage := VREAD;
          nl[n].cnt := VREAD_TIME - 1;
          undefine nl[n].wait;
        elsif LIVE = 1 then
          nl[n].wait := lwInc(lanes[n].wait);
        end;
      case VREAD:
        if lanes[n].cnt > 0 then
          nl[n].cnt := lanes[n].cnt - 1;
        elsif (vr / (1 << n)) % 2 = 0 | lanes[n].k = ITER_LIMIT - 1 then
          idleLane(nl[n]);
        else
          nl[n].stage := REQ;
          nl[n].k := lanes[n].k + 1;
          nl[n].replay := false;
          undefine nl[n].cnt;
          nl[n].cancels := 0;
          if LIVE = 1 then
            nl[n].wait := 0;
            nl[n].starve := 0;
          end;
        end;
      end;
    end;
  end;

  -- load the lowest idle lane; its first pulse request is made at once
  loading := ld > 0;
  if loading then
    for n : lane_t do
      if loading & lanes[n].stage = IDLE then
        nl[n].stage := REQ;
        nl[n].bank := ld - 1;
        nl[n].k := 0;
        nl[n].replay := false;
        nl[n].cancels := 0;
        undefine nl[n].cnt;
        if LIVE = 1 then
          nl[n].wait := 0;
          nl[n].starve := 0;
        end;
        pulsed[n] := false;
        loading := false;
      end;
    end;
  end;

  ---- Read queue

  undefine nq;
  nqn := 0;
  for i : slot_t do
    if i < qn & !(i = 0 & granted & grantKind = HREAD) then
      nq[nqn].bank := q[i].bank;
      nq[nqn].age := q[i].age;
      if q[i].age < 3 then
        nq[nqn].age := q[i].age + 1;
      end;
      if LIVE = 1 then
        nq[nqn].wait := q[i].wait;
        if q[i].wait < READ_BOUND + 1 then
          nq[nqn].wait := q[i].wait + 1;
        end;
      end;
      nqn := nqn + 1;
    end;
  end;
  if rin.valid & !rin.hit then
    if nqn = QDEPTH then
      error "read queue overflow";
    end;
    nq[nqn].bank := rin.bank;
    nq[nqn].age := 1;
    if LIVE = 1 then
      nq[nqn].wait := 1;
    end;
    nqn := nqn + 1;
  end;

  ---- Pre-read request

  npre := pre;
  if granted & grantKind = PRE then
    npre.valid := false;
    undefine npre.bank;
    undefine npre.wait;
  elsif pre.valid then
    if LIVE = 1 & pre.wait < PRE_BOUND + 1 then
      npre.wait := pre.wait + 1;
    end;
  elsif pr > 0 then
    npre.valid := true;
    npre.bank := pr - 1;
    if LIVE = 1 then
      npre.wait := 0;
    end;
  end;

  ---- Host read port

  noRead(nrin);
  if hr > 0 then
    nrin.valid := true;
    nrin.bank := (hr - 1) % BANKS;
    nrin.hit := hr > BANKS;
  end;

  -- hold br_rd_ready while a starved pulse waits, or when the queue may fill
  hold := LIVE = 1 & exists n : lane_t do nl[n].stage = REQ & nl[n].starve = K_STARVE end;
  occupied := nqn;
  if rdy then
    occupied := occupied + 1;
  end;

  ---- Registers

  for x : bank_t do
    busyR[x] := arr[x].st = A_RUN & arr[x].age >= 1;
    if cout.valid & cout.kind = PULSE & cout.beat = 1 & cout.bank = x then
      recent[x] := 2;
    elsif recent[x] > 0 then
      recent[x] := recent[x] - 1;
    end;
  end;
  lanes := nl;
  q := nq;
  qn := nqn;
  pre := npre;
  reg1 := rin;
  rin := nrin;
  rdy := !hold & occupied < QDEPTH;
  can := ncan;
  cout := nout;
  b1 := nb1;
  gnt := ngnt;
  arr := narr;
end;
end;

-- Bounded waits

invariant "pulse granted within its bound"
  LIVE = 1 -> forall n : lane_t do lanes[n].stage = REQ -> lanes[n].wait <= PULSE_BOUND end;

invariant "an iteration is cancelled at most once"
  forall n : lane_t do lanes[n].stage != IDLE -> lanes[n].cancels <= 1 end;

invariant "verify read granted within its bound"
  LIVE = 1 -> forall n : lane_t do lanes[n].stage = VREQ -> lanes[n].wait <= VREQ_BOUND end;

invariant "pre-read granted within its bound"
  LIVE = 1 -> (pre.valid -> pre.wait <= PRE_BOUND);

invariant "host read sent within its bound"
  LIVE = 1 -> forall i : slot_t do i < qn -> q[i].wait <= READ_BOUND end;

-- Collisions reached

cover "miss withdraws both beats (offset 0)"
  exists n : lane_t do lanes[n].stage = GRANT & rin.valid & !rin.hit & rin.bank = lanes[n].bank & !lanes[n].replay end;

cover "miss meets beat 0 sampled (offset -1)"
  exists n : lane_t do lanes[n].stage = BEAT0 & rin.valid & !rin.hit & rin.bank = lanes[n].bank & !lanes[n].replay end;

cover "miss meets both beats sampled (offset -2)"
  exists n : lane_t do lanes[n].stage = BEAT1 & rin.valid & !rin.hit & rin.bank = lanes[n].bank & !lanes[n].replay end;

cover "miss meets a running pulse"
  exists n : lane_t do lanes[n].stage = RUN & rin.valid & !rin.hit & rin.bank = lanes[n].bank & !lanes[n].replay end;

cover "miss meets a running pulse past the cancel window"
  exists n : lane_t do lanes[n].stage = RUN & lanes[n].cnt > CANCEL_LAST & rin.valid & !rin.hit & rin.bank = lanes[n].bank end;

cover "miss meets a replayed pulse"
  exists n : lane_t do lanes[n].stage = RUN & lanes[n].replay & rin.valid & !rin.hit & rin.bank = lanes[n].bank end;

cover "hit meets a pulse in flight"
  LIVE = 1 | exists n : lane_t do lanes[n].stage = BEAT0 & rin.valid & rin.hit & rin.bank = lanes[n].bank end;

cover "br_rd_ready held for a starved pulse"
  LIVE = 0 | exists n : lane_t do lanes[n].stage = REQ & lanes[n].starve = K_STARVE end;

cover "two lanes on one bank"
  lanes[0].stage != IDLE & lanes[1].stage != IDLE & lanes[0].bank = lanes[1].bank;
