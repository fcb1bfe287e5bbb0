const
  CAPSULES: 2;
  ADMIN_EVENTS: 2;
  DEPTH: 1;
  FOLD_MAX: 2;
  SLOTS: 2;
  BACKEND_PLACES: 1;
  CQE_PLACES: 2;
  MISS_ENTRIES: 2;
  PARKED_PLACES: 3;
  KEPT_PLACES: 2;
  LIST_PLACES: 2;
  FABRIC_IN_FLIGHT: 3;

  -- when false, a fill read may pass an eviction of its queue that the fabric
  -- accepted earlier
  FABRIC_ORDERED: true;

type
  Queue: scalarset(2);
  Seq: 0 .. CAPSULES - 1;
  Count: 0 .. CAPSULES;
  Slot: 0 .. SLOTS - 1;
  Event: 0 .. ADMIN_EVENTS - 1;
  Miss: 0 .. MISS_ENTRIES - 1;
  Pointer: 0 .. DEPTH;
  Fold: 0 .. FOLD_MAX;
  CqCount: 0 .. 2 * DEPTH + 1;

  QueueState: enum { INVALID, ACTIVE, DRAINING };

  Context: record
    state: QueueState;
    sq_head: Pointer;
    sq_tail: Pointer;
    cq_tail: Pointer;
    inflight: Pointer;
    phase: boolean;
  end;

  Outcome: enum { UNSENT, SENT, DISPATCHED, MERGED, POSTED, DONE, DROPPED };
  AdminOp: enum { CREATE, DELETE };
  AdminProgress: enum { UNSENT_EVENT, PENDING, DRAIN_WAIT, ACKED };
  Status: enum { DONE_STATUS, QUEUE_EXISTS, NO_QUEUE, ALREADY_DRAINING };
  OpKind: enum { CAPSULE, POST, ADMIN };
  MissPhase: enum { ALLOCATE, REQUEST, WAIT_FILL, REPLAY };
  List: enum { GENERAL, POSTS };
  FabricOp: enum { FILL_REQUEST, EVICTION };

  FabricRequest: record
    op: FabricOp;
    queue: Queue;
    context: Context;
  end;

  Parked: record
    kind: OpKind;
    seq: Seq;
    event: Event;
  end;

  MergeItem: record
    seq: Seq;
    reject: boolean;
  end;

var
  -- transport, admin and backend sides
  outcome: array [Queue] of array [Seq] of Outcome;
  sent: array [Queue] of Count;
  last_dispatched: array [Queue] of Count;
  expected_cqe: array [Queue] of record
    count: Count;
    seq: array [0 .. CAPSULES - 1] of Seq;
  end;
  cq_count: array [Queue] of CqCount;
  truth: array [Queue] of Context;

  event_op: array [Event] of AdminOp;
  event_queue: array [Event] of Queue;
  event_progress: array [Event] of AdminProgress;
  events_sent: 0 .. ADMIN_EVENTS;

  backend: array [0 .. BACKEND_PLACES - 1] of record
    valid: boolean;
    slot: Slot;
  end;

  -- channels
  cap: record valid: boolean; queue: Queue; seq: Seq; end;
  cpl: record valid: boolean; slot: Slot; end;
  cmd: record valid: boolean; queue: Queue; seq: Seq; slot: Slot; end;
  cqe: record
    count: 0 .. CQE_PLACES;
    item: array [0 .. CQE_PLACES - 1] of record
      queue: Queue;
      seq: Seq;
      phase: boolean;
    end;
  end;
  adm: record valid: boolean; event: Event; end;
  ack: record valid: boolean; event: Event; status: Status; end;
  request: record valid: boolean; op: FabricOp; queue: Queue; context: Context; end;
  fill: record valid: boolean; queue: Queue; context: Context; end;
  request_credits: 0 .. 1;
  fill_credits: 0 .. 1;

  -- requests accepted by the fabric and not yet performed, oldest first
  fabric: record
    count: 0 .. FABRIC_IN_FLIGHT;
    item: array [0 .. FABRIC_IN_FLIGHT - 1] of FabricRequest;
  end;

  -- the store owns a record from the time the fabric accepts its eviction
  store: array [Queue] of record
    owner: boolean;
    context: Context;
  end;

  -- slice
  line: record valid: boolean; queue: Queue; context: Context; end;
  slots: array [Slot] of record valid: boolean; queue: Queue; seq: Seq; end;
  miss: array [Miss] of record
    busy: boolean;
    queue: Queue;
    phase: MissPhase;
    empty: boolean;
  end;
  parked: array [Miss] of array [List] of record
    count: 0 .. LIST_PLACES;
    item: array [0 .. LIST_PLACES - 1] of Parked;
  end;
  merge: record
    valid: boolean;
    selected: boolean;
    parked: boolean;
    queue: Queue;
    count: Fold;
    item: array [0 .. FOLD_MAX - 1] of MergeItem;
  end;
  draining: array [Queue] of boolean;

