Design review
=============

The plan was reviewed before design work by readers who had taken no part in it
and were given only the requirements and the plan. Each finding below came with
a concrete failing case. The fix is part of the specification, and the last
column names the testbench run (by its plusargs), protocol model or layout run
that covers it. Severity is high where the case loses data, deadlocks or breaks
a port rule, and medium where it costs throughput, margin or a later change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four queues of one set are deleted with commands in flight. If drain
       entries pinned their ways, a fill for a fifth queue of that set could
       never install, its parked capsules would fill the parked places, posts
       could not park, the merge buffer would fill and be_cpl_ready would fall
       for every slice.
     - high
     - Only operations between S1 and the cycle after S4 pin a way. Merge and
       drain entries do not, a post takes the miss path like a capsule, and one
       miss entry and two parked places are kept for posts and deletes.
     - pipeline model (deadlock); test=drain
   * - R2
     - Two capsules for one cold queue issue in consecutive cycles and both
       send a fill. Two installs to one set in consecutive cycles each rewrite
       the whole tag word from the same stale read, so one tag is lost.
     - high
     - S2 compares queue and set with the operation in S3, and a lookup of a
       queue that an older operation missed parks behind it. At most one
       tag-changing operation per set is between S1 and S4, and lookups take
       the new tag word from S3 and S4.
     - pipeline model; test=cold (one fill per cold queue, both tags present)
   * - R3
     - A capsule for the victim queue, issued two cycles after an install
       chose its way, hits the old tag and writes over the installed context.
     - high
     - A lookup that hits a way being installed or invalidated by an older
       operation counts as a miss.
     - pipeline model; test=cold
   * - R4
     - An eviction reads the victim in the same cycle as the victim's last
       context write, and sends the context without that update.
     - high
     - A way stays pinned until its context write can be read back. The 1R1W
       memory model returns an unknown value for a read and a write of one
       address in one cycle, so any run that hits the collision fails.
     - pipeline model; every run, through the memory model
   * - R5
     - After a fill, a new capsule for the queue hits and is dispatched ahead
       of capsules parked before it.
     - medium
     - A miss entry stays valid in a replaying state until its last parked
       operation has issued, and new operations for its queue park behind it.
     - test=cold (per-queue command order against capsule order)
   * - R6
     - Folding completions into one record with a count cannot name
       out-of-order completions, so the host retires the wrong command.
     - high
     - Every completion gives its own completion queue entry. An entry keeps
       up to four completions and posts them in arrival order with one
       context update.
     - every run (each CID exactly once on tr_cqe); test=workload with
       out-of-order completions
   * - R7
     - The tag memory powers up unknown, and after a core reset cached queues
       keep counts for commands that no longer exist.
     - high
     - A core reset loses every cached context. Each slice writes all 128 tag
       sets invalid before any port accepts a transfer.
     - test=core_reset; four-state reset simulation
   * - R8
     - A completion sent before a core reset lands on a slot that a new
       command took after it.
     - high
     - The command tag carries the slice's reset generation, and a completion
       with a free slot or another generation is dropped and counted.
     - test=core_reset; test=errors (duplicate completions)
   * - R9
     - The slice clock gate stays closed during reset, or while a register
       access travels the chain through idle slices.
     - high
     - The gate is open while the slice is in reset, and the top holds wake on
       every slice while a chain access is in flight.
     - test=idle (reads of slices 0 and 7 with every slice gated)
   * - R10
     - A ring reset lands during an access, and the next access gets the old
       access's response.
     - medium
     - Each access carries an epoch bit, a response of the wrong epoch is
       dropped, and the ring side answers with an error until it has seen the
       bridge idle.
     - test=ring_reset
   * - R11
     - A reject bypasses the merge buffer, and an error completion that
       arrives as its queue's entry is chosen opens an entry that later
       successes fold into, so the ECO cannot keep error order.
     - medium
     - Rejects enter through the merge insert. A chosen entry leaves the
       queue search at once and takes no further folds.
     - test=errors; ECO testbench cases
   * - R12
     - Backpressure on one output stops the whole slice, and a backend that
       frees command space only when its completions are taken deadlocks.
     - medium
     - An operation issues only when its output has a reserved place and its
       tables have room, so a blocked output holds back only its own kind.
     - test=backpressure; pipeline model with one output blocked
   * - R13
     - Fill requests use every fabric credit, and an install then waits for an
       eviction credit that never comes.
     - medium
     - The victim is evicted before its fill request leaves, so an install
       never needs a fabric credit.
     - message model with one credit each way; test=backpressure with one
       credit
   * - R14
     - The planned slice outline gives about 58% utilization once scan, clock
       tree and repair cells are counted, against 52%.
     - high
     - The slice core is set from the scan netlist's area,
       (macro area + expected final cell area) / 0.52, and the die is derived
       again from it.
     - slice synthesis area report; utilization at placement and after routing
   * - R15
     - About 1,400 long wires cross the spine centre against about 2,200 M4
       and M6 tracks in a 60 um spine.
     - medium
     - The spine is sized for at most about 55% long-haul use of M4 and M6.
     - global routing of the top, with use and overflow at the centre cut
   * - R16
     - The drop along the slice's M6 supply pins between top straps falls in
       neither level's IR analysis.
     - medium
     - The top's M7 pitch divides the slice pitch, the slice's IR analysis is
       fed only where the M7 straps cross its M6 pins, each context macro has
       at least two M5 straps, and one flat analysis runs before the grid is
       frozen.
     - slice IR analysis fed at the M7 crossings; flat IR analysis

