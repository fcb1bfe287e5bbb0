Top placement from a clean build with the real slice
====================================================

make place-top and make cts-top were run from an empty build folder, so that
the top's layout followed the slice flow's own synthesis, floorplan and
placement of the real slice (64,993 cells at 54.5% after placement), and an
interim view made from that placement with a trial clock tree. The die was
625.7 x 390.4 um, with a spine of 70.54 um.

=====================  ==========
Step                   Wall time
=====================  ==========
synth-top              7 s
synth-slice            16 s
floorplan-slice        7 s
place-slice            26 s
slice views (interim)  14 s
floorplan-top          2 s
place-top              13 s
cts-top                23 s
=====================  ==========

At placement the clocks are ideal at the top, while the interim view already
carries the slice's own tree (130 to 180 ps) on every slice pin, so paths out
of the slices start late and paths into them end early. The failing ends were:

=====================================  ======  ============
Ends                                   Count   Worst
=====================================  ======  ============
u_command_end output register          118     -283 ps
u_cqe_end output register              47      -142 ps
u_capsule column registers             27      -135 ps
u_slice0 and u_slice4 scan inputs      5       -165 ps
chain hop from u_slice7 (SI)           2       -194 ps
=====================================  ======  ============

The first two are the ready inputs (be_cmd_ready, tr_cqe_ready) that fan out
through four gates to the load enables of 128-bit registers. The scan ends are
functional-mode budgets on scan ports and scan inputs, which the constraints
time with the admin budget: scan_in[0] at the south end of the centre channel
runs 300 um to slice 0's west edge.

::

  Startpoint: scan_in[0] (input port clocked by core_clk)
  Endpoint: u_slice0 (rising edge-triggered flip-flop clocked by core_clk)
           500   500 ^ input external delay
                -165   slack (VIOLATED)

After the tree, with the port budgets read against its mean arrival and setup
and hold repaired, every end met: worst setup slack 80.9 ps, no negative
slack, worst hold slack 11.7 ps, 3.2% SLVT cells. The nets across the centre
numbered 1,444 against the 1,414 of the spine's sizing. These figures rest on
the interim view and placement wires, and are estimates. Routing was not run
on this build, because the mirrored slices' side pins on M6 have no access
(the record before this one).
