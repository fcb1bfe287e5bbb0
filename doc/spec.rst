Chestnut-QPC specification
==========================

Chestnut-QPC is the queue-pair context cache of a storage DPU that serves 16,384
NVMe-over-fabrics I/O queue pairs. It holds 4,096 queue contexts in eight
identical slices, dispatches each capsule of a cached queue to the backend as a
command, folds the backend's completions of each queue into one context update,
and returns one NVMe completion queue entry for each command. The fabric memory
is the backing store of every context that is not cached.

The block is implemented in ASAP7 at core_clk 890 MHz (1123.5 ps) as two levels:
the partition qpc_slice, hardened once and placed eight times, and the top
qpc_top, which holds the port logic, the distribution and merge networks, the
register ring node and the clocking. What is seen at the ports and registers is
in the interface manual. This document gives the structure,
the budgets behind it, and where it departs from the architecture plan.

Slices and queue mapping
------------------------

A queue ID selects one slice by an XOR hash of its bits, and one of 128 sets of
that slice by qid[9:3]. The remaining four bits are the tag. Each slice is
4-way set associative, so it holds 512 contexts, and the hash spreads queues
with consecutive IDs over all eight slices. The design follows the shared,
distributed cache slices of "Piton: A 25-core Academic Manycore Research
Processor" (section "Piton Architecture Overview"), where each slice owns a
fixed part of the address space and the slices meet only at the network.

A context is 128 bits and is stored as two 64-bit halves in a pair of 1R1W
memories. Its fields and the 112-bit record sent to the fabric are given in the
interface manual.

Operations
----------

=============  ===============  ==============================================
Operation      Source           Effect
=============  ===============  ==============================================
Capsule        tr_cap           On a hit on an ACTIVE queue with room in its
                                SQ, takes an ordering slot, advances sq_tail,
                                increments inflight and dispatches a command
                                tagged with slice, slot and generation. A
                                DRAINING or full queue rejects it through the
                                merge buffer.
Completion     be_cpl           Reads and frees the ordering slot named by the
                                tag and inserts the completion into the merge
                                buffer.
Post           merge buffer     One context update for all completions of an
                                entry, and one completion queue entry each.
Fill install   fab_fill         Writes the context and tag into the way chosen
                                at the miss and replays the parked operations
                                in arrival order.
Eviction       miss handling    Sends the victim's context to the fabric ahead
                                of the fill request.
Create         adm_evt          Installs an ACTIVE context after reading the
                                queue's record from the store.
Delete         adm_evt          Marks the queue DRAINING, or INVALID at once if
                                nothing is in flight.
Register       register ring    Reads or writes a slice or top register.
=============  ===============  ==============================================

Every operation on a queue that is not cached takes the miss path, posts and
admin events included, so a queue has one owner at a time: its slice while
cached, the store otherwise.

Slice microarchitecture
-----------------------

A slice issues one operation per cycle through five stages.

=====  =========  ============================================================
Stage  Name       Work
=====  =========  ============================================================
S0     ingress    Edge registers and queues per operation type. A completion
                  reads its ordering slot in a cycle in which issue does not
                  write the slot table.
S1     issue      Arbitration, set index to the tag, context and slot memories,
                  miss-table search by queue ID.
S2     lookup     Tag compare on four ways, 128-bit way select of the eight
                  context memory outputs, forwarding from the operations two
                  and three stages ahead.
S3     update     Forward mux from the previous S3 result, pointer increments
                  with wrap, phase, inflight and state. The result is
                  registered, and commands, fabric requests and rejects are
                  formed.
S4     write      Context and tag writes, output registers at the slice edge.
=====  =========  ============================================================

Back-to-back operations on one queue run one per cycle. The only loop that must
close in one cycle is the S3 result through a 2:1 forward mux back into S3.

Pipeline rules
~~~~~~~~~~~~~~

* Only operations between S1 and the cycle after S4 pin a way. Merge-buffer and
  drain-tracker entries pin nothing, so a DRAINING queue or one with pending
  completions can be evicted and filled again.
* S2 compares queue and set with the operation in S3. A lookup of a queue that
  an older operation has missed on parks behind that operation's miss entry,
  and a lookup that hits a way being installed or invalidated counts as a miss.
* At most one tag-changing operation per set is between S1 and S4. The tag
  memory has no write mask, so every tag change rewrites the whole set, and
  lookups take the new tag word from S3 and S4.
* A miss entry stays valid in a replaying state until its last parked operation
  has issued, and new operations for its queue park behind it.
* Victim choice takes the way of a replaying entry only when no other way of the
  set is free. A replay that then misses returns its miss entry to fetch the
  context again, and the parked operations keep their order.
* One miss entry and two parked places are kept for posts and deletes, so
  completions always drain. A capsule issues only while a general miss entry
  and parked place are free, and every operation issues only when its output
  has a reserved place.
* The slot memory is single-port. A capsule writes its slot at issue, and a
  completion reads its slot in S0 only in cycles without that write.

