Skew through the hierarchy, release 1.1 layouts and the mended flow
===================================================================

Runs of 2026-12-22 on builds of 95aeebc (as release 1.1) and of 366d54f, each
with ``make route-top gds-top`` after ``make views-slice``, then ``make
check-flat-timing`` and a per-path listing of the same boundary paths.

Cause, read on the build of 95aeebc (which gave release 1.1's -112.1 ps again)
-----------------------------------------------------------------------------

- Slice: the macros' clock buffers were hung on the nearest net two levels above
  the register leaves after the tree was balanced. Three of them (context macros
  0 and 2, the tag macro) loaded the south-west third-level net, driven by a
  BUFx4, so that quarter's registers came about 50 ps late at SS. Routed register
  latency in the slice alone spread over 300.8 to 352.9 ps; the chains' first
  registers (west edge) sat at 328 to 348 ps and their last (east edge) at 303
  to 328 ps, so every chain step from one slice to the next lost up to 45 ps.
- Top: the tree builder left the slice clock pins 24 ps apart (slice 6 at
  222.7 ps against 241.7 to 251.4 ps for the others), so slice 6 launched early
  into slice 7 and captured early from slice 5.

Mends and results at SS (flat timing check, func mode)
------------------------------------------------------

==========================================  ==========  =========  =========
Build                                       worst skew  setup      hold
==========================================  ==========  =========  =========
95aeebc (release 1.1 flow)                  -112.1 ps   see rel.   29.0 ps
slice macro branch alone (4cd1d00)          -87.2 ps    -          -
top leaves delayed by inserted buffers      114.3 ps    -          -
(tried and dropped: 30 ps a buffer moved
the slices away from the top's registers)
top -max_skew 20, or -useful_skew 0         tree unchanged
both mends (366d54f)                        85.7 ps     59.6 ps    28.4 ps
==========================================  ==========  =========  =========

On the build of 366d54f the slice pins lie within 5 ps (220.1 to 225.1 ps),
routed slice register latency spreads over 309.6 to 338.0 ps, and all four
flat runs pass: func and shift at SS with 85.7 ps, at FF with -49.2 ps (setup
+59.6 ps, hold +12.5 ps at FF). The slice routed with setup +59.6 ps and hold
+13.5 ps, the top with +103.8 ps and +12.5 ps.

What remains of the 85.7 ps is the offset between the top's registers and the
slices' port registers (slice late launch against top early capture, 85.7 ps,
while top late launch against slice early capture reaches only 39.7 ps) and
the 5% derates on the 330 ps inside a slice. Not yet run on these layouts: the
ECO and select builds, the sign-off runs of any level and the other own checks.
