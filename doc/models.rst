Protocol models
===============

The ordering and replay rules of a slice are checked by two Murphi models in
``model/``. The message model holds one slice with the transport, the backend,
the fabric and the admin port around it, and treats every operation as one
atomic step. The pipeline model holds the slice pipeline S1 to S4 cycle by
cycle with its tables. Both are explored exhaustively at the smallest size at
which requests collide, and both stop with an error on a state that no rule can
leave unless all work has finished.

``make -C model`` generates each verifier with rumur (Debian package
``rumur``), compiles it with ``-O2 -mcx16`` and runs it with four threads. The
run is not part of CI. Build products go to ``build/model/``. A model whose run
passes five minutes must be cut down, and this manual updated with what was
left out. The target also runs the message model with an unordered fabric
(``messages_unordered``, see Fabric ordering). That run passes only when the
verifier reports a stale context installed, so the data check is seen to fail
in every run of the target.

Message model
-------------

Two queues map to one set of one way, so every operation on one queue evicts
the other. Each component is a small state machine, and a message that its
receiver does not expect in its current state is an error (for example fill
data with no fill outstanding, an eviction of a context that the store holds,
a completion for a free slot, or an acknowledgement that no event waits for).

==========================  ===================================================
Part                        Modelled as
==========================  ===================================================
transport                   sends up to two capsules per queue, takes
                            completion queue entries in a queue of two places
backend                     one place, takes a command only when it is empty,
                            completes in any order
fabric                      backing store per queue, one request credit and one
                            fill credit, up to three accepted requests waiting
                            to be performed
admin                       two events, each a create or a delete of either
                            queue, acknowledged through a one-place channel,
                            taken by the slice one at a time
slice cache                 one line (queue, context)
ordering slots              two
miss handling               two entries, one fill at a time, a list of posts
                            and a list of capsules and admin events per entry,
                            three parked places with two kept for posts and
                            deletes
merge buffer                one entry, up to two folded completions
drain tracker               one bit per queue
==========================  ===================================================

A miss entry takes the line when no other fill holds it, and evicts the line's
queue even while an entry of that queue replays. That entry then fetches its
record again. A fill that brings an INVALID record is installed only when a
create is parked on the entry. Otherwise the store keeps the record, the line
stays free and the parked operations replay against an empty INVALID context.
A create that parks on an entry filled empty sends the entry back for the
record.

The queue depth is 1, so a second capsule while one command is in flight is
rejected with SQ full. The queues are a scalarset, so the two are explored up
to symmetry.

The model checks:

* every context is held in exactly one place (line, store, eviction on
  fab_req, fill request in the fabric or fill data in flight),
* every context installed or read equals the last value written for its
  queue,
* a fill request for a queue reaches fab_req only after the fabric has
  accepted the eviction of that queue,
* every capsule is dropped or gets exactly one completion queue entry, every
  admin event exactly one acknowledgement,
* commands of one queue leave in capsule order, and completion queue entries of
  one queue leave in the order their completions and rejects entered the merge
  buffer,
* the phase of every entry matches its position since the queue was created,
* only a queue whose stored record is INVALID replays against an empty context,
* no deadlock.

It leaves out resets and the generation bit, the register ring, credits above
one, the top's request merge (one slice is modelled), more than one way (so no
victim choice), running out of ordering slots, duplicate completions, bad admin
opcodes, and the hold timer, which is replaced by selecting an entry at any
time. A capsule that hits or replays needs only the output that its outcome
uses, and only a capsule that parks needs both a command place and a free
merge entry, as the slice asks of every capsule. The pipeline model holds the
slice's rule.

Pipeline model
--------------

Three queues share one set of two ways, so installs collide and a victim must
be chosen. The model advances S1 to S4 and the cycle after S4 on one clock rule
per cycle, with the arbiter free to pick any operation that may issue. Inputs
and outputs of the slice move between clocks.

==========================  ===================================================
Part                        Modelled as
==========================  ===================================================
tag array                   one set word of two entries (valid, queue), read in
                            S1, written whole in S4
context store               one context per way, read in S1, written in S4; a
                            read of a way written at the same edge is unknown
forwarding                  from the operations in S4 and in the cycle after S4
                            into S2, and the loop from the previous S3 result
                            into S3
miss table                  two entries, each with a list of posts and a list
                            of capsules and deletes, four parked places (two
                            kept for posts and deletes), victim way chosen at
                            eviction issue
