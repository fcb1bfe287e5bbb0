const
  CAPSULES: 3;
  DELETES: 1;
  DEPTH: 1;
  FOLD_MAX: 2;
  MERGE_ENTRIES: 2;
  MISS_ENTRIES: 2;
  PARKED_PLACES: 4;
  KEPT_PLACES: 2;
  LIST_PLACES: 3;
  CQE_PLACES: 2;
  -- 1 runs with the command output blocked only
  OUTPUT_MODES: 2;

type
  Queue: scalarset(3);
  Way: 0 .. 1;
  Entry: 0 .. MERGE_ENTRIES - 1;
  Miss: 0 .. MISS_ENTRIES - 1;
  Seq: 0 .. CAPSULES - 1;
  Pointer: 0 .. DEPTH;
  Fold: 0 .. FOLD_MAX;
  Stage: 1 .. 5;
  List: enum { GENERAL, POSTS };

  QueueState: enum { INVALID, ACTIVE, DRAINING };

  Context: record
    state: QueueState;
    sq_head: Pointer;
    sq_tail: Pointer;
    cq_tail: Pointer;
    inflight: Pointer;
    phase: boolean;
  end;

  TagEntry: record valid: boolean; queue: Queue; end;
  TagWord: array [Way] of TagEntry;

  Kind: enum { CAPSULE, POST, DELETE, INSTALL, EVICT };
  Choice: enum { NO_ISSUE, ISSUE_INSTALL, ISSUE_EVICT, ISSUE_POST, ISSUE_DELETE, ISSUE_REPLAY, ISSUE_CAPSULE };
  MissState: enum { FREE, RESERVED, ALLOCATED, EVICTING, REQUEST, WAIT_FILL, INSTALLING, REPLAY };
  Outcome: enum { UNSENT, SENT, DISPATCHED, MERGED, POSTED, DONE, DROPPED };
  Blocked: enum { NOTHING, COMMANDS };

  Operation: record
    valid: boolean;
    kind: Kind;
    replay: boolean;
    queue: Queue;
    seq: Seq;
    entry: Entry;
    miss: Miss;
    way: Way;
    empty: boolean;
    tag_change: boolean;
    writes: boolean;
    context: Context;
    tag_word: TagWord;
  end;

  ParkedOperation: record
    kind: Kind;
    seq: Seq;
    entry: Entry;
  end;

var
  blocked: Blocked;

  tags: TagWord;
  contexts: array [Way] of Context;
  stage: array [Stage] of Operation;

  miss: array [Miss] of record
    state: MissState;
    queue: Queue;
    way: Way;
    empty: boolean;
    returned: array [List] of 0 .. LIST_PLACES;
  end;
  parked: array [Miss] of array [List] of record
    count: 0 .. LIST_PLACES;
    item: array [0 .. LIST_PLACES - 1] of ParkedOperation;
  end;
  parked_reserved: 0 .. PARKED_PLACES;

  merge: array [Entry] of record
    valid: boolean;
    selected: boolean;
    parked: boolean;
    age: Entry;
    queue: Queue;
    count: Fold;
    seq: array [0 .. FOLD_MAX - 1] of Seq;
    reject: array [0 .. FOLD_MAX - 1] of boolean;
  end;
  draining: array [Queue] of boolean;

  -- output places held by issued operations
  command_reserved: 0 .. 1;
  merge_reserved: 0 .. MERGE_ENTRIES;
  cqe_reserved: 0 .. CQE_PLACES;
  request_reserved: 0 .. 1;
  ack_reserved: 0 .. 1;

  -- ingress
  capsule_in: record valid: boolean; queue: Queue; seq: Seq; end;
  completion_in: record valid: boolean; queue: Queue; seq: Seq; end;
  delete_in: record valid: boolean; queue: Queue; end;
  fill_in: record valid: boolean; queue: Queue; context: Context; end;

  -- egress
  command_out: record valid: boolean; queue: Queue; seq: Seq; end;
  cqe_out: record
    count: 0 .. CQE_PLACES;
    queue: array [0 .. CQE_PLACES - 1] of Queue;
    seq: array [0 .. CQE_PLACES - 1] of Seq;
  end;
  ack_out: record valid: boolean; queue: Queue; end;
  request_out: record valid: boolean; fill: boolean; queue: Queue; context: Context; end;
  request_credits: 0 .. 1;
  fill_credits: 0 .. 1;

  -- environment and reference
  store: array [Queue] of record owner: boolean; context: Context; end;
  backend: array [Queue] of record valid: boolean; seq: Seq; end;
  truth: array [Queue] of Context;
  outcome: array [Seq] of Outcome;
  capsules_sent: 0 .. CAPSULES;
  deletes_sent: 0 .. DELETES;
  delete_pending: array [Queue] of boolean;
  expected: array [Queue] of record
    count: 0 .. CAPSULES;
    seq: array [0 .. CAPSULES - 1] of Seq;
  end;
  last_dispatched: array [Queue] of 0 .. CAPSULES;

-- context arithmetic

function Next(p: Pointer): Pointer;
begin
  if p = DEPTH then return 0; else return p + 1; end;
end;

