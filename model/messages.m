-- Greywacke-PSP message model

const
  LINE_COUNT : 2;
  WAY_COUNT : 1;
  ENTRY_COUNT : 2;
  QUEUE_DEPTH : 2;
  SLOT_COUNT : 2;
  LINK_DEPTH : 2;
  RESPONSE_DEPTH : 2;
  CROSSBAR_DEPTH : 2;
  HELD_DEPTH : 2;

  -- Rule switches. The values here are the specification's rules. Each one
  -- flipped brings back the rule that a finding of the protocol models removed.
  WB_READY_PATH : true;
  ACK_AFTER_READ_DATA : true;
  LEAVING_ACCEPTS_WRITEBACK : true;
  LEAVING_ACCEPTS_CONFLICT : true;
  STRICT_WRITE_ORDER : false;
  DRAIN_FENCE : true;

type
  Host : scalarset(2);
  Line : scalarset(LINE_COUNT);
  Way : 0..WAY_COUNT - 1;
  WaySearch : 0..WAY_COUNT;
  EntryIndex : 0..ENTRY_COUNT - 1;
  EntrySearch : 0..ENTRY_COUNT;
  SlotIndex : 0..SLOT_COUNT - 1;
  SlotSearch : 0..SLOT_COUNT;
  QueueIndex : 0..QUEUE_DEPTH - 1;
  QueueCount : 0..QUEUE_DEPTH;
  LinkIndex : 0..LINK_DEPTH - 1;
  LinkCount : 0..LINK_DEPTH;
  ResponseIndex : 0..RESPONSE_DEPTH - 1;
  ResponseCount : 0..RESPONSE_DEPTH;
  CrossbarIndex : 0..CROSSBAR_DEPTH - 1;
  CrossbarCount : 0..CROSSBAR_DEPTH;
  HeldIndex : 0..HELD_DEPTH - 1;
  HeldCount : 0..HELD_DEPTH;
  WritebackCount : 0..LINK_DEPTH + CROSSBAR_DEPTH + RESPONSE_DEPTH;

  Opcode : enum { MemRd, MemWr, MemWrPtl, BIConflict };
  Meta : enum { MetaI, MetaS, MetaA };
  CacheState : enum { CacheI, CacheS, CacheE, CacheM };
  SnoopState : enum { SnoopIdle, SnoopConflict, SnoopInvalidate };
  ResponseKind : enum { RespData, RespCmp, RespAck };
  ManagerState : enum { ManagerIdle, ManagerWalk, ManagerDrain };
  Outcome : enum { Bypass, Tied, Wait };

  Request : record
    op : Opcode;
    host : Host;
    line : Line;
    meta : Meta;
    writeback : boolean;
    slot : SlotIndex;
    snoop : EntryIndex;
    decided : boolean;
    tie : EntryIndex;
  end;

  Response : record
    kind : ResponseKind;
    host : Host;
    line : Line;
    writeback : boolean;
    slot : SlotIndex;
    snoop : EntryIndex;
    poison : boolean;
    -- Crossbar responses only. Set while the BIConflictAck for that host
    -- and entry must still follow this response.
    earlier : array [Host] of array [EntryIndex] of boolean;
  end;

  TrackerWay : record
    valid : boolean;
    tag : Line;
    presence : array [Host] of boolean;
  end;

  BackInvalidate : record
    valid : boolean;
    line : Line;
    waiting : array [Host] of boolean;
    count : QueueCount;
  end;

  HostSlot : record
    busy : boolean;
    op : Opcode;
    line : Line;
    meta : Meta;
  end;

var
  owner : Host;
  ownerValid : boolean;
  leaving : boolean;
  nextOwner : Host;
  nextOwnerValid : boolean;
  manager : ManagerState;
  walkWay : Way;

  tracker : array [Way] of TrackerWay;
  entry : array [EntryIndex] of BackInvalidate;
  queue : array [QueueIndex] of Request;
  queueCount : QueueCount;
  -- Local responses, poisoned or BIConflictAck
  response : array [ResponseIndex] of Response;
  responseCount : ResponseCount;

  -- Requests at the devices, in issue order, each with its response
  crossbar : array [CrossbarIndex] of Response;
  crossbarCount : CrossbarCount;

  -- Acknowledgements held by the fence, with the count fence's remainder
  held : array [HeldIndex] of Response;
  heldRemaining : array [HeldIndex] of CrossbarCount;
  heldCount : HeldCount;

  cache : array [Host] of array [Line] of CacheState;
  slot : array [Host] of array [SlotIndex] of HostSlot;
  -- Responses may pass each other, so a host can have a second write-back
  -- of a line in flight once it has read the line again
  writing : array [Host] of array [Line] of WritebackCount;
  snoop : array [Host] of array [EntryIndex] of SnoopState;
  link : array [Host] of array [LinkIndex] of Request;
  linkCount : array [Host] of LinkCount;
  bisnp : array [Host] of array [EntryIndex] of boolean;
  birsp : array [Host] of array [EntryIndex] of boolean;

  -- Hosts and manager start nothing new while closed
  closed : boolean;

