-- Replay messages between captured trace, replay engine and emulated endpoint

const
  NEV: 9;
  NU: 2;
  NTAG: 2;
  NTRACE: 13;
  MAXLOG: 8;
  -- corrupted data never equals a captured value
  BADVAL: 4;
  EPCCAP: 2;

  -- Planted faults, 0 for none. The Makefile's planted target sets each in turn.
  --  1 link arbiter ignores the posted count       6 no pairing at span start
  --  2 posted requests never pass non-posted ones  7 no recycling of timed-out tags
  --  3 reads match only once fully requested       8 timers wait for issue, not eligibility
  --  4 no timer for unrequested bytes              9 reads take the newest captured read
  --  5 posted look-ahead skips at once            10 completions built before earlier posted issue
  -- 11 every completion of a read gated on the posted count of its last
  -- 12 a completion pairs with the oldest open request with its captured tag
  -- 13 a waiting loader opens the posted window with no head loaded
  -- 14 no captured completion loads past a waiting endpoint read
  -- 15 timers freeze while a posted arrival waits, whatever the loader does
  -- 16 no captured completion is set aside while a read waits for room
  -- 17 a loading read takes every set-aside completion of its tag
  -- 18 a read takes its store block when it loads, not when its data loads
  --    (header list only)
  PLANT: 0;

  -- Read list rule. 0 is the rule as built: a read takes a slot at load and
  -- waits for one. 1 is the header list: every read loads with its
  -- scoreboard entry, and a read takes a store block when its first captured
  -- data loads. Traces 13 and 14 fail under rule 0, so only the header list
  -- variant raises NTRACE to take them.
  READ_LIST: 0;

  -- Deviations a misbehaving endpoint may inject per run. Exact log contents
  -- are checked for one deviation; with two, entries may name neighbours and
  -- two deviations may cancel, so only termination, ownership and order are
  -- checked.
  FAULTS: 1;

type
  EvIdx: 0..NEV-1;
  Count: 0..NEV;
  Unit: 0..NU-1;
  UnitCount: 0..NU;
  Val: 0..4;
  Tag: 0..NTAG-1;
  TraceId: 0..NTRACE-1;
  LogIdx: 0..MAXLOG-1;
  LogCount: 0..MAXLOG;
  Budget: 0..2;

  Kind: enum { NOEV, HW, HR, CC, ER, EC, EW, EX };
  UState: enum { UPEND, UMATCH, URET };
  ByteState: enum { UNREQ, CLAIMED, BUILT, RETIRED };
  TagState: enum { TFREE, TBUSY, TQUAR, TQREL };
  MsgKind: enum { MPOST, MNP, MCPL, MUR };
  LogClass: enum { P_TIMEOUT, P_MISSING, P_UNEXPECTED, P_MISMATCH,
                   C_TIMEOUT, C_LATE, C_UNEXPECTED, C_MISMATCH,
                   R_TIMEOUT, R_PARTIAL, R_LATE, R_UNSUPPORTED, TAG_REUSE };

  -- HW host posted write, HR host non-posted request, CC captured host
  -- completion (ref: its endpoint read), ER endpoint read, EC endpoint
  -- completion (ref: its host request), EW endpoint posted write. EX is the
  -- emulated endpoint's answer to a host request whose completion the
  -- capture lacks (ref: the request); it has no place in the captured order.
  -- ct is the captured tag of a read or host request and of its completions.
  -- Index order is captured stamp order.
  Event: record
    kind: Kind;
    ref: EvIdx;
    ct: EvIdx;
    lo: Unit;
    hi: Unit;
    val: Val;
    span: boolean;
  end;

  Params: record
    rlcap: 1..2;
    -- completion store blocks of the header list, one per read
    blocks: 1..2;
    -- set-aside slots, NEV for as many as the trace needs
    asideSlots: 1..NEV;
    -- upstream entries the scoreboard holds until they are matched or retired
    sbcap: 2..3;
    holdnp: boolean;
    split: boolean;
    ahead: boolean;
    budget: Budget;
    fdrop: boolean;
    fdelay: boolean;
    fextra: boolean;
    fcorrupt: boolean;
    freorder: boolean;
    fpartial: boolean;
    fretag: boolean;
    fbadread: boolean;
  end;

  Msg: record
    kind: MsgKind;
    tag: Tag;
    lo: Unit;
    hi: Unit;
    val: Val;
    pb: Count;
    origin: EvIdx;
  end;

  Queue: record
    n: 0..2;
    m: array[0..1] of Msg;
  end;

  Slot: record
    full: boolean;
    m: Msg;
  end;

  -- emulated read table entry, indexed by the endpoint's tag
  Ert: record
    valid: boolean;
    hi: Unit;
    next: Unit;
    src: array[Unit] of EvIdx;
  end;

  EpRead: record
    valid: boolean;
    origin: EvIdx;
    hi: Unit;
    next: Unit;
  end;

var
  trace: TraceId;
  par: Params;
  ev: array[EvIdx] of Event;

  -- replay engine
  issued: array[EvIdx] of boolean;
  htag: array[EvIdx] of Tag;
  postedIssued: Count;
  postedSent: Count;
  ust: array[EvIdx] of UState;
  bst: array[EvIdx] of array[Unit] of ByteState;
  lateTaken: array[EvIdx] of array[Unit] of boolean;
  loaded: array[EvIdx] of boolean;
  -- captured completions set aside while a read waits for room, and the
  -- read that a set-aside completion goes back to (NEV until one is named)
  aside: array[EvIdx] of boolean;
  backTo: array[EvIdx] of Count;
  ert: array[Tag] of Ert;
  tst: array[Tag] of TagState;
  towner: array[Tag] of EvIdx;
  quar: array[Tag] of Tag;
  nquar: 0..NTAG;
  held: Slot;
  heldPos: EvIdx;
  txP: Queue;
  txN: Queue;
  txC: Queue;
  credP: 0..1;
  credN: 0..1;
  rxP: Slot;
  rxN: Slot;
  rxC: Slot;
  nlog: LogCount;
  logClass: array[LogIdx] of LogClass;
  logRef: array[LogIdx] of EvIdx;

  -- emulated endpoint
  epP: Queue;
  epN: Queue;
  epC: Queue;
  epNheld: 0..1;
  got: array[EvIdx] of boolean;
  gotUnit: array[EvIdx] of array[Unit] of boolean;
  epHrTag: array[EvIdx] of Tag;
  emitted: array[EvIdx] of boolean;
  reqUnits: array[EvIdx] of UnitCount;
  readDone: array[EvIdx] of boolean;
  eprd: array[Tag] of EpRead;
  dly: Slot;

  -- ghost state for the checks
  faults: Budget;
  mustLog: boolean;
  allowed: array[EvIdx] of boolean;
  hwSent: array[EvIdx] of boolean;
  capDev: Count;
  -- a deviating endpoint's arrival was judged against part of the posted
  -- entries, so later entries may name neighbours
  shortWindow: boolean;

-- Queues

procedure Push(var q: Queue; m: Msg);
begin
  assert q.n < 2 "queue overflow";
  q.m[q.n] := m;
  q.n := q.n + 1;
end;

procedure Pop(var q: Queue);
begin
  if q.n = 2 then
    q.m[0] := q.m[1];
  endif;
  undefine q.m[q.n - 1];
  q.n := q.n - 1;
end;

procedure Fill(var s: Slot; m: Msg);
begin
  assert !s.full "slot overflow";
  s.full := true;
  s.m := m;
end;

procedure Empty(var s: Slot);
begin
  s.full := false;
  undefine s.m;
end;

-- Trace queries

function IsU(k: EvIdx): boolean;
begin
  return ev[k].kind = EW | ev[k].kind = EC | ev[k].kind = ER | ev[k].kind = EX;
end;

function IsCpl(k: EvIdx): boolean;
begin
  return ev[k].kind = EC | ev[k].kind = EX;
end;

function IsReq(i: EvIdx): boolean;
begin
  return ev[i].kind = HW | ev[i].kind = HR;
end;

function InRange(i: EvIdx; u: Unit): boolean;
begin
  return ev[i].lo <= u & u <= ev[i].hi;
end;

function PostedBefore(i: EvIdx): Count;
var n: Count;
begin
  n := 0;
  for j: EvIdx do
    if j < i & ev[j].kind = HW & ev[j].span then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Pairing at load by captured tag gives a completion its own read in every
-- trace. Only a set-aside completion can go back to another one.
function ReadOf(j: EvIdx): EvIdx;
begin
  if backTo[j] != NEV then
    return backTo[j];
  endif;
  return ev[j].ref;
end;

