Top from a clean checkout through the GDS
=========================================

A fresh clone of the repository was taken through the slice's whole flow and
hand-off views (make views-slice) and then the top's route and GDS (make
route-top gds-top), with no build products present. This is the first top
built on the slice's routed views in all three corners.

=====================  ==========  =====================  ==========
Slice step             Wall time   Top step               Wall time
=====================  ==========  =====================  ==========
synth-slice            11 s        synth-top              5 s
floorplan-slice        4 s         floorplan-top          3 s
place-slice            16 s        place-top              15 s
cts-slice              20 s        cts-top                32 s
route-slice            28 s        route-top              57 s
views (three corners)  24 s        gds-top                88 s
gds-slice              55 s
=====================  ==========  =====================  ==========

Every slice pin lay on the top's tracks. The top's tree now holds its
registers at a mean of 653 ps, to meet the slices' own tree inside their
views, and from the tree onwards the only failing ends were the slice 0 scan
inputs, which the constraints time in the functional mode with the admin
budget from the scan_in ports:

=====================================  ==================  ============
Step                                   Setup (WNS/TNS)     Hold
=====================================  ==================  ============
placement, ideal clocks                -293.8 / -13.9 ns   -
after the tree and repair              -275.3 / -995 ps    -80.3 ps
after repair on the global routes      -184.4 / -357 ps    -
after routing, extracted               -109.1 / -109 ps    10.0 ps
=====================================  ==================  ============

::

  Startpoint: scan_in[0] (input port clocked by core_clk)
  Endpoint: u_slice0 (rising edge-triggered flip-flop clocked by core_clk)
                        652.9  652.9   clock network delay (propagated)
                        500.0 1152.9 v input external delay
                        222.5 1346.0   clock network delay (propagated)
                              -109.1   slack (VIOLATED)

The port's 500 ps counts from the mean arrival of the top's registers (653
ps), while the slice's clock pin sees 222 ps and its view takes 70 ps of setup
there, so this wire from the south pins to slice 0's west edge has no register
of the top between port and slice to absorb the tree. In shift mode the path
runs at 100 MHz. Either the scan ports' functional budget is set with the
slices' own tree in view, or a register (or a lockup stage) of the top is
placed between each scan_in pin and slice 0.

The router left 16 end-of-line spacings on M3 at the slice abstract's
blockage edge; the GDS was written with the slice's own layout in each slice.
Figures rest on extraction at the slow and fast corners with typical macro
views, and are estimates until sign-off.
