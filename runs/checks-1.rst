Own checks on the routed slice and top
======================================

The project's own checks cover what the sign-off command does not measure: a
shift through every scan chain, a four-state reset of the top, flat timing
across the hierarchy, the layout targets and the idle power ratio. The final
figures below were taken on one copy of the layouts, so that no rebuild could
change them during the run: the routed slice written at 02:45 and the routed
top written at 03:28, with the RTL and testbench of commit 87cebeb. ``make
check-own`` runs every check, and ``make check-selftest`` shows each one
failing on its small case in tests/cases.

=====================  ===========================================  ======  =========
Check                  Figure                                       Result  Wall time
=====================  ===========================================  ======  =========
scan shift, slice      8 chains of 1,386 or 1,387 flops, 11,093     PASS    3.5 min
                       scan flops
scan shift, top        8 chains of 12,460 to 12,469 flops, 99,722   PASS    10 min
                       scan flops through the top and 8 slices
four-state, idle       9 control outputs known in all 537 cycles    PASS    1 s
                       after reset, walk of 137 cycles
four-state, traffic    the same with a capsule and a completion     PASS    1 s
                       taken in the first cycle after the walk
flat timing, func SS   setup 39.9 ps, hold 23.1 ps, skew 110.1 ps   FAIL    67 s
flat timing, func FF   setup 275.3 ps, hold -2.4 ps, skew 83.8 ps   FAIL    66 s
flat timing, shift SS  setup 691.5 ps, hold 23.1 ps, skew 110.4 ps  FAIL    64 s
flat timing, shift FF  setup 901.5 ps, hold -3.0 ps, skew 84.5 ps   FAIL    45 s
slice utilization      48.8% (target 52 +- 3)                       FAIL    4 s
channels               10.170 um, all six (at most 12)              PASS
SLVT share             1.1% of slice cells, 2.1% of top cells       PASS
                       (at most 35%)
idle power             23.071 mW against 176.390 mW, 13.1%         PASS    8.5 min
                       (at most 15%)
=====================  ===========================================  ======  =========

Scan shift
----------

The first shift of the slice used the kit's Verilog cell models. Its chains
came out between 654 and 713 flops long, 5,505 flops in all against 11,071 scan
flops in the netlist, and four chains came out with the wrong polarity::

  chain 1 of 687 flops comes out true, against an odd count of inverting flops
  the chains hold 5505 flops, the netlist 11071 scan flops

The kit's flops are built from table primitives, which Verilator evaluates
behind the clock tree's buffers in no fixed order, so about every second flop
passed its new value straight on. The check now builds the cell models from
the kit's Liberty and writes the clock gate's model itself, and the same slice
then shifted 1,383 or 1,384 flops a chain, 11,071 in all. The top is built
with the slice as a block of its own: in one piece the build had not finished
after 16 minutes and 6 GB. Fill, decap and tap cells are left out of the
simulation. Each chain is compared with its own pattern, so a chain that is
cut, crossed with another, shorter or longer than its flops, or inverted once
too often fails.

Flat timing
-----------

The top's final netlist was linked with the slice's final netlist in each of
the eight instances, with the top's extracted parasitics and each slice's
parasitics of the corner by ``read_spef -path``, one session for each mode and
corner. Skew is taken on the worst path to each endpoint whose launch and
capture registers sit at different levels or in different slices, as the
launch register's clock latency less the capture register's.

The worst skew at SS is on the slices' output registers. Slice 0's cqe_valid
register sees the clock at 558 ps, 231 ps through the top's trunk and 327 ps
inside the slice, the last 96 ps in one BUFx4 leaf buffer, while the top's
column register that captures it sees the clock at 448 ps::

  272.6 ^ u_slice0/clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_R)
  556.2 ^ u_slice0/clkbuf_leaf_52__08847_/Y (BUFx4_ASAP7_75t_R)
  558.3 ^ u_slice0/u_cqe.cqe_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
  448.2   g_column[0].u_cqe.u_south_place.entry1[17]$_DFFE_PP_/CLK, less the period

