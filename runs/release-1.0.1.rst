Release 1.0.1: the testbench's listed weaknesses
================================================

Release 1.0 left four weaknesses of the testbench listed: the model refused two
outcomes that the interface manual allows when a capsule and a delete of one
queue meet, no test reached the acknowledgement stamp's upper bit, the ECO
revision's own slice rules left out its errors_eco run, and the README named a
tag that a fresh clone does not have. This record gives the changes, the
failing cases that each new check was seen to catch, and the closing runs.

Capsule and admin event of one queue
------------------------------------

A new case of test=review (review_capsule_meets_admin) drives a capsule and an
admin event of its queue at five relative timings of their port handshakes
(the event two and one cycles before the capsule, in the same cycle, and one
and two cycles after), for a delete of an idle queue, a delete of a queue with
a command in flight, and a create. The case checks the handshake cycles, the
capsule's outcome, the acknowledgement through the model, and then creates the
queue again (or uses it) and sends it two capsules. The RTL gave one outcome for
each timing, because the slice's issue stage picks an admin event ahead of a
capsule that reaches it in the same cycle::

  capsule and delete of an idle queue 3894, the event 0 cycles after the capsule: capsule dropped
  capsule and delete of an idle queue 3903, the event 1 cycles after the capsule: capsule dispatched
  capsule and delete of a busy queue 3930, the event 0 cycles after the capsule: capsule rejected
  capsule and delete of a busy queue 3941, the event 1 cycles after the capsule: capsule dispatched
  capsule and create 3970, the event 0 cycles after the capsule: capsule dispatched
  capsule and create 3979, the event 1 cycles after the capsule: capsule dropped

The interface manual now states this order for a slice with no other
operation (section Ordering, "Capsule and delete") and gives the outcome of
each order. Under load the order stays free until the event is acknowledged,
because a full command output holds capsules back while admin events go on,
and a full acknowledgement or drain place holds a delete back while capsules
go on. The model therefore accepts either order for a capsule that meets a
delete or a create before its acknowledgement: such a capsule may be
dispatched, rejected as full or as draining, or dropped, and each later
outcome of the queue narrows the choice (a command shows that the capsule came
first; a draining reject or the INVALID write-back shows that the delete came
first, and so does every capsule of the queue behind it). The old model
refused the same-cycle outcomes:

  ERROR cycle 32664: delete of queue 3894 acknowledged with 0 commands not completed
  ERROR cycle 65047: unexpected entry for queue 3930 cid 6b77 status 4101 dw0 00000000, expected:

The case's order check was seen to fail on a copy of the RTL whose issue stage
lets a capsule go ahead of an admin event (make bench-faults,
tests/cases/bench_fault_capsule_before_admin.patch)::

  bench fault capsule_before_admin: caught by test=review, ERROR cycle 32832: capsule and delete of an idle queue 3894, the event 0 cycles later: dispatched, expected dropped

Not covered: the case runs in slice 3 alone. Every slice takes capsules and
admin events through the same dispatch module of the top, with the same
registers, so the other slices were not driven. The random traffic of the
other runs sends no capsule to a queue whose create has not been acknowledged,
so the capsule-and-create row is driven by this case only.

The acknowledgement stamp at its bound
--------------------------------------

The specification's table put the count of entries not yet retired at 16. A
pulse on its way stands for an entry that has already left the path, because a
tr_cqe handshake empties the merge end's skid place and a granted column
register refills a cycle later, so the places after the record queue and the
pulses hold five entries at most. An exhaustive search of the path's states
(168 reachable) agreed. The most is 13: two records of four in the record queue
and five entries between the entry former and tr_cqe, with tr_cqe held. The
table now gives 13 and the count's simulation assertion fails above 13; a copy
with the bound at 12 fires in slice 7, so 13 is reached.

A new case of test=review (review_delete_at_full_count) fills that path in
slices 7 and 0, stamps an idle queue's delete at 13 and lets the entries out
one every 16 cycles; the acknowledgement must come in the gap after the
thirteenth entry and in none before. A trace of the count from a copy of the
bench that reads it by name (not committed)::

  TRACE cycle 31972 slice 7 delete ack 012f000000006bb6 pushed with stamp 13
  TRACE cycle 32230 slice 7 pending 1 stamp 1 ... head_wait 1 ack_count 1 | cqe v1 r1      (13th handshake)
  TRACE cycle 32238 slice 7 pending 0 ... | ack v1 r1

The stamp's bit 4 is never set, so a copy with it stuck at 0 passes every run,
and the top's surviving mutant of that bit (control 99) cannot be caught by
any test. The count and stamps stay 5 bits wide. Bit 3 had no test in slices 0
and 7: the case fails on a copy whose stamps lose it
(tests/cases/bench_fault_stamp_bit3.patch)::

  bench fault stamp_bit3: caught by test=review, ERROR cycle 39569: delete of queue 6893 acknowledged after 5 of the 13 entries of slice 7 ahead of it

The ECO revision's slice rules
------------------------------

