Mutants at both levels
======================

The mutants check had failed at both levels before it drew a mutant. With no
mutant on, six of the nine runs failed on the RTL as the mutant step writes it
(``ERROR cycle 344: second fill request for queue 1049 without an eviction
between``). The step writes the tag word update of qpc_slice_lookup,
``new_tag_word[16*s2_way +: 16]``, as an indexed part-select with a negative
start::

  _01996_ = - { s2_way, 4'h0 };
  ... _11607_[$signed(_01996_) +: 64] ...

A standalone case shows that the bench's simulator puts the word at bits 15:0
whatever the start, so installs to ways 1 to 3 wrote an empty tag, while a
second simulator puts it at bits 16, 32 and 48. The sign-off command of
version 1.6d still does this. The configurations of both levels now keep the
module unmutated (``[[mutants.keep]]``), with the reason, and the fault is
listed in the README.

The first draw with the module kept caught 23 of 30 at the top and 17 of 30 in
the slice, against 26. Each survivor was read and either answered with a test
or given its cause. New phases of the errors, drain, review and hot runs:

* one reject each for four queues of slice 4, then a hit that must be
  dispatched (a reject tracker place kept after its last reject);
* a draining queue's reject posted beside rejects of three other queues, with
  the slice's acknowledgement output full;
* an idle queue deleted in every slice;
* eight drains in slice 5, each ended while the acknowledgement output is
  full (a drain-ending post not seen as draining);
* a create replayed with one acknowledgement place left, a drain-ending post
  right behind it (a replayed create that reserved no place);
* MERGE_HOLD 255 and a full merge buffer whose only sealed entry is a post
  waiting for a held fill (the oldest open entry must post before its hold
  ends);
* more than 65,536 hits in slice 0 with merging off, against CNT_HITS;
* in every run, the stored record of each deleted queue, INVALID with the CQ
  tail and phase of all its entries.

Each test was seen to kill a hand-made copy of its mutant and to pass on the
RTL before it went in. All ten runs take about 6.3 s together in the sign-off
run.

========================  ============  ==================
Level (commit af5c924)    Before        After
========================  ============  ==================
qpc_top, all              23 of 30      28 of 30 (pass)
qpc_top, control          19 of 20      19 of 20
qpc_slice, all            17 of 30      19 of 30 (open)
qpc_slice, control        18 of 20      18 of 20
========================  ============  ==================

The top's survivors are a write past the valid entries of a shift queue
(equivalent), the clock mux's test_mode stuck at 0 (seen only by the scan
shift check) and a clock gate's busy term (power only). The slice's eleven are
the clock gate's test pin held at 1, a tag bit that no output reads, an invalid
miss entry's reset value, a replayed delete skipping the drain check (which
cannot occur), four terms of the root clock gate's enable, the replay pick
order (which the interface manual leaves free), the reset value of one bit of
the request data (not visible through the top's testbench) and rejects always
winning over completions (which only a latency bound under load would show,
and the manual gives none). The sign-off command sets aside a mutant that
shows only at a clock gate's test pin or in a RAM read that no output uses,
but its analysis did not finish on the first two here, so they count as
survivors. Not run after the change: the gate-level and coverage checks of a
whole run.
