Select revision: the error rule behind CTRL[1], in metal alone
==============================================================

The select revision (specification, "Select revision") was built by make
select-top from the sources of a9325d2, on a copy of the base and ECO layouts
of the make signoff of ddffe75 (release-1.0.1), on 2026-12-21. The two later
commits that move shared ECO code into one file were each seen to give the
ECO and select slices' DEF files byte for byte. The select revision's sign-off
runs and own checks ran on that build, level by level, beside the make
signoff of ddffe75; a make signoff that rebuilds all three revisions from a
clean checkout has not run yet.

The functional patch
--------------------

Synthesis of the select copy of the RTL (the ECO revision's with
eco/error_select.patch) was compared with the ECO revision's routed netlist
endpoint by endpoint, as for the ECO. Three registers are new (the bit and its
two flags), the merge buffer's error flag and bit 1 of chain_out_data change,
and the patch matched the new netlist at every endpoint on fresh patterns::

  endpoints: 12877 compared, 2 changed, 3 only in the new netlist, 3 only in the base
  patch: 11 cells added, 3 flops added, 2 pins moved, 0 cells left without loads
  check: 0 of 12880 endpoints differ from the new netlist on fresh patterns

Mapped by synthesis onto the masters of the spare cells that the ECO left free,
the eleven gates became twelve (two spare NAND2 gates with their inputs joined
serve as inverters), and each took the nearest free spare of its master::

  free spares: 3 AND2x2, 6 AO22x1, 3 INVx2, 7 NAND2x1, 8 NOR2x1, 6 OAI21x1, 3 SDFHx1, 4 XOR2x1
  mapped: 2 AND2x2, 1 AO22x1, 3 INVx2, 2 NAND2x1, 3 NOR2x1, 1 OAI21x1
  eco: metal-only patch of 12 gates and 3 flops on 15 spare cells, 0 cells added, removed, moved or resized, 26 nets routed again

The three flops are the spare scan flops spare_43 to spare_45, which keep their
clock leaf, scan enable, scan input and scan output; only their data inputs
leave the tie cell. The bit's synchronous reset comes from the slice's reset
register (its inverted output) through the spare AO22 gate in front of the
bit's flop, which also holds the bit or loads it from chain_out_data[1]. Left after the patch: 25 spare gates and no spare flop.

Layout
------

The comparison of the revision's DEF with the ECO revision's (make
select-slice, changes.txt and layers.txt)::

  cells: 57907 in the base, 57907 in the revision; fill and decap cells 73720 and 73720, not counted
  cells added 0, removed 0, resized 0, moved 0
  nets whose wiring differs: 26
  changed M1 26 nets, M2 26, M3 25, M4 22, M5 18, M6 13; V1 26, V2 25, V3 22, V4 18, V5 13
  unchanged M7 M8 M9 V6 V7 V8

So the masks of M1 to M6 and V1 to V5 change, and those of M7 to M9 and V6 to
V8 do not; every base layer is the ECO revision's. The flow's own timing after
the stage: setup +28.0 ps and hold +13.7 ps at the slice (ECO revision +32.9
and +9.3 ps at sign-off). No timing or electrical repair was needed, so the
spare plan met every need of this change: no cell that is not there was
wanted.

The top is the ECO top's routed layout with the select slice's views: its DEF
is the ECO top's, and no top cell changed::

  cells: 70181 in the base, 70181 in the revision; fill and decap cells 167922 and 167922, not counted
  cells added 0, removed 0, resized 0, moved 0
  eco_slices: worst setup slack 84.8 ps, total negative slack 0.0 ps
  eco_slices: worst hold slack 11.2 ps, total negative hold slack 0.0 ps

The testbench
-------------

make bench-select ran the ECO revision's eleven runs on the select RTL with
+error_alone=1, which has the testbench write CTRL[1] in every slice before
traffic and after each core reset; all passed with the ECO revision's
expectations. It then ran test=errors_select on a copy whose RTL is the ECO
revision's, which ignores the bit, and saw it fail::

  bench-select: test=errors_select fails on the ECO revision's RTL, 18 errors, the first: ERROR cycle 1052: an error with ERROR_ALONE clear: queue 1517 posted 2 entries within 40 cycles of its error, which should have folded
  bench-select: PASS

Sign-off runs
-------------

=======================  ==================================================================
Run                      Verdict
=======================  ==================================================================
qpc_slice-select         SIGNOFF FAIL, 28 passed, failed: mutants, record (1 h 9 min)
qpc_slice-select, record SIGNOFF PARTIAL: bench, size, placement, routing, power, slack,
                         exceptions with --record; the revision's rows written
