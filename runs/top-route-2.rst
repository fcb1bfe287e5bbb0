Top on the first real slice outline
===================================

The slice outline grew to 146.502 x 155.520 um once the slice's scan netlist
was sized. The top's floorplan takes the outline from the slice abstract, so
the die followed without a change of script.

==========================  =======================  =======================
Figure                      124.2 x 126.36 slice     146.5 x 155.52 slice
==========================  =======================  =======================
slice pitch                 134.784 um               156.672 um
channel                     10.584 um                10.170 um
spine                       70.73 um                 70.73 um
die                         537.8 x 332.3 um         625.7 x 390.6 um
aspect                      1.618                    1.602
==========================  =======================  =======================

The interim view was made from the slice flow's first placement of the real
slice, with a trial clock tree. Placement, the clock tree and the global route
ran clean, but the router stopped before routing:

::

  105 pins of blocks lie on no track of their layer

All 105 are chain and scan pins on M6 on the side edges of the four mirrored
north slices. The slice puts its side pins on M4 and M6 in turn, and mirroring
moves the two layers' tracks out of step with the top's by 8 nm, so that no
height of the north row puts both on the grid. Aligning the north row to M6
instead left 225 M4 pins without access. With a copy of the abstract in which
those 56 M6 pins per slice were moved to M4 (an experiment in the build folder
only), the top routed:

=====================================  ===============
Figure (M4 side pins, experiment)      Value
=====================================  ===============
nets across the centre                 1,398
M4 / M6 use across the centre          40% / 33%
global route overflow                  0
router violations                      26
setup slack after routing              124.6 ps
hold slack after routing               24.8 ps
=====================================  ===============

The 26 are end-of-line spacing on M3 between the top's wires and the clipped
blockage edge of the south slices' abstract, at their spine pins. The side
pins of the slice must all be on M4 (or all on M6) before the top can route
against the real slice. The timing figures rest on the interim view and on
placement and global-route estimates, and are estimates.

Two repairs were found on the way. The tree moved the clock muxes into the
spine, 197 um from the test_mode pin, which then read 394 ps at the mux; the
nets held by case analysis are now repaired at placement and after the tree.
Design repair on the global routes buffered 11,229 nets over and into the
slices for sharper edges (12,315 buffers) that no limit asks for; only setup
and hold are now repaired there.

The interim view shows u_slice5/chain_out_data[1] at 321 ps into
u_slice6/chain_in_data[1] across a 10 um channel, because the view gives the
input 12.3 fF and the output a weak drive; that is the slice's to repair at its
ports.