function Empty(): Context;
var c: Context;
begin
  c.state := INVALID;
  c.sq_head := 0;
  c.sq_tail := 0;
  c.cq_tail := 0;
  c.inflight := 0;
  c.phase := false;
  return c;
end;

function Active(): Context;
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

-- resources

function FreeEntries(): 0 .. MERGE_ENTRIES;
var n: 0 .. MERGE_ENTRIES;
begin
  n := 0;
  for e: Entry do
    if !merge[e].valid then n := n + 1; end;
  end;
  return n;
end;

function OpenEntry(q: Queue): boolean;
begin
  return exists e: Entry do
    merge[e].valid & merge[e].queue = q & !merge[e].selected & merge[e].count < FOLD_MAX
  end;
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

-- capsules leave KEPT_PLACES parked places for posts and deletes
function CanPark(general: boolean): boolean;
var used: 0 .. MISS_ENTRIES * 2 * LIST_PLACES + PARKED_PLACES;
begin
  used := PlacesUsed() + parked_reserved;
  if used >= PARKED_PLACES then return false; end;
  if general then return PARKED_PLACES - used > KEPT_PLACES; end;
  return true;
end;

function HasEntry(q: Queue): boolean;
begin
  return exists m: Miss do miss[m].state != FREE & miss[m].queue = q end;
end;

function EntryOf(q: Queue): Miss;
var found: Miss;
begin
  found := 0;
  for m: Miss do
    if miss[m].state != FREE & miss[m].queue = q then found := m; end;
  end;
  return found;
end;

function FreeMisses(): 0 .. MISS_ENTRIES;
var n: 0 .. MISS_ENTRIES;
begin
  n := 0;
  for m: Miss do
    if miss[m].state = FREE then n := n + 1; end;
  end;
  return n;
end;

-- a capsule counts from parking until its replay has passed lookup
function HoldsCapsule(m: Miss): boolean;
begin
  if exists i: 0 .. LIST_PLACES - 1 do
       i < parked[m][GENERAL].count & parked[m][GENERAL].item[i].kind = CAPSULE end then
    return true;
  end;
  return exists s: Stage do s <= 2 & stage[s].valid & stage[s].kind = CAPSULE
                            & stage[s].replay & stage[s].miss = m end;
end;

-- a lookup may miss, so an entry must be free or already hold its queue. a
-- capsule that would be the first one on its entry needs two free entries, so
-- that one entry never holds a capsule
function MissRoom(q: Queue; general: boolean): boolean;
begin
  if HasEntry(q) then
    if general & !HoldsCapsule(EntryOf(q)) & FreeMisses() < 2 then return false; end;
  else
    if general & FreeMisses() < 2 then return false; end;
    if FreeMisses() < 1 then return false; end;
  end;
  return CanPark(general);
end;

procedure TakeMissRoom(q: Queue);
var found: boolean;
begin
  if !HasEntry(q) then
    found := false;
    for m: Miss do
      if !found & miss[m].state = FREE then
        miss[m].state := RESERVED;
        miss[m].queue := q;
        miss[m].empty := false;
        for l: List do miss[m].returned[l] := 0; end;
        found := true;
      end;
    end;
  end;
  parked_reserved := parked_reserved + 1;
end;

function Outstanding(m: Miss): boolean;
begin
  return miss[m].state != FREE & miss[m].state != RESERVED;
end;

-- the victim way between its eviction and the install of its new tag
function WayReserved(m: Miss): boolean;
begin
  return miss[m].state = EVICTING | miss[m].state = REQUEST | miss[m].state = WAIT_FILL
         | miss[m].state = INSTALLING;
end;

function Victim(w: Way): boolean;
begin
  return exists m: Miss do WayReserved(m) & miss[m].way = w end;
end;

function ParkedOn(m: Miss): boolean;
begin
  return parked[m][GENERAL].count + parked[m][POSTS].count > 0;
end;

function TagChangeInFlight(): boolean;
begin
  return exists s: Stage do s <= 4 & stage[s].valid & stage[s].tag_change end;
end;

function TagWriteNow(): boolean;
begin
  return stage[4].valid & stage[4].tag_change & stage[4].writes;
end;

-- a way is pinned from issue until its write can be read
function Pinned(w: Way): boolean;
begin
  for s: Stage do
    if s <= 4 & stage[s].valid & stage[s].kind != EVICT
       & (stage[s].kind = INSTALL | !stage[s].empty) then
      if stage[s].kind = INSTALL | s >= 3 then
        if stage[s].way = w then return true; end;
      elsif tags[w].valid & tags[w].queue = stage[s].queue then
        return true;
      end;
    end;
  end;
  return false;
end;

function OldestSelected(): Entry;
var best: Entry; found: boolean;
begin
  found := false;
  best := 0;
  for e: Entry do
    if merge[e].valid & merge[e].selected & !merge[e].parked then
      if !found | merge[e].age < merge[best].age then
        best := e;
        found := true;
      end;
    end;
  end;
  return best;
end;

function TagChangeRoom(): boolean;
begin
  return !TagChangeInFlight() & request_reserved = 0 & ack_reserved = 0
         & request_credits > 0 & !request_out.valid & !ack_out.valid;
end;