-- its byte count reaches the end of its read
function Closes(j: EvIdx): boolean;
begin
  return ev[j].hi = ev[ev[j].ref].hi;
end;

-- A second completion paired with the same bytes overwrites them in the
-- store. Before any is loaded, the first one still to come is waited for.
function CcOf(s: EvIdx; u: Unit): Count;
var first: Count;
    last: Count;
begin
  first := NEV;
  last := NEV;
  for j: EvIdx do
    if ev[j].kind = CC & ReadOf(j) = s & InRange(j, u) then
      if first = NEV then
        first := j;
      endif;
      if loaded[j] then
        last := j;
      endif;
    endif;
  endfor;
  if last != NEV then
    return last;
  endif;
  return first;
end;

function LastCcOf(s: EvIdx): EvIdx;
var last: EvIdx;
begin
  last := 0;
  for j: EvIdx do
    if ev[j].kind = CC & ReadOf(j) = s then
      last := j;
    endif;
  endfor;
  return last;
end;

function EcOf(h: EvIdx): EvIdx;
begin
  for k: EvIdx do
    if ev[k].kind = EC & ev[k].ref = h then
      return k;
    endif;
  endfor;
  error "host request without captured completion";
  return 0;
end;

-- Pairing at load: a captured completion pairs with the last host request
-- captured before it with its captured tag, because that request closed
-- every earlier one. Plant 11 pairs it with the oldest request with the tag
-- that no completion has closed yet.
function PairedEc(i: EvIdx): Count;
var closed: array[EvIdx] of boolean;
    p: Count;
begin
  for j: EvIdx do
    closed[j] := false;
  endfor;
  for k: EvIdx do
    if ev[k].kind = EC & ev[k].span then
      p := NEV;
      for j: EvIdx do
        if j < k & ev[j].kind = HR & ev[j].span & ev[j].ct = ev[k].ct
           & (PLANT = 12 -> (p = NEV & !closed[j])) then
          p := j;
        endif;
      endfor;
      if p != NEV then
        closed[p] := true;
        if p = i then
          return k;
        endif;
      endif;
    endif;
  endfor;
  return NEV;
end;

-- Rules 2, 3 and 7

function R2Ok(i: EvIdx): boolean;
begin
  return forall k: EvIdx do
    (k < i & IsU(k) & ev[k].span) -> ust[k] != UPEND
  endforall;
end;

function CcDone(j: EvIdx): boolean;
var s: EvIdx;
begin
  s := ReadOf(j);
  if !ev[s].span then
    return PLANT != 6;
  endif;
  return forall u: Unit do
    InRange(j, u) -> (bst[s][u] = BUILT | bst[s][u] = RETIRED)
  endforall;
end;

function DoneForTimer(i: EvIdx): boolean;
begin
  if !ev[i].span then
    return true;
  endif;
  switch ev[i].kind
  case HW, HR:
    return issued[i] | (PLANT != 8 & R2Ok(i));
  case CC:
    return CcDone(i);
  else
    return true;
  endswitch;
end;

function TimerStarted(k: EvIdx): boolean;
begin
  if !loaded[k] then
    return false;
  endif;
  if ev[k].kind = EC & !issued[ev[k].ref] then
    return false;
  endif;
  return forall i: EvIdx do i < k -> DoneForTimer(i) endforall;
end;

-- Read list and completion store

function HasUnreq(i: EvIdx): boolean;
begin
  return exists u: Unit do InRange(i, u) & bst[i][u] = UNREQ endexists;
end;

function HasClaimed(i: EvIdx): boolean;
begin
  return exists u: Unit do InRange(i, u) & bst[i][u] = CLAIMED endexists;
end;

-- A slot is reused once its read has no unrequested unit and its captured
-- completions are in.
function RlBusy(i: EvIdx): boolean;
begin
  return ev[i].kind = ER & ev[i].span & loaded[i]
    & (HasUnreq(i) | exists j: EvIdx do ev[j].kind = CC & ReadOf(j) = i & !loaded[j] endexists);
end;

-- Header list: a read holds a store block from the load of its first
-- captured data until every unit is built or retired. A read covers at most
-- one 512-byte piece, so one block a read.
function HoldsBlock(s: EvIdx): boolean;
begin
  if ev[s].kind != ER | !ev[s].span | !loaded[s] | !(HasUnreq(s) | HasClaimed(s)) then
    return false;
  endif;
  return PLANT = 18 | exists j: EvIdx do ev[j].kind = CC & loaded[j] & ReadOf(j) = s endexists;
end;

function BlocksInUse(): Count;
var n: Count;
begin
  n := 0;
  for s: EvIdx do
    if HoldsBlock(s) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- A completion needs a block only as the first data of a read that still
-- has units to build. A read whose units are all built or retired takes
-- none, and a late read still finds the data.
function StoreRoom(j: EvIdx): boolean;
var s: EvIdx;
begin
  if READ_LIST = 0 | PLANT = 18 | ev[j].kind != CC then
    return true;
  endif;
  s := ReadOf(j);
  if !ev[s].span | HoldsBlock(s) | !(HasUnreq(s) | HasClaimed(s)) then
    return true;
  endif;
  return BlocksInUse() < par.blocks;
end;

-- Loader: one merged loader in captured order. An upstream entry takes a
-- scoreboard place until it is matched or retired, a read until all its
-- bytes are built or retired. As built, a read also takes a read list slot.

function SbBusy(i: EvIdx): boolean;
begin
  if !loaded[i] | !IsU(i) | !ev[i].span then
    return false;
  endif;
  if ust[i] = UPEND then
    return true;
  endif;
  return ev[i].kind = ER & (HasUnreq(i) | HasClaimed(i));
end;

function Room(i: EvIdx): boolean;
var n: 0..NEV;
    r: 0..NEV;
begin
  if !ev[i].span then
    return true;
  endif;
  if !IsU(i) then
    return StoreRoom(i);
  endif;
  n := 0;
  r := 0;
  for j: EvIdx do
    if SbBusy(j) then
      n := n + 1;
    endif;
    if READ_LIST = 0 & RlBusy(j) then
      r := r + 1;
    endif;
  endfor;
  if n >= par.sbcap | ev[i].kind != ER then
    return n < par.sbcap;
  endif;
  if READ_LIST = 0 then
    return r < par.rlcap;
  endif;
  return PLANT != 18 | BlocksInUse() < par.blocks;
end;

function FirstUnloaded(): Count;
begin
  for i: EvIdx do
    if !loaded[i] & !aside[i] then
      return i;
    endif;
  endfor;
  return NEV;
end;

-- No downstream record before j is left behind, apart from set-aside
-- completions.
function OnlyUpBefore(j: EvIdx): boolean;
begin
  return forall i: EvIdx do (i < j & !loaded[i] & !aside[i]) -> IsU(i) endforall;
end;

-- While the upstream record in turn waits for room, a captured completion
-- whose read is in the read list goes ahead of it, as long as no downstream
-- record before the completion is left behind.
function Passes(j: EvIdx): boolean;
var f: Count;
begin
  f := FirstUnloaded();
  if PLANT = 14 | f = NEV | f >= j | ev[j].kind != CC | aside[j]
     | !ev[ev[j].ref].span | !loaded[ev[j].ref] | Room(f) then
    return false;
  endif;
  return OnlyUpBefore(j);
end;

function RlFull(): boolean;
var r: 0..NEV;
begin
  r := 0;
  for j: EvIdx do
    if RlBusy(j) then
      r := r + 1;
    endif;
  endfor;
  return r >= par.rlcap;
end;

-- Set-aside slots: a completion shares the slot of the one set aside just
-- before it when it goes on with that one's read at the next unit under the
-- same posted count.
function Joins(p: EvIdx; j: EvIdx): boolean;
begin
  return ev[p].ref = ev[j].ref & ev[p].hi + 1 = ev[j].lo & PostedBefore(p) = PostedBefore(j);
end;

function AsideSlots(): Count;
var n: Count;
    p: Count;
begin
  n := 0;
  p := NEV;
  for j: EvIdx do
    if aside[j] then
      if p = NEV | !Joins(p, j) then
        n := n + 1;
      endif;
      p := j;
    endif;
  endfor;
  return n;
end;

function AsideRoom(j: EvIdx): boolean;
var p: Count;
begin
  p := NEV;
  for i: EvIdx do
    if i < j & aside[i] then
      p := i;
    endif;
  endfor;
  return (p != NEV & Joins(p, j)) | AsideSlots() < par.asideSlots;
end;

