Release 1.2: the skew through the hierarchy met again, all three revisions laid out again
=========================================================================================

Release 1.1's layouts missed the skew through the hierarchy at SS in all three
revisions (-112.1 ps against 100 ps, runs/release-1.1.rst). The cause on both
levels, the attempts and the two mends of the flow (4cd1d00, the slice's macro
clock branch; 366d54f, the sizing of each slice pin's own leaf buffer at the
top) are recorded in runs/skew-1.rst. No RTL changed. Both mends are stages of
the flow, so no ECO script or metal patch was written for the skew and none is
kept outside the build. This record gives the runs that laid out all three
revisions again on those mends and ran sign-off and the own checks on them.

First run, on c1cd2c4
---------------------

make signoff SIGNOFF_ARGS=--record ran from a clean clone of c1cd2c4 with an
empty build folder from 15:58 on 2026-12-22. It built the base, ECO and select
revisions to GDS in about 12 minutes and ran the three slices' whole runs (all
SIGNOFF OPEN on the mutants item alone) before two faults stopped it being a
closing run:

- The base top's run failed its crossings check on one entry alone::

    fail other/u_ring_stop.*: u_ring_stop.*, scan_out: matches no crossing that an earlier entry has not taken

  The entry was written for release 1.1's layout, in which the chains were
  stitched by location so that chain 1 ended on a ring stop register. In the
  new layout chain 1 ends on u_chain_master.core_up, a core_clk register (read
  from the routed netlist, scan_out[1] back through its output buffer), so no
  ring_clk register reaches scan_out and the entry matched nothing. With the
  entry dropped, the crossings check alone (signoff run --only crossings, own
  output folder) passed 6 of 6 on the same build. Dropped in 825a969, in all
  three top configurations.
- The base own checks failed the top's scan shift check, because the bench did
  not compile: the compiler stopped twice with a bus error, and the build log
  shows the slice's simulation library built twice at once. The simulator's
  makefile for a hierarchical build names the slice's wrapper and its makefile
  as two targets of one rule, so parallel jobs can build the slice twice and
  one compiler reads a precompiled header that the other is rewriting. The
  select revision's own checks built the same bench once and passed. With the
  top's bench compiled by one job (3f0aa9e) the check passed on the same build
  (build 533 s, shift 54 s; 253 s before with four jobs).

Its flat timing passed in all four runs of the base and of the select revision
with 85.7 ps at SS and -49.2 ps at FF. The run was stopped at 17:24, once both
mends had passed on its build, and the flat timing row was taken out of
signoff/pending (8176cb6).

The closing run, on 8176cb6
---------------------------

make signoff SIGNOFF_ARGS=--record ran from a clean clone of 8176cb6 with an
empty build folder from 17:26 on 2026-12-22, with nothing else running beside
it but make picture-top and make handoff (all three revisions) on its build
once the layouts were written. It built all three revisions to GDS by 17:38:

- base: slice route setup +59.6 ps and hold +13.5 ps in the router's own
  analysis, top +103.8 ps and +12.5 ps; global route overflow 0 in every macro
  channel of the slice;
- ECO: the patch held on the first seed's patterns (102 gates and 1 flop); 94
  cells added and 9 spare or freed cells taken, 95 added, 2 removed, 2 resized
  and none moved in all, 210 nets routed again; no top cell changed;
- select: 11 gates and the 3 spare flops on 14 of the ECO slice's free spare
  cells (34 gates and 3 flops were free), no cell added, removed, moved or
  resized, 26 nets routed again; no top cell changed.

The layouts are those of the first run: the final DEF of every level is the
same but for its header lines, and every figure that both runs wrote agrees
but the simulation times.