-- context arithmetic

function Next(p: Pointer): Pointer;
begin
  if p = DEPTH then return 0; else return p + 1; end;
end;

function NewContext(): Context;
var c: Context;
begin
  c.state := ACTIVE;
  c.sq_head := 0;
  c.sq_tail := 0;
  c.cq_tail := 0;
  c.inflight := 0;
  c.phase := true;
  return c;
end;

function InvalidContext(): Context;
var c: Context;
begin
  c := NewContext();
  c.state := INVALID;
  c.phase := false;
  return c;
end;

function ExpectedPhase(k: CqCount): boolean;
begin
  return k <= DEPTH;
end;

-- lookup

function MissOn(q: Queue): boolean;
begin
  return exists m: Miss do miss[m].busy & miss[m].queue = q end;
end;

function EntryOf(q: Queue): Miss;
var found: Miss;
begin
  found := 0;
  for m: Miss do
    if miss[m].busy & miss[m].queue = q then found := m; end;
  end;
  return found;
end;

function Hit(q: Queue): boolean;
begin
  return line.valid & line.queue = q & !MissOn(q);
end;

function FreeEntries(): 0 .. MISS_ENTRIES;
var n: 0 .. MISS_ENTRIES;
begin
  n := 0;
  for m: Miss do
    if !miss[m].busy then n := n + 1; end;
  end;
  return n;
end;

function PlacesUsed(): 0 .. MISS_ENTRIES * 2 * LIST_PLACES;
var n: 0 .. MISS_ENTRIES * 2 * LIST_PLACES;
begin
  n := 0;
  for m: Miss do
    for l: List do n := n + parked[m][l].count; end;
  end;
  return n;
end;

function HoldsCapsule(m: Miss): boolean;
begin
  return exists i: 0 .. LIST_PLACES - 1 do
    i < parked[m][GENERAL].count & parked[m][GENERAL].item[i].kind = CAPSULE
  end;
end;

function CreateParked(m: Miss): boolean;
begin
  return exists i: 0 .. LIST_PLACES - 1 do
    i < parked[m][GENERAL].count & parked[m][GENERAL].item[i].kind = ADMIN
    & event_op[parked[m][GENERAL].item[i].event] = CREATE
  end;
end;

function AdminParked(): boolean;
begin
  return exists m: Miss do exists i: 0 .. LIST_PLACES - 1 do
    i < parked[m][GENERAL].count & parked[m][GENERAL].item[i].kind = ADMIN
  end end;
end;