-- As built, a captured completion whose read is not in the read list is set
-- aside while an endpoint read waits for read list room, and loading goes
-- on. With the header list only a wait for scoreboard room sets aside.
function CanSetAside(j: EvIdx): boolean;
var f: Count;
begin
  f := FirstUnloaded();
  if PLANT = 16 | f = NEV | f >= j | ev[j].kind != CC | !ev[j].span | loaded[j] | aside[j] then
    return false;
  endif;
  if READ_LIST = 0 & (ev[f].kind != ER | !RlFull()) then
    return false;
  endif;
  if READ_LIST = 1 & (!IsU(f) | Room(f)) then
    return false;
  endif;
  return !(ev[ev[j].ref].span & loaded[ev[j].ref]) & OnlyUpBefore(j) & AsideRoom(j);
end;

-- A set-aside completion is paired once a loading read has named it, or,
-- as the oldest one, once the loader has passed it, so that no read captured
-- before it is still to come. Completions with one tag leave in captured
-- order.
function Unparks(j: EvIdx): boolean;
begin
  if !aside[j] | exists i: EvIdx do i < j & aside[i] & ev[i].ct = ev[j].ct endexists then
    return false;
  endif;
  return backTo[j] != NEV
       | ((forall i: EvIdx do i < j -> !aside[i] endforall)
          & (forall i: EvIdx do (i < j & IsU(i)) -> loaded[i] endforall));
end;

-- A loading read takes the set-aside completions of its tag from the oldest
-- up to the first one that closes it. The requester reuses the tag only
-- after that, so later ones belong to the next read with the tag.
procedure NameAside(r: EvIdx);
var closed: boolean;
begin
  closed := false;
  for j: EvIdx do
    if !closed & aside[j] & backTo[j] = NEV & ev[j].ct = ev[r].ct then
      backTo[j] := r;
      closed := PLANT != 17 & Closes(j);
    endif;
  endfor;
end;

function Loadable(i: EvIdx): boolean;
begin
  return !loaded[i] & Room(i) & ((!aside[i] & (i = FirstUnloaded() | Passes(i))) | Unparks(i));
end;

function CanLoad(): boolean;
begin
  return exists i: EvIdx do Loadable(i) | CanSetAside(i) endexists;
end;

function LoaderWaits(): boolean;
begin
  return FirstUnloaded() != NEV & !CanLoad();
end;

function SrcOf(u: Unit): Count;
var best: Count;
begin
  best := NEV;
  for i: EvIdx do
    if ev[i].kind = ER & ev[i].span & loaded[i] & InRange(i, u) & bst[i][u] = UNREQ then
      if best = NEV | PLANT = 9 then
        best := i;
      endif;
    endif;
  endfor;
  if best = NEV then
    for i: EvIdx do
      if ev[i].kind = ER & ev[i].span & InRange(i, u) & bst[i][u] = RETIRED & !lateTaken[i][u] then
        if best = NEV then
          best := i;
        endif;
      endif;
    endfor;
  endif;
  return best;
end;

function Covered(m: Msg): boolean;
begin
  return forall u: Unit do (m.lo <= u & u <= m.hi) -> SrcOf(u) != NEV endforall;
end;

-- Mismatch log

procedure Log(c: LogClass; r: EvIdx);
begin
  assert FAULTS > 1 | allowed[r] | shortWindow "deviation entry with no deviation behind it";
  assert nlog < MAXLOG "more log entries than the model allows";
  logClass[nlog] := c;
  logRef[nlog] := r;
  nlog := nlog + 1;
end;

-- Posted matching (rule 4 with the held arrival)

function PostHead(): Count;
begin
  for k: EvIdx do
    if ev[k].kind = EW & ev[k].span & ust[k] = UPEND & loaded[k] then
      return k;
    endif;
  endfor;
  return NEV;
end;

-- An arrival is judged once every pending posted entry is loaded, or once
-- the head is loaded and the loader waits for room.
function AllPostedLoaded(): boolean;
begin
  return forall k: EvIdx do (ev[k].kind = EW & ev[k].span & ust[k] = UPEND) -> loaded[k] endforall;
end;

function WindowOpen(): boolean;
begin
  return AllPostedLoaded() | (LoaderWaits() & (PLANT = 13 | PostHead() != NEV));
end;

function NextPosted(p: EvIdx): Count;
begin
  for k: EvIdx do
    if k > p & ev[k].kind = EW & ev[k].span & ust[k] = UPEND & loaded[k] then
      return k;
    endif;
  endfor;
  return NEV;
end;

function Exact(m: Msg; k: EvIdx): boolean;
begin
  return ev[k].lo = m.lo & ev[k].val = m.val;
end;

function LookAhead(m: Msg; h: EvIdx): Count;
begin
  for k: EvIdx do
    if k > h & ev[k].kind = EW & ev[k].span & ust[k] = UPEND & loaded[k] & Exact(m, k) then
      return k;
    endif;
  endfor;
  return NEV;
end;

procedure Match(k: EvIdx; m: Msg);
begin
  if faults = 0 then
    assert m.origin = k "arrival matched to a TLP it does not belong to";
  endif;
  ust[k] := UMATCH;
end;

procedure SkipTo(h: EvIdx; p: EvIdx);
begin
  for k: EvIdx do
    if k >= h & k < p & ev[k].kind = EW & ev[k].span & ust[k] = UPEND then
      Log(P_MISSING, k);
      ust[k] := URET;
    endif;
  endfor;
end;

procedure PostArrival(m: Msg);
var h: Count;
    p: Count;
begin
  h := PostHead();
  if h = NEV then
    Log(P_UNEXPECTED, m.origin);
    return;
  endif;
  if Exact(m, h) then
    Match(h, m);
    return;
  endif;
  p := LookAhead(m, h);
  if p != NEV then
    if PLANT = 5 then
      SkipTo(h, p);
      Match(p, m);
    else
      Fill(held, m);
      heldPos := p;
    endif;
  elsif ev[h].lo = m.lo then
    Log(P_MISMATCH, h);
    ust[h] := URET;
  else
    Log(P_UNEXPECTED, m.origin);
  endif;
end;

procedure PostWithHeld(m: Msg);
var h: Count;
    q: Count;
    a: Msg;
begin
  h := PostHead();
  a := held.m;
  q := NextPosted(heldPos);
  -- A tie (the head and the continuation are equal) goes to the
  -- continuation, because a lost TLP is likelier than an early duplicate.
  if q != NEV & Exact(m, q) then
    SkipTo(h, heldPos);
    Match(heldPos, a);
    Match(q, m);
    Empty(held);
    undefine heldPos;
  elsif h != NEV & Exact(m, h) then
    Log(P_UNEXPECTED, a.origin);
    Empty(held);
    undefine heldPos;
    Match(h, m);
  else
    Log(P_UNEXPECTED, m.origin);
  endif;
end;

procedure Reexamine();
var a: Msg;
begin
  if held.full then
    a := held.m;
    Empty(held);
    undefine heldPos;
    PostArrival(a);
  endif;
end;

-- Host tags (rule 7 and the recycling of timed-out tags)

function TagAvail(): boolean;
begin
  return (exists t: Tag do tst[t] = TFREE endexists) | (PLANT != 7 & nquar > 0);
end;

procedure TakeTag(i: EvIdx);
var t: Tag;
    found: boolean;
begin
  found := false;
  for u: Tag do
    if !found & tst[u] = TFREE then
      t := u;
      found := true;
    endif;
  endfor;
  if !found then
    t := quar[0];
    if nquar = 2 then
      quar[0] := quar[1];
    endif;
    undefine quar[nquar - 1];
    nquar := nquar - 1;
    if tst[t] = TQUAR then
      Log(TAG_REUSE, EcOf(towner[t]));
      -- a late completion of the old owner now meets the new request
      allowed[EcOf(i)] := true;
    endif;
  endif;
  tst[t] := TBUSY;
  towner[t] := i;
  htag[i] := t;
end;

-- Rule 1: issue guards

function CanIssue(i: EvIdx): boolean;
begin
  if !IsReq(i) | !ev[i].span | !loaded[i] | issued[i] | !R2Ok(i) then
    return false;
  endif;
  if ev[i].kind = HW then
    if txP.n >= 1 then
      return false;
    endif;
    if PLANT = 2 then
      return forall j: EvIdx do (j < i & IsReq(j) & ev[j].span) -> issued[j] endforall;
    endif;
    return forall j: EvIdx do (j < i & ev[j].kind = HW & ev[j].span) -> issued[j] endforall;
  endif;
  return txN.n < 1 & TagAvail()
    & forall j: EvIdx do (j < i & IsReq(j) & ev[j].span) -> issued[j] endforall;
end;