-- Tracker and entry lookups

function Lookup(l : Line) : WaySearch;
begin
  for w : Way do
    if tracker[w].valid & tracker[w].tag = l then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function FreeWay() : WaySearch;
begin
  for w : Way do
    if !tracker[w].valid then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function LiveEntry(l : Line) : EntrySearch;
begin
  for e : EntryIndex do
    if entry[e].valid & entry[e].line = l then
      return e;
    end;
  end;
  return ENTRY_COUNT;
end;

function FreeEntry() : EntrySearch;
begin
  for e : EntryIndex do
    if !entry[e].valid then
      return e;
    end;
  end;
  return ENTRY_COUNT;
end;

function Complete(e : EntryIndex) : boolean;
begin
  return forall h : Host do !entry[e].waiting[h] end;
end;

function Tracked(h : Host; l : Line) : boolean;
begin
  return exists w : Way do
    tracker[w].valid & tracker[w].tag = l & tracker[w].presence[h]
  end;
end;

function Fenced(h : Host; l : Line) : boolean;
begin
  return exists e : EntryIndex do
    entry[e].valid & entry[e].line = l & entry[e].waiting[h]
  end;
end;

function Owns(h : Host; op : Opcode) : boolean;
begin
  if !ownerValid then
    return false;
  end;
  if owner != h then
    return false;
  end;
  if !leaving then
    return true;
  end;
  return (op = MemWr & LEAVING_ACCEPTS_WRITEBACK)
       | (op = BIConflict & LEAVING_ACCEPTS_CONFLICT);
end;

function QueueHasUndecided() : boolean;
begin
  return exists i : QueueIndex do i < queueCount & !queue[i].decided end;
end;

-- Victim choice is free among ways whose line has no live entry
function VictimChoice(r : Request; v : Way) : boolean;
begin
  if r.op = MemWr | r.op = BIConflict | r.meta = MetaI then
    return v = 0;
  end;
  if Lookup(r.line) != WAY_COUNT | FreeWay() != WAY_COUNT then
    return v = 0;
  end;
  if exists w : Way do LiveEntry(tracker[w].tag) = ENTRY_COUNT end then
    return LiveEntry(tracker[v].tag) = ENTRY_COUNT;
  end;
  return v = 0;
end;

-- Tracker updates

procedure Vacate(w : Way);
begin
  undefine tracker[w];
  tracker[w].valid := false;
end;

procedure Install(w : Way; l : Line);
begin
  tracker[w].valid := true;
  tracker[w].tag := l;
  for g : Host do
    tracker[w].presence[g] := false;
  end;
end;

procedure Note(w : Way; h : Host; m : Meta);
begin
  switch m
  case MetaS:
    tracker[w].presence[h] := true;
  case MetaA:
    for g : Host do
      tracker[w].presence[g] := (g = h);
    end;
  case MetaI:
    tracker[w].presence[h] := false;
    if forall g : Host do !tracker[w].presence[g] end then
      Vacate(w);
    end;
  end;
end;

-- Back-invalidate engine

procedure Allocate(w : Way; e : EntryIndex);
begin
  assert !entry[e].valid "allocation of a live entry";
  entry[e].valid := true;
  entry[e].line := tracker[w].tag;
  entry[e].count := 0;
  for h : Host do
    assert !bisnp[h][e] & !birsp[h][e] & snoop[h][e] = SnoopIdle "entry reused while a host still answers it";
    entry[e].waiting[h] := tracker[w].presence[h];
    bisnp[h][e] := tracker[w].presence[h];
  end;
  Vacate(w);
end;

procedure Retire(e : EntryIndex);
begin
  if entry[e].valid & entry[e].count = 0 & Complete(e) then
    undefine entry[e];
    entry[e].valid := false;
  end;
