Top ECO on the trial top
========================

The ECO top is the routed base top with the revision's slice in all eight
places. It was tried on a routed trial top at the new outline and the slice
of the trial ECO run (eco-slice-1). The revision's slice abstract keeps the
base's pins (the step compares the pin sections of both abstracts), so the
top's placement, tree, grid and wires stay, and the step only times both
modes on the extracted wires with the revision's slice views.

A first version timed the top on global-route estimates in the functional mode
alone, with every cell locked, and read a 39.5 ps miss on the scan path from
slice 3 to slice 4 that the extracted wires do not show, with no way to repair
it. The step now extracts the wires and times both modes, as the top's route
step does, and repairs only a miss.

=====================================  ==========  ==========
Figure                                 Base        ECO
=====================================  ==========  ==========
worst setup slack, flow (ps)           29.5        33.5
worst hold slack, flow (ps)            12.2        12.2
worst setup slack, sign-off (ps)       -           34.2
worst hold slack, sign-off (ps)        -           12.0
top cells added, moved, resized        -           0, 0, 0
power, workload (mW)                   -           615.5
=====================================  ==========  ==========

No repair was needed and the top's DEF came out equal to the base's byte for
byte; the GDS holds the revision's slice. The sign-off command refuses a
frozen start that equals the final layout, so the revision's top is held to
the base top's netlist (ports, netlist, clock tree and logic), and the DEF
comparison of make eco-top counts its placement (no cell added, removed,
resized or moved).

The logic, timing and layout groups passed but the drop analysis, whose
supply points are written from the committed top floorplan and lie off the
trial top's grid, and the goals, which need the testbench's figures.

::

  PASS  frozen       4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        42 of 42 items passed
  ERROR ir           0 of 2 items passed
          error drop/VDD: power.sources: ['M9', 58.08, 370.54] lies on no wire of VDD

Not run on the trial top: the function group, DRC, LVS and the levels check,
which needs a whole passing run of the revision's slice.
