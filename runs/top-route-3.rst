Top routed with the slice's side pins on M4
===========================================

To test the change that the mirrored row needs, a scratch clone of the
repository put every chain and scan pin of the slice on M4 (west and east pin
layers M4 alone in the slice's settings, one line) and ran make through the
top's detailed route from an empty build folder. Nothing of this clone was
committed. Every slice pin then lay on the top's tracks, the north row's M6 side
pins being gone.

=====================================  ==============  ==============
Figure                                 M4 and M6       M4 alone
=====================================  ==============  ==============
slice pins off the top's tracks        224 (M6)        0
pins without router access             105             0
router violations                      not routed      18
setup slack after routing              -               113.2 ps
total negative slack                   -               0
hold slack after routing (SS and FF)   -               11.7 ps
M4 / M6 use across the centre          -               42% / 34%
=====================================  ==============  ==============

The 18 violations are end-of-line spacing on M3 between the top's wires and
the edge of the interim abstract's clipped blockage at the south slices' spine
pins; the slice's own routed abstract will replace that edge. The make steps
took 2 minutes 7 seconds in all: route-top 33 s, cts-top 26 s, place-top 14 s,
the two interim views 13 s and 11 s, floorplan-top 2 s.

Timing is on global-route estimates with the interim views, not extracted, and
is an estimate.