-- a post may end a drain when its queue drains or a delete of it is still in the pipeline
function MayEndDrain(q: Queue): boolean;
begin
  return draining[q]
         | (exists s: Stage do s <= 4 & stage[s].valid & stage[s].kind = DELETE & stage[s].queue = q end);
end;

function PostReady(): boolean;
var e: Entry;
begin
  if !(exists x: Entry do merge[x].valid & merge[x].selected & !merge[x].parked end) then
    return false;
  end;
  e := OldestSelected();
  if cqe_out.count + cqe_reserved + merge[e].count > CQE_PLACES then return false; end;
  if MayEndDrain(merge[e].queue) & !TagChangeRoom() then return false; end;
  return MissRoom(merge[e].queue, false);
end;

function CapsuleReady(): boolean;
begin
  return capsule_in.valid & !command_out.valid & command_reserved = 0
         & FreeEntries() > merge_reserved & MissRoom(capsule_in.queue, true);
end;

function DeleteReady(): boolean;
begin
  return delete_in.valid & TagChangeRoom() & MissRoom(delete_in.queue, false);
end;

-- the two lists of an entry replay independently, and a capsule takes its
-- command and merge places again
function ReplayReady(m: Miss; l: List): boolean;
var p: ParkedOperation;
begin
  if !(miss[m].state = REPLAY & parked[m][l].count > 0) then return false; end;
  if PlacesUsed() + parked_reserved > PARKED_PLACES then return false; end;
  p := parked[m][l].item[0];
  switch p.kind
  case CAPSULE:
    return !command_out.valid & command_reserved = 0 & FreeEntries() > merge_reserved;
  case POST:
    if cqe_out.count + cqe_reserved + merge[p.entry].count > CQE_PLACES then return false; end;
    if MayEndDrain(miss[m].queue) then return TagChangeRoom(); end;
    return true;
  case DELETE:
    return TagChangeRoom();
  else
    return false;
  end;
end;

function VictimFree(w: Way): boolean;
begin
  return !Pinned(w)
         & !(exists m: Miss do (WayReserved(m) | (miss[m].state = REPLAY & !miss[m].empty))
               & miss[m].way = w end);
end;

function EvictReady(m: Miss; w: Way): boolean;
begin
  return miss[m].state = ALLOCATED & request_reserved = 0 & request_credits > 0
         & !request_out.valid & VictimFree(w);
end;

function InstallReady(m: Miss): boolean;
begin
  return miss[m].state = WAIT_FILL & fill_in.valid & fill_in.queue = miss[m].queue
         & !TagChangeInFlight();
end;

function Ready(c: Choice; victim: Way; m: Miss; l: List): boolean;
begin
  if TagWriteNow() & c != NO_ISSUE then return false; end;
  if c != ISSUE_EVICT & victim != 0 then return false; end;
  if c != ISSUE_EVICT & c != ISSUE_INSTALL & c != ISSUE_REPLAY & m != 0 then return false; end;
  if c != ISSUE_REPLAY & l != GENERAL then return false; end;
  switch c
  case NO_ISSUE:      return false;
  case ISSUE_INSTALL: return InstallReady(m);
  case ISSUE_EVICT:   return EvictReady(m, victim);
  case ISSUE_POST:    return PostReady();
  case ISSUE_DELETE:  return DeleteReady();
  case ISSUE_REPLAY:  return ReplayReady(m, l);
  case ISSUE_CAPSULE: return CapsuleReady();
  end;
end;

function PipelineBusy(): boolean;
begin
  return exists s: Stage do stage[s].valid end;
end;

function CompletionReady(): boolean;
begin
  return completion_in.valid & (OpenEntry(completion_in.queue) | FreeEntries() > merge_reserved);
end;

-- merge buffer

procedure Insert(q: Queue; seq: Seq; reject: boolean);
var done: boolean; youngest: 0 .. MERGE_ENTRIES;
begin
  done := false;
  for e: Entry do
    if !done & merge[e].valid & merge[e].queue = q & !merge[e].selected & merge[e].count < FOLD_MAX then
      merge[e].seq[merge[e].count] := seq;
      merge[e].reject[merge[e].count] := reject;
      merge[e].count := merge[e].count + 1;
      if merge[e].count = FOLD_MAX then merge[e].selected := true; end;
      done := true;
    end;
  end;
  if !done then
    youngest := 0;
    for e: Entry do
      if merge[e].valid then youngest := youngest + 1; end;
    end;
    for e: Entry do
      if !done & !merge[e].valid then
        merge[e].valid := true;
        merge[e].selected := false;
        merge[e].parked := false;
        merge[e].age := youngest;
        merge[e].queue := q;
        merge[e].count := 1;
        merge[e].seq[0] := seq;
        merge[e].reject[0] := reject;
        if FOLD_MAX = 1 then merge[e].selected := true; end;
        done := true;
      end;
    end;
  end;
  assert done "merge insert without a free entry";

  outcome[seq] := MERGED;
  expected[q].seq[expected[q].count] := seq;
  expected[q].count := expected[q].count + 1;
end;

procedure FreeEntry(e: Entry);
begin
  for x: Entry do
    if merge[x].valid & merge[x].age > merge[e].age then merge[x].age := merge[x].age - 1; end;
  end;
  undefine merge[e];
  merge[e].valid := false;
end;