make check-slice-rules now runs every run that the revision's design names,
so make check-own-eco runs eleven, errors_eco included. make
check-slice-rules-selftest-eco sees errors_eco fail under the slice rules on a
copy of the ECO RTL whose error insert no longer seals the open entry of its
queue (tests/cases/eco_fault_error_seal.patch)::

  slice rules selftest: eco_fault_error_seal caught by test=errors_eco, ERROR cycle 1573: an error behind two merged completions: queue 1268 shows 0 entries within 40 cycles, expected 3

The closing runs
----------------

The only RTL change is the count assertion's bound, which synthesis does not
see. make signoff SIGNOFF_ARGS=--record ran from a clean clone of ddffe75,
whose sign-off inputs are those of 7b2ff22, with an empty build folder, from
11:47 on 2026-12-21, at the default 6 jobs a slice and 12 a top. It rebuilt
both levels of both revisions to GDS and ran the sign-off command whole on each
level, its function checks (design, bench, coverage, gate-level
simulation, mutants) with the new testbench among them, and the own checks of
both revisions, but for the ECO top's run, which ran its function checks but
mutants and was stopped (below). The select revision's development runs shared the machine from
12:10 on, so the run times are longer than the machine alone gives, and the ECO
top's run was stopped at 15:22, 22 minutes in, once its gate-level simulation
had passed, so that the select top's whole run could have the memory; a
second top run beside it would have overrun the machine's 47 GB. Its mutants
then ran alone on the same build (signoff run --only mutants --record, 15
min), and caught 28 of 30 (control 19 of 20) with the base top's survivors;
--record with no figure to write counted as an error of the record item in
that run, which says nothing of the design.

=======================  =============================================================
Run                      Verdict
=======================  =============================================================
qpc_slice                SIGNOFF OPEN, 27 passed, open: mutants (59 min)
qpc_slice-eco            SIGNOFF OPEN, 28 passed, open: mutants (57 min)
qpc_top                  SIGNOFF OPEN, 28 passed, open: levels (1 h 54 min)
qpc_top-eco              stopped after 19 checks had passed (function checks but mutants among them); mutants alone: PASS
check-own                PASS
check-own-eco            every step passed (no verdict line; see below)
=======================  =============================================================

--record wrote every run's figures to runs/signoff.csv, which then equalled the
committed file: the synthesized cell counts (46,163 and 46,134 in the slices,
35,773 at the top), areas, wire lengths, slacks, power and the testbench's
figures of every level are those of release 1.0 to the last digit, so the
layouts are release 1.0's, and its figures stand. The record check is not
applicable in a run that records, which is why each run counts one check fewer
than the plain runs of release 1.0. From the runs::

  qpc_slice      setup_slack_ns=0.025791 hold_slack_ns=0.009066 power_mw=74.267 synth_cells=46163 wire_length_um=3.8068e+05
  qpc_slice-eco  setup_slack_ns=0.032864 hold_slack_ns=0.00934 power_mw=74.361 synth_cells=46134 wire_length_um=3.8201e+05
  qpc_top        setup_slack_ns=0.069828 hold_slack_ns=0.010806 power_mw=614.92 synth_cells=35773 wire_length_um=1.0303e+06

Both slices' mutant draws caught 20 of 30 (control 18 of 20), with the
survivors of release 1.0; the base top caught 28 of 30
(control 19 of 20), whose control survivor is bit 4 of slice 7's acknowledgement stamp, which no input can set (see "The
acknowledgement stamp at its bound"), and its two others a completion queue's
push term and a tag RAM write bit. The own checks of the
base passed: scan shift through the eight chains of both levels (11,107 scan
flops a slice, 99,874 at the top), four-state reset, the reset structure, flat
timing (+20.5 ps setup at SS, +11.2 ps hold at FF, skew 82.9 ps at SS and
-75.2 ps at FF), utilization 52.4%, SLVT 1.4% in the slice and 3.2% at the
top, channels 10.206 um, the slice rules in the base's ten runs, and idle power
at 13.2% of the sustained workload's. Every step of the ECO revision's own
checks passed: scan shift through the eight chains of both levels with the
spare flop that the patch took, four-state reset, the reset structure, flat
timing (+20.5 ps setup at SS, +11.2 ps hold at FF, skew 82.9 ps and
-75.2 ps), utilization 52.5%, SLVT 1.5% and 3.2%, idle power at 13.1%, and
the slice rules in all eleven of the ECO revision's runs, errors_eco among
them::

  slice rules: PASS test=errors_eco, 8253 gated edges, 77 items at an open gate, 16 slice resets

Stopping the ECO top's run also stopped the make recipe that held the three
chains, since the recipe's shell named that run; the ECO own checks, already
running, went on to their end, and each of their steps logged exit 0, but the
recipe wrote no verdict line for them and make signoff ended with
"Terminated" (exit 2). The base slice, ECO slice and base top verdict lines
were written before.

An earlier make signoff of 7b2ff22 on the previous machine had given the same
slice and base top verdicts and figures, with netlists and slice DEF files
byte for byte those of release 1.0, when that machine was shut down in the
ECO top's run; its build folder went with the machine.

The function checks alone (--only design,bench,gatesim,coverage,mutants, with
--record) had also run with the new testbench on the release 1.0 build of all
four levels on the previous machine and passed but for the slices' mutants
item (20 of 30); their reports went with that machine too.
