Top scan chains split around the slices
=======================================

After the clean build every failing end was a wire from a scan_in pin straight
to slice 0's scan input, timed in the functional mode against a 500 ps budget
counted from the top's tree. The top's own scan flops were all stitched after
slice 7, so nothing of the top stood between those pins and slice 0.

Each chain now takes the flops of its band that lie west of the die's centre
from its scan_in pin westward to slice 0's west edge, then runs through the
eight slices, and takes the flops east of the centre from slice 7 back to its
scan_out pin. Chains keep 1,372 or 1,373 of the top's flops each, and the
floorplan check traces all eight through the 64 slice scan inputs.

=====================================  ==================  ==================
Figure                                 After slice 7       Split
=====================================  ==================  ==================
placement, ideal clocks (WNS/TNS)      -293.8 / -13.9 ns   -167.2 / -12.5 ns
after the tree (WNS/TNS)               -275.3 / -995 ps    34.7 ps / 0
after routing, extracted (WNS/TNS)     -109.1 / -109 ps    98.1 ps / 0
hold after routing (SS and FF)         10.0 ps             10.0 ps
router violations                      16                  21
cells with fill                        72,797              77,494
=====================================  ==================  ==================

Hold after the tree read -107 ps before the repair on extracted wires closed
it, at the fast corner. The router's violations are again end-of-line spacings
on M3 at the slice abstract's blockage edge. Figures are estimates on
extracted wires with the slice's views and typical macro views.
