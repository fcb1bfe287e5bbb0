Own checks in the closing run
=============================

``make signoff`` ran the project's own checks (``make check-own``) from the
clean clone of 19936c8, beside the two slices' whole sign-off runs, on the
layouts that it had just built: the slice at 141.858 x 149.850 um and the top
at 607.266 x 379.080 um, both with the acknowledgement order change. Every
check passed.

=====================  ===========================================  ======  =========
Check                  Figure                                       Result  Wall time
=====================  ===========================================  ======  =========
scan shift, slice      8 chains of 1,388 to 1,389 flops             PASS    7 min
scan shift, top        8 chains of 12,481 to 12,490 flops, 99,874   PASS    14 min
                       scan flops through the top and 8 slices
four-state reset       9 control outputs known in all 538 cycles    PASS    1 s
                       after reset, idle and with traffic
reset structure        5 synchronizer stages reach 16 first flops   PASS    13 s
                       and 9 output ports through gates
flat timing, func SS   setup 20.5 ps, hold 29.8 ps, skew 82.9 ps    PASS    51 s
flat timing, func FF   setup 261.6 ps, hold 11.2 ps, skew 75.2 ps   PASS    55 s
flat timing, shift SS  setup 586.7 ps, hold 29.8 ps, skew 82.9 ps   PASS    51 s
flat timing, shift FF  setup 846.3 ps, hold 11.2 ps, skew 75.2 ps   PASS    48 s
slice utilization      52.4% (8,181 um2 of cells, 2,959 um2 of       PASS    2 s
                       macros, 21,257 um2 core; target 52 +- 1)
channels               10.206 um, all six (at most 12)              PASS
SLVT share             1.4% of slice cells, 3.2% of top cells       PASS
                       (at most 35%)
idle power             23.834 mW against 180.862 mW, 13.2%          PASS    28 min
                       (at most 15%)
slice rules            all ten runs with the slice monitors bound   PASS    24 s
=====================  ===========================================  ======  =========

The flat setup figure fell from 39.9 ps (checks-3) to 20.5 ps; the check
prints only the worst slack, so the path was not read here. The hold figure at
FF (11.2 ps) is at the top's register chain master. The skew through the
hierarchy is at most 82.9 ps either way against 100, worst from the admin
port's column register to the admin edge register of slice 1.

Not run here: the own checks of the ECO revision, whose layout did not pass
its sign-off in this run.