-- Link arbiter guards (emu_clk side)

function CanSendP(): boolean;
begin
  return txP.n > 0 & credP > 0;
end;

function CanSendN(): boolean;
begin
  return txN.n > 0 & credN > 0 & (PLANT = 1 | postedSent >= txN.m[0].pb);
end;

function CanSendC(): boolean;
begin
  return txC.n > 0 & epC.n < EPCCAP & (PLANT = 1 | postedSent >= txC.m[0].pb);
end;

function HwSentBefore(i: EvIdx): boolean;
begin
  return forall j: EvIdx do (j < i & ev[j].kind = HW & ev[j].span) -> hwSent[j] endforall;
end;

-- Completion building guard (rule 3)

function CanBuild(t: Tag): boolean;
var s: EvIdx;
    u: Unit;
    j: Count;
begin
  if !ert[t].valid | txC.n >= 1 then
    return false;
  endif;
  u := ert[t].next;
  s := ert[t].src[u];
  j := CcOf(s, u);
  if j = NEV | (ev[s].span & !loaded[j]) then
    return false;
  endif;
  if PLANT = 11 then
    return postedIssued >= PostedBefore(LastCcOf(s));
  endif;
  return PLANT = 10 | postedIssued >= PostedBefore(j);
end;

function CanClaim(): boolean;
begin
  return rxN.full & Covered(rxN.m) & !ert[rxN.m.tag].valid;
end;

-- Endpoint guards

function EpReadsDone(): boolean;
begin
  return forall k: EvIdx do (ev[k].kind = ER & ev[k].span) -> readDone[k] endforall;
end;

function EpSees(i: EvIdx): boolean;
var s: EvIdx;
begin
  if !ev[i].span then
    return true;
  endif;
  switch ev[i].kind
  case HW, HR:
    return got[i];
  case CC:
    s := ev[i].ref;
    if !ev[s].span | readDone[s] then
      return true;
    endif;
    return forall u: Unit do InRange(i, u) -> gotUnit[s][u] endforall;
  else
    return true;
  endswitch;
end;

function Emittable(k: EvIdx): boolean;
begin
  if !IsU(k) | !ev[k].span | emitted[k] then
    return false;
  endif;
  if IsCpl(k) then
    if !got[ev[k].ref] then
      return false;
    endif;
  elsif !(forall i: EvIdx do i < k -> EpSees(i) endforall) then
    return false;
  endif;
  if ev[k].kind = ER & par.ahead then
    return forall j: EvIdx do (j < k & ev[j].kind = ER & ev[j].span) -> emitted[j] endforall;
  endif;
  return forall j: EvIdx do (j < k & IsU(j) & ev[j].span) -> emitted[j] endforall;
end;

function FreeEpTag(): boolean;
begin
  return exists t: Tag do !eprd[t].valid endexists;
end;

function SlotFree(k: EvIdx): boolean;
begin
  switch ev[k].kind
  case EW:
    return !rxP.full;
  case EC, EX:
    return !rxC.full;
  else
    return !rxN.full & FreeEpTag();
  endswitch;
end;

function Size(k: EvIdx): UnitCount;
begin
  return ev[k].hi - ev[k].lo + 1;
end;

function CanSplit(k: EvIdx): boolean;
begin
  return ev[k].kind = ER & ev[k].span & emitted[k] & !readDone[k]
    & reqUnits[k] > 0 & reqUnits[k] < Size(k)
    & !(exists t: Tag do eprd[t].valid & eprd[t].origin = k endexists)
    & !rxN.full & FreeEpTag();
end;

-- Quiescence: timers expire only when nothing else can move, which models a
-- replay timeout far longer than the endpoint's own response time.

function Quiet(): boolean;
begin
  if CanLoad() | CanSendP() | CanSendN() | CanSendC() then
    return false;
  endif;
  -- A posted arrival that waits for its window stops the timers only while
  -- the loader can still load.
  if epP.n > 0 | epN.n > 0 | epC.n > 0 | (rxP.full & (PLANT = 15 | WindowOpen())) | rxC.full
     | CanClaim() then
    return false;
  endif;
  if epNheld > 0 & EpReadsDone() then
    return false;
  endif;
  return !(exists i: EvIdx do
             CanIssue(i) | (Emittable(i) & SlotFree(i)) | CanSplit(i)
           endexists)
       & !(exists t: Tag do CanBuild(t) endexists);
end;

-- Timers started together expire oldest first.
function OldestStarted(k: EvIdx): boolean;
begin
  return forall j: EvIdx do
    (j < k & IsU(j) & ev[j].span & ust[j] = UPEND) -> !TimerStarted(j)
  endforall;
end;

function Done(): boolean;
begin
  return txP.n = 0 & txN.n = 0 & txC.n = 0 & epP.n = 0 & epN.n = 0 & epC.n = 0
    & !rxP.full & !rxN.full & !rxC.full & !dly.full & !held.full
    & (forall i: EvIdx do !aside[i] endforall)
    & (forall i: EvIdx do (IsReq(i) & ev[i].span) -> issued[i] endforall)
    & (forall k: EvIdx do (IsU(k) & ev[k].span) -> (ust[k] != UPEND & emitted[k]) endforall)
    & (forall k: EvIdx do (ev[k].kind = ER & ev[k].span) -> (readDone[k] & !HasUnreq(k) & !HasClaimed(k)) endforall)
    & (forall t: Tag do !ert[t].valid & !eprd[t].valid endforall);
end;

-- Endpoint message construction

procedure EmitTo(k: EvIdx; val: Val; tag: Tag; toDelay: boolean);
var m: Msg;
    t: Tag;
begin
  undefine m;
  m.origin := k;
  switch ev[k].kind
  case EW:
    m.kind := MPOST;
    m.lo := ev[k].lo;
    m.val := val;
  case EC, EX:
    m.kind := MCPL;
    m.tag := tag;
    m.val := val;
  else
    m.kind := MNP;
    for u: Tag do
      if !eprd[u].valid then
        t := u;
      endif;
    endfor;
    m.tag := t;
    m.lo := ev[k].lo;
    if par.split then
      m.hi := ev[k].lo;
    else
      m.hi := ev[k].hi;
    endif;
    eprd[t].valid := true;
    eprd[t].origin := k;
    eprd[t].hi := m.hi;
    eprd[t].next := m.lo;
    reqUnits[k] := m.hi - m.lo + 1;
  endswitch;
  if toDelay then
    Fill(dly, m);
  else
    switch m.kind
    case MPOST:
      Fill(rxP, m);
    case MCPL:
      Fill(rxC, m);
    else
      Fill(rxN, m);
    endswitch;
  endif;
end;

procedure Allow(k: EvIdx);
begin
  allowed[k] := true;
  -- identical posted writes and reads of the same bytes cannot be told
  -- apart, so an entry may name any of them
  for j: EvIdx do
    if ev[k].kind = EW & ev[j].kind = EW & ev[j].lo = ev[k].lo & ev[j].val = ev[k].val then
      allowed[j] := true;
    endif;
    if ev[k].kind = ER & ev[j].kind = ER & ev[j].lo <= ev[k].hi & ev[k].lo <= ev[j].hi then
      allowed[j] := true;
    endif;
  endfor;
end;

procedure StartFault(k: EvIdx; must: boolean);
begin
  faults := faults + 1;
  Allow(k);
  if must then
    mustLog := true;
  endif;
end;

-- Trace setup

procedure SetEv(i: EvIdx; k: Kind; r: EvIdx; lo: Unit; hi: Unit; v: Val; s: boolean);
begin
  ev[i].kind := k;
  ev[i].ref := r;
  ev[i].lo := lo;
  ev[i].hi := hi;
  ev[i].val := v;
  ev[i].span := s;
  ev[i].ct := 0;
end;

