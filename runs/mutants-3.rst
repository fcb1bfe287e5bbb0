Mutants with the slice boundary rules
=====================================

The draw has moved since the second record. The lookup stage is back in the
slice's draw, and the acknowledgement order change added the retire count and
the new acknowledgement output. With the testbench as it stood at fc3f1c1 the
slice caught 20 of 30 and 18 of 20 in control logic. Most of its survivors
change only the slice's gated clock, and one only the reset value of the
request data, which the top never forwards without its valid.

Those can be seen only inside a slice, at its gated clock or its own ports.
The sign-off command's design check rejects a bench that reaches there, by
hierarchical name or by bind (tried on the slice's configuration)::

  fail bench/inside: 2 places where the bench reaches inside the design:
  tb/qpc_tb.sv:152 dut.u_slice0, tb/qpc_tb.sv:154 dut.u_slice0
  fail bench/inside: 41 places where the bench reaches inside the design:
  tb/qpc_tb.sv:160 bind ICGx1_ASAP7_75t_L, ...

so the slice rules went into two files that design.json leaves out
(tb/slice_monitor.sv and tb/slice_rules.sv). make bench compiles every file of
tb/, binds a monitor into each slice and checks the clock gate rules of the
specification (Power and clock gating) and the slice's reset values in all ten
runs. Sign-off's bench, its gate-level runs and its mutant draw do not see
them. The monitor takes the gated clock by its RTL name, so make bench checks
the RTL only. make check-slice-rules, one of the own checks, runs all ten with
the monitors bound and fails unless every run passes with them (31 s). Its
selftest plants survivors 15, 19, 24, 29, 31, 32 and 33 one at a time in a copy
of the RTL, each as a small patch, and test=idle fails on all seven (at 20eaccd,
/var/cache/qpc/t3/checks/slice-rules).

Tests added, each new check seen to fail on a hand-made copy of its fault
before it went in. The clock gate and reset value checks run in make bench
only, the cases that drive them in every run:

* test=idle: misses that wait only for fills in entry 0, then in entries 0 to
  4 (the clock must stop), a miss in entry 4 that finds every way of its set
  waiting for a fill (it must run in every cycle), a delete that starts a
  drain (exactly seven edges) and sixteen capsules of a queue that was never
  created, dropped after their fill (the longest tail, 36 cycles);
* in every run of make bench, an item taken at a port after an idle window and
  every fill beat must find its slice's gate open at the edge that takes it, and with the
  block idle no slice clock may run more than 48 cycles after the slice's last
  item at the ports;
* test=errors: tr_cqe held until the merge buffer is full of rejects of three
  queues, then a completion and three capsules of a fourth full queue, under
  the order bound that the interface manual now gives (a completion accepted
  more than 8 cycles before a capsule posts ahead of its reject). It does not
  catch survivor 18, for the reason given below;
* test=hot: the hot and the wrapping queue are evicted after their
  back-to-back runs and their stored contexts checked field by field. Capsules
  and posts of one queue pass S3 in consecutive cycles about 270 times for the
  hot queue and 8 times for the wrapping one (and 66,000 times for the counter
  queue at the end of test=hot), and a few times a slice in test=workload.
  Only test=workload checked both updates before, through its evictions; a
  forward that drops the capsule's sq_tail update now fails test=hot as well;
* the first ring cycle after a ring reset.

The figures below come from signoff run --only mutants, at aa28362 for the
slice (/var/cache/qpc/t1/so-mutants-final, with the same verdicts as at
d799708) and at e9e6143 for the top
(/var/cache/qpc/t1/so-top-mutants), and the fc3f1c1 column from a clean
checkout of that commit (/var/cache/qpc/t1/so-mut-head). The column for make
bench runs the sign-off draw of the slice through the same mutant build with
the two files added, the monitor's gated clock taken from the gate cell's GCLK
pin, since the flattened slice has no gated_clk net.

===================  ===========  ===========  ==============  ==============
Level                mutants-2    fc3f1c1      sign-off now    make bench
===================  ===========  ===========  ==============  ==============
qpc_slice, all       19 of 30     20 of 30     20 of 30        27 of 30
qpc_slice, control   18 of 20     18 of 20     18 of 20        18 of 20
qpc_top, all         28 of 30     not run      26 of 30        not run
qpc_top, control     19 of 20     not run      18 of 20        not run
===================  ===========  ===========  ==============  ==============

The slice's survivors in sign-off, with the reason each is left:

* 15, 24, 29, 31, 32, 33 change the gated clock alone: the command output's
  credit term (the clock runs on with the credits home), the gate's test pin
  held at 1, three terms of the miss table's waiting entries and S5. make
  bench catches all six.
* 19 is the reset value of one bit of req_data. make bench catches it at the
  slice's port.
* 18 lets a reject win every tie with a completion at the merge insert. Every
  capsule holds a reject place from S1 to S3, and those places and the reject
  queue hold two together, so rejects reach the insert at most once every
  three cycles (as a trace of test=errors' case shows with the merge buffer
  full, and a trial with merging off and tr_cqe ready 30% of the time), and a
  waiting completion goes in at the next free cycle. The order that this changes lies inside the
  8 cycles that the interface manual leaves free.
* 2 changes the order in which the miss table replays its lists. The two
  lists of an entry replay independently and different queues have no order
  between them, so no port can tell.
* 30 lets a replayed delete skip the free drain place. Admin events issue one
  at a time and only a delete adds a drain, so the place that the delete found
  free at its first issue is still free when it replays.
* control 92 is the reset value of the acknowledgement head's stamp, which
  every load into the head place writes before the head is read; control 95
  is bit 29 of CNT_INVALID.

The command proved 7, 20 and 26 equivalent and set 21 aside.

At e9e6143 the top's draw passed at 26 of 30 and 18 of 20. Its survivors:

* 3 writes into the first empty place of a slice's completion queue without
  a push, which is written again before it is read;
* 29 inverts bit 4 of slice 3's tag word, one of way 0's unused bits, which no
  tag compare reads;
* 1 lets a replayed create in slice 6 take no acknowledgement place. The case
  that caught it at mutants-2 (test=drain, a create replayed with one place
  left) no longer meets that timing since the acknowledgement output was
  replaced, and a copy with the fault in every slice passes test=drain,
  test=review, test=errors and test=backpressure;
* 25 starts slice 7's retire count with a pulse that never came. A copy with
  the fault in every slice fails (the RTL's own assertion under the simulator,
  and deletes that are never acknowledged without it), but the draw's copy of
  slice 7 alone passes every run; not followed further;
* control 90 (the drain index taken into S3 when S2 is empty) and control 99
  (bit 4 of the acknowledgement head's stamp, which needs a delete
  acknowledged with 16 or more entries of its slice waiting) were not studied.

Survivors 1 and 25 and control 90 of the top were given tests at 9d4aab2. Each
new case failed first on a copy of the RTL with the survivor's change in its own
slice alone, and then on the draw's copy in sign-off's simulator:

* Survivor 1 shows only when a create's replay and the post that ends another
  queue's drain meet at the last acknowledgement place. The old case let both
  replay from the miss table, where the post's own install and tag write kept
  it at least three cycles behind the create, by which time the create's push
  was counted. test=drain now parks the create behind a held fill with one
  acknowledgement waiting in slice 6, and sends the completion that ends the
  drain 15 to 24 cycles ahead of the fill, one cycle more in each trial. At 19
  and 20 cycles the post waits only for the create's install and replay, and
  with the fault it issues two cycles after the replay and one acknowledgement
  is lost.
* Control 90 loads the drain index into S3 only while S2 is empty, so that a
  delete takes the index of the operation issued before it. test=drain now
  deletes two queues back to back in each idle slice, each with a command
  outstanding, and expects two drains in STATUS, where the fault shows one.
* Survivor 25 starts slice 7's count one short after every reset, so that a
  status-0 delete waits for one entry too few. test=review now deletes a queue
  in each slice with two entries held at tr_cqe and lets one through before
  holding the port for 40 cycles. The same case catches 14, which an earlier
  run of the ECO top's draw (/var/cache/qpc/e1/so-eco-top, commit not
  recorded) left alive.
