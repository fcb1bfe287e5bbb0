Own checks on the layouts of cef6620
====================================

``make check-own`` ran on the routed slice and top of commit cef6620 (the same
files, byte for byte, as those that ``make signoff`` builds from a clean
checkout), with the testbench of af5c924 for the activity. It took 43 minutes.
Two checks changed since checks-1: flat timing takes off the reconvergence
pessimism of the shared clock path, and a reset structure check joins the set
(the second review's case S4). ``make check-selftest`` sees each check fail on
its small case in tests/cases.

=====================  ===========================================  ======  =========
Check                  Figure                                       Result  Wall time
=====================  ===========================================  ======  =========
scan shift, slice      8 chains of 1,386 or 1,387 flops, 11,093     PASS    3.8 min
                       scan flops
scan shift, top        8 chains of 12,463 to 12,472 flops, 99,750   PASS    12 min
                       scan flops through the top and 8 slices
four-state, idle       9 control outputs known in all 538 cycles    PASS    1 s
                       after reset, walk of 138 cycles
four-state, traffic    the same with a capsule and a completion     PASS    1 s
                       taken in the first cycle after the walk
reset structure        5 synchronizer stages reach 16 first flops   PASS    16 s
                       and 9 output ports through gates, and
                       nothing else
flat timing, func SS   setup 36.6 ps, hold 23.1 ps, skew 87.1 ps    PASS    56 s
flat timing, func FF   setup 269.2 ps, hold 11.0 ps, skew 63.2 ps   PASS    62 s
flat timing, shift SS  setup 613.2 ps, hold 23.1 ps, skew 87.1 ps   PASS    70 s
flat timing, shift FF  setup 870.9 ps, hold 11.0 ps, skew 63.2 ps   PASS    64 s
slice utilization      48.8% (target 52 +- 3)                       FAIL    4 s
channels               10.170 um, all six (at most 12)              PASS
SLVT share             1.1% of slice cells, 2.9% of top cells       PASS
                       (at most 35%)
idle power             23.639 mW against 178.621 mW, 13.2%          PASS    22 min
                       (at most 15%)
=====================  ===========================================  ======  =========

Flat timing
-----------

The check first read 109.8 ps of skew at SS on this session's first rebuild of
the old layouts, as checks-1 had. Its figure was the launch register's clock
latency less the capture register's, each with its own derate, the late one
on the launch and the early one on the capture. Both latencies run through the
same trunk from the clock pin to the spine, about 190 ps, and a wire or buffer
cannot be slow and fast at once, so the derates on that shared part counted as
skew. The timer takes the same pessimism off every slack as clock
reconvergence pessimism, and the check now takes it off the skew too::

  561.3 ^ u_slice5/u_cqe.cqe_valid$_SDFF_PP0_/CLK             launch, late
  452.9   g_column[1].u_cqe.u_north_place.entry1[9]/CLK       capture, early
   25.4   clock reconvergence pessimism
   83.0   skew

Without any derate the same paths lie 59 ps apart at most (SS) and 53 ps
(FF). The hold misses at the fast corner on the top's input port registers
and first scan flops are closed by the top's input hold margin (top-route-9).

=====================================  ====================  ====================
Figure (func)                          checks-1              This run
=====================================  ====================  ====================
setup WNS, SS                          39.9 ps               36.6 ps
hold WNS, FF                           -2.4 ps               11.0 ps
hierarchy skew, SS / FF                110.1 / 83.8 ps       87.1 / 63.2 ps
idle / full-load cell power            13.1%                 13.2%
=====================================  ====================  ====================

The slice's utilization is unchanged, since its layout is. The outline is fixed
at RTL freeze and the slice is not padded, so this target stays open.
