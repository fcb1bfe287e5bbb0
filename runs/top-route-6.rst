Top routed, repaired on extracted wires, and written as GDS
===========================================================

The route step now repairs setup and hold on extracted parasitics after the
detailed route, places filler and decap cells, counts the router's checks
again, and saves the final top, from which make writes the GDS with the
slice's own layout in each of the eight slices. It ran against the slice
flow's hand-off views and GDS.

On the global-route estimates the tree's repair had left hold met, but the
first extraction after routing read hold at the fast corner below zero:

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
setup slack, extracted                 67.0 ps         66.7 ps
total negative setup slack             0               0
hold slack, extracted (SS and FF)      -4.4 ps         10.2 ps
total negative hold slack              -8.6 ps         0
cells (with fill)                      75,611          76,546
=====================================  ==============  ==============

::

  route: worst setup slack 66.7 ps, total negative slack 0.0 ps
  route: worst hold slack 10.2 ps, total negative hold slack 0.0 ps

The router's checks still find the 24 end-of-line spacings at the edge of the
slice abstract's blockage (the notched blockage of the interim views removes
them, as the record before this one shows). The GDS took 111 s to write, the
route step 59 s, the tree 35 s and placement 15 s.

The slices' macros have typical views only and the slice's timing comes from
its views, so these figures are estimates. The sign-off command was not run on
the top: its whole run needs the testbench's workload and the slice's typical
view, and drc was not tried.