-- S3 update and outputs

procedure Update(var op: Operation);
var c: Context; n: Fold; done: Fold; e: Entry;
begin
  c := op.context;
  op.writes := true;

  switch op.kind
  case CAPSULE:
    command_reserved := command_reserved - 1;
    merge_reserved := merge_reserved - 1;
    if c.state = INVALID then
      outcome[op.seq] := DROPPED;
      op.writes := false;
    elsif c.state = DRAINING | c.inflight = DEPTH then
      Insert(op.queue, op.seq, true);
    else
      assert last_dispatched[op.queue] <= op.seq "capsules of one queue dispatched out of order";
      last_dispatched[op.queue] := op.seq + 1;
      command_out.valid := true;
      command_out.queue := op.queue;
      command_out.seq := op.seq;
      outcome[op.seq] := DISPATCHED;
      c.sq_tail := Next(c.sq_tail);
      c.inflight := c.inflight + 1;
    end;

  case POST:
    e := op.entry;
    n := merge[e].count;
    cqe_reserved := cqe_reserved - n;
    if c.state = INVALID then error "merge post reaches an INVALID queue"; end;
    done := 0;
    for i: 0 .. FOLD_MAX - 1 do
      if i < n & !merge[e].reject[i] then done := done + 1; end;
    end;
    assert c.inflight >= done "in-flight count would go below zero";
    c.inflight := c.inflight - done;
    for i: 0 .. FOLD_MAX - 1 do
      if i < done then c.sq_head := Next(c.sq_head); end;
      if i < n then
        cqe_out.queue[cqe_out.count] := op.queue;
        cqe_out.seq[cqe_out.count] := merge[e].seq[i];
        cqe_out.count := cqe_out.count + 1;
        outcome[merge[e].seq[i]] := POSTED;
        if c.cq_tail = DEPTH then c.phase := !c.phase; end;
        c.cq_tail := Next(c.cq_tail);
      end;
    end;
    FreeEntry(e);
    if op.tag_change then
      request_reserved := 0;
      ack_reserved := 0;
    end;
    -- rejects still waiting in another entry keep the queue draining
    if c.state = DRAINING & c.inflight = 0
       & !(exists x: Entry do merge[x].valid & merge[x].queue = op.queue end) then
      assert op.tag_change "drain ends in a post that was not held as a tag change";
      op.tag_word[op.way].valid := false;
      undefine op.tag_word[op.way].queue;
      c.state := INVALID;
      draining[op.queue] := false;
      ack_out.valid := true;
      ack_out.queue := op.queue;
      delete_pending[op.queue] := false;
      request_out.valid := true;
      request_out.fill := false;
      request_out.queue := op.queue;
      request_out.context := c;
      request_credits := request_credits - 1;
    else
      op.tag_change := false;
    end;

  case DELETE:
    request_reserved := 0;
    ack_reserved := 0;
    op.tag_change := false;
    if c.state = ACTIVE & c.inflight = 0
       & !(exists x: Entry do merge[x].valid & merge[x].queue = op.queue end) then
      c.state := INVALID;
      op.tag_change := true;
      op.tag_word[op.way].valid := false;
      undefine op.tag_word[op.way].queue;
      ack_out.valid := true;
      ack_out.queue := op.queue;
      delete_pending[op.queue] := false;
      request_out.valid := true;
      request_out.fill := false;
      request_out.queue := op.queue;
      request_out.context := c;
      request_credits := request_credits - 1;
    elsif c.state = ACTIVE then
      c.state := DRAINING;
      draining[op.queue] := true;
      for x: Entry do
        if merge[x].valid & merge[x].queue = op.queue then merge[x].selected := true; end;
      end;
    else
      op.writes := false;
      ack_out.valid := true;
      ack_out.queue := op.queue;
      delete_pending[op.queue] := false;
    end;

  case INSTALL:
    op.writes := !op.empty;

  case EVICT:
    op.writes := false;
    if !isundefined(op.queue) then
      request_out.valid := true;
      request_out.fill := false;
      request_out.queue := op.queue;
      request_out.context := c;
      request_credits := request_credits - 1;
      request_reserved := 0;
    end;
    miss[op.miss].state := REQUEST;
  end;

  op.context := c;
  if !op.tag_change then undefine op.tag_word; end;
  if op.kind != EVICT & op.writes then truth[op.queue] := c; end;
end;

function ListOf(k: Kind): List;
begin
  if k = POST then return POSTS; else return GENERAL; end;
end;

-- a parked capsule gives up its command and merge places
procedure Park(var op: Operation; position: 0 .. LIST_PLACES);
var m: Miss; l: List;
begin
  m := EntryOf(op.queue);
  l := ListOf(op.kind);
  assert PlacesUsed() < PARKED_PLACES & parked[m][l].count < LIST_PLACES "no parked place left";
  for i: 1 .. LIST_PLACES - 1 do
    if LIST_PLACES - i >= position + 1 & LIST_PLACES - i <= parked[m][l].count then
      parked[m][l].item[LIST_PLACES - i] := parked[m][l].item[LIST_PLACES - i - 1];
    end;
  end;
  undefine parked[m][l].item[position];
  parked[m][l].item[position].kind := op.kind;
  if op.kind = CAPSULE then
    parked[m][l].item[position].seq := op.seq;
    command_reserved := command_reserved - 1;
    merge_reserved := merge_reserved - 1;
  end;
  if op.kind = POST then
    parked[m][l].item[position].entry := op.entry;
    merge[op.entry].parked := true;
    cqe_reserved := cqe_reserved - merge[op.entry].count;
  end;
  if op.tag_change then
    request_reserved := 0;
    ack_reserved := 0;
  end;
  parked[m][l].count := parked[m][l].count + 1;
  undefine op;
  op.valid := false;
