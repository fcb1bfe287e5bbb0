Release 1.0: the closing runs
=============================

Two make signoff runs, each from a clean clone with an empty build folder.
The first, of 5476dc7, rebuilt every level of both revisions and ran the plain
sign-off runs; the second, of a6b8981, which differs from it only in the ECO
own checks' make recipe, the default job counts and the ECO top's recorded
figures, ran the same with the release bars. Both builds gave the same
layouts: the DEF, netlists, parasitics and timing views of the base are byte
for byte those of the closing build of 428dcdc (slice-signoff-4,
top-signoff-3); the GDS files differ only in their time stamps.

make signoff of 5476dc7
-----------------------

``make signoff SIGNOFF_ARGS=--record`` in /work/release3 (build in
/var/cache/qpc/release3), 21:26 to 23:38 on 2026-12-20.

The build stage rebuilt both levels of both revisions to GDS: the slice ECO
took 98 patch cells and 6 spare or freed cells (99 added, 2 removed, 4
resized, 0 moved against the base slice) and routed 224 nets again, at +28.7 ps
setup and +13.7 ps hold in the flow; the ECO top changed no top cell. The
supply points of all four configurations matched the top floorplan's.

=======================  =============================================================
Run                      Verdict
=======================  =============================================================
qpc_slice                SIGNOFF OPEN, 27 passed, open: mutants (44 min)
qpc_slice-eco            SIGNOFF OPEN, 28 passed, open: mutants (47 min)
qpc_top                  killed by the machine's memory after 9 min
qpc_top-eco              killed by the machine's memory after 5 min
check-own                PASS
check-own-eco            FAIL: scan, four-state, reset and slice rules passed; flat
                         timing, targets and power found no macro abstract
=======================  =============================================================

The two tops were stopped by the kernel's out-of-memory killer (exit 137) at
22:48, when two release runs of the slices had been started by hand beside
them on the same build; the memory log shows 48.2 GB in use then. Those runs
were stopped too. make signoff ran the ECO top as soon as the base top ended,
so both were lost.

check-own-eco gave the patched copy of the sources a build folder of its own,
where the fakeregfile abstract that the build writes for the macro is not, so
the flat timing, target and power checks had no input. 4e36418 gives the copy
the build folder itself and points its own ECO folders aside. The target
check of the copy was then run alone by hand on this build with those folder
settings and passed (slice utilization 52.5%, slice SLVT 1.5%); the make
signoff of a6b8981 below ran all of check-own-eco.

The slices' figures equal slice-signoff-4's, and check-own's equal checks-4's
(flat timing +20.5 ps setup and +11.2 ps hold, skew 82.9 ps SS and -75.2 ps FF,
idle power 13.2% of the workload's).

The ECO top's whole run was then made by hand on the same build with the
command make uses (``signoff run signoff/qpc_top-eco.toml -j 12 --record``,
56 min, 23:07 to 00:03, with make's own checks still running):
SIGNOFF OPEN, 29 passed, open: levels, which follows the ECO slice's mutants
item as signoff/pending gives::

  OPEN  levels       fail qpc_slice: build/signoff/qpc_slice-eco/report.json says OPEN
  SIGNOFF OPEN qpc_top-eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Every other check passed: its frozen table (ports, netlist, clock tree and
logic unchanged), timing in both modes at every corner (+69.8 ps setup, SS;
+10.8 ps hold, FF), clocks, electrical, routing, LVS, equivalence, the RTL
match, gate-level simulation, coverage, mutants (28 of 30, 19 of 20 in
control logic), drop from the bumps (1.23% VDD, 1.36% VSS), DRC on 464 of
2,318 windows (377,524 markers in rules that stock blocks break, not judged),
power (615.7 mW in the workload) and the goals (988 capsules per 1,000 cycles,
die area, no top cell added). Its figures were recorded in runs/signoff.csv
(a6b8981).

``make handoff`` and ``make handoff REVISION=eco`` ran on this build and wrote
all four hand-off folders.

make signoff of a6b8981 with the release bars
---------------------------------------------

``make signoff SIGNOFF_ARGS=--release`` in /work/release4 (build in
/var/cache/qpc/release4), from 00:04 on 2026-12-21, at the default 6 jobs a
slice and 12 a top. The build stage gave the same layouts as the first run:
the DEF, final netlist, synthesized netlist and timing views of every level of
both revisions, and the base top's parasitics, are byte for byte the same. The
release bars take every item of the pending list as a failure; a release run
cannot record figures, so each compares its figures with runs/signoff.csv,
where a6b8981 holds the ECO top's.

=======================  =============================================================
Run                      Verdict
=======================  =============================================================
qpc_slice                SIGNOFF FAIL, 28 passed, failed: mutants (33 min)
qpc_slice-eco            SIGNOFF FAIL, 29 passed, failed: mutants (34 min)
qpc_top                  SIGNOFF FAIL, 29 passed, failed: levels (55 min)
qpc_top-eco              SIGNOFF FAIL, 30 passed, failed: levels (59 min)
check-own                PASS
check-own-eco            PASS
=======================  =============================================================

What the release bars refuse is exactly the pending list: the slices'
mutants item (20 of 30 caught in both revisions, the same draw and survivors
as in the plain runs) and each top's levels item, which fails because its
slice's run did not pass::

  FAIL  levels       fail qpc_slice: build/signoff/qpc_slice/report.json says FAIL
  SIGNOFF FAIL qpc_top (not signed off): 29 passed; failed: levels

Every other check passed in all four, the record check included (each run's
main figures within 2% of runs/signoff.csv). The figures equal those of the
plain runs: slice +25.8 ps setup and +9.1 ps hold, ECO slice +32.9 and
+9.3 ps, both tops +69.8 and +10.8 ps; drop 0.81/0.82% in both slices and
1.23/1.36% in both tops; DRC clean on 48 of 240 windows in each slice and
464 of 2,318 in each top; top mutants 28 of 30 in both revisions.

The own checks of the ECO revision in this run (make check-own-eco) all
passed: scan shift through the eight chains of both levels (11,107 scan flops
a slice, 99,874 at the top, the spare flop that the patch took among them),
four-state reset, the reset structure, flat timing through the hierarchy
(+20.5 ps setup at SS, +11.2 ps hold at FF, skew 82.9 ps at SS and -75.2 ps at
FF), the layout targets (slice utilization 52.5%, SLVT 1.5% in the slice and
3.2% at the top, channels 10.206 um), the slice rules in the base's ten runs,
and idle power at 13.1% of the sustained workload's (23.840 mW against
181.498 mW of standard-cell power; the base: 23.834 against 180.862 mW,
13.2%). The make call ended with exit status 2, as its last step fails on any
verdict other than PASS or OPEN.
