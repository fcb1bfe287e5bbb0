Slice through the whole sign-off
================================

The routed slice (MERGE_DEPTH 8) was built by make from commit 6834235 and
given whole to the sign-off command on 4 cores, from a copy of its netlist,
DEF and GDS so that no later build could change the files under the run. The
run took 43 min 42 s, and its largest process used 7.0 GB. Paths through the
macros, and the macros' power, rest on their typical views and declared
figures and are estimates.

Timing, clocks, electrical, routing, DRC, LVS, equivalence, the RTL match,
crossings, gate-level simulation and coverage all passed at the first run.
Seventeen checks still failed, because each carried an open item written
before any whole run, under which nothing failed any more. Five items were
real::

  OPEN  structure    fail unread_input: 37 unread inputs not listed under [[allow]] what = "unread_input": cpl_data[10], cpl_data[12], cpl_data[13], cpl_data[14], cpl_data[15] and 32 more
  OPEN  grid         fail pins: 20 supply pins are on no net of their kind (global_connect ties cells that were added late): g_context__0___u_context_ram_u_macro_clock_buffer/VDD, ...
  OPEN  ir           error run: the current of g_context__0___u_context_ram_u_macro_clock_buffer, ... and 7 more cannot be counted, since their supply pins are on no supply net
  OPEN  mutants      error run: with no mutant on, run test=workload of qpc_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR cycle 344: second fill request for queue 1049 without an eviction between
  OPEN  record       error run: runs/signoff.csv has no row for qpc_slice: run once with --record, and commit it
  SIGNOFF FAIL qpc_slice (not signed off): 7 passed; failed: coverage, gatesim, equiv, rtl, crossings, placement, macros, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, electrical; open: mutants, structure, grid, ir, record

Cause and fix
-------------

The ten macro clock buffers are created by the flow library after the tree is
built, later than the last global connection, so their supply pins were on no
net. The M1 rails reached them in metal, which is why LVS passed, but the grid
check failed the 20 pins and the drop analysis could not count the buffers'
current. The tree step now connects supplies again once the buffers are
attached, and the route step does the same after fill.

The 37 unread inputs are the bits that the interface manual leaves to no one
in the slice: the slice number of the command tag in a completion
(cpl_data[10:8]), by which the top has already steered it, the completion's
reserved bits (cpl_data[15:12] and cpl_data[31]), and bits 111 to 83 of a
filled context record (fill_data[127:99]), which are zero. They are listed
under [[allow]] with that reason. The design is unchanged.

The drop analysis is now fed only where the top's M7 straps cross the slice's
M6 straps, at the 497 points a net that the top floorplan writes for one
slice, so that the drop along the M6 straps between taps falls inside the
slice's 1.5% share. The worst drop is 0.84% on either rail, beside two context
macros.

The failing unmutated runs are a matter of the RTL as the mutant tool reads
it, not of the layout: the same 6 of 9 runs pass on the RTL itself. The item
stays open. The open items under which nothing failed were removed.

Figures
-------

The slice was then rebuilt from the tree step on, and a second whole run with
--record, at commit 3259dc6, gave SIGNOFF OPEN: 26 checks passed and only the
mutants item is open. It took 40 min 37 s, with 7.6 GB in its largest process. Its figures are
in runs/signoff.csv, and the verdicts and items of both runs are in
slice-signoff-1.txt.

=====================================  ==============  ===================
Figure                                 First run       Second run
=====================================  ==============  ===================
verdict                                FAIL            OPEN
checks passed                          7               26
supply pins on no net                  20              0
unread inputs not listed               37              0
static drop, VDD / VSS (%)             not computed    0.836 / 0.844
worst drop (mV)                        not computed    5.9
power on the workload, TT (mW)         74.45           74.45
worst setup slack, SS (ps)             26.5            26.1
worst hold slack, FF (ps)              10.9            10.8
clock skew / port register skew (ps)   42.6 / 24.9     42.9 / 24.7
DRC markers outside the stock rules    0               0
router violations                      0               0
cell area (um2)                        8045            8046
utilization with the macros (%)        48.8            48.8
=====================================  ==============  ===================

Not run or not judged
---------------------

The DRC deck runs on 48 of the die's 240 windows. On the final layout it has
seen two draws, the second run's and that of a run of DRC, LVS and routing
alone with --seed 2, which passed too, so at most 96 windows have been checked.
Crossings were not searched in shift mode. The kit has no antenna rules and no LVS deck, so LVS traced metal to the
cells' pins without extracting devices. Glitch power is left out. Flat timing
with the top is not part of this run.