The protocol models added six rules that the plan did not
state. Each closes a counterexample that the models found.

* A post counts as a tag-changing operation while a delete of its queue is
  between S1 and S4, because it may end the drain.
* A drain ends, and a delete of an idle queue invalidates it, only when no
  merge entry of the queue is pending, so a reject posted after the last
  completion never reaches an INVALID queue.
* A merge entry that reaches the fold limit is chosen in the cycle it fills,
  and entries of one queue are chosen and posted oldest first.
* A miss entry stays until its last replayed operation has passed S2, so a
  newer operation of the queue cannot hit ahead of the replay.
* A victim way is left out of the tag compare from its choice until the
  install, so a queue never matches two ways.
* A parked capsule keeps a command place and a merge place reserved until it
  replays, so a replay that rejects always finds room. The slice meets this
  rule differently (see the departures below).

The review of the departures added two more.

* A capsule that would be the first one parked on a miss entry needs two free
  entries, as a new miss does, so at most seven entries ever hold capsules and
  one entry is always free or held by posts and admin events alone, which
  drain without the command output.
* A chosen merge entry whose post waits in the miss table for a fill no longer
  counts as about to free its place, so the full-buffer rule chooses the next
  oldest entry.

Merge insert
~~~~~~~~~~~~

Completions reach the merge buffer from the done queue behind the slot read,
and rejects from a reject queue of two places that S3 fills. The top pulses
the slice input cpl_accepted for each completion that it accepts for the slice
on be_cpl, no later than that completion's cpl_valid, and the slice counts the
completions announced that have not yet left its completion path, either into
the merge buffer or dropped at the slot check. A reject takes that count as it
is formed, counts it down as those completions leave, and may enter the merge
buffer only at zero. It therefore follows every completion that the top
accepted for its slice before it was formed, whether that completion waits in
the top's dispatch for a slice credit, in the completion queue, at the slot
read or in the done queue. Later completions do not hold it back, and the
insert takes a ready reject and a waiting completion in turn, so rejects cannot
starve. The merge buffer posts the entries of one queue in insertion order, so
the order of a reject and an earlier completion of its queue (interface manual,
Ordering) holds under any load.

Fill queue and reset epoch
~~~~~~~~~~~~~~~~~~~~~~~~~~

A fill beat is queued in its slice only when its op is 1 and its qid matches a
miss entry that waits for its fill and has no beat queued yet. Any other beat
is dropped as it leaves the edge register and counted in CNT_DROPPED, together
with a completion dropped in the same cycle. The fill queue has eight places,
one for each miss entry, so it never overflows whatever beats the fabric sends
within its credits, and a requested fill is never lost.

Each slice keeps a 16-bit reset epoch that has no reset and advances by one at
each core reset. Its bit 0 is the generation bit of the command tag. Every
record that the slice writes to the store (the write-back of an evicted way,
and the INVALID write of a delete or of an ended drain) carries the epoch in
bits [98:83]. As a beat enters the fill queue, a record whose state is ACTIVE
or DRAINING and whose epoch differs from the slice's is changed to inflight 0
and sq_head equal to its sq_tail, and a DRAINING one to INVALID, because the
commands that it counts were lost with the reset and the drain tracker no
longer holds the queue. INVALID records pass unchanged, and the cached context
holds no epoch. A post that ends a drain pushes the delete's acknowledgement
only when the drain tracker holds the queue, whose entry gives the
acknowledgement's tag, and writes the record INVALID in either case. The
outcomes at the ports are given in the interface manual (Core reset).

Memories
~~~~~~~~

===============  ====================  =====  ================================
Memory           Macro                 Count  Organisation
===============  ====================  =====  ================================
Tag array        fakeram7_128x64       1      128 sets of four 16-bit ways
Context store    fakeregfile_128x64    8      way w in macros 2w (bits 63:0)
                                              and 2w+1 (bits 127:64)
Ordering slots   fakeram7_256x32       1      CID and queue ID of each
                                              command in flight
===============  ====================  =====  ================================

Every memory is reached through a wrapper in rtl/mem. The kit ships no usable
simulation model for these macros, so the project has its own (models/): the
contents are unknown at power-up, and the 1R1W model returns an unknown value
for a read and a write of one address in the same cycle. The macros have
typical-corner views only, so every timing figure that rests on them is an
estimate.

Top microarchitecture
---------------------

==========================  =================  ==============================
Unit                        Place              Contents
==========================  =================  ==============================
Capsule distribution        west end of spine  port register, hash, spine
                                               register, slice credits, wake
Completion distribution     east end           port register, slice from the
                                               command tag, spine register,
                                               accepted pulse to the slice
Fabric port                 spine centre,      request credits, fill
                            north side         credits, fill distribution
                                               by hash
Admin port                  spine centre,      event distribution by hash,
                            south side         acknowledgement merge
Command merge               columns, then      round-robin, registered at
                            east end           each level