merge buffer                two entries, up to two folded completions
drain tracker               one bit per queue
outputs                     command, completion queue entries (two places),
                            fabric request (one credit), acknowledgement
==========================  ===================================================

Two ways start cached, one of them with a command in flight. The environment
sends two more capsules to any queues and one delete. The model runs once with
every output draining and once with the command output blocked for good.

At that size a capsule parks only while at most one place is in use, so two
entries can never hold capsules whatever the entry rule, and the rule that
keeps one entry free of capsules is not exercised. A second run
(``pipeline_blocked``) therefore explores the blocked command output alone
with three capsules sent and five parked places. The Makefile makes it from
``pipeline.m`` by changing CAPSULES, PARKED_PLACES, LIST_PLACES and
OUTPUT_MODES.

The stalls and bypasses are those of the specification's pipeline rules:

* an operation pins the way it uses from issue until the cycle after its S4
  write, and a pinned way is never a victim,
* S2 sees a miss-table entry allocated by the operation in S3, and a lookup of
  a queue with an outstanding entry parks behind it,
* at most one operation that may change the tag word is between S1 and S4, a
  lookup takes the new word from S3 and S4, and no operation issues in the
  cycle of a tag write (the tag macro is single-port),
* a miss entry replays each of its two lists in arrival order, independently
  of the other, and new operations of its queue park behind them,
* an operation issues only when the tables it may need and its outputs have
  room, and a capsule or replayed capsule only with a command place and a free
  merge entry, both of which a capsule gives up when it parks,
* a capsule needs two parked places left over for posts and deletes, and one
  that would start a miss or be the first capsule on an entry needs both miss
  entries free, so one entry never holds a capsule,
* a fill that brings an INVALID record rewrites the tag word with its way
  invalid and writes no context, and the entry's operations replay against an
  empty INVALID context.

The model checks:

* every context is held in exactly one place, and no two unreserved ways hold
  the same queue (both installs stay present),
* every update starts from the last value written for its queue, and no lookup
  or eviction uses a read taken in the cycle of a write to its way,
* commands of one queue leave in capsule order, completion queue entries of one
  queue in merge-insert order,
* no post reaches an INVALID queue, and the in-flight count never goes below
  zero,
* only a queue whose stored record is INVALID replays against an empty context,
* one miss entry never holds a capsule,
* no deadlock, and with the command output blocked every completion still
  posts. A run with the command output blocked may stop with capsules parked,
  and deletes behind them, on entries whose list of posts is empty.

It leaves out create (so the install of an INVALID record for a parked create
and the second fetch for a create that parks on an entry filled empty), the
ordering slot table and its port conflict with issue, register accesses, the
rotating priority (any order is explored), the hold timer, the queue state
bits in the tag entry, a blocked completion queue entry output, resets, and
queue depths above 1. The slice's separate allocate operation, which sends the
eviction and fill request as one request, is modelled as an eviction
operation followed by the fill request. The slice's reject queue in front of
the merge buffer is modelled as a free merge entry. A replaying entry's way is
never a victim, where the slice takes it last. With two miss entries, two
capsules for one cold queue are never between S1 and S2 together, so R2 is
exercised by a post or delete that follows a capsule.

Fabric ordering
---------------

An eviction is not acknowledged, so a slice can send a fill request for a queue
while the fabric has not yet written that queue's eviction to the store. The
message model therefore separates the fabric's acceptance of a request on
fab_req, which returns the request credit, from the request being performed at
the store. Accepted requests wait in acceptance order. Three can wait, and the
slice never has more outstanding (a run with four places reaches the same
states). The pipeline model performs each request as the fabric takes it.

The constant FABRIC_ORDERED selects the fabric.

==============  =================================  ==================================
FABRIC_ORDERED  Run                                Request performed next
==============  =================================  ==================================
true            ``messages``                       any accepted request with no older
                                                   accepted request of its queue
false           ``messages_unordered``             any accepted request
==============  =================================  ==================================

In both, requests of the two queues pass each other. For the ownership check
the store owns a record from the time the fabric accepts its eviction, and a
fill request holds the record from its acceptance until it is performed. The
fabric side is checked by comparing every installed context with the last
value written. The block side is checked at fab_req. A fill request may
appear there only while the store owns its queue's record, which holds only
after the fabric has accepted the last eviction of the queue.