-- capsules and creates leave two places for posts and deletes, and a capsule
-- that would be the first one on its entry needs two free entries, as a new
-- miss does, so that one entry never holds a capsule
function CanPark(kind: OpKind; q: Queue; event: Event): boolean;
var general: boolean; free: 0 .. PARKED_PLACES;
begin
  general := kind = CAPSULE | (kind = ADMIN & event_op[event] = CREATE);
  if PlacesUsed() >= PARKED_PLACES then return false; end;
  free := PARKED_PLACES - PlacesUsed();
  if general & free <= KEPT_PLACES then return false; end;
  if kind = CAPSULE & (cmd.valid | merge.valid) then return false; end;

  if MissOn(q) then
    if kind = CAPSULE & !HoldsCapsule(EntryOf(q)) then return FreeEntries() > 1; end;
    return true;
  end;
  if general then return FreeEntries() > 1; end;
  return FreeEntries() > 0;
end;

procedure Park(kind: OpKind; q: Queue; seq: Seq; event: Event);
var m: Miss; l: List; found: boolean;
begin
  if MissOn(q) then
    m := EntryOf(q);
  else
    found := false;
    for n: Miss do
      if !found & !miss[n].busy then
        m := n;
        found := true;
      end;
    end;
    miss[m].busy := true;
    miss[m].queue := q;
    miss[m].phase := ALLOCATE;
    miss[m].empty := false;
  end;

  if kind = POST then l := POSTS; else l := GENERAL; end;
  assert parked[m][l].count < LIST_PLACES "parked list overflows";
  parked[m][l].item[parked[m][l].count].kind := kind;
  if kind = CAPSULE then parked[m][l].item[parked[m][l].count].seq := seq; end;
  if kind = ADMIN then parked[m][l].item[parked[m][l].count].event := event; end;
  parked[m][l].count := parked[m][l].count + 1;

  -- a create behind an entry filled empty fetches the record again to install it
  if kind = ADMIN & event_op[event] = CREATE & miss[m].phase = REPLAY & miss[m].empty then
    miss[m].phase := ALLOCATE;
    miss[m].empty := false;
  end;
end;

function CanInsert(q: Queue): boolean;
begin
  if !merge.valid then return true; end;
  return merge.queue = q & !merge.selected & merge.count < FOLD_MAX;
end;

procedure Insert(q: Queue; seq: Seq; reject: boolean);
begin
  if !merge.valid then
    merge.valid := true;
    merge.selected := false;
    merge.parked := false;
    merge.queue := q;
    merge.count := 0;
  end;
  merge.item[merge.count].seq := seq;
  merge.item[merge.count].reject := reject;
  merge.count := merge.count + 1;

  assert outcome[q][seq] = DISPATCHED | outcome[q][seq] = SENT "merge insert of a finished command";
  outcome[q][seq] := MERGED;
  expected_cqe[q].seq[expected_cqe[q].count] := seq;
  expected_cqe[q].count := expected_cqe[q].count + 1;
end;

function FreeSlot(): boolean;
begin
  return exists s: Slot do !slots[s].valid end;
end;

function Completions(): Fold;
var c: Fold;
begin
  c := 0;
  for i: 0 .. FOLD_MAX - 1 do
    if i < merge.count & !merge.item[i].reject then c := c + 1; end;
  end;
  return c;
end;

function Full(c: Context): boolean;
begin
  return c.inflight = DEPTH;
end;

-- whether an operation on the cached queue, or on an entry filled empty, has
-- room for its outputs
function CanRun(kind: OpKind; q: Queue; event: Event; empty: boolean): boolean;
var c: Context;
begin
  if empty then c := InvalidContext(); else c := line.context; end;
  switch kind
  case CAPSULE:
    if c.state = INVALID then return true; end;
    if c.state = DRAINING | Full(c) then return CanInsert(q); end;
    return !cmd.valid & FreeSlot();
  case POST:
    if cqe.count + merge.count > CQE_PLACES then return false; end;
    if c.state = DRAINING & c.inflight = Completions() then
      return request_credits > 0 & !ack.valid;
    end;
    return true;
  case ADMIN:
    if event_op[event] = CREATE then return !ack.valid; end;
    if c.state = ACTIVE & c.inflight = 0 then
      return request_credits > 0 & !ack.valid;
    end;
    if c.state = ACTIVE then return true; end;
    return !ack.valid;
  end;
