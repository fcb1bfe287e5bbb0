Trial routes of the slice
=========================

A slice netlist of MERGE_DEPTH 8, synthesized from the working copy an hour
before commit b5fe764, was taken through the clock tree, repair on the global
routes and detailed routing on M2 to M6, to see whether the floorplan routes at
all. The RTL has moved since, so these runs judge the floorplan, not the
design's timing.

The global route left 27 gcell edges one track over the adjusted capacity, none
in a channel between macros. The detailed route did not close, with 1,255
violations left after five rounds. In the report of the second run, 1,258 of
the 1,275 lie in the four channels of the context macro pairs, from the bottom
of the row to its top, mostly on M4.

::

  626 Metal Spacing, 326 Short, 250 Lef58EolKeepOut, 17 DeadEnd, 16 Cut Spacing
  srcs: net:_08357_ net:VSS
  bbox = (16.0320, 0.7680) - (16.0570, 0.7680) on Layer M4

The fakeregfile_128x64 view leaves a 0.1 um strip of M4 free of obstruction
along each side edge, and its M4 supply bars reach to 48 nm of the pin column,
so every M4 wire that enters a pin meets a bar's end-of-line rule. The tag and
slot macros, whose view blocks all of M4, show no violation at their pins.

Three changes were tried on the same netlist, one at a time.

=====================================================  ==============  ==========
Change                                                 Overflow        Violations
=====================================================  ==============  ==========
none: M5 macro straps at 1 um, on the pin edge          27              1,255
macro straps 2 um inside either edge                   26              1,275
pair channel widened from 8 to 11.5 um                 1               1,266
M4 blockage over each context macro but its pin edge   -               over 4,000
=====================================================  ==============  ==========

The straps were moved for good, since a strap over a pin column can only take
room from it, although the count did not fall. The wider channel removes the
global overflow but not the pin faults, so the channel stays at 8 um. The
blockage made things worse and was dropped.

The pin access of the context macros is the slice's routing problem. Still to
try: reaching the pins from M5 with the via inside the pin, and a half-pitch
shift in y of one macro of each pair, so that the two pin columns of a channel
do not share M4 tracks. Not run: extraction, which refuses a layout with
faults, and every later step.
