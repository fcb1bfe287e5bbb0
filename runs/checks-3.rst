Own checks on the final top
===========================

The top was routed again twice after checks-2 (top-route-10), so the checks
that read the top's layout ran once more on the layout of commit dd0818d, with the
slice unchanged. The reset structure check reads the synthesized top, which
did not change. ``make check-own`` ran as separate targets, beside the top's
whole sign-off run, so the wall times are longer than alone.

=====================  ===========================================  ======  =========
Check                  Figure                                       Result  Wall time
=====================  ===========================================  ======  =========
scan shift, top        8 chains of 12,463 to 12,472 flops, 99,750   PASS    27 min
                       scan flops through the top and 8 slices
reset structure        5 synchronizer stages reach 16 first flops   PASS    16 s
                       and 9 output ports through gates
flat timing, func SS   setup 39.9 ps, hold 23.1 ps, skew 87.1 ps    PASS    58 s
flat timing, func FF   setup 264.0 ps, hold 11.0 ps, skew 63.2 ps   PASS    56 s
flat timing, shift SS  setup 440.9 ps, hold 23.1 ps, skew 87.1 ps   PASS    58 s
flat timing, shift FF  setup 783.7 ps, hold 11.0 ps, skew 63.2 ps   PASS    47 s
slice utilization      48.8% (target 52 +- 3)                       FAIL    4 s
channels               10.170 um, all six (at most 12)              PASS
SLVT share             1.1% of slice cells, 4.5% of top cells       PASS
                       (at most 35%)
idle power             23.660 mW against 179.390 mW, 13.2%          PASS    1.5 min
                       (at most 15%)
=====================  ===========================================  ======  =========

The slew repair on the global routes took the top's SLVT share from 2.9% to
4.5%, since it sizes with every threshold voltage. The scan shift of the slice
and the four-state runs read files that did not change, and their figures in
checks-2 stand. The idle power run reused the simulation's activity of
checks-2, which the top's layout does not change.