Completion entry merge      columns, then      round-robin, registered at
                            west end           each level, retire pulse to
                                               the entry's slice
Fabric request merge        columns, then      round-robin, gated by fabric
                            centre             credits
Ring node                   south of centre    ring stop, bridge with epoch,
                                               register chain, top registers
Clock and reset             spine centre       clock muxes, reset
                                               synchronizers, reset copies
==========================  =================  ==============================

Hit latency
~~~~~~~~~~~

=====  ============  ========================================
Cycle  Where         Step
=====  ============  ========================================
0      top, west     tr_cap handshake
1      top           port register, hash, slice select
2      top spine     spine register at the slice's column
3      slice S0      edge register
4      slice S1      issue, memory addresses
5      slice S2      memory read, tag compare, way select
6      slice S3      update, command formed
7      slice S4      edge register
8      top spine     the slice's place in the command merge
9      top spine     column register
10     top, east     4:1 merge into the port register, be_cmd_valid high
=====  ============  ========================================

The budget is 12 cycles, which leaves two for retiming stages that placement may
call for. The testbench asserts the bound on every uncontended hit.

Throughput
~~~~~~~~~~

The figure of merit is capsules accepted per 1,000 core_clk cycles in the
sustained workload of the testbench, at least 770 (685 M capsules/s at
890 MHz). That workload spreads capsules over 480 queues with about 14% misses,
so fills and evictions together come to about 28% of the capsule rate. The
backend completes commands out of order 32 to 160 cycles after dispatch, and
the fabric returns fills 16 to 48 cycles after the request. The block then
accepts 991 capsules per 1,000 cycles. Longer fill latencies hold miss entries
longer: with eight entries a slice and 15% misses, a fill round trip of about
150 cycles is where a slice starts to run out of them.

Each output channel of a slice passes at most one item every two cycles. The
channel has two credits, and a credit used to send in cycle 0 can be used
again in cycle 4: the item is in the slice's output register in cycle 1, the
top's place takes it at the end of cycle 1, the column register loads it in
cycle 2 and sends the credit from a register in cycle 3, and the slice
registers the pulse before it sends on it. Two credits over a loop of four
cycles give one item every two cycles, as does the column's late grant. Spread
traffic does not notice, but every command, entry, request and
acknowledgement of one queue leaves through its own slice, so one queue is
dispatched at most once every two cycles. In test=hot one queue takes 501
capsules per 1,000 cycles, and an integrator that offers one queue capsules
faster sees tr_cap_ready fall each time the top must hold a capsule because
that slice's four capsule places are full.

Acknowledgement order
---------------------

Completion queue entries and acknowledgements leave the slices on separate
channels and meet no common merge, yet a delete's acknowledgement must follow
every entry of its queue on tr_cqe (interface manual, "Create and delete").
Each slice therefore counts the entries that it has created and that have not
yet been taken, and it holds a status-0 delete acknowledgement until the
entries counted ahead of it have gone. The top tells a slice of each of its
entries taken on tr_cqe by a retire pulse on the slice input cqe_taken. The
slice is found by the hash of the entry's qid, which names the slice that made
the entry, because a capsule reaches its slice by that hash and a completion
takes its qid from the slot table of the slice that receives it.

=====  ===========  ===========================================================
Edge   Where        Step
=====  ===========  ===========================================================
0      top, west    tr_cqe handshake, at which the west register takes the
                    port register's valid and tr_cqe_ready, and the entry's slice
1      top spine    spine register at the slice's column, which drives
                    cqe_taken and wake
2      slice        edge register
3      slice        count and stamps change
=====  ===========  ===========================================================

The pulse is formed from the merge end's port register and tr_cqe_ready, not
from tr_cqe_valid, because tr_cqe_valid passes the gate of the west port reset
synchronizer and a synchronizer may reach no flop but the first of a reset
chain. tr_cqe_ready arrives 450 ps into the cycle and meets only the last gate
ahead of the west register. The port register empties on tr_cqe_ready while the
gate is closed after core_rst_n falls, so such a dropped entry still gives a
pulse, which is harmless because the slice reset clears the count two or three
edges later. The west register is reset by west_reset, the spine registers by
their column's reset and the slice's registers by its own, so no pulse
survives a core reset and every count starts from an empty path.

In each cycle the count takes its next value, which is the count, plus the
entries of the record pushed into the entry former in that cycle, less that
cycle's pulse.
A status-0 delete acknowledgement (an immediate delete or the end of a drain)
takes this value as its stamp when it is pushed into the slice's acknowledgement
output, so the record of the post that ends a drain, pushed at the same edge,
is counted ahead of it. Every other acknowledgement takes a stamp of zero. Each
of the two places of the output holds its own stamp, which counts down with
each pulse but not in the cycle it is loaded, since the stamp already counts
that cycle's pulse. The head leaves with an output credit only at a stamp of
zero, and an acknowledgement goes straight to the edge register only with a
stamp of zero and no place occupied, so the acknowledgements of one slice keep
their order. The stamps are a module of their own (qpc_slice_ack_out), and the
command output, with the 10-cycle hit latency, is unchanged.

