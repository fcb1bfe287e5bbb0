Slice through make signoff
==========================

``make signoff`` ran from a clean clone of commit cef6620 into an empty build
folder, with the sign-off runs on 10 jobs. It built the slice from the RTL to
its GDS and views (the layout is the same file, byte for byte, as the one built
level by level before, with the layout's thread count pinned), then ran the
sign-off command whole on it. The run took 25 min 23 s.

::

  OPEN  mutants      fail all: 56.667 % (at least 85), 17 of 30 caught (2 others proved equivalent)
  FAIL  record       fail bench_fill_permille: 132, recorded as 138 (within 2.76)
                     fail bench_idle_start_ns: 1685, recorded as 1721 (within 34.4)
                     fail bench_post_latency_excess: 58, recorded as 65 (within 1.3)
  SIGNOFF FAIL qpc_slice (not signed off): 26 passed; failed: record; open: mutants

Every check of the layout passed: timing in both modes at every corner,
clocks, electrical, routing with no violation, DRC on 48 of the 240 windows
of 10 um that the command draws (23,161 markers in the 12 rules that stock
blocks break too, not judged), LVS by metal trace, equivalence, the RTL match,
gate-level simulation, coverage, power and drop.

The bench figures had moved since they were recorded, because the fabric
model now gives each request its own latency and the testbench gained its
review run. They were recorded again (``--only bench --record``) at commit
b6d98c8, which left them unchanged from this run. The mutants item ran on the
testbench of this commit. With the tests added at af5c924, a run of the
mutants check alone catches 19 of 30 (control 18 of 20), which is still under
the bar; signoff/pending lists the survivors by cause.

=====================================  ====================  ====================
Figure                                 slice-signoff-1       This run
=====================================  ====================  ====================
setup, SS                              +26.1 ps              +26.1 ps
hold, FF                               +10.8 ps              +10.8 ps
port skew about the mean, SS           24.7 ps               24.7 ps
drop, VDD / VSS                        0.83 / 0.84%          0.83 / 0.84%
power, workload                        74.45 mW              74.26 mW
wire length                            390,116 um            390,116 um
global route overflow by channel       channel2 2, others 0  channel2 2, others 0
mutants caught                         17 of 30              17 of 30
=====================================  ====================  ====================

The slice's global route overflows 21 tracks in 21 gcell edges, two of them in
the second macro channel and none in the others. The macros' timing and power
rest on their typical-only views and declared figures, so these figures are
estimates.