qpc_top-select           SIGNOFF OPEN, 29 passed, open: levels (1 h 43 min, --record)
check-own-select         PASS (make check-own-select, with make bench-select)
=======================  ==================================================================

The select slice's whole run (-j 4) passed every check but two. Its mutants
item caught 20 of 30 (control 18 of 20): the ECO revision's survivors of the
same draw, except that a mutant of the miss table's state write, which the ECO
revision's run proved equivalent, was not proved here and counts as a
survivor; none lies in the select or merge logic. signoff/pending now lists it
with the base's reason, and the top's levels item that follows it. The record
item failed because runs/signoff.csv had no row for the revision; a run of the
checks that give the main figures with --record then wrote them (bench, size,
placement, routing, power, slack, exceptions, all passing). The frozen table
held the base layers, placement, clock tree, ports, pins, pin order and
outline, and each of M7, M8, M9, V6, V7 and V8, against the ECO revision's
final DEF, with 0 changes each and 26 nets rerouted; the goals held cells
added, removed, resized and moved at 0. No cell needed an except entry: the
spare cells keep their names, masters and places, and an entry naming them was
refused as matching no change when it was tried.

::

  frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 26
  setup_slack_ns=0.017608 hold_slack_ns=0.009522 power_mw=74.269 synth_cells=46044 wire_length_um=3.8249e+05
  drop/VDD 0.81257 %, drop/VSS 0.81586 % (at most 1.5)
  drc: 0 violations on 48 of 240 windows

The slice's setup margin, +17.6 ps, is the smallest of the three revisions'
(ECO +32.9 ps): the worst path runs from chain_in_valid through the request
decode of the register block to MERGE_HOLD[7], whose nets now also drive the
spare gates of the two flags. It was met without repair, so none was tried.

The select top's whole run (-j 12, --record) passed every check but the
levels item, which follows the select slice and stands in signoff/pending.
Its figures equal the ECO top's: the top is the ECO top's routed layout, the
select slice's views differ from the ECO slice's only inside the slice, and
the ports are registered. Its frozen table held the top's ports, netlist,
clock tree and logic against the ECO top's final netlist, and its goal held
added cells at 0::

  setup_slack_ns=0.069828 hold_slack_ns=0.010806 power_mw=614.92 synth_cells=35773 wire_length_um=1.0303e+06
  drop: VDD 1.23 %, VSS 1.36 % from the bumps
  drc: 0 violations on 464 of the die's 2318 windows
  mutants: 28 of 30 (control 19 of 20), the base top's survivors
  SIGNOFF OPEN qpc_top-select (not signed off): 29 passed; open: levels

The top's sign-off configuration gives each slice the select slice's workload
power (74.27 mW). A first start with the ECO slice's 74.36 mW was stopped a
minute in and started again with the right figure.

Own checks
----------

make check-own-select ran the own checks in the select copy of the sources
against the select layouts, beside the sign-off runs, and every one passed:

* scan shift through the eight chains of both levels, with the three spare
  flops that the patch took in their chain places (11,107 scan flops a slice,
  99,874 at the top, the same counts as the other revisions);
* four-state reset and the reset structure;
* flat timing through the hierarchy in both modes at both corners: setup
  +20.5 ps at SS, hold +11.2 ps at FF, skew 82.8 ps at SS and -75.1 ps at FF
  (at most 100 either way);
* the layout targets: slice utilization 52.5%, SLVT 1.5% in the slice and
  3.2% at the top, channels of 10.206 um;
* idle power at 13.2% of the sustained workload's (23.840 mW against
  180.914 mW of standard-cell power; at most 15%), from the idle run and the
  sustained workload with CTRL[1] clear;
* the slice rules in all twelve runs of the select design, errors_eco and
  errors_select among them;
* make bench-select: the ECO revision's eleven runs with CTRL[1] set, and
  errors_select failing on the ECO revision's RTL (above).

Hand-off
--------

make handoff REVISION=select wrote both levels' views (GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF per corner, SDC per mode, the slice's pin order)
into build/handoff/qpc_slice-select and build/handoff/qpc_top-select on this
build, the timing views one corner a session. The top's views give a
clock-to-output of 443.9 to 861.3 ps at SS, 319.5 to 637.2 ps at TT and 249.4
to 511.6 ps at FF.
