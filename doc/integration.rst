Chestnut-QPC integration
========================

Chestnut-QPC is handed to chip integration as one hardened block, qpc_top,
which holds eight placements of the hardened partition qpc_slice. The chip
places qpc_top alone. Its GDS contains the slices' own layout, and its netlist
instantiates qpc_slice eight times, so the slice's views come along for flat
timing and for checks of the slices' layout. All three revisions of the design,
the base, the ECO and the select revision, are handed off as the same set of
views.

What is seen at the ports and registers, and what each reset does, is given in
the interface manual (Chestnut-QPC interface). The floorplan, clocking and
budgets are derived in the specification (Chestnut-QPC specification). Every
figure below names the run whose record under runs/ made it, or the flow report
it was read from. Figures marked as estimates rest on the SRAM macros'
typical-only views (see "Estimates").

The figures are those of the closing build of release 1.2, made with all three
revisions by make signoff from commit 8176cb6 (release-1.2).

Views
-----

``make handoff`` gathers the views of each level's final layout into
build/handoff/qpc_slice and build/handoff/qpc_top. It takes the layouts as they
stand and reruns no stage of them, so both levels must first be built to GDS
(``make signoff`` does so, as do ``make views-slice``, ``make route-top`` and
``make gds-top`` in turn). A missing file stops it. ``make handoff REVISION=eco``
hands off the ECO revision from build/qpc_slice-eco and build/qpc_top-eco into
build/handoff/qpc_slice-eco and build/handoff/qpc_top-eco, and ``make handoff
REVISION=select`` the select revision from build/qpc_slice-select and
build/qpc_top-select into build/handoff/qpc_slice-select and
build/handoff/qpc_top-select (``make select-top`` builds both of its levels).

==============================  ================================================
File (level qpc_slice or        Contents
qpc_top)
==============================  ================================================
level.gds                       layout, the top's with the slice layout in
                                every slice
level.lef                       abstract
level.v                         netlist of the final layout with its fill
                                cells, the top's instantiating qpc_slice
level_SS.lib                    timing view at SS, 0.63 V, 100 C
level_TT.lib                    timing view at TT, 0.70 V, 25 C
level_FF.lib                    timing view at FF, 0.77 V, 0 C
level_SS.spef, _TT, _FF         extracted parasitics of the level's own nets
level.func.sdc                  constraints of the functional mode
level.shift.sdc                 constraints of the scan shift mode
qpc_slice_pin_order.txt         the slice's pin order (slice folder only)
level_summary.rst               the abstract's size, pins by edge, supply pins
                                and obstructions, and the clock-to-output of
                                each timing view, read from the files
SHA256SUMS                      sums of every file in the folder
==============================  ================================================

Each timing view is written in a session of its own with only its corner's
libraries loaded. With a second corner loaded, its delays leak into the first,
and a fast view then carries the slow clock-to-output, which hides hold misses
at the next level up. The hand-off fails when a faster corner's view does not
give a shorter clock-to-output. The views model the functional mode and are
written from constraints without port driving cells, because a timing model
can count a driver on the clock port into every arc. The top's views see each
slice through the slice's view of the same corner.

The SDC files are the constraints as signed off, driving cells included
(BUFx2_ASAP7_75t_R on every input, 4 fF on every output). The port delays in
them are referenced to one register clock pin at the mean clock arrival of the
routed tree. The top's SPEF covers the top's nets alone. Flat timing reads the
slice's SPEF of the same corner onto each of the eight slice instances.

Abstract
--------

Both abstracts block every routing layer they use over the whole outline, less
a strip of 50 nm along the edges, together with the threshold-voltage implant
layers. The slice blocks M1 to M6, the top M1 to M9, so the chip routes nothing
over the block and joins it only at its pins. The slice's outline follows from
its area (Chestnut-QPC specification, "Floorplan") and the top's die from the
slice's outline, so the summary file of each hand-off folder gives the size and
the pin stretch along each edge of the build at hand. The table gives them for
the closing build, in which the slice's context macros are flipped about the x
axis. Both columns are read from the abstracts that ``make handoff`` wrote
on the closing build; the top's abstract counts its two supply pins as well,
971 pins in all.

=========================  =========================  =========================
Item                       qpc_slice                  qpc_top
=========================  =========================  =========================
outline                    141.858 x 149.850 um       607.266 x 379.080 um
signal pins                971                        969
pins by edge               north 857, west 57,        north 260, south 189,
                           east 57                    west 260, east 260
