Slice ECO on the committed base
===============================

The ECO stage as committed in 3019044 ran on the base slice of the main build,
routed from the RTL that the patch of eco/ applies to, from a clean copy of
the repository, with the ECO revision's outputs in a folder of its own.
Synthesis of the patched RTL gave 11,104 registers, one more than the base's.
On 8,192 patterns the revision differs at 2,208 of 12,876 endpoints, the same
merge buffer registers as on the trial slice (eco-slice-1).

The patch script put a gate in front of 19 base nets, each the old value ANDed
or ORed with a product of at most three registers, the error flag among them
(with ``pending_valid``, the slice reset or a ``flush_match`` bit), and copied
the error flag's input from the new netlist. The patched netlist matched the
new one at all 12,877 endpoints on 8,192 fresh patterns, and the equivalence
check proved it. The flag took the spare flop ``spare_42`` and its clock leaf
and chain position.

::

  endpoints: 12876 compared, 2208 changed, 1 only in the new netlist, 4 only in the base
  patch: 102 cells added, 1 flops added, 60 pins moved, 0 cells left without loads
  [INFO RCX-0910] Routed: setup slack -71.231, total -20220.769, hold slack 12.078
  [INFO RSZ-0051] Resized 9 instances: 0 up, 0 up match, 1 down, 8 VT
  [INFO RCX-0911] Round 1 kept: setup slack 26.060, total 0.000, hold slack 12.078

=====================================  ==========  ==========
Figure                                 Base        ECO
=====================================  ==========  ==========
worst setup slack, flow (ps)           39.2        25.4
worst hold slack, flow (ps)            12.1        12.1
worst setup slack, sign-off (ps)       -           23.3
worst hold slack, sign-off (ps)        -           6.3
cells added / removed / resized        -           98 / 2 / 9
cells moved                            -           0
utilization                            52.1%       52.2%
power, workload (mW)                   -           74.4
=====================================  ==========  ==========

The patch left setup 71 ps short on the extracted wires, and sizing alone (one
cell down, eight to a faster threshold voltage) closed it; hold needed no
buffer. Five spare gates were taken and 97 gates were added. The counts come
from make eco-slice's comparison of the base and revision DEFs.

The sign-off command passed the logic, timing and layout groups, the goals,
DRC (48 of 240 windows) and LVS. The project's scan shift check passed on the
revision's eight slice chains of 1,388 to 1,389 flops, and on the revision's
top. Not run: the function group, which the ECO patch's own runs cover, and a
whole run.

A make signoff from a clean checkout at 428dcdc rebuilt the base with the
slice's new input margins and then the revision through the same stage (103
patch gates, 99 cells added, 4 resized, none moved). The revision's whole run
ended open on its mutants item alone, which the pending list gives with the
base's reason:

::

  qpc_slice-eco: SIGNOFF OPEN qpc_slice-eco (not signed off): 28 passed; open: mutants
  figures: setup_slack_ns=0.032864 hold_slack_ns=0.00934 power_mw=74.361