* Control 99 clears bit 4 of the head's stamp, which only a delete acknowledged
  with 16 entries of its slice counted can show. That needs every place of the
  bound in the specification (Acknowledgement order) full at once, the three
  retire pulses included. No run of make bench stamps a delete with more than
  8, no case was found that reaches 16, and the survivor stays.

Survivors 3 and 29 are left for the reasons above. Both top configurations now
clear the bar of 85% (26 of 30) by two mutants:

=====================  ==============  ==============
Level                  before          9d4aab2
=====================  ==============  ==============
qpc_top, all           26 of 30        28 of 30
qpc_top, control       18 of 20        19 of 20
qpc_top-eco, all       25 of 30        28 of 30
qpc_top-eco, control   18 of 20        19 of 20
=====================  ==============  ==============

The figures at 9d4aab2 come from signoff run --only mutants on a clean
checkout of that commit with make eco-tree run in it (/var/cache/qpc/t3/so-top
and /var/cache/qpc/t3/so-top-eco), the base top's earlier column from this
record and the ECO top's from the run named above. In the same checkout all ten
runs of make bench pass, and sign-off's design and bench checks pass on
qpc_slice, qpc_top and both ECO configurations (/var/cache/qpc/t3/so-db-*).
The slice's draw in that checkout (/var/cache/qpc/t3/so-slice) stays at 20 of
30 and 18 of 20. Mutant 26, which the command proved equivalent before, was
scored as a survivor this time, so the draw ended before mutant 33.

Not run: the gate-level and coverage checks, and a whole sign-off run of
either level. make bench passes all ten runs at aa28362 (2 to 7 s each on a
loaded machine), and sign-off's design and bench checks pass at both levels at
c6c551b.