signal pin layers          M3 and M5 (north), M4      M5 and M7 (north, south),
                           (west, east)               M4 and M6 (west, east)
supply pins                VDD, VSS on M6 straps,     VDD, VSS on M9 straps,
                           with M1 and M2 ends at     with M7 and M8 straps
                           the edges                  reaching the edges
blocked layers             M1 to M6                   M1 to M9
=========================  =========================  =========================

The slice's M1 and M2 rails reach 9 nm past its outline and its M5 straps
23 nm, which its abstract does not show. The top closes a strip of 50 nm around
each slice on M1 and M2, and each strap end on M5, to its own wires
(top-route-10), 38 strap ends on each slice in the closing build. A user of the
slice abstract alone must do the same.

Pin order and sides
-------------------

The slice's signal pins lie on its spine edge, which is the north edge in the
slice's own frame, in the order of qpc_slice_pin_order.txt. That file holds one
group a line: the edge, then the ports in order, west to east on the spine
edge and south to north on the side edges. A bus written name[a:b] runs from
bit a to bit b. Groups stand 1 um apart, the pins of the spine edge alternate
between M3 and M5, and the side pins are on M4.

=====  =====================================================================
Edge   Groups in order
=====  =====================================================================
north  cap, cqe, fill, req, then clk, rst, wake, scan_en, slice_id, init_done,
       then adm, ack, cpl, cmd
west   chain_in, scan_in
east   chain_out, scan_out
=====  =====================================================================

The slice input cqe_taken, added with the acknowledgement order change
(Chestnut-QPC specification, "Acknowledgement order"), stands last in the cqe
group, after cqe_credit.

Slices 0 to 3 form the south row (orientation R0) and slices 4 to 7 the north
row, mirrored about the x axis (MX), so that both rows face the spine with
their signal pins. The order along x holds for every slice, and the register
chain and scan chains enter every slice on the west and leave on the east.

The top's pins are placed by the floorplan's pin placer inside a region of each
edge, on M4 and M6 on the west and east edges and on M5 and M7 on the north
and south edges. Their order inside a region is not fixed, so the chip takes
their places from the top's abstract.

=================================  =====  ========================================
Ports                              Edge   Region
=================================  =====  ========================================
tr_*                               west   the height of the spine
be_*                               east   the height of the spine
fab_*                              north  60 um either side of the centre
core_clk, ring_clk, scan_clk,      south  5 um either side of the centre
core_rst_n, ring_rst_n,
test_mode, scan_en, scan_in,
scan_out
adm_*                              south  from 70 um to 6 um west of the centre
ring_in_*, ring_out_*              south  from 6 um to 30 um east of the centre
=================================  =====  ========================================

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal. The top's supply
pins are its M9 straps, 1.6 um wide, over the whole die, with VDD and VSS
alternating so that each rail has a strap every 8 um. The chip feeds them from
flip-chip bumps. The top's drop is analysed with bumps of 16 um on a 40 um
checkerboard, 75 for each rail on the closing build's die, each modelled as
points every 2 um along the M9 straps under it. A bump plan that is sparser
than that leaves the top's share unproven. Inside the top, M7 straps on a
pitch of 8.448 um, 18 to the slice pitch, cross the M6 supply pins of every
slice. Each slice is crossed by the same 17 VDD and 17 VSS straps, which give
it 480 taps on each rail.

The static drop limit of 3% of the supply on each rail is shared out between the
levels, since their drops add. The slice has 1.5% of its own, analysed with its
supply fed only at the top's taps, and the top has 1.5% from the bumps to the
slice pins. Any drop outside the block, up to the bumps, is not part of this
budget. The macro loads are taken at 5 mW for each 1R1W macro and 3 mW for each
single-port macro, so every drop figure is an estimate.

=======================================  ===========  ===========  ===============
Drop                                     VDD          VSS          Run
=======================================  ===========  ===========  ===============
slice, own share (limit 1.5%)            0.81%        0.82%        release-1.2
top, bumps to slice pins (limit 1.5%)    1.23%        1.36%        release-1.2
=======================================  ===========  ===========  ===============

On the earlier outline of 625.734 x 390.408 um both grids analysed flat
together with estimated loads gave 1.99% and 2.12% against 3% (top-grid-2);
that analysis was not repeated on the closing build.

