Slice routed against a widened macro obstruction
================================================

The faults of slice-route-1 sat between the wires into the context macros'
pins and the macros' own M4 supply bars. The view of fakeregfile_128x64
obstructs M4 only from 0.1 um to 8.26 um of its 8.36 um width, so the router
may run M4 in the strips along both side edges, between the pin column and the
ends of the supply bars, where every such wire breaks an end-of-line or spacing
rule. The views of fakeram7_128x64 and fakeram7_256x32 obstruct all of M4, and
their pins routed clean in the same runs.

Make now writes a copy of the view into the build folder whose M4 obstruction
covers the whole macro, and the layout reads that copy. The pins and the
supply bars are unchanged, so the routes only lose room that they could not
use. The same netlist was run before and after, then again with the side pins
on M4 alone, which the top needs.

::

  before: [WARNING DRT-9910] 1275 violations are left after 5 rounds; this layout does not close.
  after:  [INFO DRT-0199]   Number of violations = 0.

=====================================  ==============  ==============  ==============
Figure                                 Kit view        Widened         Side pins M4
=====================================  ==============  ==============  ==============
global route overflow (tracks)         26              16              21
overflow in the macro channels         0               1               0
router violations                      1,275           0               0
setup slack after routing, no wires    -               37.5 ps         34.8 ps
hold slack after routing, no wires     -               10.3 ps         12.0 ps
cell area                              -               8,148 um2       8,197 um2
utilization with macros                -               48.8%           49.0%
SLVT share of cells                    -               1.0%            1.1%
=====================================  ==============  ==============  ==============

The netlist is the slice at commit b5fe764 with MERGE_DEPTH 8. The whole flow
from the RTL to the extracted route took 1 minute 51 seconds with four threads:
synthesis 13 s, floorplan 7 s, placement 22 s, clock tree 31 s, route 37 s.
The slacks after routing were read without any wire parasitics: the route step
extracted them but never handed them to the timer, which takes them only from
a SPEF file. slice-route-3 has the slacks with extracted wires.

Not run: antenna checks, the GDS, the sign-off command and its decks, and the
drop analysis of the slice's grid fed at the top's M7 taps.
