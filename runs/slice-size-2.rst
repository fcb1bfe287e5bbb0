Slice outline from the routed area
==================================

The slice of slice-signoff-2 (146.502 x 155.520 um) routed at 48.8%, 8,156 um2
of cells and 2,959 um2 of macros on a 22,784 um2 core: placement, the clock
tree and repair had added 10% to the scan netlist's area, not the 20% that the
first outline assumed. The outline was derived again from routed trials of the
same netlist (RTL of 95983b0, slice synthesis unchanged), run to detailed
routing at eight threads, with the congestion map read by macro channel at
global route.

================================  ========  ========  ========  =========  ========
Outline (um)                      Overflow  Worst     Setup     Hold       Routed
                                  (macro    channel   after     after      cells,
                                  channels)           routing   routing    util.
================================  ========  ========  ========  =========  ========
146.502 x 146.880                 6         channel2  +36.9 ps  +11.0 ps   8,096 um2,
                                            1         (global)  (global)   51.4%
146.502 x 144.720                 23        channel2  +34.9 ps  +9.6 ps    8,139 um2,
                                            5         (global)  (global)   52.3%
146.502 x 144.720, gap rows free  33        channel2  +47.4 ps  +10.4 ps   8,116 um2,
                                            2                              52.2%
141.858 x 149.850, gap rows free  9         none      +56.4 ps  +10.2 ps   8,080 um2,
                                                                           51.9%
================================  ========  ========  ========  =========  ========

At 144.720 um the overflow sat at the bottom of the gap between the first two
context pairs and over the east pin edge of context macro 4. The second level
of the way select gathers in that gap from both pairs, and its wires to the far
pair cross the macro between, where few horizontal tracks run; the placer had
packed those cells into the rows at the die's edge. The lowest 5 um of each gap
between pairs are now kept free in global placement (a soft blockage in the
floorplan), which moved them up and took channel 2 from 5 tracks to 2.

Keeping the width of 146.502 um put the die at 1.70:1. With the width rule of
the first outline (0.8 of the height plus 22 um) and the core of
(2,959 + 8,096) / 0.52 = 21,260 um2, the slice is 141.858 x 149.850 um and the
die 607.266 x 379.080 um (1.602:1). That trial routed with 9 tracks of global
overflow, none in a macro channel, no router violation, setup +56.4 ps and hold
+10.2 ps after detailed routing, at 51.9%. Its top (placed, routed and filled
with the slice's views) left no router violation, with setup +57.7 ps and hold
+8.4 ps at the flow's own analysis. That outline is the one fixed.

The same outline with the acknowledgement order change in the RTL (commit
3873049) overflowed again: 19 tracks, 8 of them in channel 3, the pair channel
of the second pair, all along the east pin edge of context macro 4 in its
lowest 12 um. The congestion map and the macro's abstract gave the cause. The
context macro has its 64 read data pins in the lowest 9 um of its pin edge, so
every read wire of the way select leaves the row at the die's edge, and those
that go to the second level of the select cross the next macro there, over
the few horizontal tracks that a macro leaves. Each context macro is now
flipped about the x axis (R180 and MX in place of MY and R0), 0.024 um up so
that its pins stay on the M4 tracks, which puts the read data at the top of
the row beside the logic.

================================  ========  ========  ========  =========  ========
Slice 141.858 x 149.850 um,       Overflow  Worst     Setup     Hold       Routed
RTL of 3873049                    (macro    channel   after     after      cells,
                                  channels)           routing   routing    util.
================================  ========  ========  ========  =========  ========
macros upright, gap rows free     19        channel3  +32.6 ps  +9.7 ps    8,130 um2,
                                            8                              52.2%
macros flipped, gap rows free     0         none      +40.1 ps  +11.1 ps   8,172 um2,
                                                                           52.4%
macros flipped                    0         none      +35.9 ps  +9.9 ps    8,191 um2,
                                                                           52.5%
================================  ========  ========  ========  =========  ========

With the macros flipped, the gap rows no longer hold the way select, so their
blockage was taken out again, and the slice's hold repair margin was raised
from 10 to 12 ps to keep the +10.8 ps of slice-signoff-2 at sign-off.

Not run: sign-off on any of these trials; the figures are the flow's own, after
detailed routing with no router violation in each.