Each slice draws 74.31 mW in the sustained workload at TT (release-1.2), so
the eight slices draw 594.5 mW. These figures are estimates too. The block
draws 615.5 mW in the same workload (release-1.2); the ECO revision draws
74.41 mW a slice and 616.3 mW in all.

Clocks
------

=========  =========  ===================  =================================
Clock      Pin        Period               Reaches
=========  =========  ===================  =================================
core_clk   core_clk   1123.5 ps (890 MHz)  the top and every slice
ring_clk   ring_clk   5.0 ns (200 MHz)     the ring stop, asynchronous to
                                           core_clk
scan_clk   scan_clk   10.0 ns (100 MHz)    every scan flop when test_mode is
                                           high
=========  =========  ===================  =================================

The block was closed with a clock uncertainty of 34 ps for setup and 8 ps for
hold on every clock, with 5% on-chip variation. The clock tree starts at the
clock pins, so every clock reaches the registers one insertion delay after its
pin. The table gives the mean arrival over the port registers of each clock,
which is the point the port budgets count from, as the sign-off run's port skew
items give it. The slice's figures are counted from its own clk pin, the top's
from its own pins over the top's port registers, the slices left out.

=========================  ========  ========  ========  ===============
Mean register arrival      SS        TT        FF        Run
=========================  ========  ========  ========  ===============
clk at the slice           292.3 ps  203.4 ps  154.1 ps  release-1.2
core_clk at the top        451.3 ps  350.4 ps  295.4 ps  release-1.2
ring_clk at the top        147.6 ps  113.7 ps   95.2 ps  release-1.2
scan_clk at the top        543.9 ps  408.3 ps  333.0 ps  release-1.2
(shift mode)
=========================  ========  ========  ========  ===============

The slice's port registers lie within 12.4 ps of its clk mean at SS, and the
top's within 38.8 ps of its core_clk mean (release-1.2). The top's tree delays
its own registers to meet the slices' registers, and each slice clock pin's own
leaf buffer is sized so that the eight pins arrive together. The flat skew
through the hierarchy is 85.7 ps at SS and -49.2 ps at FF in every revision,
within the limit of 100 ps either way (release-1.2). The chip must clock the registers
on the far side of each interface at the block's mean arrival of that clock, so
its own tree has to match an insertion delay that moves with the corner. In
shift mode scan_clk passes both clock muxes and a chain of buffers ahead of the
ring mux, which brings the ring registers to the core registers' arrival.

Port budgets
------------

Each budget is the part of the period that the logic outside the block may
use, counted from the mean clock arrival at the block's port registers. An
input may arrive up to its budget after that edge, and an output is valid at
the pin its budget ahead of the next edge. Minimum delays are zero at every
port.

=======================  =====  ========  ================
Ports                    Edge   Clock     Budget
=======================  =====  ========  ================
tr_*                     west   core_clk  450 ps
be_*                     east   core_clk  560 ps
fab_*                    north  core_clk  600 ps
adm_*                    south  core_clk  500 ps
ring_in_*, ring_out_*    south  ring_clk  2.0 ns
scan_in, scan_out        south  core_clk  200 ps (func)
                                scan_clk  2.0 ns (shift)
=======================  =====  ========  ================

At sign-off the top's worst setup slack is +95.5 ps at SS and its worst hold
slack +12.1 ps at FF, in both modes, with every port budget met
(release-1.2).

The paths from core_rst_n and ring_rst_n to their synchronizers are bounded to
one core_clk period inside the block and have no removal check, so the chip
may assert and release both resets at any time. test_mode and scan_en are
constants in each mode (low in func, high in shift) and are not timed.

Inside the block each slice port has a budget of 530 ps (inputs) or 510 ps
(outputs) against the slice's own mean arrival, and cqe_taken takes the input
budget like the other spine inputs. These matter only to a user of the slice's
views alone.

Resets
------

Both resets are low active, assert asynchronously and are released through
two-flop synchronizers in their own clock domains. At power-up both must be
asserted. The ports close at once when a reset falls, but the logic behind
them is reset by registered copies, which rise at the second edge of the
domain's clock after the reset falls (the third when the first flop settles
late). A reset must therefore be held low for at least three edges of a running
clock of its domain.

================  =========  ==============================================
Step              Clock      What the chip sees
================  =========  ==============================================
core_rst_n low    core_clk   tr_cap_ready, be_cpl_ready and adm_evt_ready
                             low, no output valid, no fill credit, at once