Entries keep their order from the slice to tr_cqe through the column place,
the column register and the merge end, so the first pulses after a stamp is
taken retire exactly the entries that it counted.

=============================================  =======
Entries counted and not yet retired            Most
=============================================  =======
record queue, two records of up to four        8
slice edge register and column place           2
column register, merge end skid and port       3
pulses between the handshake and the count     3
the three rows above together                  5
total                                          13
=============================================  =======

The places after the record queue and the pulses are never all full at once,
because a pulse stands for an entry that has just left the path. A handshake on
tr_cqe empties the skid place, and a column register that has been granted
still holds its entry for one cycle before it refills. The count is therefore
largest with tr_cqe held, the path full and two records of four waiting behind
it, and test=review stamps a delete at 13 in slices 0 and 7.

Records that operations in S2 and S3 have reserved are counted only when they
are pushed. The count and the stamps are 5 bits, and a simulation assertion in
the slice fails when the count exceeds 13 or when a pulse finds it at zero.
Their upper bit is never set.

The top raises wake with each pulse from the spine register, and the slice's
edge register of the pulse keeps the slice clock on for the edge that counts
it, so a slice whose clock has stopped while its last entries wait at the top
still sees their pulses. A nonzero count does not keep the clock running. A
waiting acknowledgement does, because it holds a place of the output.

A stamp counts only entries that are already past S4, which leave without any
acknowledgement place, so no acknowledgement can wait on itself, and a stamp
only counts down, so steady posting in the slice cannot starve it. While
tr_cqe is held, status-0 delete acknowledgements wait. A slice with both places
taken issues no further admin event, and once its admin places are full the
admin dispatch holds the events of every slice, as a ninth delete already does.
The interface manual therefore forbids a transport that waits for an
acknowledgement before it takes entries.

Clocks, resets and modes
------------------------

=========  ========================  ========================================
Clock      Period                    Reaches
=========  ========================  ========================================
core_clk   1123.5 ps (890 MHz)       every slice and the top, ring stop aside
ring_clk   5.0 ns (200 MHz)          the ring stop, asynchronous to core_clk
scan_clk   10.0 ns (100 MHz)         every scan flop in shift mode
=========  ========================  ========================================

The core_clk figure comes from the line rate: two 400GbE ports of minimum
RoCEv2 frames of 146 bytes on the wire give 685 M capsules/s, and fills and
evictions add 30%, so one operation per cycle per slice at 890 MHz leaves the
slices about eight times the aggregate capsule rate, while the top's single
capsule port at one per cycle carries 1.3 times the line rate.

Two clock muxes at the top select scan_clk in place of core_clk and ring_clk
when test_mode is high. In shift mode test_mode and scan_en are held high by
case analysis, and in func mode both are low.

Both resets assert asynchronously and are released through two-flop
synchronizers in their own domains. The core reset has four synchronizers, one
beside each port edge, and the ring reset one. The output of each closes the
readies, output valids and fill credit of its edge (ring_out_valid for the
ring) through a gate at once, so that no handshake completes at an edge while
the reset is low, and it reaches nothing else but the first flop of a two-flop
chain. Every synchronous reset comes from the second flop of such a chain: one
chain for each slice, column, port region and the spine centre, and one in the
ring stop. Assertion is therefore synchronous and timed like release, and no
flop sees a reset edge that arrives at an arbitrary point in the cycle. A
region reset rises at the second core_clk edge after core_rst_n falls (the
third when its first flop settles late) and falls at the fourth edge after
release. The port gates also stay closed while the region reset is high, which
clears the port registers, so every port stays closed until the logic behind
it has left reset. The core half of the register bridge answers a request
that a reset cut with an error, without running it after release. Every flop
but the synchronizers is a scan flop. The reset check of the project's own
checks holds the synthesized top to these rules.

Power and clock gating
----------------------

Each slice gates its clock at its root with one clock gate cell
(u_clock_gate). Its enable is rst, the slice's registered copy of rst, wake,
or any of the busy registers below, and its test enable is scan_en, which is
low in func mode. The gate passes the rising edge that ends a cycle exactly
when the enable is high in that cycle. Every busy term is a register that the
gated clock itself clears, so the edge that ends a slice's last cycle of work
is its last edge, and its clock stops one cycle after the work ends until wake
or rst opens the gate again. An idle slice draws leakage and its root clock
only. Leaf clock gates come from enables in the RTL.

==================  ===================================================
Unit                Busy while
==================  ===================================================
reset walk          the tag walk runs, until init_done is set
ingress             an item or an accepted pulse is in an edge
                    register, an item is in an input queue, or an
                    input credit is still to be sent
slot table          a completion reads its slot or waits in the done
                    queue
merge insert        a reject waits, or an offer is held for the buffer
S1 to S5            an operation is in S2, S3, S4 or S5, or an admin
                    event has issued and is not done