Review of the departures
------------------------

The departures from the plan (see the specification, "Departures from the
plan") were reviewed in the same way, by a reader who had taken no part in
them and was given the requirements, the specification, the interface manual
and the protocol models' manual.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A capsule parks on the miss entry kept for posts, seven capsule misses
       take the other entries and be_cmd_ready stays low. A completion of an
       uncached queue then finds no miss entry for its post, and with the
       merge buffer full of such posts the slice deadlocks even with every
       port ready.
     - high
     - A capsule that would be the first one parked on a miss entry needs two
       free entries, as a new miss does, so one entry is always free of
       capsules.
     - pipeline model, blocked-output run (deadlocks without the rule);
       test=backpressure
   * - V2
     - A handshake completes at the first edge after core_rst_n falls, and
       the event is lost; a request credit pulsed right after release is
       lost, and with one credit every miss hangs.
     - high
     - The readies, output valids and fill credit close as soon as core_rst_n
       falls. The fabric returns its first request credit no earlier than the
       first fill credit after a reset.
     - test=core_reset
   * - V3
     - A post of four completions cannot reserve four completion-queue-entry
       places with two output credits.
     - high
     - None needed: a post reserves one place in the slice's record queue,
       and the entry former sends one entry per credit and frees the merge
       entry after the last.
     - test=hot (fold limits and a full entry)
   * - V4
     - The unreset generation bit is unknown in four-state simulation, and
       two resets bring it back to its old value, so a completion held across
       both is accepted for a new command.
     - high
     - The bit is written so that an unknown value resolves at the first
       reset. The backend may not hold a completion across two resets, which
       the interface manual now states.
     - four-state runs of every test; test=core_reset
   * - V5
     - A core reset cuts a register access on the chain, and the ring side
       waits for ever or the write runs again after release.
     - medium
     - The core half of the bridge answers a cut access with an error and
       never runs it after release.
     - test=core_reset
   * - V6
     - Two output credits limit one hot queue to about a third of a command
       a cycle.
     - medium
     - None: more places cost about 3,500 flops at the top, and spread
       traffic meets the throughput target. A hot queue measures 501
       commands per 1,000 cycles.
     - test=hot
   * - V7
     - With a long MERGE_HOLD and the buffer full of open entries, capsules
       that keep a place for a possible reject stall.
     - medium
     - None needed: a capsule keeps its place in the reject queue in front of
       the merge buffer, and a waiting reject already forces the oldest entry
       to post.
     - test=errors
   * - V8
     - The full-buffer rule waits a whole fill when the oldest entry's queue
       is not cached.
     - medium
     - A chosen entry whose post waits for a fill no longer holds back the
       rule.
     - test=drain (posts held while fills are withheld)
   * - V9
     - A create that waits for a drain holds back the admin events of every
       slice once its slice's admin places fill.
     - medium
     - A create of a DRAINING queue is acknowledged at once with status 3.
     - test=drain
   * - V10
     - The throughput figure rests on fill and backend latencies that the
       specification does not state.
     - medium
     - The testbench states them (fills 16 to 48 cycles, backend 32 to 160
       cycles, out of order), and the figure is measured there.
     - test=workload
   * - V11
     - Capsules for queues that do not exist install INVALID records and cost
       live queues their ways.
     - medium
     - A fill that brings an INVALID record is not cached unless a create
       waits for it.
     - test=errors; test=cold

Second review of the plan
-------------------------

A second reading of the plan and the requirements gave six more cases, found
without running anything. Each now has a directed test or check that was run on
the design as it stood. Five held already, and the reset case was fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A DRAINING queue with two commands in flight takes two late
       capsules. Their rejects fold into one merge entry, the post
       subtracts two from inflight, the drain ends and the delete is
       acknowledged while both commands are still at the backend. On a full
       ACTIVE queue the same count moves sq_head past an unfinished command.
     - high
     - Already met: a merge entry counts its backend completions apart from
       its rejects, a post moves sq_head and inflight by the backend count
       alone, and a drain ends only with no reject of the queue still on its
       way.
     - test=review (three timings of the late capsules, then the queue
       created again; a full queue of depth 3 with rejects folded beside
       completions, sq_head checked)
   * - S2
     - The four ways of a set wait for fills or replays. A's fill installs,
       but its parked capsules cannot replay while be_cmd is held, and a post
       for a fifth queue evicts A's way. A's replay then misses behind its own
       miss entry, which waits for no fill, and A's operations hang out of
       order.
     - high
     - Already met: a replay that misses returns its miss entry to fetch the
       context again, with the parked operations kept in order, and victim
       choice takes a replaying entry's way only when no other way is free.
     - test=review (A's way evicted before its replay, A dispatched in order
       after a second fill)
   * - S3
     - The backend holds be_cmd_ready low until its completions are taken. An
       installed queue's capsule waits for a command place, and every post of
       that queue parks behind it, so the merge buffer and then be_cpl stall,
       and backend and block wait for each other.
     - high
     - Already met: each miss entry has one parked list for posts and one
       for capsules and admin events, replayed independently, so posts never
       wait for the command output.
     - test=review (100 completions of an evicted queue drain while no
       command leaves)
   * - S4
     - core_rst_n clears the synchronizer at any point in the cycle, and its
       output fed synchronous resets and D logic directly, so some flops took
       the reset at an edge and others missed it or went metastable; an output
       such as ring_out_valid could carry a false word.
     - high
     - Every synchronous reset now comes from the second of two flops behind
       its synchronizer, and a synchronizer reaches only such first flops and
       the gates that close the ports at once. The ring stop builds its own
       reset the same way, and ring_out_valid has the gate too.
     - reset structure check (138 offending flops before, none after);
       test=core_reset; test=ring_reset
   * - S5
     - A queue is evicted, then misses again, and the fabric lets the fill
       read pass the unacknowledged eviction, so the slice installs the older
       record as current.
     - high
     - The interface manual now requires the fabric to perform the requests
       of one queue in the order it takes them. The block presents them in
       that order, since a slice's eviction and fill request leave as one
       two-beat request and the top's request merge keeps each slice's order.
     - messages model (an unordered fabric fails on stale data, the ordered
       one passes); test=review (reordering fabric, with an order check at
       the port; +fabric_stale shows the stale data)
   * - S6
     - A delete in the cycle after the post that empties the queue, or of a
       queue the host has quiesced, waits for a post that never comes, so no
       acknowledgement is sent and the drain tracker fills.
     - high
     - Already met: a delete that finds inflight at zero, including the
       value forwarded from the previous operation, and no reject on its way
       makes the queue INVALID and acknowledges it in the same operation.
     - test=review (idle queues, cached and not; the delete swept over the
       last post cycle by cycle; 21 deletes in one slice, then eight drains,
       a ninth delete and a create)

The tests for these cases also showed that a delete's acknowledgement could leave
on adm_ack before the last completion queue entries of its queue had been taken
on tr_cqe (24 entries in test=drain), and that with tr_cqe held the
acknowledgement of a later create of the queue could pass them too, so that they
read as entries of the new queue. The testbench checked in every run that no
entry follows a re-create's acknowledgement, which held without long
backpressure on tr_cqe. A host that expects every entry of a queue ahead of
its delete's acknowledgement was not served. The two ports are merged apart at
the top, and ordering them was left as an open item, which the change reviewed
below closes.

Review of the acknowledgement order change
------------------------------------------

The proposal closes the open item above by holding each acknowledgement in its
slice until every completion queue entry that the slice created before it has
been taken on tr_cqe. The top sends each slice a retire pulse for every tr_cqe
handshake of one of its entries, found by the slice hash of the entry's qid.
The slice keeps a count of its entries created and not yet retired, stamps each
acknowledgement pushed into its output with that count, counts the stamp down
with the pulses and sends the acknowledgement only at zero. It was reviewed by
a reader who had taken no part in it, against the specification, the interface
manual (in particular "Create and delete", "Ordering", "Resets" and "Partition
qpc_slice") and the RTL it touches: qpc_slice, qpc_slice_cqe,
qpc_slice_egress, qpc_slice_update, qpc_slice_issue, qpc_slice_rejects,
qpc_slice_fifo, qpc_merge_buffer, qpc_top, qpc_top_merge_column,
qpc_top_merge_end, qpc_top_place, qpc_top_dispatch, qpc_top_hash,
qpc_top_reset, qpc_reset_sync and qpc_clock_gate. Every case was worked from
the RTL by hand. Nothing was simulated, so the last column names the
testbench case that must be driven once the change is written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The proposal sizes the pending count at 6 bits from four records of
       four entries in the slice. The two records reserved by operations in S2
       and S3 are not created yet and are not counted, so the figure is wrong,
       although the width is safe. The record queue admits a post only while
       records queued plus reservations are below 2, so at most 2 records
       (8 entries) wait in the slice. The 2 output credits cover the edge
       register and the column place. Beyond them the top holds at most one
       entry of the slice in the column register, one in the skid place and
       one in the port register. That gives 13 entries between creation and
       the tr_cqe handshake, plus one taken entry for each pulse register
       between the handshake and the count.
     - medium
     - The count and the stamps are 5 bits. With the pulse latency of A16 the
       count was bounded at 16. A pulse on its way stands for an entry that
       has left the path, so the count never exceeds 13, and a simulation
       assertion fails above 13 and on any pulse that finds the count at
       zero. The derivation is written in the specification in place of the
       proposal's.
     - every run, through the assertion; a case that holds tr_cqe while
       every slice posts records of four, then releases it; a case of
       test=review that stamps a delete at 13 in slices 0 and 7
   * - A2
     - A retire pulse reaches the count in the same cycle as an
       acknowledgement is pushed. If the stamp is taken as count plus this
       cycle's entries and the new place is not counted down in its load
       cycle, the acknowledgement waits for one entry too many. On an idle
       slice that entry never comes, and a delete is never acknowledged. The
       opposite slip lets it pass the last entry of its queue.
     - high
     - The stamp is the next value of the count: count plus the entries of
       this cycle's record less this cycle's pulse. A place is not counted
       down in the cycle it is loaded, and the bypass to the edge register is
       taken only when that value is zero.
     - a delete swept cycle by cycle across the retire pulse of the last
       entry of another queue of its slice, with the slice idle afterwards
   * - A3
     - A delete's last post is in S4 in the same cycle as its
       acknowledgement, or posts of the slice are held in S2 and S3 when the
       acknowledgement is pushed.
     - high
     - Holds. The post that ends a drain pushes its record and the
       acknowledgement at the same edge from one S3 operation, and the stamp
       counts that record. An immediate delete needs inflight at zero
       (forwarded from the operation ahead) and no reject pending, so every
       post of its queue is older and has pushed already. Posts in S2 and S3
       were issued after the acknowledgement's own operation and are younger.
     - the existing delete sweep over the last post cycle by cycle, with
       the new order check
   * - A4
     - The pulse is formed from tr_cqe_valid and tr_cqe_ready. tr_cqe_valid
       passes the gate driven by the west port reset synchronizer, which
       asserts at any point in the cycle. That would put a synchronizer
       output into the D input of an ordinary flop, against the reset rule
       that closed S4, and the reset structure check would fail. The
       proposal's claim that no pulse is made for a dropped entry is also not
       what the merge end does: with the gate closed and tr_cqe_ready high
       the end still empties its port register.
     - high
     - The pulse is formed from the end's own port register valid and
       tr_cqe_ready, with west_reset as its synchronous reset. An entry
       dropped this way after core_rst_n falls gives a pulse, which is
       harmless because the count is cleared by the slice reset two or three
       edges later and adm_ack_valid is already closed.
     - reset structure check; a core reset with tr_cqe_ready high and
       entries at the port
   * - A5
     - Slice and top regions leave reset at different cycles, a core reset
       lands mid-traffic, or a pulse is in flight when it lands.
     - high
     - Holds with one amendment. All region reset chains release at the
       same edge, the slice one edge later through its own register, and no
       entry is made until the reset walk and the ports open 128 or more
       cycles later. Assertion may differ by one edge between regions, but no
       handshake completes after core_rst_n falls and every place on the
       path is cleared. The amendment is that every pulse register has a
       synchronous reset from the region it stands in (west_reset at the
       end, column_reset at the spine stage) and the slice resets the count
       and both stamps, so no stale pulse survives release and the four-state
       run shows no unknown acknowledgement valid.
     - test=core_reset extended: reset while a delete's acknowledgement
       waits and tr_cqe is held, then a delete of an idle queue in the first
       cycle after the walk must be acknowledged; four-state reset run
   * - A6
     - A retire pulse arrives while the slice's root clock is stopped. With
       entries waiting at the top and no acknowledgement queued, busy can be
       low, so the pulse is lost, the count stays high and the next delete of
       that slice is never acknowledged. The proposal offers three cures and
       picks none. A flop on the free-running clock adds a second clock
       branch to a hardened slice whose tree starts at the root gate.
     - high
     - The top raises wake for the slice from the same register that drives
       the pulse pin, as for every other pulse, and the slice's captured
       pulse register joins busy so that the count is updated at the next
       edge. Adding pending != 0 to busy is also correct, since a pulse only
       exists while the count is above zero, but it keeps the clocks running
       while tr_cqe is held and is not needed. The interface manual's wake
       rule names the new input.
     - test=idle extended: entries held at tr_cqe until the slice is idle,
       then released, then a delete of an idle queue of that slice
   * - A7
     - An entry's qid might hash to a slice other than the one that made it,
       so one slice's count would never fall.
     - high
     - Holds. A capsule reaches a slice by the same hash of its qid, a
       reject takes its qid from that capsule, and a completion takes its
       qid from the slot table of the slice that receives it, which only that
       slice's capsules write. A completion whose tag names the wrong slice
       is either dropped or takes that slice's own qid. The top may carry the
       slice number through the merge instead (column and north or south),
       which needs no hash.
     - every run, through the A1 assertion; test=errors (completions with
       foreign tags)
   * - A8
     - Deletes in several slices at once.
     - medium
     - Holds. tr_cqe takes at most one entry a cycle, so at most one slice
       gets a pulse a cycle and one bit per slice is enough. Each slice's
       entries keep their order through the column places, the column
       register and the end's port register and skid, so the first entries
       retired after a stamp are the ones it counted. Slices interact only
       through the shared tr_cqe bandwidth.
     - a delete in every slice in the same few cycles with every queue
       posting
   * - A9
     - Credits of the entry and acknowledgement channels.
     - medium
     - Holds. A waiting acknowledgement takes no credit and no place at the
       top, and the entry channel is unchanged.
     - test=backpressure with adm_ack and tr_cqe held in turn
   * - A10
     - tr_cqe is held for a long time. Status-0 delete acknowledgements of
       every slice with entries outstanding wait. Once a slice has two waiting
       acknowledgements its admin events stop issuing, its two admin places
       fill and the admin dispatch then holds the events of every slice. No
       cycle exists inside the block, because a stamp counts only entries
       already in the record queue or beyond, which need no acknowledgement
       place to leave. A transport that waits for a delete's acknowledgement
       before it takes further entries deadlocks with the block.
     - high
     - The interface manual states that tr_cqe_ready must not wait for
       adm_ack, adm_evt_ready or any acknowledgement, and that
       acknowledgements and admin events of every slice can wait while
       tr_cqe is held.
     - a run with tr_cqe held for 5,000 cycles under admin traffic to
       several slices, every event acknowledged after release
   * - A11
     - A ninth delete waits for a drain place while the admin places are
       full and the slice's acknowledgement places hold waiting
       acknowledgements.
     - high
     - Holds. The ninth delete waits for a drain to end. The post that ends
       it needs an acknowledgement place, which frees as soon as the entries
       counted by the waiting stamps are taken, and those entries are already
       past S4.
     - test=drain (ninth delete) with tr_cqe held and released while the
       eight drains end
   * - A12
     - An acknowledgement is starved by a slice that keeps posting.
     - medium
     - Holds. A stamp only counts down, and the column and end arbiters are
       fair, so with tr_cqe always ready a stamp of 13 is cleared within
       about 13 x 8 handshakes. Waiting for the whole count to reach zero
       instead would starve, and a stamp compared against a wrapping retire
       counter fails when adm_ack is held for 32 entries, so the proposal's
       saturating count-down is the right form.
     - the sustained workload with deletes and creates mixed in, bound
       checked
   * - A13
     - The rule for every acknowledgement breaks what the documents promise.
       The interface manual says an immediate delete is acknowledged without
       waiting for any other operation, and the departures from the plan
       acknowledge a create of a DRAINING queue at once so that it cannot
       hold back the admin events of every slice (V9). Under the proposal
       both wait for tr_cqe, and a create reaches the admin port stall of
       A10.
     - medium
     - Only acknowledgements of a delete with status 0 (an immediate delete
       and the end of a drain) take a stamp. Every other acknowledgement
       takes zero and still follows any waiting one of its slice, so acks of
       one slice keep their order and no entry of a deleted queue follows a
       later create's acknowledgement. The sentence on immediate deletes is
       reworded.
     - test=drain and test=review (status 1, 3 and 4 acks while tr_cqe is
       held leave unless behind a delete)
   * - A14
     - The rule as written ("created before the acknowledgement") is internal
       to the slice and cannot be checked at the ports.
     - medium
     - The interface manual states the guarantee by queue: no entry of a
       queue leaves on tr_cqe after the status-0 acknowledgement of its
       delete. The Ordering table gets that row, the open-item paragraph
       goes, and the testbench's count of entries after a delete's
       acknowledgement becomes a failure.
     - every run; test=drain with tr_cqe held at random
   * - A15
     - Scan shift and test_mode.
     - medium
     - Holds. The new flops are scan flops with synchronous resets, the root
       gate is open while scan_en is high, and shift contents are cleared by
       the core reset that follows, as for every other counter.
     - scan shift simulation through every chain
   * - A16
     - The pulse latency is left at 2 or 3 cycles, which changes the bound of
       A1. The far columns stand more than the 300 um of one spine path from
       the west end.
     - medium
     - The latency is fixed as the capsule path's. Counting the handshake
       edge as 0, the west register loads at edge 0, a spine register at the
       slice's column at edge 1 (it drives the pin and wake), the slice edge
       register at edge 2, and the count changes at edge 3.
       tr_cqe_ready, which arrives 450 ps into the cycle, feeds only the last
       AND in front of the west register.
     - top timing; the A1 assertion
   * - A17
     - The acknowledgement output uses the same egress module as the command
       output, and the slice gains an input pin after the RTL freeze.
     - medium
     - The stamps go into a parameter or a module of their own so that the
       command bypass, and with it the 10-cycle hit latency, is untouched.
       The new pin is added to the slice port table, the pin order and the
       spine-edge group beside cqe_credit, and the change is recorded in the
       specification's list of changes since the freeze.
     - hit latency assertion; slice pin placement check

Alternatives were weighed against the same cases. Holding an acknowledgement
until its slice has no entry outstanding needs one counter but starves under
steady posting (A12). Stamping acknowledgements with a count and holding them
in the top's acknowledgement merge needs no new slice pin, but a waiting
acknowledgement then blocks every slice behind it in the shared merge and
holds its slice's credits. Sending acknowledgements through the entry path as
markers costs tr_cqe slots and a second path from the west end to the admin
port. Tracking the entries of each deleted queue alone needs a qid compare
over every place of the path. The proposal, amended by A2, A4, A6, A13, A14
and A16, is the smallest design that closes the open item, and it is the one
recommended.

The change was built with these amendments (specification, "Acknowledgement
order") and the cases were then driven as below. The table above stays as
the review worked it by hand. All ten testbench runs pass on the change. With
the same testbench the RTL before it fails test=drain, test=backpressure and
test=review on 25, 2 and 22 entries after their delete's acknowledgement, and
test=review also on 3 old entries after a re-create's acknowledgement. Where a
result names a copy of the RTL with a fault, that copy was made for the one
run and never committed.

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - Item
     - Run on the change
     - Result
   * - A1, A7
     - every run, through the assertion on the count; test=backpressure holds
       tr_cqe for 5,000 cycles while every slice posts; test=errors
     - no assertion fails
   * - A2, A3
     - test=review: deletes queued at 16 cycles around a tr_cqe handshake, of
       an idle queue beside the last entry of another queue of the slice, and
       of a queue whose first of two entries is taken while the second is
       held; the sweep over the last post
     - pass; a copy with a stamp one too high leaves deletes unacknowledged,
       and one that counts the load cycle down lets an acknowledgement pass
       the held entry
   * - A4
     - reset structure check on the synthesized top; test=core_reset resets
       with tr_cqe_ready high and an entry at the port
     - pass; the check fails with 4 offending flops when the pulse is taken
       from tr_cqe_valid
   * - A5
     - test=core_reset: reset while a delete's acknowledgement waits in
       slice 2 with tr_cqe held, then a delete in the first cycle after the
       walk; four-state check
     - pass; a copy without the count's reset fails the assertion
   * - A6
     - test=idle: three entries wait in the top's places for 300 cycles while
       slice 6 goes idle, then a delete of an idle queue of that slice
     - pass; a copy whose wake leaves out the pulse never acknowledges it
   * - A8, A14
     - test=drain: a delete in every slice in consecutive cycles, with the
       deleted queues' commands completing, the other queues of every slice
       posting and tr_cqe ready half the time; every run fails on an entry
       after its delete's acknowledgement
     - pass, no such entry in any run
   * - A9, A10
     - test=backpressure: each output held in turn, then tr_cqe held for
       5,000 cycles under creates and deletes in four slices
     - pass; 9 acknowledgements during the hold, 23 events not taken at its
       end, all acknowledged after (make bench)
   * - A11
     - test=drain: eight drains end with tr_cqe held, then the ninth delete
     - pass
   * - A12
     - test=drain: deletes and creates in mid-traffic, each acknowledged
       within the run's wait bound; the sustained workload is left as it is,
       so that its throughput and power figures stand
     - pass; the workload's 985 capsules per 1,000 cycles are unchanged
   * - A13
     - test=review: status 1, 3 and 4 acknowledgements while tr_cqe is held,
       and a bad op behind a waiting delete
     - pass; a copy that stamps every acknowledgement holds the first four
   * - A15, A16, A17
     - scan shift simulation, top timing and the slice pin placement check
       need the next layout and were not run; the hit latency assertion of
       test=hot
     - hit latency 10 cycles

Review of the select revision
-----------------------------

The select revision (specification, "Select revision") was read against the
specification and the interface manual by a reader who had taken no part in
it, before its RTL, with the change proposed as one flop for CTRL[1] loaded by
the write and an AND of the bit into the merge buffer's error flag. The reader
worked each case through the ECO revision's RTL and ran them on a scratch copy
with the change in it: the bit changed in each cycle of an error's path, back to
back errors of one queue around a change, a full merge buffer with an error
waiting, an error and a delete of its queue with merging on and off, a core
reset and a ring reset in mid-traffic, and the claim that an error accepted
after the write's response follows the new rule. No case broke the function.
The findings are on the text of the two documents.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 27 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The manual said that merging off makes no difference at the ports. With
       MERGE_EN low and one error in slice 3, its entry reached tr_cqe 16
       cycles after the be_cpl handshake with the bit set and 17 with it clear,
       because an error's entry is sealed as it opens while a plain entry of a
       fold limit of one is sealed a cycle later by being full. The ECO
       revision's table made the same claim.
     - low
     - Both tables now say that the posts are the same and that an error's
       post can come a cycle sooner.
     - test=errors_select, merging off: 16 separate posts and CNT_POSTS with
       the bit flipped in mid-stream, within the 20-cycle bound
   * - C2
     - The manual worded the bit's effect by its current value. A queue with
       MERGE_HOLD 255 is deleted with three commands in flight; they complete
       0, 0, then an error, and the bit is set 10 cycles later. The error had
       entered with the bit clear, so it shares the merged post and the delete
       is acknowledged when MERGE_HOLD expires, 187 cycles after the write.
     - low
     - The rule is worded by the bit's value when the error enters the merge
       buffer, and an entry that already holds an error keeps the base
       grouping.
     - test=errors_select, draining queue with the bit clear, then set
   * - C3
     - The manual allowed an earlier error of one queue to post alone and a
       later one to fold after one write that sets the bit, so a testbench
       written from it could not catch a design that samples the bit at the
       wrong place. The RTL switches once: in a sweep of 30 error offsets
       around one write the rule changed at one point and never back.
     - low
     - The manual states that the errors of one slice enter the buffer in
       be_cpl order, so after a write the new rule, once followed, is followed
       by every later error; a reject can fall within 8 cycles either way.
     - test=errors_select, two errors of one queue in both orders and errors
       on their way around the response
   * - C4
     - The specification said the error flag is never set with the bit clear.
       It has no reset and loads only on an insert, so after an error with the
       bit set it stays set through idle cycles and a core reset until the
       next insert. It is used only in the cycle after an insert, so no port
       shows it, but an equivalence proof of the bit-clear design against the
       base that ties the bit to 0 sees the sealed-opening term differ.
     - low
     - The specification states that every insert with the bit clear loads
       the flag with 0 and that the flag is used only in the next cycle.
       Equivalence of the bit-clear design with the base is judged by the
       base runs of the testbench, not by a combinational proof.
     - test=errors_select: an error posted alone with the bit set, the bit
       cleared, then a completion and an error of the same queue, which fold
       together
   * - C5
     - Stale text: "two revisions", "in both revisions" and the ID register
       sentence; the ECO rule read as unconditional after the select sentence;
       a read of CTRL returns 0x1, not the written bit, after a core reset.
     - low
     - Edited.
     - test=errors_select, CTRL read back after writes and after a core reset
   * - C6
     - The ring reset row left open when a CTRL write that a ring reset
       abandons takes effect. In 40 trials with the reset 0 to 19 ring cycles
       into the write frame, 32 writes took effect and 8 did not, and in all 40
       the next error followed the value that CTRL then read.
     - low
     - The manual says that such a change is made before the response of the
       first access answered without an error after the ring reset, and that
       later errors follow the value that CTRL then reads.
     - test=errors_select, ring reset during a read and during a CTRL write

The RTL was then written with two changes to the proposal, for the metal-only
layout (specification, "Select revision"): the bit is loaded a cycle after the
write from the response register, which repeats the write data, and its read
term is ORed into the response behind that register. Both keep every case of
the table: a write still takes effect long before its response leaves the
block, and no error can enter the merge buffer between the write and the load.

Faults found at the ports
-------------------------

Four faults of the slice were found by cases driven at the ports of qpc_top and
of qpc_slice alone. The fix of each is part of the specification ("Merge
insert" and "Fill queue and reset epoch") and of the interface manual, and the
last column names the testbench run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - In one slice with MERGE_HOLD 255, queue Q of depth 1 and two other
       queues have one command each at the backend, and eight more queues
       hold open merge entries. The three completions are accepted in
       cycles 0 to 2, Q's last, and a capsule for Q in cycle 9 is rejected as
       full. The oldest entries post to make room, and the reject's entry
       leaves on tr_cqe ahead of the entry of Q's completion, because the
       merge insert took rejects and waiting completions in turn whatever
       their age.
     - high
     - The top pulses cpl_accepted for each completion that it accepts for a
       slice. A reject takes the number of completions announced and not yet
       inserted or dropped, and enters the merge buffer only once they have
       left. Later completions do not hold it.
     - test=review
   * - D2
     - Queue Q is deleted with one command in flight and becomes DRAINING.
       The command's completion posts while Q's rejects still wait, and
       creates of its set evict it, so the store holds Q DRAINING with
       inflight 0. After a core reset a delete of another queue of the slice
       is acknowledged, and then a capsule for Q brings the record back and
       its reject's post ends the drain. The slice sends a second
       acknowledgement with the other delete's tag, because the post took
       its tag from the drain tracker, which the reset had emptied.
     - high
     - A post that ends a drain acknowledges the delete only when the drain
       tracker holds the queue, and takes the tag from the tracker's entry.
       The record is written INVALID in either case. With the epoch of D3 a
       record from before the reset comes back INVALID, so the guard is
       reached only by a record whose epoch has wrapped.
     - test=core_reset; test=epoch_wrap in make bench-faults
   * - D3
     - Queue Q of depth 4 has one command at the backend and is evicted, so
       the store holds it ACTIVE with inflight 1. After a core reset the
       command can never complete, and a delete of Q makes it DRAINING and is
       never acknowledged. Eight such queues hold every later delete of the
       slice, and then the admin events of every slice. A DRAINING record
       with commands in flight stays stuck in the same way, and an ACTIVE
       queue's SQ stays short by its lost commands.
     - high
     - Each slice keeps a 16-bit reset epoch that advances at each core
       reset and goes into bits [98:83] of every record that it writes. A
       fill of an ACTIVE or DRAINING record of another epoch is taken with
       inflight 0 and sq_head at its sq_tail, and a DRAINING one as INVALID.
       The delete that the reset cut is never acknowledged, and a later
       delete is answered with status 2 and a create with status 0.
     - test=core_reset
   * - D4
     - Four queues of one set rest in the store, and one capsule each gives
       four fill requests. The fabric answers them mixed with 16 to 40 beats
       for qids of the slice that have no fill request, one in every cycle
       in which it holds a credit. The top returns a fill credit as it
       forwards a beat, and the slice's fill queue of eight places emptied
       only as installs issued, so it overflowed and lost a requested fill.
       That queue's capsule was never dispatched and its miss entry stayed
       in use.
     - high
     - A beat is queued only when its op is 1 and a miss entry of its qid
       waits for its fill with no beat queued yet. Any other beat is dropped
       as it arrives and counted in CNT_DROPPED, so the queue holds at most
       one beat for each of the eight miss entries.
     - test=review