core_rst_n high   core_clk   region resets fall at the fourth edge and
                             each slice walks its 128 tag sets, so the
                             ports open 128 to 168 cycles after release
after the walk    core_clk   FILL_CREDITS (8) pulses on fab_fill_credit,
                             and the top's STATUS register shows the walk
                             done per slice
ring_rst_n high   ring_clk   the ring stop leaves reset at the fourth edge
                             and answers accesses with an error until it
                             has seen the core side idle
================  =========  ==============================================

Neither reset needs the other, and either may be applied alone in operation,
with the outcome given in the interface manual (Chestnut-QPC interface,
"Resets"). Two rules bind the chip's other blocks. The fabric returns its first
request credit no earlier than the first fab_fill_credit pulse, and the backend
returns no completion of a command dispatched before the last two core resets.

Scan
----

The block has eight scan chains, shifted on scan_clk with test_mode and scan_en
high. Chain i enters at scan_in[i], passes through slices 0 to 7 in turn, each
from its scan_in[i] on the west to its scan_out[i] on the east, then through
the top's own scan flops, and leaves at scan_out[i]. The synchronizer stages
are plain flops outside the chains, and every other flop is a scan flop.

=================  ======  ======================  ==============================
Level              Chains  Flops a chain           Run
=================  ======  ======================  ==============================
qpc_slice          8       1,395 or 1,396          release-1.2
qpc_top, with its  8       12,580 to 12,589        release-1.2
slices                     (100,650 in all)
=================  ======  ======================  ==============================

The shift simulation of every chain passes at both levels (release-1.2).
Only the functional and shift modes are constrained. A capture cycle (test_mode
high, scan_en low) is not a mode of these constraints and was not timed.

Estimates
---------

The three SRAM macros of each slice (fakeram7_128x64, fakeram7_256x32 and
fakeregfile_128x64) have typical views only, which are read at every corner
with a cell delay derate of 10% either way. Their power is taken from those
views and their declared figures. The figures that rest on them are estimates.

=========================================  ============================  =========================
Figure                                     Value                         Run
=========================================  ============================  =========================
slice setup and hold, every corner         +12.5 ps (SS), +13.1 ps (FF)  release-1.2
flat setup and hold through the hierarchy  +59.6 ps (SS), +12.5 ps (FF)  release-1.2
power, slice, workload at TT               74.31 mW                      release-1.2
static drop, every figure                  see "Power"                   release-1.2, top-grid-2
the ECO revision's timing, power and drop  see "Revisions"               release-1.2
=========================================  ============================  =========================

The ports of both levels are registered, so the arcs of the timing views at
their pins do not pass through a macro, and the top's own paths hold none.

Revisions
---------

Differences between the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base revision is the frozen RTL with the changes made since its freeze,
the top's reset change and the acknowledgement order change among them
(Chestnut-QPC specification, "RTL freeze"). It is laid out in the closing build
(release-1.2) and handed off from build/qpc_slice and build/qpc_top. Every figure
in the sections above is of the base revision unless it says otherwise.

The ECO revision changes only the merge buffer of each slice, which never folds
a backend completion with a nonzero status or a reject. The open entry of the
error's queue is sealed and posts first, and the error then posts alone without
waiting for MERGE_HOLD. The outcome at the ports is given in the interface
manual (Chestnut-QPC interface, "Revisions") and the logic in the specification
(Chestnut-QPC specification, "Revisions"). The pins, pin order, outline, clocks,
port budgets and supply taps are the same in both revisions, and the ID
register reads the same.

The ECO revision is made on the routed base slice, with its macros, clock tree,
power grid and all other placement frozen, and its top is the routed base top
with the revision's slice in all eight places. Its views come from
build/qpc_slice-eco and build/qpc_top-eco, which ``make handoff REVISION=eco``
gathers as it does the base's. In the closing build the slice ECO added 95
cells, removed 2, resized 2 and moved none, against the 150 added and 300 moved
that a slice may take, and the top's own cells did not change.

The ECO revision's sign-off stands where the base's does. Its slice's whole
run passes every check but the mutants item, its frozen table and ECO goals
included, and its top's run every check but the levels item that follows the
slice (release-1.2). Its figures
beside the base's:

