Chestnut-QPC interface
======================

This manual gives what is seen at the ports and registers of qpc_top and of its
partition qpc_slice, the formats of every bus, the ordering guarantees, and what
each reset does. A testbench that follows it needs no other document. The
design's structure and its reasons are in the specification.

Conventions
-----------

Every core-clock interface of the top is valid/ready: a transfer happens on a
rising edge of core_clk at which valid and ready are both high. Valid never
waits for ready, and data is held while valid is high and ready is low. The two
fabric channels use credits, and the register ring has no backpressure.

Bit ranges are given as [msb:lsb]. Reserved fields are driven as zero and
ignored on input. A queue ID (qid) is 14 bits. Times are in core_clk cycles
unless stated.

Top ports
---------

=================  =====  =====  =========  ========  ===========================================
Port               Dir    Width  Edge       Clock     Meaning
=================  =====  =====  =========  ========  ===========================================
core_clk           in     1      south      core_clk  890 MHz core clock
ring_clk           in     1      south      ring_clk  200 MHz register ring clock, asynchronous
scan_clk           in     1      south      scan_clk  100 MHz shift clock
core_rst_n         in     1      south      async     core reset, low active
ring_rst_n         in     1      south      async     ring reset, low active
test_mode          in     1      south      static    1 selects scan_clk for both clock domains
scan_en            in     1      south      scan_clk  1 shifts the scan chains
scan_in            in     8      south      scan_clk  scan chain inputs
scan_out           out    8      south      scan_clk  scan chain outputs
tr_cap_valid       in     1      west       core_clk  capsule descriptor valid
tr_cap_ready       out    1      west       core_clk  capsule descriptor accepted
tr_cap_data        in     128    west       core_clk  capsule descriptor
tr_cqe_valid       out    1      west       core_clk  completion queue entry valid
tr_cqe_ready       in     1      west       core_clk  completion queue entry taken
tr_cqe_data        out    128    west       core_clk  completion queue entry
be_cmd_valid       out    1      east       core_clk  command valid
be_cmd_ready       in     1      east       core_clk  command taken
be_cmd_data        out    128    east       core_clk  command
be_cpl_valid       in     1      east       core_clk  backend completion valid
be_cpl_ready       out    1      east       core_clk  backend completion accepted
be_cpl_data        in     128    east       core_clk  backend completion
fab_req_valid      out    1      north      core_clk  fabric request (fill request or eviction)
fab_req_data       out    128    north      core_clk  fabric request
fab_req_credit     in     1      north      core_clk  one request credit returned
fab_fill_valid     in     1      north      core_clk  fill data valid
fab_fill_data      in     128    north      core_clk  fill data
fab_fill_credit    out    1      north      core_clk  one fill credit returned
adm_evt_valid      in     1      south      core_clk  admin event valid
adm_evt_ready      out    1      south      core_clk  admin event accepted
adm_evt_data       in     64     south      core_clk  admin event
adm_ack_valid      out    1      south      core_clk  admin acknowledgement valid
adm_ack_ready      in     1      south      core_clk  admin acknowledgement taken
adm_ack_data       out    64     south      core_clk  admin acknowledgement
ring_in_valid      in     1      south      ring_clk  ring word valid
ring_in_data       in     16     south      ring_clk  ring word
ring_out_valid     out    1      south      ring_clk  ring word valid
ring_out_data      out    16     south      ring_clk  ring word
=================  =====  =====  =========  ========  ===========================================

A ready never waits for valid, so an idle block holds tr_cap_ready,
be_cpl_ready and adm_evt_ready high. Every data input is captured by a
register at the port, and every data output
comes from a register, with no logic between port and register. tr_cap_ready,
be_cpl_ready, adm_evt_ready, the output valids and fab_fill_credit come from
registers through one gate that closes as soon as core_rst_n falls.

Queue mapping
-------------

A queue lives in exactly one slice, chosen by a hash of its ID. The set and tag
together name the queue inside its slice.

