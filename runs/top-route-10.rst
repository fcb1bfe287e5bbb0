Slice strap ends closed to the top's M5 wires
=============================================

``make signoff`` at cef6620 judged the top's DRC for the first time, on 504 of
the die's 2,520 windows of 10 um. Fourteen markers broke one rule that stock
blocks do not break::

  OPEN  drc   fail rule/M5.S.2: 14 of 'Min. vertical spacing between M5 : 40nm'
              at (329.00, 159.96) in qpc_top, (329.00, 159.97) in qpc_top,
              (566.75, 159.96) in qpc_top and 11 more

Every marker stood 23 to 37 nm outside a slice's spine edge, seven pairs of
edges 14 nm apart. The slice's M5 supply straps, 120 nm wide, run from 23 nm
below its outline to 23 nm above it::

  NEW M5 120 + SHAPE STRIPE ( 119100 -23 ) ( 119100 155543 )

The slice abstract that the top reads draws the slice's blockages 50 nm inside
the outline, so the router saw no metal there and ended top M5 wires of other
nets 14 nm beyond the strap ends. The top's route step now reads the slice's
final DEF and closes each strap end outside a slice (40 of them on each slice,
at both ends of the straps that reach the outline) to its own M5 wires, in the
same way as the 50 nm strip on M1 and M2. The slice's M6 straps end on its
outline and need nothing.

=====================================  ====================  ====================
Figure                                 cef6620               This change
=====================================  ====================  ====================
M5.S.2 markers (504 windows)           14                    see top-signoff-2
router violations                      0                     0
router setup / hold                    40.1 / 12.4 ps        61.0 / 12.4 ps
cells after routing                    61,401                60,893
flat setup SS, hold FF                 36.6 / 11.0 ps        39.9 / 11.0 ps
flat skew SS / FF                      87.1 / 63.2 ps        87.2 / 62.7 ps
=====================================  ====================  ====================

The route step's repair ran on the changed global routes, which moved the
cell count and the router's setup figure. The first whole run on this layout
then failed one slew item, a BUFx2 chain on a long net whose input reached its
limit after routing::

  FAIL  electrical   fail slew/func/SS: 1 pins over; worst rebuffer625/A 0.32 ns (at most 0.32)

Slew was repaired only at the tree, on placement wires. The route step now
repairs it again on the global routes, with the same 10% margin, before the
timing repair there. That run was stopped, and the whole run on the repaired
layout is top-signoff-2.

=====================================  ====================  ====================
Figure                                 Strap ends closed     Slew repaired on
                                                             global routes
=====================================  ====================  ====================
router setup / hold                    61.0 / 12.4 ps        78.9 / 12.7 ps
cells after routing                    60,893                64,370
slew over the limit at sign-off        1 pin                 none
=====================================  ====================  ====================

The slice is unchanged.
