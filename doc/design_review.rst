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
