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
left out.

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
                            fill credit, serves requests in order
admin                       two events, each a create or a delete of either
                            queue, acknowledged through a one-place channel
slice cache                 one line (queue, context)
ordering slots              two
miss handling               one fill at a time, two parked places with one
                            kept for posts and deletes
merge buffer                one entry, up to two folded completions
drain tracker               one bit per queue
==========================  ===================================================

The queue depth is 1, so a second capsule while one command is in flight is
rejected with SQ full. The queues are a scalarset, so the two are explored up
to symmetry.

The model checks:

* every context is held in exactly one place (line, store, eviction in flight
  or fill in flight),
* every context read equals the last value written for its queue, and a fill
  never brings a stale context,
* every capsule is dropped or gets exactly one completion queue entry, every
  admin event exactly one acknowledgement,
* commands of one queue leave in capsule order, and completion queue entries of
  one queue leave in the order their completions and rejects entered the merge
  buffer,
* the phase of every entry matches its position since the queue was created,
* no deadlock.

It leaves out resets and the generation bit, the register ring, credits above
one and a fabric that reorders requests, more than one way (so no victim
choice), running out of ordering slots, duplicate completions, bad admin
opcodes, and the hold timer, which is replaced by selecting an entry at any
time.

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
miss table                  two entries (one kept for posts and deletes), two
                            parked places (one kept), victim way chosen at
                            eviction issue
merge buffer                two entries, up to two folded completions
drain tracker               one bit per queue
outputs                     command, completion queue entries (two places),
                            fabric request (one credit), acknowledgement
==========================  ===================================================

Two ways start cached, one of them with a command in flight. The environment
sends three capsules to any queues and one delete. The model runs once with
every output draining and once with the command output blocked for good.

The stalls and bypasses are those of the specification's pipeline rules:

* an operation pins the way it uses from issue until the cycle after its S4
  write, and a pinned way is never a victim,
* S2 sees a miss-table entry allocated by the operation in S3, and a lookup of
  a queue with an outstanding entry parks behind it,
* at most one operation that may change the tag word is between S1 and S4, a
  lookup takes the new word from S3 and S4, and no operation issues in the
  cycle of a tag write (the tag macro is single-port),
* a miss entry replays its parked operations in arrival order and new
  operations of its queue park behind them,
* an operation issues only when the tables it may need and its outputs have
  room, with one miss entry and one parked place kept for posts and deletes.

The model checks:

* every context is held in exactly one place, and no two unreserved ways hold
  the same queue (both installs stay present),
* every update starts from the last value written for its queue, and no lookup
  or eviction uses a read taken in the cycle of a write to its way,
* commands of one queue leave in capsule order, completion queue entries of one
  queue in merge-insert order,
* no post reaches an INVALID queue, and the in-flight count never goes below
  zero,
* no deadlock, and with the command output blocked every completion still
  posts.

It leaves out create, the ordering slot table and its port conflict with issue,
register accesses, the rotating priority (any order is explored), the hold
timer, the queue state bits in the tag entry, a blocked completion queue entry
output, resets, and queue depths above 1.

Decisions
---------

The specification leaves these points open, and the models take the following
rules.

#. A capsule keeps a command place and a merge-buffer place reserved from
   issue until it leaves S3, including the time it is parked. Posts, deletes and
   creates check their outputs again when they replay, because those outputs
   drain without help from the slice.
#. A lookup reserves, at issue, a parked place and a miss entry of its class
   unless its queue already has one, and releases both in S2 on a hit.
#. A create takes the miss path like any other operation to learn the queue
   state. A filled INVALID record is installed like any context and written
   back when evicted.
#. A create that finds its queue DRAINING waits in one register of the admin
   unit and issues again when the drain ends.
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
#. The fabric takes requests in order, returns a request credit when it takes
   a request, and sends fill data only against a fill credit.

Findings
--------

Each finding below is a counterexample that the first version of a model
produced, and the rule that removed it. Each should become a directed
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
M2     Deadlock. A capsule parked on a       A parked capsule keeps its          Fill every merge entry with posts of
       queue whose SQ is full replays        command place and merge place       evicted queues behind a parked
       after the fill and needs a merge      reserved (decision 1).              capsule whose SQ is full, with a
       entry for its reject, but the only                                        backend that takes a command only
       entry is held by a post parked                                            after its completion is taken.
       behind it on the same miss entry.                                         Expect no hang.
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

The pin window of the specification (S1 through the cycle after S4) was kept.
In the model's timing a window ending at S4 is enough, and one ending at S3
lets an eviction read a way in the cycle of its last write.

Results
-------

The table gives one run of ``make -C model`` on the committed models with four
threads. The whole target, generation and compilation included, took 2 minutes
26 seconds.

==========  =========  ===========  ========  ===========  ========
Model       States     Rules fired  Time (s)  Peak memory  Result
==========  =========  ===========  ========  ===========  ========
messages    1,328,621  4,553,528    3         72 MB        no error
pipeline    9,532,383  25,134,152   113       850 MB       no error
==========  =========  ===========  ========  ===========  ========

Every check was seen to fail on a copy of a model changed to break it. The
changes were made by hand and are not kept in the repository.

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