end;

-- Queue and response buffers

procedure Enqueue(r : Request);
begin
  assert queueCount < QUEUE_DEPTH "queue overflow";
  queue[queueCount] := r;
  queueCount := queueCount + 1;
end;

procedure PopQueue();
begin
  for i : QueueIndex do
    if i < queueCount - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queueCount - 1];
  queueCount := queueCount - 1;
end;

procedure Respond(a : Response);
begin
  assert responseCount < RESPONSE_DEPTH "response overflow";
  response[responseCount] := a;
  responseCount := responseCount + 1;
end;

procedure Poison(r : Request);
var answer : Response;
begin
  assert !r.writeback "write-back lost to a poisoned completion";
  answer.host := r.host;
  answer.poison := true;
  answer.writeback := false;
  if r.op = MemRd then
    answer.kind := RespData;
  else
    answer.kind := RespCmp;
  end;
  if r.op = BIConflict then
    answer.snoop := r.snoop;
  else
    answer.slot := r.slot;
  end;
  Respond(answer);
end;

-- Crossbar and devices

-- A device acts on a request as it is issued, so requests to one line take
-- effect in issue order. The crossbar may return the response at any later
-- time, ahead of or behind the other outstanding responses.
procedure Issue(r : Request);
var answer : Response;
begin
  assert crossbarCount < CROSSBAR_DEPTH "crossbar overflow";
  answer.host := r.host;
  answer.poison := false;
  answer.writeback := r.writeback;
  for h : Host do
    for e : EntryIndex do
      answer.earlier[h][e] := false;
    end;
  end;
  if r.writeback then
    answer.line := r.line;
  else
    answer.slot := r.slot;
  end;
  if r.op = MemRd then
    for h : Host do
      assert cache[h][r.line] != CacheM "read served while a host holds the line dirty";
      for i : LinkIndex do
        if i < linkCount[h] then
          assert !(link[h][i].writeback & link[h][i].line = r.line) "read served ahead of a write-back";
        end;
      end;
    end;
    answer.kind := RespData;
  else
    answer.kind := RespCmp;
  end;
  crossbar[crossbarCount] := answer;
  crossbarCount := crossbarCount + 1;
end;

procedure PopCrossbar(x : CrossbarIndex);
begin
  for i : CrossbarIndex do
    if i >= x & i < crossbarCount - 1 then
      crossbar[i] := crossbar[i + 1];
    end;
  end;
  undefine crossbar[crossbarCount - 1];
  crossbarCount := crossbarCount - 1;
end;

-- BIConflictAck fence

-- The drain fence holds new requests and queue issue while an
-- acknowledgement waits. The count fence of release 1.1 holds nothing.
function FenceHold() : boolean;
begin
  return DRAIN_FENCE & heldCount > 0;
end;

-- The drain fence waits until no crossbar request is outstanding. The count
-- fence waits for as many crossbar responses as requests were outstanding
-- when the BIConflict was admitted, counting any response.
function FenceOpen() : boolean;
begin
  if DRAIN_FENCE then
    return crossbarCount = 0;
  end;
  return heldRemaining[0] = 0;
end;

procedure Hold(a : Response);
begin
  assert heldCount < HELD_DEPTH "held acknowledgement overflow";
  held[heldCount] := a;
  if !DRAIN_FENCE then
    heldRemaining[heldCount] := crossbarCount;
  end;
  heldCount := heldCount + 1;
end;

procedure PopHeld();
begin
  for i : HeldIndex do
    if i < heldCount - 1 then
      held[i] := held[i + 1];
      if !DRAIN_FENCE then
        heldRemaining[i] := heldRemaining[i + 1];
      end;
    end;
  end;
  undefine held[heldCount - 1];
  undefine heldRemaining[heldCount - 1];
  heldCount := heldCount - 1;
end;

-- Mark the requests outstanding when a BIConflict is admitted
procedure MarkEarlier(h : Host; e : EntryIndex);
begin
  for x : CrossbarIndex do
    if x < crossbarCount then
      crossbar[x].earlier[h][e] := true;
    end;
  end;
end;

function EarlierOutstanding(h : Host; e : EntryIndex) : boolean;
begin
  return exists x : CrossbarIndex do
    x < crossbarCount & crossbar[x].earlier[h][e]
  end;
end;

