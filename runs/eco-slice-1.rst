Slice ECO on the trial slice
============================

The error-post ECO was developed on a routed trial slice at the new outline
(146.502 x 144.720 um), built from the committed flow before the base was
rebuilt, with the patch of eco/ as committed in c02620f. Its RTL change adds
one register (the merge buffer's ``pending_error``) and changes the seal and
fold terms of the merge insert. On 8,192 biased random patterns the new
netlist differs from the base at 2,208 of 12,862 endpoints, all in the merge
buffer:

=========================================  ========
Registers of the merge buffer              Changed
=========================================  ========
entry_items                                1,989
entry_qid                                  112
order_row (opening order)                  28
entry_count, entry_backend                 24, 24
entry_open, entry_valid                    8, 8
used_count                                 6
flush_match, insert_match                  6, 3
=========================================  ========

Copying the changed registers' fan-in cones from the new netlist took 3,247
cells, because every item register of the buffer reads a select that the
change reaches, and the new netlist's structure shares no gate with the base
beyond the registers. Copying only up to the base nets whose function before
the change the new nets kept took about 100 cells, but missed setup by up to
412 ps, because the copied logic recomputed the age and match terms on the
buffer's critical path, and the equivalence check failed 264 registers:
several base nets had matched new ones on every random pattern and were not
equal (wide compares that random patterns almost never make true).

The patch script now finds the patch points in the base netlist itself. Each
base net in front of the changed endpoints is tried at 0 and at 1, and the net
that rights the most patterns at the endpoints it reaches takes one gate on its
old value and a product of at most four registers (the new flag among them),
where that holds on every pattern. Seventeen nets took such a gate, for
example one ORed with the product of ``pending_valid`` and ``pending_error``.
The new flag's own input is copied from the new netlist (the OR of the 15 status bits
and its enable), which is most of the 98 gates. Two further faults showed
before the patch passed: a patched net also fed a scan chain, which broke
chain 2 in shift, and a buffer tree of a patched register output also fed a
status register read at one address, which random patterns never select. A
patch gate now takes only the loads that lead to endpoints whose function may
change, and splits a buffer tree that also serves others.

=====================================  ==========  ==========
Figure                                 Base        ECO
=====================================  ==========  ==========
worst setup slack, flow (ps)           47.4        20.3
worst hold slack, flow (ps)            10.4        10.4
worst setup slack, sign-off (ps)       -           42.4
worst hold slack, sign-off (ps)        -           10.3
cells added / removed / resized        -           92 / 2 / 17
cells moved                            -           1
power, workload (mW)                   -           74.4
=====================================  ==========  ==========

After the edits and the route of the 218 touched nets, setup missed by 118.7
ps on the extracted wires (the new flag drove 16 loads through a small spare
inverter). Repair on the extracted wires, limited to sizes and threshold
voltages, gave +20.3 ps with 17 cells resized, and hold needed five buffers.
The flag took the place, clock leaf and chain position of the spare flop
``spare_42``, whose tie cell went, and 13 spare gates beside the merge buffer
were taken. The 92 added cells are 86 gates of the patch, the flag and the
five hold buffers. One spare inverter moved by one site where repair widened
it. The changed cells were counted from the base and revision DEFs.

::

  PASS  equiv        6 of 6 items passed
  PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 3 changes
          note: clock_tree: frozen.except allows 2 changes
  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 2 ports meet logic with no buffer or pad between: chain_in_data[37], chain_in_data[38]
  PASS  goals        3 of 3 items passed

The sign-off command ran the logic, timing and layout groups and the goals;
all passed but the port buffers, which the trial base slice misses in the same
place. The scan shift check passes on all eight chains of 1,386 to 1,387 flops.
The ECO top built from this slice's views kept every top cell in place, with
33.5 ps of setup and 12.2 ps of hold in both modes. Not run on the trial
slice: DRC, LVS and the function group.