end;

procedure SendAck(event: Event; status: Status);
begin
  ack.valid := true;
  ack.event := event;
  ack.status := status;
end;

procedure FreeMiss(m: Miss);
begin
  undefine miss[m];
  miss[m].busy := false;
  undefine parked[m];
  for l: List do parked[m][l].count := 0; end;
end;

-- operations still parked on a queue whose line leaves need it filled again
procedure LineLeaves(q: Queue);
var m: Miss;
begin
  if MissOn(q) then
    m := EntryOf(q);
    if parked[m][GENERAL].count + parked[m][POSTS].count > 0 then
      miss[m].phase := ALLOCATE;
    else
      FreeMiss(m);
    end;
  end;
end;

-- the line leaves as an INVALID record written back to the store
procedure WriteBackInvalid(q: Queue);
begin
  line.context.state := INVALID;
  truth[q] := line.context;
  request.valid := true;
  request.op := EVICTION;
  request.queue := q;
  request.context := line.context;
  request_credits := request_credits - 1;
  line.valid := false;
  undefine line.queue;
  undefine line.context;

  LineLeaves(q);
end;

procedure Run(kind: OpKind; q: Queue; seq: Seq; event: Event; empty: boolean);
var
  c: Context;
  slot: Slot;
  found: boolean;
  n: Fold;
  done: Fold;
  k: CqCount;
  posted: Seq;
begin
  if empty then
    assert truth[q].state = INVALID "entry filled empty for a queue that exists";
    assert !(kind = ADMIN & event_op[event] = CREATE) "create replays on an empty context";
    c := InvalidContext();
  else
    assert line.valid & line.queue = q "operation runs on a line it does not own";
    assert line.context = truth[q] "cached context differs from the last value written";
    c := line.context;
  end;

  switch kind
  case CAPSULE:
    if c.state = INVALID then
      assert outcome[q][seq] = SENT "capsule seen twice";
      outcome[q][seq] := DROPPED;
    elsif c.state = DRAINING | Full(c) then
      Insert(q, seq, true);
    else
      assert last_dispatched[q] <= seq "capsule dispatched out of order";
      found := false;
      for s: Slot do
        if !found & !slots[s].valid then
          slot := s;
          found := true;
        end;
      end;
      slots[slot].valid := true;
      slots[slot].queue := q;
      slots[slot].seq := seq;
      cmd.valid := true;
      cmd.queue := q;
      cmd.seq := seq;
      cmd.slot := slot;
      outcome[q][seq] := DISPATCHED;
      c.sq_tail := Next(c.sq_tail);
      c.inflight := c.inflight + 1;
    end;

  case POST:
    if c.state = INVALID then error "merge post reaches an INVALID queue"; end;
    n := merge.count;
    done := Completions();
    assert c.inflight >= done "in-flight count would go below zero";
    c.inflight := c.inflight - done;
    for i: 0 .. FOLD_MAX - 1 do
      if i < done then c.sq_head := Next(c.sq_head); end;
    end;

    for i: 0 .. FOLD_MAX - 1 do
      if i < n then
        k := cq_count[q];
        assert c.phase = ExpectedPhase(k) "phase of the CQ position is wrong";
        cqe.item[cqe.count].queue := q;
        cqe.item[cqe.count].seq := merge.item[i].seq;
        cqe.item[cqe.count].phase := c.phase;
        cqe.count := cqe.count + 1;
        posted := merge.item[i].seq;
        outcome[q][posted] := POSTED;
        if k = 2 * DEPTH + 1 then cq_count[q] := 0; else cq_count[q] := k + 1; end;
        if c.cq_tail = DEPTH then c.phase := !c.phase; end;
        c.cq_tail := Next(c.cq_tail);
      end;
    end;

    merge.valid := false;
    undefine merge;
    merge.valid := false;
    merge.count := 0;

  case ADMIN:
    if event_op[event] = CREATE then
      if c.state = INVALID then
        c := NewContext();
        cq_count[q] := 0;
        SendAck(event, DONE_STATUS);
      elsif c.state = ACTIVE then
        SendAck(event, QUEUE_EXISTS);
      else
        SendAck(event, ALREADY_DRAINING);
      end;
    else
      if c.state = ACTIVE & c.inflight = 0 & !(merge.valid & merge.queue = q) then
        line.context := c;
        truth[q] := c;
        WriteBackInvalid(q);
        SendAck(event, DONE_STATUS);
        return;
      elsif c.state = ACTIVE then
        c.state := DRAINING;
        draining[q] := true;
        event_progress[event] := DRAIN_WAIT;
        if merge.valid & merge.queue = q then merge.selected := true; end;
      elsif c.state = DRAINING then
        SendAck(event, ALREADY_DRAINING);
      else
        SendAck(event, NO_QUEUE);
      end;
    end;
  end;

  if empty then return; end;
  line.context := c;
  truth[q] := c;

  -- the post that empties a DRAINING queue ends the drain
  if kind = POST & c.state = DRAINING & c.inflight = 0 then
    draining[q] := false;
    WriteBackInvalid(q);
    for e: Event do
      if event_progress[e] = DRAIN_WAIT & event_queue[e] = q then
        SendAck(e, DONE_STATUS);
      end;
    end;
  end;