-- Decision for MemRd and MemWrPtl
procedure Decide(var r : Request; v : Way; var outcome : Outcome);
var e : EntrySearch;
    w : WaySearch;
    f : EntrySearch;
begin
  e := LiveEntry(r.line);
  w := Lookup(r.line);

  -- Find room for an install
  if r.meta != MetaI & w = WAY_COUNT then
    w := FreeWay();
    if w = WAY_COUNT then
      f := FreeEntry();
      if f = ENTRY_COUNT then
        outcome := Wait;
        return;
      end;
      if LiveEntry(tracker[v].tag) != ENTRY_COUNT then
        outcome := Wait;
        return;
      end;
      Allocate(v, f);
      w := v;
    end;
    Install(w, r.line);
  end;

  if w != WAY_COUNT then
    Note(w, r.host, r.meta);
  end;

  if e = ENTRY_COUNT then
    outcome := Bypass;
  else
    outcome := Tied;
    r.decided := true;
    r.tie := e;
    entry[e].count := entry[e].count + 1;
  end;
end;

-- Decision for a full-line write, which never waits and never evicts
procedure DecideWrite(r : Request);
var w : WaySearch;
begin
  w := Lookup(r.line);
  if w = WAY_COUNT & r.meta != MetaI then
    w := FreeWay();
    if w != WAY_COUNT then
      Install(w, r.line);
    end;
  end;
  if w != WAY_COUNT then
    Note(w, r.host, r.meta);
  end;
end;

-- Host helpers

function Owner(h : Host) : boolean;
begin
  return ownerValid & owner = h;
end;

function FreeSlot(h : Host) : SlotSearch;
begin
  for s : SlotIndex do
    if !slot[h][s].busy then
      return s;
    end;
  end;
  return SLOT_COUNT;
end;

function Outstanding(h : Host; l : Line) : boolean;
begin
  return exists s : SlotIndex do slot[h][s].busy & slot[h][s].line = l end;
end;

function CachingReadOutstanding(h : Host; l : Line) : boolean;
begin
  return exists s : SlotIndex do
    slot[h][s].busy & slot[h][s].line = l & slot[h][s].op = MemRd & slot[h][s].meta != MetaI
  end;
end;

function WritebackOutstanding(h : Host; l : Line) : boolean;
begin
  return writing[h][l] > 0;
end;

-- Two requests at most are outstanding over both hosts
function Budget() : boolean;
var n : 0..4;
begin
  n := 0;
  for h : Host do
    for s : SlotIndex do
      if slot[h][s].busy then
        n := n + 1;
      end;
    end;
  end;
  return n < 2;
end;


procedure Send(h : Host; r : Request);
begin
  link[h][linkCount[h]] := r;
  linkCount[h] := linkCount[h] + 1;
end;

procedure SendWriteback(h : Host; l : Line);
var r : Request;
begin
  writing[h][l] := writing[h][l] + 1;
  r.op := MemWr;
  r.host := h;
  r.line := l;
  r.meta := MetaI;
  r.writeback := true;
  Send(h, r);
end;

procedure SendRequest(h : Host; op : Opcode; l : Line; m : Meta);
var s : SlotSearch;
    r : Request;
begin
  s := FreeSlot(h);
  slot[h][s].busy := true;
  slot[h][s].op := op;
  slot[h][s].line := l;
  slot[h][s].meta := m;
  r.op := op;
  r.host := h;
  r.line := l;
  r.meta := m;
  r.slot := s;
  r.writeback := false;
  Send(h, r);
end;

procedure PopLink(h : Host; k : LinkIndex);
begin
  for i : LinkIndex do
    if i >= k & i < linkCount[h] - 1 then
      link[h][i] := link[h][i + 1];
    end;
  end;
  undefine link[h][linkCount[h] - 1];
  linkCount[h] := linkCount[h] - 1;
end;

function WritebackClass(r : Request) : boolean;
begin
  return r.op = MemWr | r.op = BIConflict;
end;

function Room() : boolean;
begin
  return responseCount < RESPONSE_DEPTH & crossbarCount < CROSSBAR_DEPTH
       & heldCount < HELD_DEPTH;
end;

function ReadyAll() : boolean;
begin
  return queueCount < QUEUE_DEPTH & Room();
end;

function ReadyWriteback() : boolean;
begin
  return WB_READY_PATH & Room();
end;