end;

ruleset b: Blocked do
startstate
var first: boolean;
begin
  if OUTPUT_MODES = 1 then blocked := COMMANDS; else blocked := b; end;
  undefine tags;
  undefine contexts;
  undefine stage;
  undefine miss;
  undefine parked;
  undefine merge;
  undefine capsule_in;
  undefine completion_in;
  undefine delete_in;
  undefine fill_in;
  undefine command_out;
  undefine cqe_out;
  undefine ack_out;
  undefine request_out;
  undefine store;
  undefine backend;
  undefine outcome;
  undefine expected;
  first := true;
  for q: Queue do
    store[q].owner := true;
    store[q].context := Active();
    truth[q] := Active();
    draining[q] := false;
    delete_pending[q] := false;
    backend[q].valid := false;
    expected[q].count := 0;
    last_dispatched[q] := 0;
  end;

  -- two queues cached, the first with one command in flight
  for w: Way do tags[w].valid := false; end;
  for q: Queue do
    for w: Way do
      if store[q].owner & !tags[w].valid & (w = 0 | tags[0].queue != q) then
        if w = 1 | first then
          tags[w].valid := true;
          tags[w].queue := q;
          contexts[w] := Active();
          store[q].owner := false;
          undefine store[q].context;
          if first then
            contexts[w].sq_tail := 1;
            contexts[w].inflight := 1;
            truth[q] := contexts[w];
            backend[q].valid := true;
            backend[q].seq := 0;
            outcome[0] := DISPATCHED;
            last_dispatched[q] := 1;
            first := false;
          end;
        end;
      end;
    end;
  end;

  for s: Seq do
    if isundefined(outcome[s]) then outcome[s] := UNSENT; end;
  end;
  capsules_sent := 1;
  deletes_sent := 0;

  for s: Stage do stage[s].valid := false; end;
  for m: Miss do miss[m].state := FREE; end;
  for m: Miss do
    for l: List do parked[m][l].count := 0; end;
  end;
  parked_reserved := 0;
  for e: Entry do merge[e].valid := false; end;
  command_reserved := 0;
  merge_reserved := 0;
  cqe_reserved := 0;
  request_reserved := 0;
  ack_reserved := 0;
  capsule_in.valid := false;
  completion_in.valid := false;
  delete_in.valid := false;
  fill_in.valid := false;
  command_out.valid := false;
  cqe_out.count := 0;
  ack_out.valid := false;
  request_out.valid := false;
  request_credits := 1;
  fill_credits := 1;
end;
end;

-- environment

ruleset q: Queue do
  rule "capsule arrives"
    !capsule_in.valid & capsules_sent < CAPSULES
  ==>
  begin
    capsule_in.valid := true;
    capsule_in.queue := q;
    capsule_in.seq := capsules_sent;
    outcome[capsules_sent] := SENT;
    capsules_sent := capsules_sent + 1;
  end;

  rule "delete arrives"
    !delete_in.valid & deletes_sent < DELETES
  ==>
  begin
    delete_in.valid := true;
    delete_in.queue := q;
    delete_pending[q] := true;
    deletes_sent := deletes_sent + 1;
  end;

  rule "backend completes"
    backend[q].valid & !completion_in.valid
  ==>
  begin
    completion_in.valid := true;
    completion_in.queue := q;
    completion_in.seq := backend[q].seq;
    undefine backend[q];
    backend[q].valid := false;
  end;
end;

rule "backend takes command"
  blocked != COMMANDS & command_out.valid
  & !backend[command_out.queue].valid
==>
begin
  backend[command_out.queue].valid := true;
  backend[command_out.queue].seq := command_out.seq;
  undefine command_out;
  command_out.valid := false;
end;

rule "transport takes completion queue entry"
  cqe_out.count > 0
==>
var q: Queue; seq: Seq;
begin
  q := cqe_out.queue[0];
  seq := cqe_out.seq[0];
  if expected[q].count = 0 then error "completion queue entry that no command expects"; end;
  assert expected[q].seq[0] = seq "completion queue entries of one queue out of order";
  outcome[seq] := DONE;
  for i: 0 .. CAPSULES - 2 do
    if i + 1 < expected[q].count then expected[q].seq[i] := expected[q].seq[i + 1]; end;
  end;
  expected[q].count := expected[q].count - 1;
  undefine expected[q].seq[expected[q].count];
  for i: 0 .. CQE_PLACES - 2 do
    if i + 1 < cqe_out.count then
      cqe_out.queue[i] := cqe_out.queue[i + 1];
      cqe_out.seq[i] := cqe_out.seq[i + 1];
    end;
  end;
  cqe_out.count := cqe_out.count - 1;
  undefine cqe_out.queue[cqe_out.count];
  undefine cqe_out.seq[cqe_out.count];