With FABRIC_ORDERED false the one-thread run stops after 16 steps:

#. A delete of idle queue B misses. B is filled, and the delete writes it back
   as INVALID. The fabric accepts the write-back.
#. A capsule for B misses, and its fill request is accepted behind the
   write-back.
#. The fabric performs the fill read first and returns B's older ACTIVE record.
#. The slice installs it, so a deleted queue is cached as ACTIVE and its
   capsule would be dispatched instead of dropped.

With admin events held off in a copy of the model, the shortest trace has 28
steps and shows the same fault on the pointers:

#. A capsule for B is dispatched (sq_tail 1, inflight 1).
#. A capsule for A misses and evicts B. The fabric accepts the eviction.
#. B's completion is merged, and its post misses behind A's fill. A's fill
   read passes B's eviction, which is allowed because the queues differ.
#. The post's miss evicts A, and B's fill request is accepted behind both
   evictions.
#. The fabric performs B's fill read first and returns sq_tail 0 and
   inflight 0, which the slice installs while the command is still in flight.

The models take the rule that the fabric performs the requests of one queue in
the order it accepted them from fab_req, and that the block presents a slice's
requests on fab_req in the order the slice sent them. With FABRIC_ORDERED true
the model passes. The top's request merge must keep each slice's order, and
this is not checked because the model holds one slice.

Decisions
---------

The specification leaves these points open, and the models take the following
rules.

#. A capsule reserves a command place and a free merge entry at issue and at
   replay, whatever its outcome turns out to be, and gives both up when it
   parks. Posts, deletes and creates check their outputs again when they
   replay, because those outputs drain without help from the slice.
#. A lookup reserves, at issue, a parked place and, unless its queue already
   has one, a miss entry, and releases both in S2 on a hit. An entry holds a
   capsule while one is parked on it or while a replayed capsule is before S2,
   as the slice counts its list lengths. A capsule still on its way to park
   does not count.
#. A create takes the miss path like any other operation to learn the queue
   state.
#. In the message model the slice takes one admin event at a time, so at most
   one is parked. A miss may evict the line of a replaying entry, because the
   line is the only way, and that entry fetches its record again.
#. The tag entry holds valid and queue. The queue state lives in the context,
   so a delete that starts a drain does not change the tag word.
#. An install, a delete and a post that may end a drain are the operations
   that may change the tag word. A post may end a drain when its queue is
   draining or a delete of its queue is between S1 and S4.
#. An operation that is already past S2 when an invalidation of its queue is
   written takes the INVALID context through the S3 loop (a capsule is dropped,
   a delete is acknowledged with status 2). One whose lookup comes after the tag
   write misses and is parked again.
#. The victim way is chosen when the eviction issues, among ways that are
   neither pinned nor reserved by another miss entry.
#. A post keeps its merge entry until its S3. Selected entries issue oldest
   first.
#. A completion enters the merge buffer from S0 in any cycle in which S3
   inserts no reject.
#. The fabric returns a request credit when it accepts a request, performs the
   requests of one queue in the order it accepted them, and sends fill data
   only against a fill credit.
#. In the pipeline model an invalidation sends a replaying entry back to its
   fill request at the S4 write when replays of the queue are still pending.
   A replay still in S1 or S2 then misses and parks at the front of its list,
   possibly after the fill request has left. The slice makes the same change
   at the replay's lookup miss instead.

The first version of the models took four rules that the specification has
since replaced. A parked capsule kept its command and merge places (see M2),
a miss entry and a parked place were kept for posts and deletes by class, a
filled INVALID record was installed like any context, and a create of a
DRAINING queue waited in the admin unit until the drain ended. The models now
follow the specification's departures instead.

Findings
--------

Each finding below is a counterexample that a model produced, and the rule
that removed it. M3 comes from the run with FABRIC_ORDERED false, the others
from the first version of the models. Each should become a directed
testbench case.

=====  ====================================  ==================================  =====================================
Ref    Counterexample                        Rule adopted                        Testbench case
=====  ====================================  ==================================  =====================================
M1     A delete of an idle queue replays     When an invalidation empties the    Park a delete of an idle uncached
       from the miss table and writes the    line of a replaying entry, the      queue and a capsule for it behind the
       queue back. The capsule parked        entry sends a new fill request if   fill. Expect ack status 0, one
       behind it then replays onto an        operations are still parked, and    eviction of the INVALID record, a
       empty line.                           retires otherwise.                  second fill request for the queue,
                                                                                 and the capsule counted in
                                                                                 CNT_INVALID.