-- The link layer may move a write-back or BIConflict ahead of a stalled request
function Admissible(h : Host; k : LinkIndex) : boolean;
begin
  if k >= linkCount[h] | FenceHold() then
    return false;
  end;
  if k = 0 then
    return ReadyAll() | (WritebackClass(link[h][0]) & ReadyWriteback());
  end;
  return !ReadyAll() & !WritebackClass(link[h][0])
       & WritebackClass(link[h][k]) & ReadyWriteback();
end;

function AdmitChoice(r : Request; v : Way) : boolean;
begin
  if !Owns(r.host, r.op) | QueueHasUndecided() then
    return v = 0;
  end;
  return VictimChoice(r, v);
end;

function ReplayChoice(v : Way) : boolean;
begin
  if !Owns(queue[0].host, queue[0].op) then
    return v = 0;
  end;
  return VictimChoice(queue[0], v);
end;

-- Port

ruleset h : Host; k : LinkIndex; v : Way do
  rule "port admits a request"
    Admissible(h, k) & AdmitChoice(link[h][k], v)
  ==>
  var r : Request;
      outcome : Outcome;
      answer : Response;
  begin
    r := link[h][k];
    PopLink(h, k);

    if !Owns(r.host, r.op) then
      Poison(r);

    elsif r.op = BIConflict then
      answer.kind := RespAck;
      answer.host := r.host;
      answer.snoop := r.snoop;
      answer.poison := false;
      answer.writeback := false;
      MarkEarlier(r.host, r.snoop);
      if !ACK_AFTER_READ_DATA then
        Respond(answer);
      elsif heldCount = 0 & crossbarCount = 0 then
        Respond(answer);
      else
        Hold(answer);
      end;

    elsif r.op = MemWr then
      DecideWrite(r);
      for i : QueueIndex do
        if i < queueCount then
          assert !STRICT_WRITE_ORDER | queue[i].line != r.line "MemWr overtakes an earlier request to its line";
        end;
      end;
      Issue(r);

    elsif QueueHasUndecided() then
      r.decided := false;
      Enqueue(r);

    else
      Decide(r, v, outcome);
      switch outcome
      case Bypass:
        for i : QueueIndex do
          if i < queueCount then
            assert queue[i].line != r.line "request overtakes an earlier one to its line";
          end;
        end;
        Issue(r);
      case Tied:
        Enqueue(r);
      case Wait:
        r.decided := false;
        Enqueue(r);
      end;
    end;
  end;
end;

rule "queue releases its head"
  queueCount > 0 & queue[0].decided & Complete(queue[0].tie)
  & Room() & !FenceHold()
==>
var r : Request;
begin
  r := queue[0];
  PopQueue();
  entry[r.tie].count := entry[r.tie].count - 1;
  if !Owns(r.host, r.op) then
    Poison(r);
  else
    Issue(r);
  end;
  Retire(r.tie);
end;

ruleset v : Way do
  rule "queue replays its undecided head"
    queueCount > 0 & !queue[0].decided & ReplayChoice(v)
    & Room() & !FenceHold()
  ==>
  var r : Request;
      outcome : Outcome;
  begin
    r := queue[0];
    if !Owns(r.host, r.op) then
      PopQueue();
      Poison(r);
    else
      Decide(r, v, outcome);
      switch outcome
      case Bypass:
        PopQueue();
        Issue(r);
      case Tied:
        queue[0] := r;
      case Wait:
      end;
    end;
  end;
end;

ruleset h : Host; e : EntryIndex do
  rule "port receives BIRsp"
    birsp[h][e]
  ==>
  begin
    assert entry[e].valid "BIRsp for a retired entry";
    assert entry[e].waiting[h] "BIRsp from a host that owes none";
    birsp[h][e] := false;
    entry[e].waiting[h] := false;
    Retire(e);
  end;
end;

rule "port sends a held BIConflictAck"
  heldCount > 0 & FenceOpen() & responseCount < RESPONSE_DEPTH
==>
begin
  Respond(held[0]);
  PopHeld();
end;

-- Deadlock check. Once the hosts and the manager stop starting work, every
-- request must complete. A closed state that can only repeat itself is a
-- deadlock, which the verifier reports.