miss table          an entry waits to choose its victim or to replay;
                    an entry that waits for its fill is not busy
merge buffer        an entry is in use, or an insert is pending
outputs             an item is queued or valid, a credit pulse was
                    taken, or a credit is out; a push is in progress
retire count        a retire pulse was taken
registers           a chain word is at the output, or a counter event
                    or clear is pending
==================  ===================================================

The top raises wake for a slice from the same registers that carry an item,
credit, accepted pulse, retire pulse or chain word toward it, and holds it on
every slice while a register chain access is in flight. The slice's edge
register therefore takes every item with the gate open: a capsule, completion
or admin event taken at the block's port in cycle 0, or a fill beat valid at
the port in cycle 0, is taken at the edge that ends cycle 2 unless the top
holds it for a slice without a free place. It follows that:

* a slice whose only work is misses that wait for their fills stops its clock,
  and one with a miss that finds every way of its set waiting for a fill keeps
  it running, because that entry chooses its victim again every eight cycles;
* an operation alone in a slice clocks it once for each cycle from its edge
  register through S5, and for as long as the credits of its outputs are out.
  A delete that starts a drain sends nothing, and clocks its slice exactly
  seven times: the edge register, the admin queue and S1 to S5;
* with the block idle, a slice's clock has stopped 48 cycles after the slice's
  last item crossed the block's ports or the last register access ended. The
  longest run of work without a port event follows a fill whose parked capsules
  are all dropped because their queue is INVALID, one about every two cycles.
  In test=idle sixteen such capsules end 36 cycles after their fill.

The testbench checks these rules with a monitor on each slice's ports and
gated clock, which also checks the slice's reset values (see the interface
manual, Partition qpc_slice). Sign-off's bench may not reach inside the
design, so the monitors run only in the project's own runs of the testbench
(make bench), which bind them into every slice, and neither sign-off's runs
nor its gate-level runs check them.

RTL freeze
----------

The RTL is frozen at commit a57118e (rtl/, models/), with MERGE_DEPTH 8. A later
change to it needs a reason from a report, a review or a failing test, and is
recorded in its commit. The outline that the slice's 52% utilization gives was
derived again once, from the routed slice (see Floorplan), and is fixed.

Six changes have been made since. At e78cce0 the top's resets were given a
second flop behind each synchronizer, and the port gates and the ring stop
were changed to match, because the second review of the plan showed that
reset assertion reached synchronous resets untimed (item S4 of the design
review). It adds 28 flops to the top and leaves the slice unchanged.

At b1a853a the tag word update of the lookup stage was rewritten with a
constant part-select for each way, because the mutant step of sign-off turned
its variable part-select into one with a negative start that the simulator
misreads, and the equivalence check proved the module equal to its frozen text
(make equiv-frozen).

At 3e64f28 a status-0 delete acknowledgement was made to wait in its slice for
the slice's completion queue entries ahead of it (see Acknowledgement order),
because the runs of the second review's cases found entries of deleted queues
on tr_cqe after their delete's acknowledgement (25 in test=drain), and a case of
test=review that deletes a queue while its entries wait at tr_cqe and creates
it again fails on the frozen RTL, with the old entries after the create's
acknowledgement. The change was reviewed before it was written (design review,
"Review of the acknowledgement order change"). The slice gains the input
cqe_taken beside cqe_credit in its pin order, 14 flops and about 210 cells
(the acknowledgement output and the count), and the top gains 12 flops and
36 cells, in synthesis of the sources before and after the change with the
same settings. The whole slice moves from 44,601 to 46,346 cells in the same two
runs, most of it in the miss table, which the change does not touch. Both
levels were laid out again for the new pin.

At 428dcdc the retire count's two simulation assertions were made to start
with the first reset, because the top's gate-level runs start every register
at random and judged the count before the reset had acted. The flag that holds
them off has no load, and the slice's synthesized netlist is the same, byte
for byte, as before the change.

At 516bc0a the bound of the count's assertion was lowered from 16 to 13, the
most that a slice can count (see Acknowledgement order), because the old figure
added the pulses on their way to the places that their entries had left. A case
of test=review reaches 13 in slices 0 and 7. Synthesis of the module gives the
same netlist, byte for byte, before and after the change.