end;

rule "admin takes acknowledgement"
  ack_out.valid
==>
begin
  undefine ack_out;
  ack_out.valid := false;
end;

rule "fabric takes request"
  request_out.valid & (!request_out.fill | (fill_credits > 0 & !fill_in.valid))
==>
var q: Queue;
begin
  q := request_out.queue;
  if request_out.fill then
    if !store[q].owner then error "fill request before the eviction of its queue"; end;
    fill_in.valid := true;
    fill_in.queue := q;
    fill_in.context := store[q].context;
    fill_credits := 0;
    store[q].owner := false;
    undefine store[q].context;
  else
    if store[q].owner then error "eviction of a context that the store holds"; end;
    store[q].owner := true;
    store[q].context := request_out.context;
  end;
  undefine request_out;
  request_out.valid := false;
  request_credits := 1;
end;

ruleset m: Miss do
  rule "slice sends fill request"
    miss[m].state = REQUEST & request_credits > 0 & !request_out.valid & request_reserved = 0
  ==>
  begin
    request_out.valid := true;
    request_out.fill := true;
    request_out.queue := miss[m].queue;
    request_credits := 0;
    miss[m].state := WAIT_FILL;
  end;
end;

ruleset e: Entry do
  rule "merge entry selected"
    merge[e].valid & !merge[e].selected
    & !(exists x: Entry do merge[x].valid & !merge[x].selected & merge[x].queue = merge[e].queue
          & merge[x].age < merge[e].age end)
  ==>
  begin
    merge[e].selected := true;
  end;
end;

-- one core clock edge

