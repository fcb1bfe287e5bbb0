Flat drop analysis of both grids
================================

The top's grid and the slices' own grids were analysed together once, before
the grid is frozen. The placed top (with the interim slice view) had the first
real slice placement, with its M1 and M2 rails, M5 and M6 straps and macro
straps, copied into it eight times, mirrored for the north row, and the
analysis found every supply shape of both nets connected. The loads are
estimates: 5 mW for each context macro and 3 mW for the tag and slot macros,
24 mW of logic in each slice and 15 mW in the top spread over their cells by
area, 575 mW in all, at 0.7 V from the 40 um bump checkerboard.

=======================================  ==========  ==========
Place                                    VDD drop    VSS drop
=======================================  ==========  ==========
worst anywhere                           13.96 mV    14.83 mV
worst in the top's own cells             9.1 mV      -
share of 0.7 V, worst anywhere           1.99%       2.12%
=======================================  ==========  ==========

The worst nodes are the context macros at the outer corners of the die, such
as u_slice4/g_context[0] at (8.8, 369.2) and u_slice3/g_context[7] at (616.2,
21.4), the farthest from the middle of the bump array and fed through the
slices' macro straps. Every slice lies within 2.4 mV of the others. The block
stays inside its 3% per rail. The top's share, read on the top alone with each
slice as one 70 mW load at its pins, was 1.03% and 1.09% (the grid record
before this one), inside its 1.5%.

The slice's own analysis, fed only at the top's taps (slice_taps_VDD.txt and
slice_taps_VSS.txt, written by the floorplan), was not run here. The figures
will move with the workload's power, which does not exist yet.