======================  =================================================  ========
Run                     Verdict                                            Time
======================  =================================================  ========
qpc_slice               SIGNOFF OPEN, 26 passed, open: mutants             24 min
qpc_slice-eco           SIGNOFF OPEN, 27 passed, open: mutants             21 min
qpc_slice-select        SIGNOFF OPEN, 27 passed, open: mutants             25 min
qpc_top                 SIGNOFF OPEN, 27 passed, open: levels              33 min
qpc_top-eco             SIGNOFF OPEN, 28 passed, open: levels              29 min
qpc_top-select          SIGNOFF OPEN, 28 passed, open: levels              25 min
check-own               PASS                                               46-59 min
check-own-eco           PASS                                               46-59 min
check-own-select        PASS, make bench-select PASS                       46-59 min
======================  =================================================  ========

The recipe ended at 19:35 with exit 0, 2 h 9 min after it started. Every
check of every level passed but the slices' mutants item and the tops' levels
item that follows it (frozen applies to the ECO and select levels alone, so the
base levels count one item fewer).

From the runs (--record wrote each level's figures to runs/signoff.csv)::

  qpc_slice         setup_slack_ns=0.012503 hold_slack_ns=0.013142 power_mw=74.3121 synth_cells=44729
  qpc_slice-eco     setup_slack_ns=0.014465 hold_slack_ns=0.013142 power_mw=74.4066 synth_cells=46125
  qpc_slice-select  setup_slack_ns=0.002395 hold_slack_ns=0.013142 power_mw=74.3142 synth_cells=46388
  qpc_top           setup_slack_ns=0.095495 hold_slack_ns=0.012138 power_mw=615.528 synth_cells=36945
  qpc_top-eco       setup_slack_ns=0.095495 hold_slack_ns=0.012138 power_mw=616.265 synth_cells=36945
  qpc_top-select    setup_slack_ns=0.095495 hold_slack_ns=0.012138 power_mw=615.528 synth_cells=36945

The top's worst setup path in all three revisions runs from fab_fill_data[89]
to u_fill.port_data_q[89]; release 1.1 gave +73.3, +73.3 and +39.9 ps.

Slice timing. Every slice's worst setup path is the register chain's input
chain_in_data[40] to u_regs.merge_hold[7], whose input delay of 530 ps counts
from a register at the slice's mean clock arrival: at SS the reference
register's clock comes at 318.8 ps (late) and merge_hold[7]'s at 266.7 ps
(early), and two hold buffers on the path take 66 ps. The select patch loads
one of its nets with a spare gate's input, which takes the select slice to
+2.4 ps. The slices' own register paths have more room (the router gives
+59.6 ps); release 1.1 gave +32.7, +33.3 and +23.9 ps on the same input
path's budget. The slice's port registers lie within 12.4 ps of its clk mean
of 292.3 ps at SS (22.4 ps about 299.3 ps in release 1.1).

Every slice's mutant draw caught 22 of 30 (control 18 of 20), but the ECO
slice's, which caught 23. The base and select slices' survivors are release
1.1's but one: survivor 26 (a constant in the miss table's state write) is now
caught, and survivor 32 survives::

  survivor 32 (all): rtl/slice/qpc_slice_miss.v:168: bit 0 of a constant inverted in 'install_entry == e[2:0]', in the logic of u_miss.fill_queued

which clears the stray beat guard of the neighbouring miss entry at an install;
the runs reach it through the ports only with a stray fill beat for that entry
in the same window. The ECO slice catches 32 as well. Each top caught 28 of 30
(control 18 of 20), with release 1.1's two surviving controls.

The own checks passed every step on all three revisions: scan shift through
the eight chains of both levels (11,161 scan flops a slice in 1,395 or 1,396 a
chain, 100,650 at the top in 12,580 to 12,589 a chain), four-state reset, the
reset structure, the targets (slice utilization 52.7%, channels 10.206 um, SLVT
1.5% to 1.6% in the slice and 5.9% at the top), idle power at 13.6% of the
sustained workload's in each revision, the slice rules in every run of each
revision (errors_eco and errors_select among them) and make bench-select. Flat
timing met setup, hold and the skew through the hierarchy at every mode and
corner with the figures below; the base's func lines, as the repeat run below
printed them with the same figures::

  flat timing: PASS func slow, setup WNS 59.6 ps, hold WNS 28.4 ps at u_slice4/u_miss.second_kind[0][1]$_DFFE_PP_/SI, hierarchy skew 85.7 ps over 12650 boundary paths (at most 100 either way), worst from u_slice2/u_fabric.req_valid$_SDFF_PP0_/CLK to g_column[2].u_request.u_south_place.entry1[85]$_DFFE_PP_/D, 121 s
  flat timing: PASS func fast, setup WNS 289.2 ps, hold WNS 12.5 ps at u_core_reset_sync.u_stage2/D, hierarchy skew -49.2 ps over 12993 boundary paths (at most 100 either way), worst from u_slice6/u_ack_out.out_data[48]$_SDFFE_PP0P_/CLK to g_column[2].u_ack.u_north_place.entry0[24]$_DFFE_PP_/D, 109 s