The slice's own sign-off lists a spread of its port registers about the mean
under qpc_slice:clocks, and this register lies at the late end of it. The hold
misses at FF are on the top's fabric fill port register (u_fill.port_data_q),
whose input delay is counted from the mean clock arrival. In the flat design
that mean is taken over the slices' registers as well as the top's, and at FF
it lies at 300 ps, against 346 ps at the port register, so the port's hold
reads worse than in the top's own run::

  277.5 ^ u_slice1/u_merge_buffer.entry_items[790]$_DFFE_PP_/CLK   (reference of the input delay)
  359.2 v u_fill.port_data_q[10]$_DFF_P_/D                         (data arrival)
  345.9 ^ u_fill.port_data_q[10]$_DFF_P_/CLK                       (capture clock)

An earlier run on the top of 01:08, whose slice was rebuilt while the run
went on, failed the other way round: the top's column registers were clocked
about 200 ps after the slices' port registers, and hold missed by 31 ps at SS
and 62 ps at FF in the functional mode.

=====================  =======================  =======================
Figure (func, SS/FF)   Top 01:08                Top 03:28, slice 02:45
=====================  =======================  =======================
setup WNS              6.9 / 230.2 ps           39.9 / 275.3 ps
hold WNS               -31.1 / -61.5 ps         23.1 / -2.4 ps
hierarchy skew         -223.4 / -161.4 ps       110.1 / 83.8 ps
=====================  =======================  =======================

Layout targets
--------------

The slice's utilization, standard cells and macros over the core on the final
placement, is 48.8%, 0.2 points under the band of 49 to 55%. The band is the
spread that the 8 to 24% growth of cell area from the scan netlist gives about
the 20% that the outline was sized for, 3 points of the core. The slice
placed at 49.2% at 01:05 and lost about 100 um2 of cells in the rebuild of
02:45.

Idle power
----------

The testbench runs on the RTL (+test=workload and +test=idle, seed 1), and
the activity is written only between the FIGURE times that each run prints:
21,018 to 30,010 ns of the sustained workload and 1,721 to 7,014 ns of the
idle run. The full gate-level testbench was tried first and was stopped at
20 GB while Verilator was still building it. The RTL's activity is mapped
onto both levels' final netlists by register name, which synthesis keeps in
each flop's name: all 10,978 such flops of the top and 11,089 of each slice
take their own register's toggles, and the timer carries them through the
logic. The synchronizers and the slice's four spare flops have no register
name and take the timer's propagated activity.
The timer gives every pin of a clock network the clock's full rate, so each
slice's tree below its root clock gate takes the simulated rate of the gate's
output instead: 1.78 G transitions/s in the workload and 68 M in the idle
window, where the register reads in the middle of the window open every
slice's gate for 3.8% of the cycles. Power is read at TT with the top's
extracted parasitics and each slice's typical ones, and the macros' own power
is left out of both figures.

==============  ==============  ============
Group (mW)      Workload        Idle
==============  ==============  ============
sequential      108.72          15.37
combinational   25.39           0.20
clock           42.28           7.50
standard cells  176.39          23.07
macros          354.92          23.48
==============  ==============  ============

Most of the idle figure is the top's own flops and tree, which have no clock
gate and run at the full rate in every window.

Not checked
-----------

The power figures rest on activity mapped from the RTL and spread through
the logic by the timer, with no glitches, and on the macros' typical views.
The scan shift is a two-state, zero-delay simulation of shifting alone: it
shows neither capture nor hold faults in the chains, nor a swap of two flops
inside one chain. The four-state run is on the RTL with the project's memory
models, from one seed, with one core reset at power-up and no ring access or
scan. Flat timing keeps one path per endpoint, leaves out the wake path into
each slice's root clock gate, and rests on the macros' typical-only views, so
its figures are estimates. The targets are read from the DEF files, and SLVT
is counted by cells, without fill, decap and tap cells.
