Slice timing at sign-off after routing
======================================

The routed slice at MERGE_DEPTH 8 was given to the sign-off command's timing
groups (slack, electrical and clocks) with the flow's own views and GDS. Four
rounds were needed, each from a clean build of the same flow with one more
fix. The netlists come from the working copy between commits 5b50678 and
4a55f1b, so the RTL moved a little between rounds. Paths through the macros
rest on their typical views and are estimates.

The first round failed hold at 358 port registers by up to 32 ps, 21 clock
pins over the 320 ps slew limit, 27 ports without a buffer, and the skew of
38 port registers against their mean clock arrival (173 ps, against at most
56 ps). The flow had reported hold met: its route and view steps extracted
the wires but never handed them to the timer, which takes parasitics only from
a SPEF file, so every figure after routing was read without wires.

::

  fail hold/func/SS: -0.031742 ns (at least 0), cap_data[78] to u_ingress.cap_edge_data[78]$_DFF_P_/D; 358 of 22714 endpoints miss
  fail slew/func/SS: 21 pins over; worst clkbuf_leaf_139__08834_/A 0.3643 ns (at most 0.32)
  fail port_skew/func/SS/core_clk: 0.17335 ns (at most 0.056175), u_cqe.cqe_data[64]$_SDFFE_PP0P_/CLK at 0.4427, mean 0.2693

With the parasitics read back, a buffer on every port and long clock wires
buffered, hold passed, and six leaf buffers were still over the slew limit.
Aiming the tree at 220 ps made it worse (535 ps): the macros' clock pins,
which load 25 fF each, had all joined the nearest branch of the tree, so four
context macros hung on one net. Each macro now has a clock buffer of its own,
fed two levels above the register leaves. That left eleven data pins 3 ps over
the limit and four chain inputs whose port buffers setup repair had removed;
slew is now repaired with 15% in hand and repairs keep every buffer.

=====================================  ========  ========  ========  ========
Figure                                 Round 1   Round 2   Round 3   Round 4
=====================================  ========  ========  ========  ========
worst setup slack, SS (ps)             pass      pass      pass      26.5
worst hold slack, all corners (ps)     -31.7     pass      pass      10.9
clock pins over the slew limit         21        6         0         0
data pins over the slew limit          0         0         11        0
ports without a buffer                 27        0         4         0
port registers off the mean arrival    38        -         -         0
=====================================  ========  ========  ========  ========

In round 4 all 36 slack items, 13 electrical items and 10 clock items pass.
The tree has 300 ps of insertion at the slow corner, 43 ps of skew, 49 ps
edges, and the port registers lie within 25 ps of their mean arrival. The
route leaves no router violation, 22 tracks of global overflow, 4 of them in
the channel of the second context pair, and 8,155 um2 of cells at 48.8%
utilization with the macros. The flow's own figures after routing (45.7 ps of
setup, 11.0 ps of hold) now agree with sign-off's to within 20 ps.

Rounds 2 and 3 were not judged for clock skew, which takes the sign-off command
28 minutes on this slice. Not run: placement, routing, antenna, grid, drop,
power, DRC, LVS and the function and logic groups.