=======================================  ================  ================
Figure                                   Base              ECO
=======================================  ================  ================
slice setup, SS / hold, FF               +12.5 / +13.1 ps  +14.5 / +13.1 ps
top setup, SS / hold, FF                 +95.5 / +12.1 ps  +95.5 / +12.1 ps
slice drop, VDD / VSS                    0.81 / 0.82%      0.81 / 0.82%
top drop from the bumps, VDD / VSS       1.23 / 1.36%      1.23 / 1.36%
slice power, workload at TT              74.31 mW          74.41 mW
block power, workload at TT              615.5 mW          616.3 mW
slice port register mean, SS             292.3 ps          292.4 ps
flat timing, setup / hold                +59.6 / +12.5 ps  +27.8 / +12.5 ps
flat skew through the hierarchy, SS      85.7 ps           85.7 ps
idle / full-load cell power              13.6%             13.6%
=======================================  ================  ================

The ECO slice's timing views were written from its own routed database, one
corner a session. Its frozen table checks its pins, pin order and outline
unchanged, its supply points are the base's, and the ECO top, which changed no
top cell, meets the same port budgets. A chip that holds the base can
therefore take the ECO revision's views in its place with no change to its
floorplan, its grid or its timing at the block's ports.

The select revision
~~~~~~~~~~~~~~~~~~~

The select revision holds both rules behind CTRL[1] (ERROR_ALONE) of each
slice, a read-write bit that resets to 0. With the bit clear a slice behaves
at every port as the base revision, and with it set as the ECO revision; the
bit is taken once for each completion or reject as the merge buffer inserts
it, so each error follows one rule whole, and a read of CTRL returns it
(Chestnut-QPC interface, "Revisions"). Software that writes CTRL with its
reserved bits at zero keeps the base behaviour. One set of base layers thus
serves a host that wants errors folded and one that wants them in order.

The revision was made after the ECO revision's base layers, on its routed
slice, in metal and via layers alone: eleven spare gates and the three spare
scan flops beside the merge buffer were connected, and no cell was added,
removed, moved or resized. Against the ECO revision, the masks of M1 to M6 and
V1 to V5 differ (26 nets routed again in each slice), and those of M7 to M9 and
V6 to V8, and every base layer, are the same. The top is the ECO top with the
select slice in all eight places, and no top cell differs. The pins, pin order,
outline, clocks, port budgets, supply taps and scan chains (the taken flops
keep their chain places) are those of the other two revisions, and the ID
register reads the same. Its views come from build/qpc_slice-select and
build/qpc_top-select.

Its figures beside the other two revisions' (release-1.2):

=======================================  ================  ================  ================
Figure                                   Base              ECO               Select
=======================================  ================  ================  ================
slice setup, SS / hold, FF               +12.5 / +13.1 ps  +14.5 / +13.1 ps  +2.4 / +13.1 ps
top setup, SS / hold, FF                 +95.5 / +12.1 ps  +95.5 / +12.1 ps  +95.5 / +12.1 ps
slice drop, VDD / VSS                    0.81 / 0.82%      0.81 / 0.82%      0.81 / 0.82%
top drop from the bumps, VDD / VSS       1.23 / 1.36%      1.23 / 1.36%      1.23 / 1.36%
slice power, workload at TT              74.31 mW          74.41 mW          74.31 mW
block power, workload at TT              615.5 mW          616.3 mW          615.5 mW
slice port register mean, SS             292.3 ps          292.4 ps          292.5 ps
flat timing, setup / hold                +59.6 / +12.5 ps  +27.8 / +12.5 ps  +27.2 / +12.5 ps
flat skew through the hierarchy, SS      85.7 ps           85.7 ps           85.7 ps
idle / full-load cell power              13.6%             13.6%             13.6%
=======================================  ================  ================  ================

The select slice's setup margin is the smallest of the three. In every
revision the slice's worst path runs from chain_in_data[40] through the
register block's request decode to the MERGE_HOLD register
(u_regs.merge_hold[7]), the slice's tightest input path; in the select slice
one of its nets also drives a spare gate's input that the patch took. The
select top's worst path is the base's, from fab_fill_data[89] to
u_fill.port_data_q[89]. Both margins are met, so no repair by the routing or by
the spare gates that are left was made. Its
workload power is the base's, because the workload runs with CTRL[1] clear.
The select top's timing views are the select slice's, written one corner a
session from its routed database as for the other revisions. Software that
sets CTRL[1] sees the ECO revision's outcomes at the ports.
