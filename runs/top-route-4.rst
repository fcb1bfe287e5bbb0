Top routed against the slice's own views
========================================

The slice flow now writes its hand-off views from its routed slice, with the
chain and scan pins on M4 alone and the abstract's blockages clipped behind
the edge pins. The top was taken through floorplan, placement, tree, repair on
the global routes and detailed routing against those views (slow and fast
Liberty), with the top's current synthesis.

=====================================  ==================  ============
Step                                   Setup (WNS/TNS)     Hold
=====================================  ==================  ============
placement, ideal clocks                -253 / -17.66 ns    -
after the tree and repair              -81.3 / -0.09 ns    9.4 ps
after repair on the global routes      6.7 ps / 0          -
after detailed routing                 8.3 ps / 0          7.7 ps
=====================================  ==================  ============

At placement 220 ends failed, worst the load enable of the fabric request
merge's output register (10 ends, -253 ps), which fans out from the credit
count through five gates to 128 flops spread under the north pins, and the
capsule distribution's column registers (109 ends, -72 ps), where the hash and
the slice select run from the port register at the west end to the column
registers of all four columns in one cycle. The tree left one failing end,
scan_in[0] into u_slice0's scan input 300 um away at its functional-mode
budget (-81 ps); the repair on the global routes closed it.

::

  Startpoint: u_request_end.credit_count[7]$_DFF_P_
  Endpoint: u_request_end.out_data[9]$_DFFE_PP_
       7    47   357 ^ rebuffer8339/Y (BUFx2_ASAP7_75t_L)
                -253   slack (VIOLATED)

The top's own registers are clocked between 551 and 581 ps after core_clk,
and each slice's clock pin at about 240 ps, to which the slice view adds 311
to 366 ps of its own tree, so the slices' flops fall between 551 and 606 ps:
the tree matched the top's leaves to the slices' insertion delay, within
about 55 ps across the hierarchy.

The router left 24 violations, all end-of-line spacing on M3 between the
top's wires and the edge of the slice abstract's blockage at the south
slices' spine pins. One net misses its slew limit by 8 ps (rebuffer8427/A,
328 ps against 320). Across the centre of the spine 42% of the M4 tracks and
34% of the M6 tracks are used; 1,480 nets cross the centre.

Timing is on global-route estimates, not extracted, and the slice's macros
have typical views only, so all of it is an estimate. Fill, antennas, the GDS
and the sign-off checks were not run on the top.