procedure SetTrace(tr: TraceId);
begin
  for i: EvIdx do
    SetEv(i, NOEV, 0, 0, 0, 0, false);
  endfor;
  par.rlcap := 1;
  if READ_LIST = 1 then
    par.blocks := 1;
  else
    undefine par.blocks;
  endif;
  par.asideSlots := NEV;
  par.sbcap := 3;
  par.holdnp := false;
  par.split := false;
  par.ahead := false;
  par.budget := FAULTS;
  par.fdrop := false;
  par.fdelay := false;
  par.fextra := false;
  par.fcorrupt := false;
  par.freorder := false;
  par.fpartial := false;
  par.fretag := false;
  par.fbadread := false;

  switch tr
  case 0:
    -- posted credit used up: completion and read-back wait for W1 (case 1)
    SetEv(0, ER, 0, 0, 0, 0, true);
    SetEv(1, HW, 0, 0, 0, 1, true);
    SetEv(2, HW, 0, 0, 0, 2, true);
    SetEv(3, CC, 0, 0, 0, 3, true);
    SetEv(4, HR, 0, 0, 0, 0, true);
    SetEv(5, EC, 4, 0, 0, 2, true);
    par.ahead := true;
    par.fdrop := true;
    par.fdelay := true;
    par.fcorrupt := true;
    par.fbadread := true;
  case 1:
    -- endpoint holds its non-posted credit until its DMA read completes
    SetEv(0, HR, 0, 1, 1, 0, true);
    SetEv(1, ER, 0, 0, 0, 0, true);
    SetEv(2, HR, 0, 1, 1, 0, true);
    SetEv(3, HR, 0, 1, 1, 0, true);
    SetEv(4, HW, 0, 0, 0, 1, true);
    SetEv(5, CC, 1, 0, 0, 2, true);
    SetEv(6, EC, 0, 0, 0, 0, true);
    SetEv(7, EC, 2, 0, 0, 1, true);
    SetEv(8, EC, 3, 0, 0, 2, true);
    par.holdnp := true;
    par.budget := 0;
  case 2:
    -- 2-unit read answered in one completion, endpoint reads 1 unit at a time (case 3)
    SetEv(0, ER, 0, 0, 1, 0, true);
    SetEv(1, HW, 0, 0, 0, 1, true);
    SetEv(2, CC, 0, 0, 1, 2, true);
    SetEv(3, EW, 0, 1, 1, 3, true);
    par.split := true;
    par.fpartial := true;
    par.fdrop := true;
  case 3:
    -- captured split completions and a re-read of the same unit
    SetEv(0, ER, 0, 0, 1, 0, true);
    SetEv(1, ER, 0, 0, 0, 0, true);
    SetEv(2, CC, 0, 0, 0, 1, true);
    SetEv(3, CC, 0, 1, 1, 2, true);
    SetEv(4, CC, 1, 0, 0, 3, true);
    SetEv(5, EW, 0, 0, 0, 0, true);
    par.rlcap := 2;
    -- With one block a delayed R0 deadlocks the header list: R1's read takes
    -- R0's unit 0, the late R0 read takes R1's unit 0 and R0's unit 1, and
    -- C4 then waits for the block that R0's unbuilt unit 1 holds.
    if READ_LIST = 1 then
      par.blocks := 2;
    endif;
    par.ahead := true;
    par.fdrop := true;
    par.fdelay := true;
  case 4:
    -- D1 M D2 M then a status read; one extra M (case 4)
    SetEv(0, EW, 0, 0, 0, 1, true);
    SetEv(1, EW, 0, 1, 1, 0, true);
    SetEv(2, EW, 0, 0, 0, 2, true);
    SetEv(3, EW, 0, 1, 1, 0, true);
    SetEv(4, HR, 0, 0, 0, 0, true);
    SetEv(5, EC, 4, 0, 0, 2, true);
    par.fextra := true;
    par.fdrop := true;
    par.freorder := true;
    par.fcorrupt := true;
    par.fretag := true;
  case 5:
    -- read and host request captured before the span start, answers inside (case 2)
    SetEv(0, ER, 0, 0, 0, 0, false);
    SetEv(1, HR, 0, 1, 1, 0, false);
    SetEv(2, CC, 0, 0, 0, 1, true);
    SetEv(3, EC, 1, 0, 0, 1, true);
    SetEv(4, HR, 0, 0, 0, 0, true);
    SetEv(5, EC, 4, 0, 0, 2, true);
    SetEv(6, EW, 0, 0, 0, 3, true);
    par.fdrop := true;
  case 6:
    -- three reads, two tags, endpoint never answers (case 6)
    SetEv(0, HR, 0, 1, 1, 0, true);
    SetEv(1, HR, 0, 1, 1, 0, true);
    SetEv(2, HR, 0, 1, 1, 0, true);
    SetEv(3, EC, 0, 0, 0, 1, true);
    SetEv(4, EC, 1, 0, 0, 2, true);
    SetEv(5, EC, 2, 0, 0, 3, true);
    par.budget := 2;
    par.fdrop := true;
    par.fdelay := true;
    par.fretag := true;
  case 7:
    -- completion of the first read waits for a posted write that needs the second read
    SetEv(0, ER, 0, 0, 0, 0, true);
    SetEv(1, ER, 0, 1, 1, 0, true);
    SetEv(2, CC, 1, 1, 1, 1, true);
    SetEv(3, EW, 0, 0, 0, 2, true);
    SetEv(4, HW, 0, 0, 0, 3, true);
    SetEv(5, CC, 0, 0, 0, 0, true);
    par.rlcap := 2;
    par.fdrop := true;
  case 8:
    -- read answered in two completions, with the endpoint's write after the
    -- first and a doorbell that waits for that write before the second
    SetEv(0, ER, 0, 0, 1, 0, true);
    SetEv(1, CC, 0, 0, 0, 1, true);
    SetEv(2, EW, 0, 0, 0, 2, true);
    SetEv(3, HW, 0, 0, 0, 3, true);
    SetEv(4, CC, 0, 1, 1, 0, true);
    par.fdrop := true;
  case 9:
    -- the completion of H1 was lost on the silicon and H2 reuses its
    -- captured tag; the endpoint answers both
    SetEv(0, HR, 0, 1, 1, 0, true);
    SetEv(1, HR, 0, 1, 1, 0, true);
    SetEv(2, EC, 1, 0, 0, 1, true);
    SetEv(3, EX, 0, 0, 0, 2, true);
    par.budget := 0;
  case 10:
    -- the first read fills the read list until its completion is in, and
    -- the second read and a status write wait behind it for room; the
    -- completion must load past them
    SetEv(0, ER, 0, 0, 0, 0, true);
    SetEv(1, ER, 0, 1, 1, 0, true);
    SetEv(2, EW, 0, 0, 0, 2, true);
    SetEv(3, CC, 0, 0, 0, 1, true);
    SetEv(4, CC, 1, 1, 1, 3, true);
    SetEv(5, EW, 0, 1, 1, 1, true);
    par.sbcap := 2;
    par.fdrop := true;
    par.fdelay := true;
    par.fextra := true;
  case 11:
    -- R1 fills the read list and R2 waits for room. The host answers R2 and
    -- R0, a read from before the span start, ahead of R1, so both
    -- completions must be set aside for R1's to load
    SetEv(0, ER, 0, 1, 1, 0, false);
    SetEv(1, ER, 0, 0, 0, 0, true);
    SetEv(2, ER, 0, 1, 1, 0, true);
    SetEv(3, CC, 2, 1, 1, 2, true);
    SetEv(4, CC, 0, 1, 1, 1, true);
    SetEv(5, CC, 1, 0, 0, 3, true);
    SetEv(6, EW, 0, 0, 0, 1, true);
    par.fdrop := true;
    par.fdelay := true;
  case 12:
    -- R1 fills the read list and R2 waits for room. R3 is answered by C3,
    -- and R4 then reuses R3's captured tag and is answered by C4, both set
    -- aside with C2 until C1 comes last. R3 must take only C3.
    SetEv(0, ER, 0, 0, 0, 0, true);
    SetEv(1, ER, 0, 1, 1, 0, true);
    SetEv(2, ER, 0, 0, 0, 0, true);
    SetEv(3, CC, 2, 0, 0, 1, true);
    SetEv(4, ER, 0, 0, 0, 0, true);
    SetEv(5, CC, 4, 0, 0, 2, true);
    SetEv(6, CC, 1, 1, 1, 3, true);
    SetEv(7, CC, 0, 0, 0, 0, true);
    -- The endpoint's two tags wait for R0 and R1, so C3 must not keep C6
    -- out of a header list store of one block.
    if READ_LIST = 1 then
      par.blocks := 2;
    endif;
    par.fdrop := true;
    par.fdelay := true;
  case 13:
    -- As built, R0 fills the read list and R1 waits for room. The host
    -- answers R2 and R3 first in interleaved completions, so C2b cannot join
    -- the slot of C2a, and the two slots are full before C0 frees the room.
    -- The same completions with C2b before C3 fit.
    SetEv(0, ER, 0, 0, 0, 0, true);
    SetEv(1, ER, 0, 1, 1, 0, true);
    SetEv(2, ER, 0, 0, 1, 0, true);
    SetEv(3, ER, 0, 1, 1, 0, true);
    SetEv(4, CC, 2, 0, 0, 1, true);
    SetEv(5, CC, 3, 1, 1, 2, true);
    SetEv(6, CC, 2, 1, 1, 3, true);
    SetEv(7, CC, 0, 0, 0, 1, true);
    SetEv(8, CC, 1, 1, 1, 2, true);
    par.asideSlots := 2;
    -- The endpoint's two tags wait for R0 and R1, so R2's data must not
    -- keep theirs out of a header list store of one block.
    if READ_LIST = 1 then
      par.blocks := 2;
    endif;
    par.fdrop := true;
    par.fdelay := true;
  case 14:
    -- As built, R1 waits for read list room, and the doorbell behind it
    -- comes before every completion, so C0, which frees the room, waits
    -- behind the doorbell.
    SetEv(0, ER, 0, 0, 0, 0, true);
    SetEv(1, ER, 0, 1, 1, 0, true);
    SetEv(2, HW, 0, 0, 0, 1, true);
    SetEv(3, CC, 0, 0, 0, 2, true);
    SetEv(4, CC, 1, 1, 1, 3, true);
    par.fdrop := true;
    par.fdelay := true;
  endswitch;

  -- outstanding requests carry distinct captured tags unless a trace says so
  for i: EvIdx do
    if ev[i].kind = HR | ev[i].kind = ER then
      ev[i].ct := i;
    endif;
  endfor;
  if tr = 9 then
    ev[1].ct := 0;
  endif;
  if tr = 12 then
    ev[4].ct := 2;
  endif;
  for k: EvIdx do
    if IsCpl(k) | ev[k].kind = CC then
      ev[k].ct := ev[ev[k].ref].ct;
    endif;
  endfor;
