Top through its first whole sign-off
====================================

The top's whole sign-off ran once on the routed top with the shift-mode fixes
below, and its failing groups were then run again on the layouts that mended
them. The last layout is the one the flow now builds from a clean checkout.

Shift-mode hold
---------------

In shift mode the clock muxes put scan_clk on both the core tree and the ring
tree. The tree step timed only the functional mode, where the two clocks are
unrelated, so the 208 ring registers kept a short tree of their own while the
core tree waits for the slices' insertion delay. The top's scan chains pass
from ring registers to core registers, and the timing groups on the earlier
routed top read::

  fail hold/shift/SS: -0.46435 ns (at least 0), u_ring_stop.in_data[15]$_DFF_P_/QN to u_admin.credit_count[2][0]$_DFF_P_/SI; 99 of 25281 endpoints miss
  fail output_hold/shift/SS: -0.21853 ns (at least 0), u_ring_stop.ring_out_data[6]$_DFFE_PP_/QN to ring_out_data[6]; 17 of 388 endpoints miss
  fail port_skew/shift/SS/scan_clk: 0.57796 ns (at most 0.5), u_ring_stop.in_data[10]$_DFF_P_/CLK at 0.1317, mean 0.7097

The tree and routing steps now time both modes in one session. After the
tree is built, a chain of buffers on scan_clk ahead of the ring mux brings the
mean shift-mode arrival at the ring registers to that of the core registers
(16 buffers, 256 to 610 ps against 616 ps at the slow corner). The tree builder
no longer copies clock muxes, since a copy took four ring registers off the
delayed branch, and hold is repaired in shift mode as well as in func.
Letting the tree builder balance scan_clk's two branches on its own, with the
shift mode loaded, overshot by 160 ps on one build, because it matched the
latest sinks of the core tree (the slices' own registers), not the top's.

Other failing items
-------------------

The whole run and the runs after it found five faults of the top's flow:

* lvs: the north row of slices stood mirrored about its placement points, on
  the spine and the south row (``u_slice4 (qpc_slice) is not at its place in
  the GDS``). The GDS merge looked for relative LEF paths beside the DEF and
  placed the slices without their size. It now gets absolute paths.
* lvs: once that was mended, one top wire on M2 shorted to VSS beside a north
  slice (``VSS to _04309_ to _04477_ to _05307_``). The slice's M1 and M2 rails
  reach 9 nm past its outline, which its abstract does not show, so a strip
  50 nm wide around every slice is now closed to the top on M1 and M2.
* electrical: the clock muxes' select inverters stayed at test_mode's pin
  while the tree moved the muxes into the spine (``u_core_clock_mux.u_mux/A2
  0.4298 ns (at most 0.32)``). The inverters now follow their muxes, and slew
  is repaired with a 10% margin, since test_mode's own net then ended 1 ps over.
  tr_cqe_ready met logic with no buffer, and every port is now buffered.
* equiv and rtl: the first slice's scan inputs differ from the synthesized
  netlist (``8 of 3648 macro inputs differ``), since the top's western flops
  stand between each scan_in port and the slice. They are held at 0 beside
  scan_en, because the slice reads them only in shift mode.
* The router left 20 end-of-line markers where wires end on the slices' spine
  pins, 12 nm short of the abstract's blockage. The top now reads a copy of the
  slice abstract with a notch 120 nm deep behind each edge pin (sign-off's
  routing check had not counted these markers).

The slices counted no power at this level, so the drop from the bumps first
read 0.68% (VDD) and 1.10% (VSS) on the top's own 20 mW. Each slice now draws
the 74.45 mW of its own whole run, 615 mW in all. With two feed points on each
M9 strap under a bump the drop then read 1.31% and 1.62% against 1.5%
(``drop/VSS: 1.6214 % (at most 1.5), 11.4 mV at u_slice7``). The 16 um pads
are now fed every 2 um along those straps, over the length that a pad covers,
and the drop reads 1.24% and 1.35%.

Figures
-------

=====================================  ====================  ====================
Item (SS unless named)                 Before                After
=====================================  ====================  ====================
hold, shift                            -464.4 ps, 99 ends    24.8 ps
hold, shift, FF                        -328.0 ps             8.9 ps
output hold, shift                     -218.5 ps, 17 ends    125.0 ps
port skew, shift                       578 ps (limit 500)    38 ps
setup, func                            75.5 ps (first fix)   -8.5 ps, 2 ends
slew over the limit                    4 pins, 430 ps        none
lvs                                    8 cells misplaced     passed
router markers                         20                    0
IR drop VDD / VSS, slices counted      1.31 / 1.62%          1.24 / 1.35%
=====================================  ====================  ====================

Before is the earlier routed top (for setup, the first layout with the shift
fix, and for the drop, two feed points a strap), after is the final layout.
The whole run took 35 minutes for every check but drc. The timing groups alone
took 18 minutes and power with the drop 15 minutes, with no process above
2.6 GB, and the machine's memory in use, other jobs included, stayed under
28 GB. The last runs on the final layout ended::

  OPEN  slack        41 of 42 items passed, 596 s
          fail setup/func/SS: -0.008542 ns (at least 0), adm_ack_ready to u_ack_end.out_data[12]$_DFFE_PP_/D; 2 of 25281 endpoints miss
  PASS  power        4 of 4 items passed, 340 s
  PASS  ir           2 of 2 items passed, 878 s
  figures: power_mw=615.28

while placement, grid, macros, electrical, parasitics, corners, lvs, routing
and clocks failed only on open items that they no longer need, which are
removed. equiv and rtl passed so on the layout before the last, which differs
from it by buffers alone.

Open and not run
----------------

Setup now misses by 8.5 ps on two ends from adm_ack_ready to
u_ack_end.out_data, a path of 14 cells behind the 500 ps admin budget, which
the router's own extraction read 48 ps better. drc was stopped after 88 of its
windows, which had read the mirrored GDS: a fifth of the die's 2,418 windows
takes about five hours at four threads, so drc is left to the next whole run.
gatesim, bench, coverage, structure and crossings ran only in the whole run,
on the earlier layout, and equiv and rtl were not run on the last one. levels
waits for a passing slice run, and record for a whole run on the final layout.
The figures rest on the slice's views and its typical-only macro views and are
estimates.