end;

-- an input operation runs on a hit, or parks behind a miss entry of its queue
-- or a new one
function CanIssue(kind: OpKind; q: Queue; event: Event): boolean;
begin
  if Hit(q) then return CanRun(kind, q, event, false); end;
  return CanPark(kind, q, event);
end;

procedure Issue(kind: OpKind; q: Queue; seq: Seq; event: Event);
begin
  if Hit(q) then
    Run(kind, q, seq, event, false);
  else
    Park(kind, q, seq, event);
  end;
end;

-- a fill request holds the record from its acceptance until it is performed
function FillsInFabric(q: Queue): 0 .. FABRIC_IN_FLIGHT;
var n: 0 .. FABRIC_IN_FLIGHT;
begin
  n := 0;
  for i: 0 .. FABRIC_IN_FLIGHT - 1 do
    if i < fabric.count & fabric.item[i].op = FILL_REQUEST & fabric.item[i].queue = q then
      n := n + 1;
    end;
  end;
  return n;
end;

function SliceIdle(): boolean;
begin
  return (forall m: Miss do !miss[m].busy end) & !merge.valid;
end;

startstate
begin
  undefine outcome;
  for q: Queue do
    for s: Seq do outcome[q][s] := UNSENT; end;
    sent[q] := 0;
    last_dispatched[q] := 0;
    undefine expected_cqe[q];
    expected_cqe[q].count := 0;
    cq_count[q] := 0;
    truth[q] := NewContext();
    store[q].owner := true;
    store[q].context := NewContext();
    draining[q] := false;
  end;

  undefine event_op;
  undefine event_queue;
  for e: Event do event_progress[e] := UNSENT_EVENT; end;
  events_sent := 0;

  undefine backend;
  for b: 0 .. BACKEND_PLACES - 1 do backend[b].valid := false; end;

  undefine cap; cap.valid := false;
  undefine cpl; cpl.valid := false;
  undefine cmd; cmd.valid := false;
  undefine cqe; cqe.count := 0;
  undefine adm; adm.valid := false;
  undefine ack; ack.valid := false;
  undefine request; request.valid := false;
  undefine fill; fill.valid := false;
  undefine fabric; fabric.count := 0;
  request_credits := 1;
  fill_credits := 1;

  undefine line; line.valid := false;
  undefine slots;
  for s: Slot do slots[s].valid := false; end;
  undefine miss;
  undefine parked;
  for m: Miss do
    miss[m].busy := false;
    for l: List do parked[m][l].count := 0; end;
  end;
  undefine merge; merge.valid := false; merge.count := 0;