M2     Deadlock. A capsule parked on a       At first, a parked capsule kept     Fill every merge entry with posts of
       queue whose SQ is full replays        its command place and merge place   evicted queues behind a parked
       after the fill and needs a merge      reserved. This is superseded by     capsule whose SQ is full, with a
       entry for its reject, but the only    separate lists for posts and for    backend that takes a command only
       entry is held by a post parked        capsules and admin events, which    after its completion is taken.
       behind it on the same miss entry.     replay independently.               Expect no hang.
M3     A fill read passes an accepted        The fabric performs the requests    Return no request credit while queue
       eviction of its queue. Queue B is     of one queue in the order it        B, with a command in flight, is
       evicted with a command in flight,     accepted them from fab_req, and     evicted and missed on again. Expect
       its post misses, and the fill         the block keeps each slice's order  B's eviction on fab_req before its
       returns sq_tail 0 and inflight 0,     up to fab_req.                      fill request. The fabric model
       which the slice installs.                                                 answers a fill from the last eviction
                                                                                 it accepted.
P1     A post issues one to three cycles     A post is a possible tag change     Delete a queue with one command in
       behind a delete of its queue. The     while a delete of its queue is      flight and return the completion so
       drain tracker is written in the       between S1 and S4 (decision 6).     that its post issues 1, 2 and 3
       delete's S3, so the post is not                                           cycles after the delete. Expect one
       held as a tag change, yet it ends                                         write-back, one ack, and a fill to
       the drain and rewrites the tag                                            the same set in the next cycles
       word.                                                                     installed intact.