ruleset choice: Choice; victim: Way; index: Miss; list: List do
  rule "clock"
    (Ready(choice, victim, index, list)
       | (choice = NO_ISSUE & victim = 0 & index = 0 & list = GENERAL
          & (PipelineBusy() | CompletionReady())
          & !(exists c: Choice do exists v: Way do exists m: Miss do exists l: List do
                c != NO_ISSUE & Ready(c, v, m, l) end end end end)))
  ==>
  var
    s2: Operation; s3: Operation; s4: Operation; s5: Operation;
    issued: Operation;
    hit: boolean; way: Way; unknown: boolean;
    reject_inserted: boolean; e: Entry; p: ParkedOperation;
    owner: Miss; l: List;
  begin
    reject_inserted := false;

    -- S4 write, leaving for the cycle after S4
    s5 := stage[4];
    if s5.valid & s5.kind != EVICT then
      if s5.writes then contexts[s5.way] := s5.context; end;
      if s5.tag_change then
        -- the tag macro has no write mask, so the whole set word is written
        tags := s5.tag_word;
        if s5.kind = INSTALL then
          miss[s5.miss].state := REPLAY;
          miss[s5.miss].empty := s5.empty;
        else
          undefine contexts[s5.way];
          -- operations still parked on the queue need its INVALID record filled again
          for m: Miss do
            if miss[m].state = REPLAY & miss[m].queue = s5.queue then
              if ParkedOn(m)
                 | (exists s: Stage do s <= 2 & stage[s].valid & stage[s].replay
                      & stage[s].miss = m end) then
                miss[m].state := REQUEST;
                for x: List do miss[m].returned[x] := 0; end;
              else
                miss[m].state := RESERVED;
                undefine miss[m].way;
              end;
            end;
          end;
        end;
      end;
    end;

    -- S3 update, with the loop from the previous S3 result
    s4 := stage[3];
    if s4.valid then
      if stage[4].valid & stage[4].kind != EVICT & s4.kind != INSTALL & !s4.empty
         & s4.kind != EVICT & stage[4].queue = s4.queue & stage[4].writes then
        s4.context := stage[4].context;
      end;
      if s4.kind = CAPSULE & (s4.context.state = DRAINING | s4.context.inflight = DEPTH)
         & s4.context.state != INVALID then
        reject_inserted := true;
      end;
      if s4.kind != INSTALL & s4.kind != EVICT then
        if s4.empty then
          if truth[s4.queue].state != INVALID then error "entry filled empty for a queue that exists"; end;
        elsif s4.context != truth[s4.queue] then
          error "update starts from a stale context";
        end;
      end;
      Update(s4);
    end;

    -- S2 lookup, forwarding from two and three stages ahead
    s3 := stage[2];
    if s3.valid & s3.tag_change then
      s3.tag_word := tags;
      if s3.kind = INSTALL then
        s3.tag_word[s3.way].valid := !s3.empty;
        s3.tag_word[s3.way].queue := s3.queue;
        if s3.empty then undefine s3.tag_word[s3.way].queue; end;
      end;
    end;
    if s3.valid then
      switch s3.kind
      case INSTALL:
        assert fill_in.context = truth[s3.queue] "fill brings a stale context";
        -- an INVALID record is not cached, and the store keeps it
        if s3.empty then
          store[s3.queue].owner := true;
          store[s3.queue].context := fill_in.context;
        else
          s3.context := fill_in.context;
        end;
        undefine fill_in;
        fill_in.valid := false;
        fill_credits := 1;
      case EVICT:
        if stage[5].valid & stage[5].writes & stage[5].way = s3.way then
          error "eviction read collides with a write to its way";
        end;
        if !isundefined(s3.queue) then
          s3.context := contexts[s3.way];
          if s3.context != truth[s3.queue] then error "eviction carries a stale context"; end;
        end;
      else
        if s3.replay & s3.empty then
          s3.context := Empty();
          parked_reserved := parked_reserved - 1;
        else
        -- a victim way keeps its old tag until the install, so it is left out of the compare
        hit := false;
        for x: Way do
          if tags[x].valid & tags[x].queue = s3.queue & !Victim(x) then
            hit := true;
            way := x;
          end;
        end;
        for s: Stage do
          if s >= 3 & s <= 4 & stage[s].valid & stage[s].kind = INSTALL then
            if stage[s].queue = s3.queue & !stage[s].empty then
              hit := true;
              way := stage[s].way;
            elsif hit & way = stage[s].way then
              hit := false;
            end;
          end;
        end;
        for m: Miss do
          if Outstanding(m) & miss[m].queue = s3.queue & !s3.replay then hit := false; end;
        end;

        if hit then
          s3.way := way;
          unknown := stage[5].valid & stage[5].writes & stage[5].way = way & stage[5].kind != EVICT;
          if tags[way].valid & tags[way].queue = s3.queue then
            s3.context := contexts[way];
          end;
          if stage[5].valid & stage[5].writes & stage[5].kind != EVICT & stage[5].queue = s3.queue then
            s3.context := stage[5].context;
            unknown := false;
          end;
          if stage[4].valid & stage[4].writes & stage[4].kind != EVICT & stage[4].queue = s3.queue then
            s3.context := stage[4].context;
            unknown := false;
          end;
          if unknown then error "lookup uses a context read in the cycle of its write"; end;
          parked_reserved := parked_reserved - 1;
        else
          if !HasEntry(s3.queue) then error "lookup misses with no miss entry for its queue"; end;
          owner := EntryOf(s3.queue);
          if miss[owner].state = RESERVED then miss[owner].state := ALLOCATED; end;
          parked_reserved := parked_reserved - 1;
          l := ListOf(s3.kind);
          if s3.replay then
            -- the fill request may already have left
            assert miss[owner].state = REQUEST | miss[owner].state = WAIT_FILL
              "replayed operation misses";
            Park(s3, miss[owner].returned[l]);
            miss[owner].returned[l] := miss[owner].returned[l] + 1;
          else
            Park(s3, parked[owner][l].count);
          end;
        end;
        end;
      end;
    end;

    s2 := stage[1];

    -- S1 issue
    undefine issued;
    issued.valid := false;
    switch choice
    case NO_ISSUE:
    case ISSUE_INSTALL:
      issued.valid := true;
      issued.kind := INSTALL;
      issued.replay := false;
      issued.queue := miss[index].queue;
      issued.miss := index;
      issued.way := miss[index].way;
      issued.empty := fill_in.context.state = INVALID;
      issued.tag_change := true;
      miss[index].state := INSTALLING;
    case ISSUE_EVICT:
      issued.valid := true;
      issued.kind := EVICT;
      issued.replay := false;
      issued.empty := false;
      issued.way := victim;
      issued.tag_change := false;
      if tags[victim].valid then
        issued.queue := tags[victim].queue;
        request_reserved := 1;
      end;
      issued.miss := index;
      miss[index].way := victim;
      miss[index].state := EVICTING;
    case ISSUE_POST:
      e := OldestSelected();
      issued.valid := true;
      issued.kind := POST;
      issued.replay := false;
      issued.empty := false;
      issued.queue := merge[e].queue;
      issued.entry := e;
      issued.tag_change := MayEndDrain(merge[e].queue);
      cqe_reserved := cqe_reserved + merge[e].count;
      if issued.tag_change then
        request_reserved := 1;
        ack_reserved := 1;
      end;
      merge[e].parked := true;
      TakeMissRoom(merge[e].queue);
    case ISSUE_DELETE:
      issued.valid := true;
      issued.kind := DELETE;
      issued.replay := false;
      issued.empty := false;
      issued.queue := delete_in.queue;
      issued.tag_change := true;
      request_reserved := 1;
      ack_reserved := 1;
      TakeMissRoom(delete_in.queue);
      undefine delete_in;
      delete_in.valid := false;
    case ISSUE_CAPSULE:
      issued.valid := true;
      issued.kind := CAPSULE;
      issued.replay := false;
      issued.empty := false;
      issued.queue := capsule_in.queue;
      issued.seq := capsule_in.seq;
      issued.tag_change := false;
      command_reserved := 1;
      merge_reserved := merge_reserved + 1;
      TakeMissRoom(capsule_in.queue);
      undefine capsule_in;
      capsule_in.valid := false;
    case ISSUE_REPLAY:
      p := parked[index][list].item[0];
      for i: 0 .. LIST_PLACES - 2 do
        if i + 1 < parked[index][list].count then
          parked[index][list].item[i] := parked[index][list].item[i + 1];
        end;
      end;
      parked[index][list].count := parked[index][list].count - 1;
      undefine parked[index][list].item[parked[index][list].count];
      parked_reserved := parked_reserved + 1;
      issued.valid := true;
      issued.kind := p.kind;
      issued.replay := true;
      issued.empty := miss[index].empty;
      issued.queue := miss[index].queue;
      issued.miss := index;
      issued.tag_change := false;
      if p.kind = CAPSULE then
        issued.seq := p.seq;
        command_reserved := 1;
        merge_reserved := merge_reserved + 1;
      end;
      if p.kind = POST then
        issued.entry := p.entry;
        cqe_reserved := cqe_reserved + merge[p.entry].count;
        issued.tag_change := MayEndDrain(miss[index].queue);
      end;
      if p.kind = DELETE then issued.tag_change := true; end;
      if issued.tag_change then
        request_reserved := 1;
        ack_reserved := 1;
      end;
    end;

    -- the entry retires once its last replay has passed lookup, so that a newer
    -- operation of its queue still in S1 or S2 parks behind the replays
    for m: Miss do
      if miss[m].state = REPLAY & !ParkedOn(m) & !(choice = ISSUE_REPLAY & index = m)
         & !(stage[1].valid & stage[1].replay & stage[1].miss = m) then
        miss[m].state := RESERVED;
        miss[m].empty := false;
        undefine miss[m].way;
        for x: List do miss[m].returned[x] := 0; end;
      end;
    end;

    -- a reservation lapses once no lookup of its queue can still miss
    for m: Miss do
      if miss[m].state = RESERVED then
        if !(exists s: Stage do s <= 2 & (s = 1 ? issued.valid : s2.valid)
               & (s = 1 ? issued.kind != INSTALL & issued.kind != EVICT & issued.queue = miss[m].queue
                        : s2.kind != INSTALL & s2.kind != EVICT & s2.queue = miss[m].queue) end) then
          undefine miss[m];
          miss[m].state := FREE;
        end;
      end;
    end;

    stage[5] := s5;
    stage[4] := s4;
    stage[3] := s3;
    stage[2] := s2;
    stage[1] := issued;
    for s: Stage do
      if !stage[s].valid then undefine stage[s]; stage[s].valid := false; end;
    end;

    -- S0 completion insert, when S3 inserts no reject
    if !reject_inserted & CompletionReady() then
      Insert(completion_in.queue, completion_in.seq, false);
      undefine completion_in;
      completion_in.valid := false;
    end;
  end;
