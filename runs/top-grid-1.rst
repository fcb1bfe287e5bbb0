Top grid and bump model, first drop analysis
============================================

The top's grid was built on the first floorplan, with eight slices of the
planned outline standing in as boxes whose M6 supply pins follow the slice
grid. Each slice was given 70 mW (46 mW for its ten macros and an estimate of
24 mW for its cells), 560 mW in all, and the static drop was read at 0.7 V from
the bumps. These figures rest on that estimate and on a stand-in abstract.

The M7 straps (0.544 um, one pair every 7.488 um) give every slice the same 33
columns of taps: 765 VDD and 720 VSS via arrays on each of the eight slices.
The bumps are a checkerboard of VDD and VSS at a 40 um pitch, 16 um pads, over
M8 and M9 straps of 1.6 um that alternate every 4 um, so that each pad covers
two straps of its own net.

The first analysis fed each bump as one source of pad size. The sign-off grid
check takes sources as points on wires, so the same bumps were then given as
one point on each covered M9 strap, and the drop rose by half. Points every
2 um along the covered length of each strap, which is how a pad joins the
straps under it, gave the pad figure back. Those points are what the top's
grid analysis writes for sign-off (bump_points.txt beside the drop report).

===============================================  ==========  ==========
Sources                                          VDD drop    VSS drop
===============================================  ==========  ==========
one 16 um source a bump                          6.4 mV      6.6 mV
one point a covered M9 strap                     9.5 mV      10.1 mV
points every 2 um along each covered strap       6.4 mV      6.7 mV
same, on the placed top with its own cells       7.2 mV      7.6 mV
===============================================  ==========  ==========

The last row is 1.03% and 1.09% of 0.7 V, inside the top's 1.5% share. The
slices' own drop along their M6 pins is not in these figures, and no flat
analysis of both levels has been run yet.
