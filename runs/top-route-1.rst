Top clock tree and first routes
===============================

The placed top went through its clock tree, repair on the global routes and
detailed routing, with the interim view of the placed stand-in slice, which
was given a trial clock tree so that its clock pin shows 10 fF and 130 to 175
ps of insertion. The first such view had the whole unbuffered slice clock net
on its pin (2.2 pF), and the top's tree grew to 58 levels with 2.5 ns edges at
the slices. Timing is on estimated wires at the slow corner, with the slice
paths from the interim view, so every figure here is an estimate.

The first detailed route left 7,633 violations, nearly all shorts on M3, M5
and M6 between the top's wires and the slices. The abstract's blockages ran
23 nm past the slice outline and over the edge pins, so no wire could reach a
pin without touching them. Clipped 50 nm inside the outline, behind the pins,
the count fell to 494.

The global route after the tree left 599 tracks of overflow, the tightest
place at 107% at the south mouth of the centre channel, where cells had been
placed in the channel rows and the admin, ring and test wires come in. The
slices' halos now take the rows out of every channel, and the overflow fell to
one track.

::

  before: Tightest area (265.6, 99.2) (267.9, 101.5) um: 107% of what detailed routing can fill
  after:  Tightest area (258.8, 4.6) (261.1, 6.8) um: 93% of what detailed routing can fill

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
global route overflow (tracks)         599             1
router violations                      7,633           498
setup slack after the tree             100.9 ps        88.3 ps
hold slack after the tree              5.1 ps          6.1 ps
setup slack after routing              87.7 ps         115.5 ps
hold slack after routing               -17.4 ps        18.3 ps
=====================================  ==============  ==============

The hold figure after routing rose once setup and hold were also repaired on
the global routes. Of the 498 violations left, 454 lie within 3 um of the side
edges of the four north slices, at their chain and scan pins on M6: mirroring
leaves those pins 8 nm off the top's M6 tracks, and the router reaches them
with M7 and M6 jogs that short their neighbours. The other 40 are end-of-line
spacing on M3 at the south slices' spine pins and a few dead ends in the
spine. The skew of the top's own core_clk registers is 67 ps by the timer.

Nothing here is extracted, the fast corner was not loaded, and antennas, fill
and the sign-off checks were not run.