function Idle() : boolean;
begin
  return manager = ManagerIdle & queueCount = 0 & responseCount = 0
       & crossbarCount = 0 & heldCount = 0
       & forall h : Host do
           linkCount[h] = 0
           & (forall s : SlotIndex do !slot[h][s].busy end)
           & (forall l : Line do writing[h][l] = 0 end)
           & (forall e : EntryIndex do snoop[h][e] = SnoopIdle & !bisnp[h][e] & !birsp[h][e] end)
         end;
end;

rule "hosts and manager stop"
  !closed
==>
begin
  closed := true;
end;

rule "hosts and manager resume"
  closed & Idle()
==>
begin
  closed := false;
end;

-- Fabric manager

ruleset n : Host do
  rule "manager assigns the granule"
    manager = ManagerIdle & !closed
  ==>
  begin
    if ownerValid then
      leaving := true;
      nextOwner := n;
      nextOwnerValid := true;
      manager := ManagerWalk;
      walkWay := 0;
    else
      owner := n;
      ownerValid := true;
    end;
  end;
end;

rule "walk visits a way"
  manager = ManagerWalk & (!tracker[walkWay].valid | FreeEntry() != ENTRY_COUNT)
==>
begin
  if tracker[walkWay].valid then
    Allocate(walkWay, FreeEntry());
  end;
  if walkWay = WAY_COUNT - 1 then
    undefine walkWay;
    manager := ManagerDrain;
  else
    walkWay := walkWay + 1;
  end;
end;

rule "reassignment completes"
  manager = ManagerDrain & forall e : EntryIndex do !entry[e].valid end
==>
begin
  if nextOwnerValid then
    owner := nextOwner;
  else
    undefine owner;
  end;
  ownerValid := nextOwnerValid;
  undefine nextOwner;
  undefine nextOwnerValid;
  leaving := false;
  manager := ManagerIdle;
end;

-- Hosts. Only the owner writes, and a host that does not own the granule
-- only tries exclusive reads. Shared reads are left out because they differ
-- from exclusive ones in the tracker state alone.

ruleset h : Host; l : Line; m : Meta do
  rule "host reads"
    m != MetaS & !closed & FreeSlot(h) != SLOT_COUNT & linkCount[h] < LINK_DEPTH & cache[h][l] = CacheI
    & !CachingReadOutstanding(h, l) & (m = MetaI | !Outstanding(h, l))
    & Budget() & (Owner(h) | m = MetaA)
  ==>
  begin
    SendRequest(h, MemRd, l, m);
  end;
end;

ruleset h : Host; l : Line; full : boolean do
  rule "host writes"
    !closed & FreeSlot(h) != SLOT_COUNT & linkCount[h] < LINK_DEPTH & cache[h][l] = CacheI
    & !CachingReadOutstanding(h, l) & Owner(h) & Budget()
  ==>
  begin
    if full then
      SendRequest(h, MemWr, l, MetaI);
    else
      SendRequest(h, MemWrPtl, l, MetaI);
    end;
  end;
end;

ruleset h : Host; l : Line do
  rule "host stores"
    !closed & cache[h][l] = CacheE
  ==>
  begin
    cache[h][l] := CacheM;
  end;

  rule "host drops a clean line"
    !closed & (cache[h][l] = CacheS | cache[h][l] = CacheE)
  ==>
  begin
    cache[h][l] := CacheI;
  end;
end;

ruleset h : Host; l : Line do
  rule "host writes back"
    !closed & cache[h][l] = CacheM & linkCount[h] < LINK_DEPTH
  ==>
  begin
    SendWriteback(h, l);
    cache[h][l] := CacheI;
  end;
end;

ruleset h : Host; e : EntryIndex do
  rule "host receives BISnp"
    bisnp[h][e] & (!Outstanding(h, entry[e].line) | linkCount[h] < LINK_DEPTH)
  ==>
  var r : Request;
  begin
    assert snoop[h][e] = SnoopIdle "BISnp while the host still answers that tag";
    bisnp[h][e] := false;
    if Outstanding(h, entry[e].line) then
      r.op := BIConflict;
      r.host := h;
      r.line := entry[e].line;
      r.snoop := e;
      r.writeback := false;
      Send(h, r);
      snoop[h][e] := SnoopConflict;
    else
      snoop[h][e] := SnoopInvalidate;
    end;
  end;

  rule "host writes back for BISnp"
    snoop[h][e] = SnoopInvalidate & cache[h][entry[e].line] = CacheM
    & linkCount[h] < LINK_DEPTH
  ==>
  var l : Line;
  begin
    l := entry[e].line;
    SendWriteback(h, l);
    cache[h][l] := CacheI;
  end;

  rule "host invalidates for BISnp"
    snoop[h][e] = SnoopInvalidate
    & (cache[h][entry[e].line] = CacheS | cache[h][entry[e].line] = CacheE)
  ==>
  begin
    cache[h][entry[e].line] := CacheI;
  end;

  -- BIRsp only after the write-back has completed
  rule "host answers BIRspI"
    snoop[h][e] = SnoopInvalidate & cache[h][entry[e].line] = CacheI
    & !WritebackOutstanding(h, entry[e].line)
  ==>
  begin
    snoop[h][e] := SnoopIdle;
    birsp[h][e] := true;
  end;
