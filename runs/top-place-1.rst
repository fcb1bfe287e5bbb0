Top placement with the first top netlist
========================================

The first synthesis of the top (35,707 cells, 10,988 registers, against a plan
of 15,000 cells and about 5,000 flops) was placed in the derived floorplan with
box abstracts of the slices. Their timing view was a stand-in: 200 ps of setup
on every input and 450 ps from clock to every output. Clocks were ideal.

Worst setup slack was -376 ps, from two causes.

- The scan chains run from slice 0 to slice 7 in the RTL, so chain k goes from
  slice 3 at the south-east corner to slice 4 at the north-west corner, and
  from slice 7 to scan_out at the south end of the centre channel. In the
  functional mode these ports and the slices' scan inputs are timed, and the
  530 um hop missed by 267 ps.

  ::

    Startpoint: u_slice3 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_slice4 (rising edge-triggered flip-flop clocked by core_clk)
                               -267.4   slack (VIOLATED)

- be_cmd_ready passes four gates and then a buffer tree to the load enables of
  the 128-bit output register of the command merge: -110 ps.

The nets across the centre of the die were counted at 1,418, against the 1,414
the spine height was derived from. A global route of this placement used 36%
of the M4 tracks and 30% of the M6 tracks where they cross the centre of the
spine, with no overflow left, so the 70.7 um spine was kept.

=====================================  =========
Figure                                 Value
=====================================  =========
worst setup slack                      -376 ps
total negative slack                   -10.0 ns
worst hold slack, ideal clocks         -19.6 ps
M4 / M6 use across the centre          36% / 30%
global route overflow                  0
=====================================  =========

Detailed routing, the clock tree and the fast corner were not run.
