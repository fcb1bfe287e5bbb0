Slice through make signoff at the new outline
=============================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
19936c8 into an empty build folder, with two whole runs and the own checks side
by side on 7 jobs each. It built the slice at 141.858 x 149.850 um with the
acknowledgement order change, the context macros flipped and the input
margins of slice-route-4, then ran the sign-off command whole on it (36 min).

::

  OPEN  mutants      fail all: 66.667 % (at least 85), 20 of 30 caught (3 others proved equivalent, 1 set aside)
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN qpc_slice (not signed off): 27 passed; open: mutants

Every other check passed: timing in both modes at every corner, clocks,
electrical, routing with no violation, DRC on 48 of the 240 windows that the
command draws (22,431 markers in the 11 rules that stock blocks break too, not
judged), LVS by metal trace, equivalence, the RTL match, gate-level
simulation, coverage, power, drop and the outline goal. The mutants item is
open for the reason that signoff/pending gives: eight of its ten survivors
change only the gated clock or a slice output that the top never forwards
(survivors 15, 19, 24, 29 and 31 among them), which the project's slice rules
catch in make bench and its check-slice-rules stands in for (runs/mutants-3.rst).

=====================================  ====================  ====================
Figure                                 slice-signoff-2       This run
=====================================  ====================  ====================
outline                                146.502 x 155.520 um  141.858 x 149.850 um
utilization (own check)                48.8%                 52.4%
setup, SS                              +26.1 ps              +25.8 ps
hold, FF                               +10.8 ps              +9.1 ps
port skew about the mean, SS           24.7 ps               16.8 ps
drop, VDD / VSS                        0.83 / 0.84%          0.81 / 0.82%
power, workload                        74.26 mW              74.27 mW
wire length                            390,116 um            380,681 um
global route overflow by channel       channel2 2, others 0  none in any channel
                                                             (flow, 0 tracks)
synthesized cells                      44,104                46,163
mutants caught                         19 of 30              20 of 30
=====================================  ====================  ====================

The setup and hold margins came out 0.3 ps and 1.7 ps under those of
slice-signoff-2. The trials of slice-route-4 gave +36.9 ps and +9.7 ps on a
netlist of the same RTL, and the hold margin was raised from 12 to 14 ps for
this run; the routed result moved with it. The worst hold is now from scan_in
to the first flop of its chain in func mode, a port that the input margins
leave out, and the worst setup is again a register chain input. Both stay positive at every corner, with flat timing
through the hierarchy passing (checks-4), and the shortfall is listed as open.

The macros' timing and power rest on their typical-only views and declared
figures, so those figures are estimates.