end;

-- Host takes a response
procedure Deliver(a : Response);
var h : Host;
begin
  h := a.host;
  if a.kind = RespAck then
    assert snoop[h][a.snoop] = SnoopConflict "BIConflictAck without a BIConflict";
    assert !EarlierOutstanding(h, a.snoop) "BIConflictAck ahead of the response to an earlier request";
    snoop[h][a.snoop] := SnoopInvalidate;
  elsif a.writeback then
    assert writing[h][a.line] > 0 "write-back completion without a write-back";
    writing[h][a.line] := writing[h][a.line] - 1;
  else
    assert isundefined(a.snoop) "BIConflict answered by a poisoned completion";
    assert slot[h][a.slot].busy "completion without a request";
    assert (a.kind = RespData) = (slot[h][a.slot].op = MemRd) "completion of the wrong kind";
    if a.kind = RespData & !a.poison & slot[h][a.slot].meta != MetaI then
      assert cache[h][slot[h][a.slot].line] = CacheI "data for a line already cached";
      if slot[h][a.slot].meta = MetaA then
        cache[h][slot[h][a.slot].line] := CacheE;
      else
        cache[h][slot[h][a.slot].line] := CacheS;
      end;
    end;
    undefine slot[h][a.slot];
    slot[h][a.slot].busy := false;
  end;
end;

rule "host takes a local response"
  responseCount > 0
==>
var a : Response;
begin
  a := response[0];
  for i : ResponseIndex do
    if i < responseCount - 1 then
      response[i] := response[i + 1];
    end;
  end;
  undefine response[responseCount - 1];
  responseCount := responseCount - 1;
  Deliver(a);
end;

-- The crossbar returns any outstanding response, and the port forwards it
-- to the host in the same step.
ruleset x : CrossbarIndex do
  rule "host takes a crossbar response"
    x < crossbarCount
  ==>
  var a : Response;
  begin
    a := crossbar[x];
    PopCrossbar(x);

    -- Count every response against the held acknowledgements
    if !DRAIN_FENCE then
      for i : HeldIndex do
        if i < heldCount then
          if heldRemaining[i] > 0 then
            heldRemaining[i] := heldRemaining[i] - 1;
          end;
        end;
      end;
    end;

    Deliver(a);
  end;
end;

-- Start

startstate
begin
  undefine owner;
  ownerValid := false;
  leaving := false;
  undefine nextOwner;
  undefine nextOwnerValid;
  manager := ManagerIdle;
  undefine walkWay;
  closed := false;

  for w : Way do
    Vacate(w);
  end;
  for e : EntryIndex do
    undefine entry[e];
    entry[e].valid := false;
  end;
  undefine queue;
  queueCount := 0;
  undefine response;
  responseCount := 0;
  undefine crossbar;
  crossbarCount := 0;
  undefine held;
  undefine heldRemaining;
  heldCount := 0;

  for h : Host do
    for l : Line do
      cache[h][l] := CacheI;
      writing[h][l] := 0;
    end;
    for s : SlotIndex do
      undefine slot[h][s];
      slot[h][s].busy := false;
    end;
    for e : EntryIndex do
      snoop[h][e] := SnoopIdle;
      bisnp[h][e] := false;
      birsp[h][e] := false;
    end;
    undefine link[h];
    linkCount[h] := 0;
  end;
end;

-- Properties

invariant "a line is cached only by the owner of its granule"
  forall h : Host do forall l : Line do
    cache[h][l] != CacheI -> (ownerValid & owner = h)
  end end;

invariant "a cached line is listed by the tracker or an entry"
  forall h : Host do forall l : Line do
    cache[h][l] != CacheI -> (Tracked(h, l) | Fenced(h, l))
  end end;