end;

-- transport

ruleset q: Queue do
  rule "transport sends capsule"
    !cap.valid & sent[q] < CAPSULES
  ==>
  begin
    cap.valid := true;
    cap.queue := q;
    cap.seq := sent[q];
    outcome[q][sent[q]] := SENT;
    sent[q] := sent[q] + 1;
  end;
end;

rule "transport takes completion queue entry"
  cqe.count > 0
==>
var q: Queue; seq: Seq;
begin
  q := cqe.item[0].queue;
  seq := cqe.item[0].seq;
  if expected_cqe[q].count = 0 then error "completion queue entry that no command expects"; end;
  assert expected_cqe[q].seq[0] = seq "completion queue entries out of order";
  assert outcome[q][seq] = POSTED "completion queue entry for a command not posted";
  outcome[q][seq] := DONE;

  for i: 0 .. CAPSULES - 2 do
    if i + 1 < expected_cqe[q].count then
      expected_cqe[q].seq[i] := expected_cqe[q].seq[i + 1];
    end;
  end;
  expected_cqe[q].count := expected_cqe[q].count - 1;
  undefine expected_cqe[q].seq[expected_cqe[q].count];

  for i: 0 .. CQE_PLACES - 2 do
    if i + 1 < cqe.count then cqe.item[i] := cqe.item[i + 1]; end;
  end;
  cqe.count := cqe.count - 1;
  undefine cqe.item[cqe.count];
end;

-- backend

rule "backend takes command"
  cmd.valid & exists b: 0 .. BACKEND_PLACES - 1 do !backend[b].valid end
==>
var placed: boolean;
begin
  if !slots[cmd.slot].valid then error "command for a free slot"; end;
  assert last_dispatched[cmd.queue] <= cmd.seq "commands of one queue out of order";
  last_dispatched[cmd.queue] := cmd.seq + 1;

  placed := false;
  for b: 0 .. BACKEND_PLACES - 1 do
    if !placed & !backend[b].valid then
      backend[b].valid := true;
      backend[b].slot := cmd.slot;
      placed := true;
    end;
  end;
  undefine cmd;
  cmd.valid := false;
end;

ruleset b: 0 .. BACKEND_PLACES - 1 do
  rule "backend completes"
    backend[b].valid & !cpl.valid
  ==>
  begin
    cpl.valid := true;
    cpl.slot := backend[b].slot;
    undefine backend[b];
    backend[b].valid := false;
  end;
end;

-- admin

ruleset q: Queue; op: AdminOp do
  rule "admin sends event"
    !adm.valid & events_sent < ADMIN_EVENTS
  ==>
  begin
    event_op[events_sent] := op;
    event_queue[events_sent] := q;
    event_progress[events_sent] := PENDING;
    adm.valid := true;
    adm.event := events_sent;
    events_sent := events_sent + 1;
  end;
end;

rule "admin takes acknowledgement"
  ack.valid
==>
var e: Event;
begin
  e := ack.event;
  switch event_progress[e]
  case PENDING:
    for older: Event do
      if older < e & event_progress[older] = PENDING then
        error "acknowledgement overtakes an older event";
      end;
    end;
  case DRAIN_WAIT:
    assert ack.status = DONE_STATUS "drain ends with an error status";
  else
    error "acknowledgement that no event expects";
  end;
  event_progress[e] := ACKED;
  undefine ack;
  ack.valid := false;
end;

-- fabric

rule "fabric takes request"
  request.valid & fabric.count < FABRIC_IN_FLIGHT
==>
var q: Queue;
begin
  q := request.queue;
  switch request.op
  case EVICTION:
    if store[q].owner then error "eviction of a context that the store holds"; end;
    store[q].owner := true;
  case FILL_REQUEST:
    store[q].owner := false;
  end;
  fabric.item[fabric.count].op := request.op;
  fabric.item[fabric.count].queue := q;
  if request.op = EVICTION then fabric.item[fabric.count].context := request.context; end;
  fabric.count := fabric.count + 1;
  undefine request;
  request.valid := false;
  request_credits := request_credits + 1;