At 9ed561e four faults found at the ports were mended (design review, "Faults
found at the ports"): rejects wait in the merge insert for the completions
announced before them, on the slice's new input cpl_accepted; a drain's end
acknowledges only a delete that the drain tracker holds; every record carries
the slice's reset epoch, and one of another epoch is taken as written before a
core reset; and a fill beat is queued only for a miss entry that waits for it.
Each has a directed case that fails on the RTL before the change. Synthesis with
the same settings gives the slice 11,157 flops against 11,103 before, and 46,300
cells in one run and 44,729 in another, against 46,346 (the tool's result varies
between runs of the same sources); the top goes from 35,773 to 36,945 cells,
most of it the 16 epoch bits of the request path in the column and end
registers. Both levels were laid out again, and the ECO and select revisions
were made again on the new layout.

=============  ==========================  =========
Outline        Width x height              Aspect
=============  ==========================  =========
slice core     141.858 x 149.850 um        0.95:1
die            607.266 x 379.080 um        1.602:1
=============  ==========================  =========

At the first synthesis the slice is 45,872 cells at MERGE_DEPTH 8 (44,601 at the
freeze) against the 26,000 planned, and the top is 35,653 cells against 15,000,
so the block is about 392,000 cells against 223,000. The smallest accepted
merge depth brings the slice nearest its estimate. The difference lies in the
rest of the slice (about 37,000 cells at any depth: the miss table with its
sixteen parked operations, the ingress queues, the 512-bit way select, the
ordering slots and the lookup) and, at the top, in the two places per slice and
output channel that the credit-based channels need (about 5,700 flops). Neither
level is padded or cut to meet the estimate.

Revisions
~~~~~~~~~

The block ships in three revisions, because the change that the second one
makes awaits the approval of the customer who asked for it, and the third holds
both rules behind a register bit. The base revision is the
frozen RTL. The ECO revision, made after netlist freeze so that a host driver
sees error completions in order, never folds a completion or reject with a
nonzero status. What each revision shows at the ports is given in the interface
manual (section Revisions).

The ECO changes only the merge buffer. Its insert register gains one flop that
holds whether the registered insert has a nonzero status. The OR of the 15
status bits that sets it lies ahead of the register, off the seal path, which is
one of the tight paths beside the context macros. In the cycle that such an
insert is decided, its queue-ID match seals the open entry of its queue, which
then takes no fold, and the insert opens an entry that is sealed as it opens,
as a delete's flush of the same queue already does. Sealed entries post oldest
first, so the flushed entry posts ahead of the error. A reject reaches the
buffer with its reject status and is treated the same way, since the host sees
it as an error completion. The full-buffer rule, the ready count, the drain
rule and the miss table are unchanged, and the slice sees one more post for
each error.

At MERGE_DEPTH 8 the ECO adds one flop and about 25 gates by count: the OR of the
status bits, the enable of the new flop, two gates for each of the eight entries
and the term that seals a new entry. Synthesis of both source trees at b51aaf5
with the same settings gives the merge buffer 2,444 flops against 2,443 and
8,499 cells against 8,505, a smaller move than the same two runs show in units
that the ECO does not touch (the miss table by 1,284 cells), so the gate figure
is the count above and not a synthesis result.

The RTL and testbench changes of the ECO are kept as a patch in eco/, which
make eco-tree applies without fuzz to a copy of the sources in
$(BUILD)/eco/tree. The base sources stay as they are, so the frozen database
rebuilds unchanged. The patch also sets the testbench's reference model to the
ECO revision (+revision=eco, where base is the default) and adds the errors_eco
run, which passes on the ECO revision and fails on the base one. The sign-off
configurations qpc_slice-eco and qpc_top-eco judge the patched sources against
the same limits as the base.

Select revision
^^^^^^^^^^^^^^^

The third revision lets one set of base layers serve every customer. CTRL[1]
(ERROR_ALONE) of each slice chooses the rule, and its reset value of 0 keeps the
base rule for software that writes CTRL with its reserved bits at zero. The
interface manual gives the outcomes (section Revisions).

The change is made on the ECO revision's RTL. The register block gains the bit's
flop, cleared by the slice's synchronous reset, and two flags. One flag marks
the cycle after a write of CTRL, in which the bit is loaded from the write's
response, which repeats the write data. The other marks the cycle after a read
of CTRL, in which the bit is ORed into bit 1 of the response as it leaves the
response register. The request decode thus gains only the loads of the two
flags, because its paths from the chain inputs are the slice's tightest. The
merge buffer's error flag, which the ECO added to the insert register, is loaded
with the OR of the status bits ANDed with the bit. Every insert made with the
bit clear loads the flag with 0, and the flag is used only in the cycle after
an insert, so the error terms of the seal and of the sealed opening then act as
in the base. The bit is sampled only when the insert register takes a
completion or reject, so each error follows one rule whole, and an entry that
is open or sealed is not changed by a write. A write of CTRL takes effect in
the slice one cycle after the response register takes its response, well
before the register chain carries that response back to the ring, so an error
accepted on be_cpl after the response is inserted under the new value.

The revision is made after the base layers are released, so it changes metal
and via layers only, on the ECO revision's routed slice. The functional patch
comes from synthesis of the patched RTL, compared endpoint by endpoint with the
ECO revision's routed netlist as for the ECO (11 cells and 3 flops). The new
flops' cones may then read any net of the routed slice that carries the
function they need, preferring the strongest driver, and a function that the
random patterns never change is copied from its own net rather than matched by
its values. The patch is mapped by synthesis onto the masters of the spare
cells that the ECO left free, a master that runs short is replaced by another
spare with its inputs tied together (an inverter from a NAND2), and each mapped
gate takes the nearest free spare to the drivers of its inputs, so that the
long wire to the spare cluster hangs on the spare's own output. The three flops
are the three spare scan flops, whose clock, scan input and scan output stay as
they are; only their data inputs leave their tie cells. The bit's reset is a
gate of the patch, because a spare flop has none.

====================================  ======================
Spare cells beside the merge buffer   Count
====================================  ======================
placed with the base                  42 gates, 4 scan flops
taken by the ECO                      5 gates, 1 flop
taken by the select revision          12 gates, 3 flops
left                                  25 gates, no flop
====================================  ======================

No cell is added, removed, moved or resized, and fill, taps, macros, clock
tree, power grid, pins and outline stay as they are. The 26 changed nets are
routed again on the slice's layers, so the masks of M1 to M6 and V1 to V5
change and those of M7 to M9 and V6 to V8, which the slice does not use, do
not. Keeping the new wires to the lower layers was tried and dropped: the
router then counts the other nets' wires above its top layer as faults. A setup
miss would be repaired by the routing alone, by pin swaps and by faster layers,
and a hold miss has no repair, because both need cells; none arose. The RTL and
testbench changes are a second patch in eco/, which make applies on top of the
ECO revision's copy.

Departures from the plan
------------------------

=====================================  ========================================
Change                                 Reason
=====================================  ========================================
Every channel between the top and a    No ready signal crosses the slice
slice uses credits (slice inputs:      boundary in the cycle it is used, so
4 capsule, 4 completion, 2 admin       the spine paths are register to
places; slice outputs: 2 places at     register and the slice's port budgets
the top for each slice and channel).   are simple.
A create reads the queue's record      The store alone knows whether a queue
from the store before it installs.     that is not cached exists.
A create of a DRAINING queue is        A create held until the drain ends
acknowledged at once with status 3.    would hold back the admin events of
                                       every slice once its slice's admin
                                       places fill.
A fill that brings an INVALID record   A stray capsule then leaves its way
is not cached unless a create waits    free, and does not cost a live context
for it.                                a later miss.
A capsule for an INVALID queue is      The queue has no completion queue to
dropped and counted, not rejected.     post an entry to.
A reject advances neither sq_tail nor  It was never dispatched, so only the CQ
inflight, and its post advances        position is used.
cq_tail only.
The reset epoch (16 bits, of which     Its only job is to differ across
bit 0 is the generation bit) has no    resets, so no reset value can serve.
reset and advances by one at each
core reset.
A miss issues a separate allocate      It keeps victim choice out of the S2
operation that chooses the victim,     way select path, and a victim's tag
invalidates its tag and sends the      leaves the compare at once, which
eviction and fill request as one       closes the models' double-match case.
two-beat request.
Each miss entry holds two parked       Posts never wait behind a capsule that
lists, one for posts and one for       is blocked on be_cmd, so completions
capsules and admin events, replayed    always drain. A parked capsule gives up
independently.                         its output reservations and takes them
                                       again at replay, in place of keeping
                                       them while parked.
No fill buffer at the top; fill beats  The slice queues only the beats that
go straight to their slice and the     its miss entries wait for, one for
fill credit returns when the beat is   each, and drops the rest as they
forwarded.                             arrive, so it always has room and a
                                       second buffer adds only latency and
                                       flops.
A column passes one item every two     The grant reaches the column a cycle
cycles.                                late; spread traffic still reaches 977
                                       capsules per 1,000 cycles, and one hot
                                       queue runs at one every two cycles.
=====================================  ========================================

Floorplan
---------

The slice outline is set from area, not from the cell count. Its core is
(macro area + routed cell area) / 0.52. The first outline took the routed cell
area as the scan netlist's area grown by 1.2 (22,784 um2), and the routed slice
came out at 48.8%, because placement, the clock tree and repair added only 10%
(8,156 um2 of cells with 2,959 um2 of macros). The core was derived again from
a slice routed at 52%: (2,959 + 8,096) / 0.52 = 21,260 um2, with room for the
few cells of the acknowledgement order change. Its width is 0.8 of its height
plus 22 um, so that four slices and their channels over two slices and the
spine keep the die at 1.6:1. That outline is fixed.

=============================  ==========================  ==================
Item                           Value                       Derivation
=============================  ==========================  ==================
slice core                     141.858 x 149.850 um        area rule above,
                                                           2,627 sites by 555
                                                           rows
slice pitch                    152.064 um                  smallest multiple
                                                           of 1.152 um (18 M7
                                                           tracks) at least
                                                           the width + 10 um
channel between slices         10.206 um                   pitch less width,
                                                           at most 12 um
spine                          70.55 um                    1,414 long wires
                                                           over 55% of the
                                                           20.05 M4 and M6
                                                           tracks per um
die                            607.266 x 379.080 um        1.602:1,
                                                           230,202 um2
=============================  ==========================  ==================

The slices stand in two rows of four, slices 0 to 3 in the south row and 4 to
7 in the north row, each numbered from west to east. The north row is mirrored
about the x axis so that both rows face the spine with their signal pins. The
top's own cells sit in the spine, with the capsule distribution and the
completion-queue-entry merge end at the west end, the completion distribution
and the command merge end at the east end, and the fabric and admin ports, the
ring node and the clocking at the centre. Transport pins are on the west edge,
backend pins on the east edge, fabric pins on the north edge, and admin, ring,
clock, reset and test pins on the south edge, clocks at the centre channel.
The rows between the slices and the north and south die edges are kept for the
port buffers beside the pins, so that a port's register and its logic stay
together in the spine and each port signal crosses its channel once.

Inside a slice the ten macros stand along the outer edge, away from the spine.
The eight context macros form one row of four facing pairs, each pair holding
the same half of two ways with its pin edges across a shared channel, which
also holds the first level of the way select and the write data drivers. The
context macros are flipped about the x axis, because the macro has its 64 read
data pins at the foot of its pin edge. Upright, the way select gathered at the
die's edge and its wires across the next pair overflowed at global route
(run slice-size-2); flipped, the read data leave at the top of the row,
beside the logic, and no macro channel overflows. The
tag macro and the slot macro stand at the two side edges, pins facing inward.
The logic fills the region between the macros and the spine edge. Signal pins
sit on the spine edge in the order of the top's buses (flow/qpc_slice/
pin_order.txt), and the register chain and the scan chains enter on the west
side and leave on the east side. Slices route on M1 to M6, and the top routes
on M1 to M7, crossing the slices on M7 and the channels on M3 to M7.

