Slice in the closing make signoff
=================================

``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` ran from a clean clone of
commit 428dcdc into an empty build folder, after the run of slice-signoff-3 had
lost its top to the machine's memory. The only RTL change since 19936c8 is the
retire count's assertions, which now start with the first reset; synthesis
gave the same slice netlist and the flow the same final DEF, byte for byte, as
in slice-signoff-3, so every layout figure of that record stands. The whole
run took 29 min beside the ECO slice's run and the own checks.

::

  OPEN  mutants      fail all: 66.667 % (at least 85), 20 of 30 caught (3 others proved equivalent, 1 set aside)
  SIGNOFF OPEN qpc_slice (not signed off): 27 passed; open: mutants

=====================================  ====================
Figure                                 This run
=====================================  ====================
setup, SS                              +25.8 ps
hold, FF                               +9.1 ps
drop, VDD / VSS                        0.81 / 0.82%
power, workload                        74.27 mW
synthesized cells                      46,163
die                                    21,257 um2 (at most 21,800)
=====================================  ====================