end;

-- requests of different queues may pass each other
ruleset i: 0 .. FABRIC_IN_FLIGHT - 1 do
  rule "fabric performs request"
    i < fabric.count
    & (FABRIC_ORDERED -> !exists j: 0 .. FABRIC_IN_FLIGHT - 1 do
         j < i & fabric.item[j].queue = fabric.item[i].queue end)
    & (fabric.item[i].op = EVICTION | (fill_credits > 0 & !fill.valid))
  ==>
  var q: Queue;
  begin
    q := fabric.item[i].queue;
    if fabric.item[i].op = EVICTION then
      store[q].context := fabric.item[i].context;
    else
      fill.valid := true;
      fill.queue := q;
      fill.context := store[q].context;
      fill_credits := fill_credits - 1;
    end;

    for k: 0 .. FABRIC_IN_FLIGHT - 2 do
      if k >= i & k + 1 < fabric.count then fabric.item[k] := fabric.item[k + 1]; end;
    end;
    fabric.count := fabric.count - 1;
    undefine fabric.item[fabric.count];
  end;
end;

-- slice

rule "slice takes capsule"
  cap.valid & CanIssue(CAPSULE, cap.queue, 0)
==>
begin
  Issue(CAPSULE, cap.queue, cap.seq, 0);
  undefine cap;
  cap.valid := false;
end;

rule "slice takes completion"
  cpl.valid & (!slots[cpl.slot].valid | CanInsert(slots[cpl.slot].queue))
==>
var s: Slot;
begin
  s := cpl.slot;
  if !slots[s].valid then error "completion for a free slot"; end;
  Insert(slots[s].queue, slots[s].seq, false);
  undefine slots[s];
  slots[s].valid := false;
  undefine cpl;
  cpl.valid := false;
end;

rule "merge entry selected"
  merge.valid & !merge.selected
==>
begin
  merge.selected := true;
end;

rule "merge post issues"
  merge.valid & merge.selected & !merge.parked & CanIssue(POST, merge.queue, 0)
==>
begin
  if Hit(merge.queue) then
    Run(POST, merge.queue, 0, 0, false);
  else
    Park(POST, merge.queue, 0, 0);
    merge.parked := true;
  end;
end;

-- admin events run one at a time, so at most one is parked
rule "slice takes admin event"
  adm.valid & !AdminParked() & CanIssue(ADMIN, event_queue[adm.event], adm.event)
==>
begin
  Issue(ADMIN, event_queue[adm.event], 0, adm.event);
  undefine adm;
  adm.valid := false;
end;

-- a miss takes the line when no other fill holds it, evicting the line's
-- queue even while an entry of that queue replays
ruleset m: Miss do
  rule "miss takes the line"
    miss[m].busy & miss[m].phase = ALLOCATE
    & !(exists n: Miss do miss[n].busy & (miss[n].phase = REQUEST | miss[n].phase = WAIT_FILL) end)
    & (!line.valid | request_credits > 0)
  ==>
  var q: Queue;
  begin
    if line.valid then
      q := line.queue;
      request.valid := true;
      request.op := EVICTION;
      request.queue := q;
      request.context := line.context;
      request_credits := request_credits - 1;
      line.valid := false;
      undefine line.queue;
      undefine line.context;
      LineLeaves(q);
    end;
    miss[m].phase := REQUEST;
  end;

  rule "slice sends fill request"
    miss[m].busy & miss[m].phase = REQUEST & request_credits > 0 & !request.valid
  ==>
  begin
    request.valid := true;
    request.op := FILL_REQUEST;
    request.queue := miss[m].queue;
    undefine request.context;
    request_credits := request_credits - 1;
    miss[m].phase := WAIT_FILL;
  end;