Power grid and drop
-------------------

Each slice has M1 and M2 rails with straps on M5 and M6, at least two M5 straps
over each context macro, and its supply pins on M6. The top's grid runs on M7
to M9 over the whole die. The M7 straps (0.544 um) stand on a pitch of
8.448 um, one eighteenth of the slice pitch, so all eight slices see the same
17 VDD and 17 VSS straps. M8 and M9 carry 1.6 um straps on an 8 um pitch. The
grid is fed from flip-chip bumps of 16 um on a 40 um checkerboard, 80 for each
rail, each modelled as points every 2 um along the M9 straps under it.

The static drop limit of 3% of the supply on each rail is shared out as 1.5%
inside a slice and 1.5% from the bumps to the slice pins, because the two
drops add. Each 1R1W macro is taken at 5 mW and each single-port macro at 3 mW.
The slice's drop is analysed with its supply fed only at the top's M7 taps, so
the drop along its M6 pins between taps falls inside its share, and one flat
analysis of both grids runs before the grid is frozen.

Clock tree
----------

The core_clk pin sits at the south end of the centre channel. The top builds a
trunk along the spine to the eight slice clock pins and its own registers, and
its leaves are delayed to match the slices' insertion delay (about 550 to
580 ps at the slow corner), because top and slice registers exchange data on
every bus. Each slice clock pin has a leaf buffer of its own, and once the tree
is built each of these takes the size and threshold voltage that brings its
pin nearest the median arrival of the eight, so that no slice launches early
into its neighbours or the top. Inside a slice the tree starts at the root
clock gate. The macros' clock pins stay off the tree while it is balanced and
are then fed from a branch of their own on the clock gate's output: a buffer
at the macros' centre and a buffer beside each macro, so the macro clock pins
are clocked ahead of the flops that drive them, the macros' 50 ps input hold
is met by arrival rather than by delay buffers in the channels, and the
register tree's lower levels carry no load that its balance did not see.
Skew through the hierarchy is held to 100 ps.