end;

procedure Init(tr: TraceId; faulty: boolean);
begin
  trace := tr;
  SetTrace(tr);
  if !faulty then
    par.budget := 0;
  endif;

  for i: EvIdx do
    issued[i] := false;
    undefine htag[i];
    loaded[i] := !ev[i].span;
    aside[i] := false;
    backTo[i] := NEV;
    got[i] := false;
    emitted[i] := false;
    reqUnits[i] := 0;
    readDone[i] := false;
    undefine epHrTag[i];
    allowed[i] := false;
    hwSent[i] := false;
    if IsU(i) & ev[i].span & ev[i].kind != EX then
      ust[i] := UPEND;
    else
      ust[i] := URET;
    endif;
    for u: Unit do
      gotUnit[i][u] := false;
      lateTaken[i][u] := false;
      if ev[i].kind = ER & ev[i].span & InRange(i, u) then
        bst[i][u] := UNREQ;
      else
        bst[i][u] := RETIRED;
      endif;
    endfor;
  endfor;

  -- span start: the endpoint never saw a host request captured before the
  -- span, so its completion is retired without an entry
  for k: EvIdx do
    if ev[k].kind = EC & ev[k].span & !ev[ev[k].ref].span then
      emitted[k] := true;
      if PLANT != 6 then
        ust[k] := URET;
      endif;
    endif;
  endfor;

  postedIssued := 0;
  postedSent := 0;
  for t: Tag do
    ert[t].valid := false;
    undefine ert[t].hi;
    undefine ert[t].next;
    undefine ert[t].src;
    tst[t] := TFREE;
    undefine towner[t];
    undefine quar[t];
    eprd[t].valid := false;
    undefine eprd[t].origin;
    undefine eprd[t].hi;
    undefine eprd[t].next;
  endfor;
  nquar := 0;
  Empty(held);
  undefine heldPos;
  txP.n := 0;
  undefine txP.m;
  txN.n := 0;
  undefine txN.m;
  txC.n := 0;
  undefine txC.m;
  epP.n := 0;
  undefine epP.m;
  epN.n := 0;
  undefine epN.m;
  epC.n := 0;
  undefine epC.m;
  credP := 1;
  credN := 1;
  epNheld := 0;
  Empty(rxP);
  Empty(rxN);
  Empty(rxC);
  Empty(dly);
  nlog := 0;
  undefine logClass;
  undefine logRef;
  faults := 0;
  mustLog := false;
  -- the capture's own deviations: every answer that it lacks is logged
  capDev := 0;
  for k: EvIdx do
    if ev[k].kind = EX & ev[k].span then
      allowed[k] := true;
      capDev := capDev + 1;
    endif;
  endfor;
  shortWindow := false;
end;

ruleset tr: TraceId; faulty: boolean do
  startstate "trace"
  begin
    Init(tr, faulty);
  end;
end;

-- Loader

ruleset i: EvIdx do
  rule "load the next captured record"
    Loadable(i)
  ==>
  begin
    loaded[i] := true;
    aside[i] := false;
    -- Drop the name once it equals the pairing at load, so that a completion
    -- loaded in turn and one that went back end in the same state.
    if backTo[i] = ev[i].ref then
      backTo[i] := NEV;
    endif;
    if ev[i].kind = ER then
      NameAside(i);
    endif;
  end;

  rule "set a captured completion aside"
    CanSetAside(i)
  ==>
  begin
    aside[i] := true;
  end;
end;

-- Issue (rules 1 and 2)

ruleset i: EvIdx do
  rule "issue a host request"
    CanIssue(i)
  ==>
  var m: Msg;
  begin
    undefine m;
    m.origin := i;
    m.lo := ev[i].lo;
    issued[i] := true;
    if ev[i].kind = HW then
      m.kind := MPOST;
      m.val := ev[i].val;
      Push(txP, m);
      postedIssued := postedIssued + 1;
    else
      TakeTag(i);
      m.kind := MNP;
      m.tag := htag[i];
      m.pb := PostedBefore(i);
      Push(txN, m);
    endif;
  end;
end;

-- Link arbiter in emu_clk

rule "send a posted TLP"
  CanSendP()
==>
begin
  assert HwSentBefore(txP.m[0].origin) "posted writes sent out of order";
  hwSent[txP.m[0].origin] := true;
  Push(epP, txP.m[0]);
  Pop(txP);
  credP := credP - 1;
  postedSent := postedSent + 1;
end;

rule "send a non-posted request"
  CanSendN()
==>
begin
  assert HwSentBefore(txN.m[0].origin) "non-posted request passed a posted write";
  Push(epN, txN.m[0]);
  Pop(txN);
  credN := credN - 1;
end;

rule "send a completion"
  CanSendC()
==>
begin
  if txC.m[0].kind = MCPL then
    assert HwSentBefore(txC.m[0].origin) "completion passed a posted write";
  endif;
  Push(epC, txC.m[0]);
  Pop(txC);
end;

-- Emulated endpoint: receive

rule "endpoint takes a posted write"
  epP.n > 0
==>
begin
  assert epP.m[0].kind = MPOST "endpoint posted buffer holds a non-posted TLP";
  got[epP.m[0].origin] := true;
  Pop(epP);
  credP := credP + 1;
end;

rule "endpoint takes a host request"
  epN.n > 0
==>
begin
  assert epN.m[0].kind = MNP "endpoint non-posted buffer holds a wrong TLP";
  got[epN.m[0].origin] := true;
  epHrTag[epN.m[0].origin] := epN.m[0].tag;
  Pop(epN);
  if par.holdnp & !EpReadsDone() then
    epNheld := 1;
  else
    credN := credN + 1;
  endif;
end;

rule "endpoint returns held non-posted credit"
  epNheld > 0 & EpReadsDone()
==>
begin
  epNheld := 0;
  credN := credN + 1;
end;

rule "endpoint takes a completion"
  epC.n > 0
==>
var m: Msg;
    t: Tag;
    s: EvIdx;
begin
  m := epC.m[0];
  Pop(epC);
  t := m.tag;
  if !eprd[t].valid then
    error "completion for a tag with no outstanding read";
  endif;
  s := eprd[t].origin;
  if m.kind = MUR then
    assert faults > 0 "Unsupported Request to a faithful endpoint";
    readDone[s] := true;
    eprd[t].valid := false;
    undefine eprd[t].origin;
    undefine eprd[t].hi;
    undefine eprd[t].next;
  else
    assert m.kind = MCPL "endpoint completion buffer holds a request";
    assert m.lo = eprd[t].next "completions of one read out of address order";
    assert m.hi <= eprd[t].hi "completion runs past its request";
    if faults = 0 then
      assert ev[m.origin].ref = s & InRange(m.origin, m.lo) & InRange(m.origin, m.hi)
        "completion carries bytes of another captured read";
    endif;
    for u: Unit do
      if m.lo <= u & u <= m.hi then
        gotUnit[s][u] := true;
      endif;
    endfor;
    if m.hi = eprd[t].hi then
      eprd[t].valid := false;
      undefine eprd[t].origin;
      undefine eprd[t].hi;
      undefine eprd[t].next;
      if forall u: Unit do InRange(s, u) -> gotUnit[s][u] endforall then
        readDone[s] := true;
      endif;
    else
      eprd[t].next := m.hi + 1;
    endif;
  endif;