end;

-- an INVALID record is cached only for a parked create, and otherwise the
-- store keeps it and the line stays free
rule "slice takes fill"
  fill.valid
==>
var q: Queue; m: Miss;
begin
  q := fill.queue;
  if !(MissOn(q) & miss[EntryOf(q)].phase = WAIT_FILL) then
    error "fill data that no miss expects";
  end;
  m := EntryOf(q);
  if line.valid then error "fill installs over a valid line"; end;
  if fill.context.state = INVALID & !CreateParked(m) then
    store[q].owner := true;
    miss[m].empty := true;
  else
    line.valid := true;
    line.queue := q;
    line.context := fill.context;
  end;
  miss[m].phase := REPLAY;
  undefine fill;
  fill.valid := false;
  fill_credits := fill_credits + 1;
end;

-- the two lists of an entry replay independently, each in arrival order, and
-- a parked capsule needs its outputs again at replay
ruleset m: Miss; l: List do
  rule "slice replays parked operation"
    miss[m].busy & miss[m].phase = REPLAY & parked[m][l].count > 0
    & CanRun(parked[m][l].item[0].kind, miss[m].queue,
             (parked[m][l].item[0].kind = ADMIN ? parked[m][l].item[0].event : 0),
             miss[m].empty)
  ==>
  var p: Parked; q: Queue;
  begin
    p := parked[m][l].item[0];
    q := miss[m].queue;
    for i: 0 .. LIST_PLACES - 2 do
      if i + 1 < parked[m][l].count then parked[m][l].item[i] := parked[m][l].item[i + 1]; end;
    end;
    parked[m][l].count := parked[m][l].count - 1;
    undefine parked[m][l].item[parked[m][l].count];
    switch p.kind
    case CAPSULE: Run(CAPSULE, q, p.seq, 0, miss[m].empty);
    case POST:    Run(POST, q, 0, 0, miss[m].empty);
    case ADMIN:   Run(ADMIN, q, 0, p.event, miss[m].empty);
    end;
  end;
end;

ruleset m: Miss do
  rule "miss entry retires"
    miss[m].busy & miss[m].phase = REPLAY
    & parked[m][GENERAL].count = 0 & parked[m][POSTS].count = 0
  ==>
  begin
    FreeMiss(m);
  end;
end;

rule "all work finished"
  SliceIdle() & !cap.valid & !cpl.valid & !cmd.valid & cqe.count = 0
  & !adm.valid & !ack.valid & !request.valid & !fill.valid & fabric.count = 0
  & (forall b: 0 .. BACKEND_PLACES - 1 do !backend[b].valid end)
  & (forall q: Queue do sent[q] = CAPSULES end)
  & events_sent = ADMIN_EVENTS
==>
begin
  for q: Queue do
    for s: Seq do
      assert outcome[q][s] = DONE | outcome[q][s] = DROPPED "a capsule never completed";
    end;
  end;
  for e: Event do
    assert event_progress[e] = ACKED "an admin event was never acknowledged";
  end;
end;

-- every context is held in exactly one place
ruleset q: Queue do
  invariant "one owner per queue"
    (store[q].owner ? 1 : 0)
    + ((line.valid & line.queue = q) ? 1 : 0)
    + ((request.valid & request.op = EVICTION & request.queue = q) ? 1 : 0)
    + FillsInFabric(q)
    + ((fill.valid & fill.queue = q) ? 1 : 0)
    = 1;
end;

ruleset m: Miss do
  invariant "a busy miss owns its parked operations"
    parked[m][GENERAL].count + parked[m][POSTS].count > 0 -> miss[m].busy;
end;

invariant "installed context equals the last written one"
  line.valid -> line.context = truth[line.queue];

-- the slice presents the eviction of a queue on fab_req ahead of its next
-- fill request
invariant "fill request on fab_req follows the eviction of its queue"
  request.valid & request.op = FILL_REQUEST -> store[request.queue].owner;