P2     A capsule for a DRAINING queue is     A queue leaves DRAINING, and a      Delete a queue with one command in
       rejected after the entry holding      delete of an ACTIVE queue with      flight, and send a capsule after the
       the last completion was selected,     inflight 0 invalidates at once,     completion's entry is selected.
       so the reject opens a second          only when no merge entry of the     Expect the reject entry (status
       entry. The first post ends the        queue is pending. Otherwise the     15'h4101) on tr_cqe before the
       drain and the reject's post then      queue drains until the last such    delete's ack. Repeat with an idle
       reaches an INVALID queue. A delete    entry posts.                        queue whose reject is still pending.
       of an idle queue with a reject
       still pending does the same.
P3     An entry that reaches                 An entry is selected in the cycle   MERGE_FOLD_MAX 2 and a long
       MERGE_FOLD_MAX is not selected at     it reaches MERGE_FOLD_MAX,          MERGE_HOLD. Fill one entry with a
       once. A reject opens a younger        selection follows age within a      completion and a reject, then
       entry for the same queue, which is    queue, and posts issue oldest       reject one more capsule. Compare
       selected and posts first.             first.                              tr_cqe order with merge order.
P4     The miss entry retires when its       The entry stays until its last      Park two operations, then send a new
       last parked operation issues. A       replay has passed S2.               operation for the queue so that it
       newer operation of the queue that                                         issues in the cycle before the last
       issued a cycle earlier reaches S2,                                        replay. Compare be_cmd and tr_cqe
       finds no entry, hits and overtakes                                        order with arrival order.
       the replay.
P5     The victim way keeps its old tag      Ways reserved as victims are        Capsule for queue C evicts queue A.
       until the install. The victim         left out of the tag compare.        Before C's fill returns, a post for
       queue is filled again into the                                            A misses and fills A into the other
       other way first, so two ways match                                        way. Then send a capsule for A.
       it. With a lookup that counts any                                         Expect one command, exactly one fill
       match on a reserved way as a miss,                                        request for A, and no second
       a cached queue would miss and be                                          install.
       filled twice.
=====  ====================================  ==================================  =====================================

P1 to P5 need the pipeline model's two miss entries. With a single entry no
two fills are outstanding, two tag changes can never be near each other, and
the tag checks would pass without testing anything.

The four rule changes of the review (two parked lists, the capsule entry
rule, a create of a DRAINING queue answered at once, and INVALID fills left
uncached) brought no counterexample at these sizes. The entry rule is needed,
though. Without it, ``pipeline_blocked`` deadlocks after 24 cycles:

#. A capsule for uncached queue C misses and takes one entry.
#. A delete of cached idle queue B issues, and a capsule for B follows it. The
   delete's lookup reserved the second entry, and the capsule parks there
   after the invalidation.
#. C's fill evicts queue A, which has a command in flight. A second capsule
   for C parks behind the first.
#. The first capsule for C replays and its command fills the blocked output.
#. B's fill brings the INVALID record, the way stays free, and B's capsule
   still needs a command place to replay.
#. A's completion opens a merge entry, and its post needs a miss entry for
   the uncached queue A. Both entries hold capsules that wait for the command
   output, so the post never issues.

It should become a testbench case. Hold be_cmd_ready low after parking
capsules on seven miss entries, one of them behind a delete, then return the
completion of an uncached queue. Expect its entry on tr_cqe.

The pin window of the specification (S1 through the cycle after S4) was kept.
In the model's timing a window ending at S4 is enough, and one ending at S3
lets an eviction read a way in the cycle of its last write.

Results
-------

The table gives one run of ``make -C model`` on the committed models with four
threads (one for ``messages_unordered``). The whole target, generation and
compilation included, took 6 minutes 47 seconds, with a peak of 1.07 GB in the
largest run.

==================  ==========  ===========  ========  ============  ====================
Model               States      Rules fired  Time (s)  State (bits)  Result
==================  ==========  ===========  ========  ============  ====================
messages            12,188,192  52,581,721   68        366           no error
pipeline            10,478,797  27,267,012   184       656           no error
pipeline_blocked    3,865,948   10,942,975   65        770           no error
messages_unordered  5,198       13,833       0         366           stale context
                                                                     installed (expected)
==================  ==========  ===========  ========  ============  ====================

Every check was seen to fail on a copy of a model changed to break it. The
changes were made by hand and are not kept in the repository. The first table
covers the current models.

==================================================  ==========================================
Change                                              Result
==================================================  ==========================================
message model, FABRIC_ORDERED false                 stale context installed (M3), run by make
message model, evictions wait in a victim buffer    fill request on fab_req ahead of the
that fill requests pass                             eviction of its queue (16,906 states)
message model, posts wait behind the other list     deadlock (M2)
message model, no fill installed without a create   entry filled empty for a queue that exists
pipeline, every fill replayed as empty              entry filled empty for a queue that exists
pipeline_blocked, no entry rule for capsules        deadlock in 24 cycles (850,889 states)
pipeline, no entry rule for capsules                no error (11,245,184 states)
==================================================  ==========================================

The entry rule passes at the size of ``pipeline`` for the reason given under
Findings. The invariant that one miss entry never holds a capsule was left out
of the ``pipeline_blocked`` copy, so that the deadlock check is the one that
fails.

The next table was run on the first version of the models and was not
repeated.

=================================================  ===========================================
Change                                             Result
=================================================  ===========================================
message model, no reservation for parked capsules  deadlock (M2)
message model, fill request without eviction       fill installs over a valid line
message model, store ignores evictions             fill brings a stale context
message model, no refill after invalidation        parked operation with no miss entry
pipeline, no forwarding from S4                    update starts from a stale context
pipeline, no forwarding from the cycle after S4    lookup uses a read in the cycle of a write
pipeline, no S3 loop                               update starts from a stale context
pipeline, pins end at S3                           eviction read collides with a write
pipeline, two tag changes in flight                one owner per queue fails (R2)
pipeline, victim ways in the tag compare           one owner per queue fails (P5)
pipeline, post behind a delete not held (P1)       drain ends in a post not held as a tag change
pipeline, drain ignores reject entries (P2)        merge post reaches an INVALID queue
pipeline, entry retires at last issue (P4)         completion queue entries out of order
pipeline, no merge place kept for capsules         merge insert without a free entry
=================================================  ===========================================

Four changes passed. In the message model a delete that ignores a pending
reject entry cannot go wrong, because its single merge entry never holds a
reject while the in-flight count is zero. In the pipeline, pins that end at S4
are enough (see above). Selecting a full entry at once and selecting by age
within a queue each prevent P3 alone, so removing either one passes.

Revisions
---------

Neither model changes for the ECO revision, in which a completion or reject
with a nonzero status is never folded, because the models carry no completion
status and already let a merge entry be chosen to post at any time, which covers
the flushed entry of the error's queue and the error's entry of its own.
