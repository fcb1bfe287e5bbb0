Top ECO in a clean build
========================

A make signoff from a clean checkout at 428dcdc built the base, then the ECO
slice (eco-slice-2) and the ECO top through make eco-top, and ran every level
whole. The revision's top is the routed base top with the revision's slice
views and GDS. Its pins equal the base's, timing on the extracted wires met in
both modes, so no cell of the top was added, removed, resized or moved.

=====================================  ==========  ==========
Figure                                 Base        ECO
=====================================  ==========  ==========
worst setup slack, flow (ps)           83.7        85.8
worst hold slack, flow (ps)            11.2        11.2
top cells added, moved                 -           0, 0
=====================================  ==========  ==========

In the revision's whole run every group that ended before this record passed,
the frozen table (held to the base top's netlist), timing in both modes, drop,
routing, LVS, the testbench and gate-level simulation among them:

::

  PASS  frozen       4 of 4 items passed, 107 s
  PASS  slack        42 of 42 items passed, 602 s
  PASS  routing      5 of 5 items passed, 1517 s
  PASS  ir           2 of 2 items passed, 1801 s
  PASS  gatesim      22 of 22 items passed, 1851 s

DRC, the mutants, the levels check and the goals had not ended when this
record was written. The levels check needs a whole passing run of the
revision's slice, which ends open on its mutants item, so the top can at best
end open too, as the pending list gives.