Timing budgets
--------------

Every top port has the budget that the requirements give for its interface
(transport 450 ps, backend 560 ps, fabric 600 ps, admin 500 ps, ring 2.0 ns),
counted from the mean clock arrival at the port registers, with no logic
between a data port and its register. The top's scan ports have 200 ps in func
mode, because a longer budget left the path from scan_in into slice 0 short,
and 2.0 ns in shift mode.

The slice's own port budgets follow from the spine paths between a top register
and a slice edge register. Such a path is a clock-to-output of 77 ps (SDFHx1 at
the slow corner), up to 300 um of spine and channel in three repeated segments
of 108 ps each, a capture setup of 60 ps, a late derate of 5% and 100 ps of skew
through the hierarchy.

===========  ==============================  =======  =====================
Direction    Sum                             Budget   Left to the slice
===========  ==============================  =======  =====================
input        100 + 1.05 x (77 + 3 x 108)     530 ps   593.5 ps to the edge
             = 521 ps                                 register's setup
output       100 + 1.05 x 324 + 60           510 ps   613.5 ps from the
             = 500 ps                                 clock to the pin
===========  ==============================  =======  =====================

wake has the input budget but ends at the root clock gate, whose clock arrives
one tree insertion ahead of the mean register. slice_id is tied at the top and
is static.