The ECO and select revisions gave the same skew (85.7 ps at SS, -49.2 ps at
FF) and hold (+12.5 ps at FF), with flat setup of +27.8 and +27.2 ps at SS.
The worst boundary path at SS now runs from a slice's port register (slice 2's
fabric request valid) to the top's request column, a late launch in a slice
against an early capture at the top; the scan step between slices, release
1.1's worst, is no longer the limit. The hand-off views of every level were
written on the build (make handoff, REVISION=eco and select), and the layout
pictures drawn from it.

The machine that made the closing run was replaced before its records were
committed, and its build folder went with it. The figures above were read from
that build's logs and reports; the runs/signoff.csv that its --record wrote was
kept.

A repeat run on the new machine
-------------------------------

make signoff SIGNOFF_ARGS=--record ran again from a clean clone of 8176cb6 with
an empty build folder and an empty HOME from 19:56 on 2026-12-22, on the
replaced machine. Synthesis gave the same cell counts (44,729, 46,125, 46,388
and 36,945), the slice and top routes the same slacks in the router's own
analysis (+59.6 / +13.5 ps and +103.8 / +12.5 ps), and the ECO and select
stages the same patches and cell counts as above.

======================  =================================================  ===========
Run                     Verdict                                            Time
======================  =================================================  ===========
qpc_slice               SIGNOFF OPEN, 26 passed, open: mutants             49 min
qpc_slice-eco           SIGNOFF OPEN, 27 passed, open: mutants             48 min
qpc_slice-select        SIGNOFF OPEN, 27 passed, open: mutants             1 h 3 min
qpc_top                 SIGNOFF OPEN, 27 passed, open: levels              1 h 43 min
qpc_top-eco             SIGNOFF OPEN, 28 passed, open: levels              1 h 17 min
qpc_top-select          SIGNOFF OPEN, 28 passed, open: levels              1 h 20 min
check-own               PASS                                               2 h 12 min
check-own-eco           PASS                                               2 h 0 min
check-own-select        PASS, make bench-select PASS                       2 h 38 min
======================  =================================================  ===========

The builds took 28 minutes and the runs about twice as long as on the first
machine; CI (.ci/run from a clean clone of 8176cb6 with an empty HOME) ran
beside the recipe from 22:21 to 22:45 and passed 12 of 12 steps.

The recipe ended at 01:33 on 2026-12-23 with exit 0, after 5 h 38 min. Every
figure that it wrote to runs/signoff.csv is the one the closing run wrote, as are the port register skews and means, the worst setup
path of every level, and the own checks' figures given above (flat timing,
scan, targets, idle power).

The one difference is in the slices' mutants item. Each slice caught 22 of 30
(control 18 of 20) here, the ECO slice too, and in every slice survivor 26
survived and survivor 32 was caught: release 1.1's survivor set. The draw, the
layouts and the bench are the same in both runs, so the sign-off command's
verdict on these two mutants differs between the two runs, on machines of
different speed; its cause was not looked into. The item is a 'tool:' row and
OPEN in both runs. Each top caught 28 of 30 here as well (control 18 of 20,
the same two controls surviving).

Its verdicts are the closing run's on every level and every own check.

Not done or not whole: the first run was stopped and its faults mended before
the closing run, as told above; signoff run --release was not run on these
layouts.