end;

-- Emulated endpoint: send

ruleset k: EvIdx do
  rule "endpoint sends its next TLP"
    Emittable(k) & SlotFree(k)
  ==>
  begin
    emitted[k] := true;
    if IsCpl(k) then
      EmitTo(k, ev[k].val, epHrTag[ev[k].ref], false);
    else
      EmitTo(k, ev[k].val, 0, false);
    endif;
  end;

  rule "endpoint sends the next part of a split read"
    CanSplit(k)
  ==>
  var m: Msg;
      t: Tag;
  begin
    for u: Tag do
      if !eprd[u].valid then
        t := u;
      endif;
    endfor;
    undefine m;
    m.kind := MNP;
    m.tag := t;
    m.origin := k;
    m.lo := ev[k].lo + reqUnits[k];
    m.hi := m.lo;
    eprd[t].valid := true;
    eprd[t].origin := k;
    eprd[t].hi := m.hi;
    eprd[t].next := m.lo;
    reqUnits[k] := reqUnits[k] + 1;
    Fill(rxN, m);
  end;

  -- Misbehaving endpoint

  rule "endpoint drops a TLP"
    faults < par.budget & par.fdrop & Emittable(k)
  ==>
  begin
    StartFault(k, true);
    emitted[k] := true;
    if ev[k].kind = ER then
      readDone[k] := true;
    endif;
  end;

  rule "endpoint delays a TLP past any timeout"
    faults < par.budget & par.fdelay & Emittable(k) & !dly.full
    & (ev[k].kind != ER | FreeEpTag())
  ==>
  begin
    StartFault(k, false);
    -- whatever the endpoint sends after a late read may time out as well
    for j: EvIdx do
      if j > k & IsU(j) then
        allowed[j] := true;
      endif;
    endfor;
    emitted[k] := true;
    if IsCpl(k) then
      EmitTo(k, ev[k].val, epHrTag[ev[k].ref], true);
    else
      EmitTo(k, ev[k].val, 0, true);
    endif;
  end;

  rule "endpoint sends an extra copy of a posted write"
    faults < par.budget & par.fextra & ev[k].kind = EW & Emittable(k) & !rxP.full
  ==>
  begin
    StartFault(k, true);
    EmitTo(k, ev[k].val, 0, false);
  end;

  rule "endpoint corrupts the data of a TLP"
    faults < par.budget & par.fcorrupt & (ev[k].kind = EW | ev[k].kind = EC)
    & Emittable(k) & SlotFree(k)
  ==>
  begin
    StartFault(k, true);
    emitted[k] := true;
    if ev[k].kind = EC then
      EmitTo(k, BADVAL, epHrTag[ev[k].ref], false);
    else
      EmitTo(k, BADVAL, 0, false);
    endif;
  end;

  rule "endpoint swaps two posted writes"
    faults < par.budget & par.freorder & ev[k].kind = EW & Emittable(k) & !rxP.full
    & k < NEV - 1 & ev[k + 1].kind = EW & ev[k + 1].span
    & (ev[k + 1].lo != ev[k].lo | ev[k + 1].val != ev[k].val)
  ==>
  begin
    StartFault(k, true);
    Allow(k + 1);
    emitted[k + 1] := true;
    EmitTo(k + 1, ev[k + 1].val, 0, false);
  end;

  rule "endpoint stops reading part way"
    faults < par.budget & par.fpartial & ev[k].kind = ER & ev[k].span & emitted[k]
    & !readDone[k] & reqUnits[k] > 0 & reqUnits[k] < Size(k)
    & !(exists t: Tag do eprd[t].valid & eprd[t].origin = k endexists)
  ==>
  begin
    StartFault(k, true);
    readDone[k] := true;
  end;

  rule "endpoint answers a host read with the wrong tag"
    faults < par.budget & par.fretag & ev[k].kind = EC & Emittable(k) & !rxC.full
  ==>
  begin
    StartFault(k, true);
    for j: EvIdx do
      if ev[j].kind = EC then
        allowed[j] := true;
      endif;
    endfor;
    emitted[k] := true;
    EmitTo(k, ev[k].val, (epHrTag[ev[k].ref] + 1) % NTAG, false);
  end;

  rule "endpoint reads an address that was never read"
    faults < par.budget & par.fbadread & ev[k].kind = ER & Emittable(k) & SlotFree(k)
    & ev[k].hi < NU - 1
  ==>
  var m: Msg;
      t: Tag;
  begin
    StartFault(k, true);
    emitted[k] := true;
    readDone[k] := true;
    for u: Tag do
      if !eprd[u].valid then
        t := u;
      endif;
    endfor;
    undefine m;
    m.kind := MNP;
    m.tag := t;
    m.origin := k;
    m.lo := NU - 1;
    m.hi := NU - 1;
    eprd[t].valid := true;
    eprd[t].origin := k;
    eprd[t].hi := m.hi;
    eprd[t].next := m.lo;
    Fill(rxN, m);
  end;
end;

rule "delayed TLP arrives"
  dly.full
  & ((dly.m.kind = MPOST & !rxP.full) | (dly.m.kind = MCPL & !rxC.full)
     | (dly.m.kind = MNP & !rxN.full))
==>
begin
  switch dly.m.kind
  case MPOST:
    Fill(rxP, dly.m);
  case MCPL:
    Fill(rxC, dly.m);
  else
    Fill(rxN, dly.m);
  endswitch;
  Empty(dly);
end;

-- Replay engine: arrivals from the endpoint

rule "posted arrival"
  rxP.full & WindowOpen()
==>
var m: Msg;
begin
  m := rxP.m;
  Empty(rxP);
  if faults > 0 & !AllPostedLoaded() then
    shortWindow := true;
  endif;
  if held.full then
    PostWithHeld(m);
  else
    PostArrival(m);
  endif;
end;

rule "completion arrival"
  rxC.full
==>
var m: Msg;
    t: Tag;
    e: EvIdx;
    p: Count;
begin
  m := rxC.m;
  Empty(rxC);
  t := m.tag;
  switch tst[t]
  case TBUSY:
    p := PairedEc(towner[t]);
    if p = NEV then
      -- no captured completion pairs with the request
      Log(C_UNEXPECTED, m.origin);
    else
      e := p;
      assert ust[e] = UPEND "busy tag whose completion is resolved";
      if m.val = ev[e].val then
        Match(e, m);
      else
        Log(C_MISMATCH, e);
        ust[e] := URET;
      endif;
    endif;
    tst[t] := TFREE;
    undefine towner[t];
  case TQUAR:
    Log(C_LATE, EcOf(towner[t]));
    tst[t] := TQREL;
    undefine towner[t];
  else
    Log(C_UNEXPECTED, m.origin);
  endswitch;
end;

rule "emulated read claims captured bytes"
  CanClaim()
==>
var m: Msg;
    s: Count;
    late: boolean;
    lateRef: EvIdx;
begin
  m := rxN.m;
  Empty(rxN);
  late := false;
  ert[m.tag].valid := true;
  ert[m.tag].hi := m.hi;
  ert[m.tag].next := m.lo;
  for u: Unit do
    if m.lo <= u & u <= m.hi then
      s := SrcOf(u);
      ert[m.tag].src[u] := s;
      if bst[s][u] = RETIRED then
        lateTaken[s][u] := true;
        late := true;
        lateRef := s;
      else
        bst[s][u] := CLAIMED;
      endif;
      if ust[s] = UPEND & (PLANT != 3 | !HasUnreq(s)) then
        ust[s] := UMATCH;
      endif;
    endif;
  endfor;
  if late then
    Log(R_LATE, lateRef);
  endif;
end;

ruleset t: Tag do
  rule "build a completion for an emulated read"
    CanBuild(t)
  ==>
  var u: Unit;
      v: Unit;
      s: EvIdx;
      j: EvIdx;
      m: Msg;
  begin
    u := ert[t].next;
    s := ert[t].src[u];
    j := CcOf(s, u);
    v := u;
    while v < ert[t].hi & ert[t].src[v + 1] = s & CcOf(s, v + 1) = j do
      v := v + 1;
    endwhile;
    undefine m;
    m.kind := MCPL;
    m.tag := t;
    m.lo := u;
    m.hi := v;
    m.val := ev[j].val;
    m.pb := PostedBefore(j);
    m.origin := j;
    Push(txC, m);
    for x: Unit do
      if u <= x & x <= v & bst[s][x] = CLAIMED then
        bst[s][x] := BUILT;
      endif;
    endfor;
    if v = ert[t].hi then
      ert[t].valid := false;
      undefine ert[t].hi;
      undefine ert[t].next;
      undefine ert[t].src;
    else
      ert[t].next := v + 1;
    endif;
  end;