end;

-- a capsule parked at the head of its list needs the blocked command output
function WaitsForCommand(m: Miss): boolean;
begin
  return miss[m].state = REPLAY & parked[m][POSTS].count = 0 & parked[m][GENERAL].count > 0
         & parked[m][GENERAL].item[0].kind = CAPSULE;
end;

-- a stop is legal only when nothing is left but work for the blocked output
rule "all work finished"
  !PipelineBusy()
  & (forall m: Miss do miss[m].state = FREE | (blocked = COMMANDS & WaitsForCommand(m)) end)
  & !completion_in.valid & cqe_out.count = 0 & !ack_out.valid & !request_out.valid
  & !fill_in.valid & (forall e: Entry do !merge[e].valid end)
  & (forall q: Queue do !backend[q].valid end)
  & (blocked = COMMANDS
     | (capsules_sent = CAPSULES & deletes_sent = DELETES & !capsule_in.valid & !delete_in.valid
        & !command_out.valid))
==>
begin
  if blocked = NOTHING then
    for s: Seq do
      assert outcome[s] = DONE | outcome[s] = DROPPED "a capsule never completed";
    end;
    for q: Queue do
      assert !delete_pending[q] "a delete was never acknowledged";
    end;
  end;
end;

-- a tag stops holding its context once the eviction or write-back has left
function TagOwns(w: Way): boolean;
begin
  if exists m: Miss do
       (miss[m].state = REQUEST | miss[m].state = WAIT_FILL | miss[m].state = INSTALLING)
       & miss[m].way = w end then
    return false;
  end;
  return !(stage[4].valid & stage[4].tag_change & stage[4].kind != INSTALL & stage[4].way = w);
end;

-- both installs to one set stay visible
invariant "each queue cached at most once"
  !(tags[0].valid & tags[1].valid & tags[0].queue = tags[1].queue & !Victim(0) & !Victim(1));

ruleset q: Queue do
  invariant "one owner per queue"
    ((store[q].owner ? 1 : 0)
       + ((tags[0].valid & tags[0].queue = q & TagOwns(0)) ? 1 : 0)
       + ((tags[1].valid & tags[1].queue = q & TagOwns(1)) ? 1 : 0)
       + ((request_out.valid & !request_out.fill & request_out.queue = q) ? 1 : 0)
       + ((fill_in.valid & fill_in.queue = q) ? 1 : 0)
       + ((exists s: Stage do s >= 3 & s <= 4 & stage[s].valid & stage[s].kind = INSTALL
             & !stage[s].empty & stage[s].queue = q end) ? 1 : 0)
       = 1);
end;

ruleset m: Miss do
  invariant "a busy miss owns its parked operations"
    ParkedOn(m) -> miss[m].state != FREE;
end;

-- posts and deletes always find an entry that no capsule holds
invariant "one miss entry never holds a capsule"
  exists m: Miss do !HoldsCapsule(m) end;