======  ====  =================================================================
Field   Bits  Rule
======  ====  =================================================================
slice   3     qid[2:0] ^ qid[5:3] ^ qid[8:6] ^ qid[11:9] ^ {1'b0, qid[13:12]}
set     7     qid[9:3]
tag     4     qid[13:10]
======  ====  =================================================================

The slice is recovered from set and tag, because qid[2:0] equals slice ^
qid[5:3] ^ qid[8:6] ^ qid[11:9] ^ {1'b0, qid[13:12]}, and all of those bits are
in the set or the tag.

Bus formats
-----------

Capsule descriptor (tr_cap_data)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  =====  ===========================================================
Bits       Name   Meaning
=========  =====  ===========================================================
[15:0]     cid    NVMe command identifier, unique per queue among commands in flight
[29:16]    qid    submission queue ID
[31:30]    -      reserved
[127:32]   body   command body, carried to the backend unchanged
=========  =====  ===========================================================

Command (be_cmd_data)
~~~~~~~~~~~~~~~~~~~~~

=========  =====  ===========================================================
Bits       Name   Meaning
=========  =====  ===========================================================
[7:0]      slot   ordering slot in the slice
[10:8]     slice  slice that dispatched the command
[11]       gen    reset generation of that slice
[15:12]    -      zero
[29:16]    qid    queue ID
[31:30]    -      zero
[127:32]   body   command body from the capsule
=========  =====  ===========================================================

Bits [11:0] form the command tag, which the backend returns in its completion.

Backend completion (be_cpl_data)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  =======  =========================================================
Bits       Name     Meaning
=========  =======  =========================================================
[11:0]     tag      command tag from be_cmd_data[11:0]
[15:12]    -        reserved
[30:16]    status   NVMe status field (DNR, M, CRD, SCT, SC); zero is success
[31]       -        reserved
[63:32]    dw0      command-specific dword 0
[127:64]   -        reserved
=========  =======  =========================================================

Completion queue entry (tr_cqe_data)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The NVMe completion queue entry, dwords 0 to 3.

==========  =======  ========================================================
Bits        Name     Meaning
==========  =======  ========================================================
[31:0]      dw0      dw0 of the completion (zero for a reject)
[63:32]     -        zero
[79:64]     sqhd     SQ head of the queue after the post that carries this entry
[95:80]     sqid     queue ID, zero extended
[111:96]    cid      command identifier
[112]       phase    phase tag of the entry's CQ position
[127:113]   status   status of the completion, or the reject status
==========  =======  ========================================================

Fabric request (fab_req_data)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  =======  =========================================================
Bits       Name     Meaning
=========  =======  =========================================================
[1:0]      op       1 fill request, 2 eviction (write-back); 0 and 3 unused
[15:2]     qid      queue ID
[127:16]   record   context record (eviction); zero for a fill request
=========  =======  =========================================================

Fill data (fab_fill_data)
~~~~~~~~~~~~~~~~~~~~~~~~~

=========  =======  =========================================================
Bits       Name     Meaning
=========  =======  =========================================================
[1:0]      op       1 (fill); other values are dropped and counted
[15:2]     qid      queue ID of an outstanding fill request
[127:16]   record   context record from the backing store
=========  =======  =========================================================

Context record
~~~~~~~~~~~~~~

The record is the context as held in the slice, bits [111:0] of the 128-bit
context, with the slice's epoch added as the record is written to the store.
Bits [127:112] of a cached context are zero.

=========  ========  =======================================================
Bits       Name      Meaning
=========  ========  =======================================================
[15:0]     sq_head   SQ head
[31:16]    sq_tail   SQ tail
[47:32]    cq_tail   CQ tail
[63:48]    depth     queue size less one (0-based, as NVMe QSIZE); at least 1
                     in an ACTIVE or DRAINING record
[79:64]    inflight  commands dispatched and not yet posted
[80]       phase     phase tag of the next CQ position
[82:81]    state     0 INVALID, 1 ACTIVE, 2 DRAINING; 3 is never written
[98:83]    epoch     reset epoch of the slice that wrote the record (see
                     Core reset)
[111:99]   -         zero
=========  ========  =======================================================

A queue that was never created or has been deleted is held in the backing store
as an INVALID record. An all-zero record is INVALID, and the host sets up every
record of the store as all-zero. The write-back of a deleted queue keeps its
pointer fields and sets state to INVALID.

Admin event (adm_evt_data)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  =======  =========================================================
Bits       Name     Meaning
=========  =======  =========================================================
[1:0]      op       1 create, 2 delete; 0 and 3 are acknowledged with status 4
[15:2]     qid      queue ID
[31:16]    depth    queue size less one (create); a value of 0 is taken as 1
[47:32]    -        reserved
[63:48]    tag      request tag, returned in the acknowledgement
=========  =======  =========================================================

Admin acknowledgement (adm_ack_data)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  =======  =========================================================
Bits       Name     Meaning
=========  =======  =========================================================
[1:0]      op       op of the event
[15:2]     qid      queue ID
[23:16]    status   0 done, 1 queue exists (create), 2 no such queue
                    (delete), 3 queue draining (create or delete), 4 bad op
[47:24]    -        zero
[63:48]    tag      tag of the event
=========  =======  =========================================================

Queue operations
----------------

Capsule
~~~~~~~

An accepted capsule for an ACTIVE queue whose SQ is not full is dispatched as
one command on be_cmd. Dispatch advances sq_tail by one with wrap (the value
after depth is 0) and increments inflight. The SQ is full when inflight equals
depth, so a queue holds at most depth commands in flight.

A capsule for a DRAINING queue, or for a full SQ, is rejected: it is not
dispatched, and its completion queue entry is posted through the merge buffer
like a backend completion, with dw0 zero and these statuses.

========================  ============  ====================================
Case                      status        NVMe meaning
========================  ============  ====================================
queue DRAINING            15'h4101      DNR, invalid queue identifier
SQ full                   15'h0102      invalid queue size (SQ full)
========================  ============  ====================================

A capsule for an INVALID queue has no completion queue to post to, so it is
dropped without any output and counted in CNT_INVALID. The INVALID record that
its fill brought is not cached (unless a create of the queue waits for it), so
the way it was given stays free for the next miss of its set.

Backend completion
~~~~~~~~~~~~~~~~~~

A completion names its command by the tag. It is accepted when its slot holds a
command in flight and the tag's generation equals the slice's current one; the
slot is then freed and the completion enters the merge buffer. Any other
completion (a completion sent across a core reset, or one for a free slot) is
dropped without output and counted in CNT_DROPPED. The backend returns exactly
one completion for each command. A second one is dropped only while its slot is
free, because a later command on the slot carries the same tag.

Merge and post
~~~~~~~~~~~~~~

Every accepted completion and every reject gives exactly one entry on tr_cqe.
Completions of one queue are folded into one merge-buffer entry, up to
MERGE_FOLD_MAX of them (register, at most 4). An entry posts when the first of
these happens:

* it has waited MERGE_HOLD cycles since it opened,
* it holds MERGE_FOLD_MAX completions,
* the buffer has no free entry, a completion or a reject is waiting for one
  (a capsule keeps a place for its possible reject ahead of the buffer), and
  no entry already chosen to post is about to free its place; a chosen entry
  whose post waits for a fill does not count (the oldest open entry posts,
  and the completion waits for a free entry even when its queue has an open
  entry),
* its queue is deleted.

An entry that has been chosen to post takes no further completions, so a later
completion for the same queue opens a new entry, which posts after it. Entries
of one queue post in the order they opened.

A post makes one context update and one completion queue entry for each folded
completion, in the order they entered the entry. With n folded completions of
which c came from the backend (n - c are rejects):

* sq_head advances by c with wrap, and inflight drops by c,
* cq_tail advances by n with wrap, and phase inverts each time cq_tail wraps
  (twice in one post when depth is 1 and n is 4),
* each entry carries the sq_head after the update and the phase of its own CQ
  position: entry i (from 0) of a post that starts at cq_tail t carries the
  context's phase inverted once for each wrap between t and t + i.

A newly created queue starts with sq_head, sq_tail, cq_tail and inflight at zero
and phase 1, so the k-th completion queue entry of a queue since its creation
(from 0) carries phase 1 when floor(k / (depth + 1)) is even.

With no other traffic, the first entry of a post by age reaches tr_cqe at most
MERGE_HOLD + 20 cycles after the be_cpl handshake of its first completion, and
each later entry of the post at most 2 cycles after the one before it.
MERGE_FOLD_MAX of 1, or CTRL.MERGE_EN low, gives one post per completion, which
does not wait for MERGE_HOLD, and with no other traffic its entry reaches
tr_cqe at most 20 cycles after the completion's be_cpl handshake. Under load
no bound is given: in the sustained workload posts were seen up to
MERGE_HOLD + 65 cycles, and up to MERGE_HOLD + 88 with a full merge buffer.

Create and delete
~~~~~~~~~~~~~~~~~

============  ============  =================================================
Event         Queue state   Outcome
============  ============  =================================================
create        INVALID       install ACTIVE with the given depth, ack status 0
create        ACTIVE        no change, ack status 1
create        DRAINING      no change, ack status 3; the host retries after
                            the delete's acknowledgement
delete        ACTIVE        if inflight is 0 and no completion or reject of
                            the queue waits in the merge buffer, becomes
                            INVALID at once, leaves the cache and is written
                            back to the store as an INVALID record (op 2), ack
                            status 0; otherwise becomes DRAINING and is
                            acknowledged with status 0 when the post that
                            leaves inflight at zero, with no entry of the
                            queue pending, has made it INVALID and written it
                            back
delete        DRAINING      ack status 3
delete        INVALID       ack status 2
============  ============  =================================================

A slice holds at most eight draining queues. While eight queues of a slice
drain, every delete of that slice waits until one ends, holding back later
admin events of its slice and, once the slice's admin places are full, admin
events of every slice.

Every admin event that is accepted is acknowledged exactly once, except one
that a core reset cuts. Acks of one slice leave in the order their events were
accepted, except that the ack of a delete that makes a queue DRAINING is sent
when the drain ends, and later events may be acknowledged before it.

A delete of a queue with nothing in flight and no reject on its way makes the
queue INVALID in its own pass through the slice, without waiting for any other
operation of the queue. The acknowledgement of a delete and the INVALID
write-back of its queue leave on different ports, in either order.

No completion queue entry of a queue leaves on tr_cqe after the status-0
acknowledgement of its delete, whether the delete ended a drain or made the
queue INVALID at once, so no entry of the old queue can follow the
acknowledgement of a later create of the same qid. The slice holds such an
acknowledgement until every entry that it created ahead of the acknowledgement,
of any of its queues, has been taken on tr_cqe. An acknowledgement with any
other status waits for no entry, but it stays behind a waiting acknowledgement
of its slice.

tr_cqe_ready must therefore never wait for adm_ack_valid, adm_evt_ready or any
acknowledgement. While tr_cqe is held, acknowledgements and admin events of
every slice can wait: a slice with two acknowledgements waiting takes no
further events, and the admin port then holds back the events of every slice.

Cache and fabric
~~~~~~~~~~~~~~~~

Any operation on a queue that is not cached takes the miss path: the slice
chooses a victim way of the set, sends the victim's context as an eviction
(op 2) if the way held a queue, then sends a fill request (op 1), and installs
the fill data when it returns. Operations for the queue that arrive while the
fill is outstanding wait and then run in their arrival order. The fabric sees,
for one qid, requests in the order fill, eviction, fill, eviction and so on,
never two fills without the eviction between them, except after a fill whose
INVALID record was not cached; for one slice an eviction of a victim always
leaves before the fill request that replaces it. A way that holds the INVALID
record kept for a waiting create can be chosen as a victim. The record is then
written back as it was read, apart from its epoch, and the create fetches it
again.

A create sends a fill request when its queue is not cached, because the
store's record tells whether the queue exists. The write-back of a deleted
queue may be followed by a fill request for the same qid, when operations for
it arrived during the delete.

An eviction is not acknowledged, so the fabric must perform the requests of
one qid in the order it takes them from fab_req, and must answer a fill
request with the record of every eviction of that qid taken before it. The
store keeps every bit of a record as written. Requests of different qids may be
performed, and fill requests answered, in any order. The block presents the
requests of one qid in the order its slice forms them, since each slice's
requests keep their order through the top's fabric request merge.

A fill beat with no fill request of its qid waiting for data, or a second beat
for one request, is dropped as soon as it reaches its slice and counted in
CNT_DROPPED. Every fill beat returns its credit, a dropped one included.

Credits: the block holds one credit per request buffer place of the fabric. The
credit count is zero after a core reset, and the fabric returns credits by
pulsing fab_req_credit once per credit, at most one a cycle; each request sent
uses one. After a core reset the fabric returns its first request credit no
earlier than the first fab_fill_credit pulse. The block grants fill credits the same way: after the core reset
walk it pulses fab_fill_credit FILL_CREDITS (8) times, and once more each time
it has taken a fill beat into a slice. The fabric must not send fill data
without a credit. The block works with a single credit on either channel.

Revisions
~~~~~~~~~

The block is delivered in three revisions, which differ only in how the merge
buffer treats a backend completion with a nonzero status or a reject, called an
error below. In the base revision an error folds like any other completion. The
ECO revision never folds it. The select revision holds both rules, and a
register bit of each slice chooses between them (see Select revision). When the error enters the merge buffer it seals the
open entry of its queue, if there is one, and takes an entry of its own that is
sealed at once. The sealed entry posts first, and the error then posts alone
without waiting for MERGE_HOLD. Its completion queue entry carries the sq_head
after every completion of the queue up to itself and after no later one. The
next completion of the queue opens a new entry.

In every revision each accepted completion and each reject gives exactly one
completion queue entry, in the order that Ordering gives, with the same fields
and phases. In the ECO revision, with no other traffic, an error completion and
the completions that it flushes each give a completion queue entry. The first
of these entries reaches tr_cqe at most 20 cycles after the error's be_cpl
handshake, and each later one at most 2 cycles after the one before it. The ID
register reads the same in every revision.

The table gives the outcome where an error meets each case on its own queue,
in the base and ECO revisions.

==============  ====================================  ====================================
Case            Base revision                         ECO revision
==============  ====================================  ====================================
open entry      folds into the entry, which posts     the entry posts at once with the
                when it has waited MERGE_HOLD, holds  completions it holds, and the error
                MERGE_FOLD_MAX or is the oldest in a  follows in a post of its own
                full buffer, and every entry of that
                post carries the same sq_head
post in flight  opens a new entry behind the one      opens an entry of its own, which
                chosen to post (posting, or waiting   posts right after the one in flight
                in the miss table for its fill), and  (after its fill when that post waits
                later completions can join it         for one)
draining queue  folds as above. When the error        posts as above. When the error
                leaves inflight at zero, the drain    leaves inflight at zero, its own
                ends with the post of its entry,      post ends the drain, and the delete
                which can come MERGE_HOLD cycles      is acknowledged without waiting for
                later                                 MERGE_HOLD
reject          folds with the completions of its     has a nonzero status (15'h4101 or
                queue like a completion               15'h0102), so it flushes the open
                                                      entry of its queue and posts alone,
                                                      advancing cq_tail only
full buffer     waits for a free entry like any       waits the same way, then flushes
                completion (the oldest open entry     the open entry of its queue and
                posts), then folds into the open      posts alone. That entry is not
                entry of its queue if there is one    flushed while the error waits
merging off     one post for each completion          the same posts, each of one
                (CTRL.MERGE_EN low, or                completion. An error's post can
                MERGE_FOLD_MAX 0 or 1)                reach tr_cqe one cycle sooner,
                                                      because its entry is sealed as it
                                                      opens
two errors      errors of one queue back to back      one post for each error, in be_cpl
                fold together and with the            order, and CNT_POSTS counts each
                completions around them
core reset      every merge entry is lost, errors     the same, and no state of an error
                included, and completions of          accepted before the reset remains,
                commands dispatched before the reset  so the first completions after it
                are dropped                           fold and flush as above
==============  ====================================  ====================================

A ring reset touches the merge buffer of no revision.

Select revision
~~~~~~~~~~~~~~~

In the select revision CTRL[1] (ERROR_ALONE) of each slice chooses the rule for
the errors of that slice. An error that enters the slice's merge buffer while
the bit is clear is treated as in the base revision, and one that enters while
it is set as in the ECO revision, with the ECO revision's bounds on its entries.
With the bit clear, as it is after every core reset, the slice therefore
behaves at every port as the base revision, apart from the read of CTRL. A read
of CTRL returns the bit as last written since the last core reset, which clears
it. In the base and ECO revisions the bit reads 0 whatever was written, so a
driver can tell the select revision from the others by writing the bit and
reading it back. Software that writes CTRL with its reserved bits at zero keeps
the base rule, so a driver that changes MERGE_EN must write the bit again with
it.

Every error follows exactly one of the two rules, the one in force when it
enters the merge buffer. What the bit decides is whether that error seals the
open entry of its queue and posts alone. Entries that are already open or
sealed are not changed by a write of the bit, and an entry that already holds
an error keeps the base grouping after the bit is set. The errors of one slice
enter its merge buffer in be_cpl order, so after one write of the bit, once an
error of a slice follows the new rule, every error of that slice accepted later
on be_cpl follows it too. A reject can fall on either side of completions
accepted within 8 cycles of its capsule (see Ordering). The table gives the
outcome of a change of the bit.

==========================  ==================================================
Case                        Outcome
==========================  ==================================================
an open entry of the queue  the entry keeps the completions it holds, and the
when the bit changes        next error of the queue follows the new rule: with
                            the bit set it seals the entry and posts alone,
                            with the bit clear it folds into it
an error on its way when    an error accepted on be_cpl after the last word of
the bit changes             the response frame of the ring write that changes
                            the bit follows the new rule, and so does the
                            reject of a capsule accepted after it. An error
                            accepted before that word follows either rule,
                            because it can still wait in the slice for a fill
                            or a free merge entry when the bit changes
two errors of one queue     each follows the rule in force at its own insert,
around the change           so the first can fold and the second post alone,
                            or the other way round
full merge buffer           an error that waits for a free entry follows the
                            rule in force when it enters the buffer
merging off                 one post for each completion whatever the bit.
                            With the bit set an error's post can reach tr_cqe
                            one cycle sooner
draining queue              each error follows its own rule. An error that
                            entered with the bit set and leaves inflight at
                            zero ends the drain with its own post. One that
                            entered with the bit clear folds, and the drain
                            can end MERGE_HOLD cycles later, even if the bit
                            has been set since
core reset                  the bit returns to 0, also where the reset cuts a
                            write of CTRL, so the first errors after the reset
                            fold until the driver sets it again
ring reset                  the bit keeps its value. A write of CTRL that the
                            ring reset abandons may or may not have changed
                            it. If it did, the change is made before the
                            response of the first access that is answered
                            without an error after the ring reset, and errors
                            accepted after that response follow the value that
                            CTRL then reads
==========================  ==================================================

The select revision is the ECO revision's layout changed in its metal and via
layers only. Its ID register reads as in the other two revisions.

Ordering
--------

==========================================  ===================================
Requests that meet                          Outcome
==========================================  ===================================
capsules of one queue                       commands leave on be_cmd in tr_cap
                                            order; rejects post in order with
                                            that queue's other completions
reject and completion of one queue          the completion's entry first when
                                            its be_cpl handshake is more than
                                            8 cycles before the capsule's
                                            tr_cap handshake, under any load,
                                            a full merge buffer included;
                                            order free when closer
capsules of different queues                order free
completions of one queue                    entries on tr_cqe in be_cpl order
completions of different queues             order free
capsule and completion on one queue, same   both take effect; the completion's
cycle                                       post sees the capsule's dispatch
                                            or not, order free
two installs to one set                     both queues end up cached; order free
eviction and later fill of one qid          eviction first, then fill request
admin events of one slice                   in order, as in the table above
entries of a queue and the status-0         every entry first, so none
acknowledgement of its delete               follows the acknowledgement of a
                                            later create of the queue
capsule and delete of one queue             as in Capsule and delete below
capsule and create of one queue             order free, except that a capsule
                                            accepted after the create's
                                            acknowledgement sees the queue
register accesses                           one at a time, in ring order
==========================================  ===================================

Capsule and delete
~~~~~~~~~~~~~~~~~~

A capsule and a delete of its queue take effect in the slice in one order or the
other, and the capsule's outcome follows from that order.

=============  ==================================  ================================
Slice order    Queue after the delete              Capsule
=============  ==================================  ================================
capsule first  DRAINING, acknowledged once the     dispatched, or rejected as full
               capsule's command has completed     (15'h0102)
               or its reject has posted
delete first   DRAINING, the queue had commands    rejected as draining (15'h4101)
               in flight
delete first   INVALID at once, the queue was      dropped and counted in
               idle                                CNT_INVALID
=============  ==================================  ================================

With no other operation in the slice, the delete comes first when its adm_evt
handshake is in the same cycle as the capsule's tr_cap handshake or earlier, and
the capsule comes first when its handshake is one cycle or more ahead of the
delete's. Under load the order is free until the delete is acknowledged. A
capsule taken before the delete can come after it while the slice cannot take
the capsule (command output full, no free slot), and a capsule taken after the
delete can come first while the delete waits for an acknowledgement place, a
fabric request place or a drain place. A capsule taken after the delete's
acknowledgement finds the queue INVALID.

Hit latency
-----------

A capsule for a cached ACTIVE queue whose SQ is not full, with no other traffic,
shows its command on be_cmd_valid at most 12 cycles after the cycle of its
tr_cap handshake (10 cycles in the design, counting the handshake cycle as 0).

Throughput
----------

The block accepts one capsule and one completion per cycle when they are spread
across slices. In the sustained workload of the testbench it accepts at least
770 capsules per 1,000 cycles, which is 685 M capsules/s at 890 MHz.

Register ring
-------------

The ring carries 16-bit words on ring_clk. A frame is three words on
consecutive cycles with ring_in_valid high:

=====  =========  ===========================================================
Word   Bits       Meaning
=====  =========  ===========================================================
0      [15:14]    type: 1 read, 2 write, 3 response; 0 is never sent
0      [13]       error (responses)
0      [12:10]    stop: this block is stop 2
0      [9:6]      target: 0 to 7 slice, 8 top
0      [5:0]      register address
1      [15:0]     data[31:16] (write data, read data in a response)
2      [15:0]     data[15:0]
=====  =========  ===========================================================

A frame for another stop, and every response frame, is passed to ring_out with
a delay of 2 ring_clk cycles. A read or write frame for stop 2 is taken off the
ring and answered by one response frame: word 0 repeats type 3, the stop,
target and address, with the error bit; words 1 and 2 carry the read data, or
repeat the write data; the read data of an error response is zero. The
response leaves in the first three free output cycles; passing frames that
arrive meanwhile wait up to three more cycles and follow it. The ring master
sends a new request to this stop only after the response to the previous one.

An access is answered with the error bit set, and has no effect, when the target
is 9 to 15, the address is not in the register map, the core domain is in reset
or still in its reset walk, or the ring side has not yet seen the bridge idle
after a ring reset.

Registers
---------

All registers are 32 bits. Counters count core_clk events, wrap at 2^32, and
are cleared by any write; an event in the cycle of the clearing write is not
counted. The read data of an error response is zero.

Slice registers (targets 0 to 7, one set in each slice)

=======  ================  ====  =======  ==================================
Address  Name              Kind  Reset    Meaning
=======  ================  ====  =======  ==================================
0x00     CTRL              RW    0x1      [0] MERGE_EN: completions fold,
                                          [1] ERROR_ALONE: errors post
                                          alone (select revision only, see
                                          Revisions; reads 0 in the others)
0x01     MERGE_HOLD        RW    16       [7:0] cycles an entry waits to post
0x02     MERGE_FOLD_MAX    RW    4        [2:0] completions per entry; 0 acts as
                                          1, and 5 to 7 act as 4
0x03     STATUS            RO    -        [0] reset walk done, [4:1] miss
                                          entries in use, [10:5] merge entries
                                          in use, [14:11] draining queues
0x08     CNT_CAPSULES      CNT   0        capsules taken by the slice
0x09     CNT_HITS          CNT   0        capsules, posts, creates and
                                          deletes, each once (after its
                                          fill when it missed)
0x0A     CNT_MISSES        CNT   0        fill requests sent
0x0B     CNT_COMPLETIONS   CNT   0        backend completions accepted
0x0C     CNT_DROPPED       CNT   0        completions and fill beats
                                          dropped, two in one cycle when
                                          both are
0x0D     CNT_POSTS         CNT   0        merge posts
0x0E     CNT_REJECTS       CNT   0        capsules rejected
0x0F     CNT_EVICTIONS     CNT   0        evictions sent
0x10     CNT_INVALID       CNT   0        capsules dropped for INVALID queues
=======  ================  ====  =======  ==================================

Top registers (target 8)

=======  ================  ====  ============  ============================
Address  Name              Kind  Reset         Meaning
=======  ================  ====  ============  ============================
0x00     ID                RO    0x51504301    block identifier
0x01     SCRATCH           RW    0             no effect, cleared by a core
                                                 reset, kept by a ring reset
0x02     STATUS            RO    -             [7:0] reset walk done per slice
0x03     REQ_CREDITS       RO    0             fabric request credits held,
                                                 at most 255
=======  ================  ====  ============  ============================

Writes to RO registers have no effect and no error. Addresses outside the map
give an error response.

Resets
------

Both resets assert asynchronously and are released synchronously in their own
domain. At power-up both are asserted. The data outputs (tr_cqe_data,
be_cmd_data, fab_req_data, adm_ack_data, ring_out_data) and scan_out have no
reset value, and are read only with their valid or in shift mode.

Core reset
~~~~~~~~~~

A core reset is the reset of the block together with the backend and the fabric
behind it. Every cached context, merge entry, parked operation and credit is
lost; the backing store holds the state it had. While core_rst_n is low, and
until the reset walk has written all 128 tag sets of every slice invalid (128
to 168 cycles after release, with the reset distribution),
tr_cap_ready, be_cpl_ready and adm_evt_ready are low, no output is valid, no fill
credit is granted, and register accesses are answered with an error. No
handshake completes at any core_clk edge at which core_rst_n is low. The
request credit count is zero and fabric credits return from the fabric after
release. A register access that the core side has not completed by the third rising
core_clk edge after core_rst_n falls
is answered with an error, and whether its write took effect is undefined.
The ring side is untouched.

Each slice keeps a 16-bit reset epoch, which has no reset value and advances by
one at each core reset. Its bit 0 is the generation of the command tag, so
completions of commands dispatched before the reset are dropped. A single bit
cannot tell two resets from none, so the backend must not return a completion
of a command dispatched before the last two core resets.

Every record that a slice writes to the store carries its epoch. A record whose
state is ACTIVE or DRAINING and whose epoch differs from its slice's was
written before a core reset, and the commands that it counts in flight were
lost with the reset. The slice takes such a record from its fill with inflight
0 and sq_head set to its sq_tail, so the SQ positions of the lost commands are
free and get no completion queue entry. A DRAINING record is taken as INVALID.
The delete that the reset cut is then never acknowledged, and a later delete of
the queue is answered with status 2 and a create with status 0. An INVALID
record is taken as it is. A record written a multiple of 65,536 core resets
earlier carries the slice's epoch and is taken as current.

Ring reset
~~~~~~~~~~

A ring reset alone abandons the register access in flight, if any. The ring
stop passes no frame while ring_rst_n is low. After release, every access for
this stop is answered with an error until the ring side has seen the core side
of the bridge idle (whether the abandoned access's write took effect is
undefined), which takes at most a few tens of ring_clk cycles, and the
response of the abandoned access is never sent. The core domain keeps running
and traffic on the core ports is not disturbed.

The ring stop leaves reset at the fourth ring_clk edge after ring_rst_n rises
(the fifth when its synchronizer settles late). A request for this stop sent
while ring_rst_n is low may go unanswered. One whose first word is sent at one
of the first two ring_clk edges after release (three when late) is answered
with an error, and a later one is carried out once the ring side has seen the
core side of the bridge idle. A frame for another stop whose first word is sent
at one of the first two ring_clk edges after release (three when late) is
dropped whole, because the ring has no backpressure and the stop is still in
reset.

Modes
-----

In func mode test_mode and scan_en are low. In shift mode both are high, both
clock domains run on scan_clk, and scan_in shifts through eight chains to
scan_out; the ports of the core interfaces are then don't-care.

Partition qpc_slice
-------------------

Every slice is the same hardened partition, instantiated with no parameter
override. The top ties slice_id to the instance's number. Slices 0 to 3 form the
south row and slices 4 to 7 the north row, each numbered from west to east.

Every channel between the top and a slice is credit-based, so no ready signal
crosses the boundary in the same cycle. On each input channel the slice grants
one credit per place of its input queue by pulsing the channel's credit output
after its reset walk, and once more each time it takes an item out of the queue.
On each output channel the slice starts with OUT_CREDITS (2) credits after
reset, sends an item only while it holds a credit, and gets one back on each
pulse of the channel's credit input. The top must hold OUT_CREDITS places for
each slice and output channel. All slice outputs are register outputs, and all
slice inputs are captured by registers at the slice edge, except wake, the scan
inputs and chain_in, which passes the register decode in front of the
chain_out register.

===============  =====  =====  =============================================
Port             Dir    Width  Meaning
===============  =====  =====  =============================================
clk              in     1      core clock (scan_clk in shift mode)
rst              in     1      synchronous core reset, high active, a
                               registered copy of the synchronized core
                               reset, held high for at least two cycles
wake             in     1      top has an item or pulse for this slice in
                               this cycle; opens the slice clock gate
slice_id         in     3      instance number
init_done        out    1      reset walk done
scan_en          in     1      scan shift enable
scan_in          in     8      scan chain inputs
scan_out         out    8      scan chain outputs
cap_valid        in     1      capsule, tr_cap_data format
cap_data         in     128
cap_credit       out    1      capsule queue has one more free place (4 places)
cpl_valid        in     1      backend completion, be_cpl_data[63:0]
cpl_data         in     64
cpl_credit       out    1      completion queue place freed (4 places)
cpl_accepted     in     1      one pulse for each completion that the top
                               accepts for this slice on be_cpl, in the
                               cycle of that completion's cpl_valid or
                               earlier
fill_valid       in     1      fill data, fab_fill_data format; never refused,
fill_data        in     128    because a beat is kept only for a miss entry
                               that waits for its fill and holds no beat, and
                               the slice holds 8 places for its 8 miss
                               entries
adm_valid        in     1      admin event, adm_evt_data format
adm_data         in     64
adm_credit       out    1      admin queue place freed (2 places)
cmd_valid        out    1      command, be_cmd_data format
cmd_data         out    128
cmd_credit       in     1      command credit returned
cqe_valid        out    1      completion queue entry, tr_cqe_data format
cqe_data         out    128
cqe_credit       in     1      completion queue entry credit returned
cqe_taken        in     1      one pulse for each entry of this slice taken
                               on tr_cqe, from the first edge after the
                               handshake. A user of the slice alone holds
                               no more of its entries between cqe_valid and
                               their cqe_taken pulses than the top does, so
                               that the slice counts at most 13.
req_valid        out    1      fabric request, fab_req_data format
req_data         out    128
req_credit       in     1      fabric request credit returned (slice to top
                               only; fabric credits are the top's)
ack_valid        out    1      admin acknowledgement, adm_ack_data format
ack_data         out    64
ack_credit       in     1      acknowledgement credit returned
chain_in_valid   in     1      register chain word in
chain_in_data    in     48
chain_out_valid  out    1      register chain word out
chain_out_data   out    48
===============  =====  =====  =============================================

The top raises wake in every cycle in which any other input of the slice
carries a valid, a credit pulse, an accepted pulse (cpl_accepted) or a retire
pulse (cqe_taken), and in every cycle while a register chain access is in
flight. When the slice's gated clock runs is given in the specification (Power
and clock gating).

In the first cycle after the slice's reset ends, every slice output is zero,
data included, except chain_out_data, which has no reset value, and scan_out,
which carries the scan chains.

Register chain word

=========  =======  =========================================================
Bits       Name     Meaning
=========  =======  =========================================================
[31:0]     data     write data, or read data in a response
[37:32]    addr     register address
[41:38]    target   slice number, 0 to 7
[42]       write    1 write, 0 read
[43]       resp     1 response, 0 request
[44]       error    response only: the access failed
[45]       epoch    copied from request to response
[47:46]    -        zero
=========  =======  =========================================================

A slice passes every chain word to chain_out one cycle later, except a request
whose target equals its slice_id, which it replaces by the response in that
same slot. Only one access is on the chain at a time.
