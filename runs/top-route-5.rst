Slice blockages notched at the edge pins
========================================

After the slice's side pins moved to M4, the only router violations left at
the top were end-of-line spacing on M3, between each wire that ends on a south
slice's spine pin and the abstract's blockage 50 nm behind that pin (24 on the
slice flow's own views). The spine pins are 38 nm deep, so the blockage began
12 nm past the end of every such wire.

Two blockage shapes were tried on the interim views, each from the real
slice's placement through the top's detailed route:

=========================================  ==========  ==========  ==========
Blockage edge                              Violations  Setup       Hold
=========================================  ==========  ==========  ==========
50 nm inside the outline (the views')      24          8.3 ps      7.7 ps
120 nm inside the outline                  0           39.1 ps     6.7 ps
50 nm inside, 120 nm notch at each pin     0           53.0 ps     11.5 ps
=========================================  ==========  ==========  ==========

The plain 120 nm clip leaves a strip along every edge of the slice on M1 to M6
in which the top could route over the slice's own wires, so the interim views
now use the notches: a blockage 50 nm inside the outline, with a notch around
each edge pin 50 nm wider than the pin on each side and 120 nm deep. The first
attempt drew the blockage out to the outline itself, and left 11,309
violations with the spine's own wires beside the slices; the 50 nm inset
cured that. The slice's hand-off abstract needs the same notches for the top
to route clean against it. Setup and hold figures are estimates on global
routes with interim views (the first row uses the slice flow's views).