end;

-- Timers (rules 5 and 7)

ruleset k: EvIdx do
  rule "expected upstream TLP times out"
    Quiet() & IsU(k) & ev[k].span & ust[k] = UPEND & TimerStarted(k) & OldestStarted(k)
  ==>
  var t: Tag;
  begin
    ust[k] := URET;
    switch ev[k].kind
    case EW:
      Log(P_TIMEOUT, k);
      Reexamine();
    case EC:
      Log(C_TIMEOUT, k);
      t := htag[ev[k].ref];
      tst[t] := TQUAR;
      quar[nquar] := t;
      nquar := nquar + 1;
    else
      Log(R_TIMEOUT, k);
      loaded[k] := true;
      for u: Unit do
        if InRange(k, u) & bst[k][u] = UNREQ then
          bst[k][u] := RETIRED;
        endif;
      endfor;
    endswitch;
  end;

  rule "unrequested bytes of a matched read time out"
    PLANT != 4 & Quiet() & ev[k].kind = ER & ev[k].span & ust[k] = UMATCH
    & HasUnreq(k) & !HasClaimed(k) & TimerStarted(k)
  ==>
  begin
    Log(R_PARTIAL, k);
    for u: Unit do
      if InRange(k, u) & bst[k][u] = UNREQ then
        bst[k][u] := RETIRED;
      endif;
    endfor;
  end;
end;

-- The hold starts when the read arrives and restarts with every load, so a
-- rule 7 timer that runs already expires first.
rule "held read times out and gets Unsupported Request"
  Quiet() & rxN.full & !Covered(rxN.m) & txC.n = 0
  & !(exists k: EvIdx do IsU(k) & ev[k].span & ust[k] = UPEND & TimerStarted(k) endexists)
==>
var m: Msg;
begin
  Log(R_UNSUPPORTED, rxN.m.origin);
  undefine m;
  m.kind := MUR;
  m.tag := rxN.m.tag;
  m.pb := postedIssued;
  m.origin := rxN.m.origin;
  Push(txC, m);
  Empty(rxN);
end;

rule "replay finished"
  Done()
==>
begin
end;

invariant "a faithful endpoint gives no log entry beyond the capture's own deviations"
  faults = 0 -> (nlog <= capDev
                 & forall i: LogIdx do i < nlog -> logClass[i] = C_UNEXPECTED endforall);

invariant "every answer that the capture lacks is logged once"
  (faults = 0 & Done()) -> nlog = capDev;

invariant "every injected deviation is logged"
  (FAULTS = 1 & Done() & mustLog) -> nlog > 0;

-- Reachability of the finish and of the paths that the cases need

cover "trace 0 finishes with a faithful endpoint" trace = 0 & par.budget = 0 & Done();
cover "trace 1 finishes with a faithful endpoint" trace = 1 & par.budget = 0 & Done();
cover "trace 2 finishes with a faithful endpoint" trace = 2 & par.budget = 0 & Done();
cover "trace 3 finishes with a faithful endpoint" trace = 3 & par.budget = 0 & Done();
cover "trace 4 finishes with a faithful endpoint" trace = 4 & par.budget = 0 & Done();
cover "trace 5 finishes with a faithful endpoint" trace = 5 & par.budget = 0 & Done();
cover "trace 6 finishes with a faithful endpoint" trace = 6 & par.budget = 0 & Done();
cover "trace 7 finishes with a faithful endpoint" trace = 7 & par.budget = 0 & Done();
cover "trace 8 finishes with a faithful endpoint" trace = 8 & par.budget = 0 & Done();
cover "trace 10 finishes with a faithful endpoint" trace = 10 & par.budget = 0 & Done();
cover "trace 9 finishes with a faithful endpoint" trace = 9 & par.budget = 0 & Done();
cover "trace 11 finishes with a faithful endpoint" trace = 11 & par.budget = 0 & Done();
cover "trace 12 finishes with a faithful endpoint" trace = 12 & par.budget = 0 & Done();
-- Traces 13 and 14 run only in the header list variant.
cover "trace 13 finishes with a faithful endpoint" NTRACE <= 13 | (trace = 13 & par.budget = 0 & Done());
cover "trace 14 finishes with a faithful endpoint" NTRACE <= 14 | (trace = 14 & par.budget = 0 & Done());
cover "an answer that the capture lacks is logged unexpected" nlog > 0 & logClass[nlog - 1] = C_UNEXPECTED & trace = 9;
cover "trace 0 finishes with a misbehaving endpoint" trace = 0 & faults > 0 & Done();
cover "trace 2 finishes with a misbehaving endpoint" trace = 2 & faults > 0 & Done();
cover "trace 3 finishes with a misbehaving endpoint" trace = 3 & faults > 0 & Done();
cover "trace 4 finishes with a misbehaving endpoint" trace = 4 & faults > 0 & Done();
cover "trace 5 finishes with a misbehaving endpoint" trace = 5 & faults > 0 & Done();
cover "trace 6 finishes with a misbehaving endpoint" trace = 6 & faults > 0 & Done();
cover "trace 7 finishes with a misbehaving endpoint" trace = 7 & faults > 0 & Done();
cover "trace 8 finishes with a misbehaving endpoint" trace = 8 & faults > 0 & Done();
cover "trace 10 finishes with a misbehaving endpoint" trace = 10 & faults > 0 & Done();
cover "trace 11 finishes with a misbehaving endpoint" trace = 11 & faults > 0 & Done();
cover "trace 12 finishes with a misbehaving endpoint" trace = 12 & faults > 0 & Done();
cover "trace 13 finishes with a misbehaving endpoint" NTRACE <= 13 | (trace = 13 & faults > 0 & Done());
cover "trace 14 finishes with a misbehaving endpoint" NTRACE <= 14 | (trace = 14 & faults > 0 & Done());
cover "a completion is set aside behind a read that waits for room" exists j: EvIdx do aside[j] endexists;
cover "a set-aside completion of a read before the span is retired" trace = 11 & loaded[4];
cover "a set-aside completion waits for the next read with its tag" trace = 12 & loaded[3] & aside[5];
cover "a posted arrival waits while the loader waits for room" rxP.full & !WindowOpen() & LoaderWaits();
cover "a captured completion loads past a waiting read" exists j: EvIdx do
  ev[j].kind = CC & loaded[j] & exists i: EvIdx do i < j & !loaded[i] endexists endexists;
cover "a faithful arrival matches while the loader waits for room"
  rxP.full & par.budget = 0 & LoaderWaits() & PostHead() != NEV;
cover "a read is held for want of a loaded captured read" rxN.full & !Covered(rxN.m);
cover "a held read gets Unsupported Request" nlog > 0 & logClass[nlog - 1] = R_UNSUPPORTED;
cover "a posted arrival is held" held.full;
cover "a held arrival is logged unexpected" nlog > 0 & logClass[nlog - 1] = P_UNEXPECTED & trace = 4;
cover "look-ahead skips a missing write" nlog > 0 & logClass[nlog - 1] = P_MISSING;
cover "a timed-out tag is reused" nlog > 0 & logClass[nlog - 1] = TAG_REUSE;
cover "a late completion is logged" nlog > 0 & logClass[nlog - 1] = C_LATE;
cover "a late read claims retired bytes" nlog > 0 & logClass[nlog - 1] = R_LATE;
cover "unrequested bytes time out" nlog > 0 & logClass[nlog - 1] = R_PARTIAL;
cover "a completion waits at the link for a posted write" txC.n > 0 & postedSent < txC.m[0].pb;
cover "a host read waits at the link for a posted write" txN.n > 0 & postedSent < txN.m[0].pb & credN > 0;
cover "a posted write passes a waiting host read" exists i: EvIdx do exists j: EvIdx do
  j < i & ev[j].kind = HR & ev[i].kind = HW & issued[i] & !issued[j] endexists endexists;
cover "the endpoint holds its non-posted credit" epNheld > 0 & txN.n > 0;
cover "a captured completion waits for a store block" READ_LIST = 0 | exists j: EvIdx do
  j = FirstUnloaded() & ev[j].kind = CC & !StoreRoom(j) endexists;
cover "a set-aside completion waits for a store block" READ_LIST = 0 | exists j: EvIdx do
  aside[j] & Unparks(j) & !StoreRoom(j) endexists;
