Slice placement and clock tree at depth 8
=========================================

The slice at commit b5fe764, MERGE_DEPTH 8, went through the floorplan, global
placement and a trial clock tree on the 146.5 x 155.5 um outline. Timing is at
the slow corner with the constraints' 5% derates and 34 ps of setup
uncertainty, on estimated wires, with ideal clocks at placement. The macros
have typical views only, so every figure that involves them is an estimate.

The floorplan puts the eight context macros in one row on the outer edge as
four pairs, each facing a channel of about 8 um, the tag macro on the west and
the slot macro on the east above the row, all pins facing inward, with a 1 um
keep-out. The first global placement gives the places for eight scan chains of
1,384 flops each, stitched in bands from the west edge to the east edge, and
for 42 spare gates and 4 spare scan flops at the middle of the merge buffer.
The floorplan check of the repository passes all ten items on the placed DEF.

An earlier placement, of the working copy before the register block was
committed, missed by 12 ps on slice_id and the chain word, which passed a
target compare and the whole register read select on their way to
chain_out_data behind the 530 ps spine budget. The committed register block
meets this path with room.

::

  before: slice_id[2] (in) -> u_regs.chain_out_data[7]  slack -12.2 ps
  after:  chain_in_data[36] (in) -> u_regs.chain_out_data[28]  slack 68.8 ps

The worst path inside the slice runs from u_lookup.s3_forward through the S3
forward select, the pointer increment and wrap compare (full adder cells) to
u_update.request_data, with 102 ps to spare. It is the one-cycle update loop of
the plan, and the first place to look if the slice grows slower.

=======================================  ============  ============
Figure                                   Placement     Clock tree
=======================================  ============  ============
worst setup slack                        68.8 ps       9.7 ps
total negative setup slack               0             0
worst hold slack (slow and fast)         -             10.1 ps
cells (taps included)                    54,046        58,705
cell area                                7,798 um2     8,251 um2
utilization with macros                  47.2%         49.2%
SLVT share of cells                      5.6%          3.2%
=======================================  ============  ============

The tree has 489 buffers in six levels, 277 to 287 ps of insertion and 10 ps
of skew at the registers. The macros' clock pins join the tree one level above
the register leaves, which clocks them ahead of the flops that drive them.
Port budgets are read again against the built tree, which takes most of the
setup slack. The equivalence check proves the placed netlist, with scan_en
held low and scan_out taken off, equal to the RTL in 15 s.

At the RTL's default depth of 16 the same outline places at 54.3% with 55.7 ps
of setup slack.

Each check of the placement step was seen to fail once on a bad input: a
constraint on a port that does not exist, a macro moved onto two others and one
left unfixed, flops swapped without their supply pins joined, and spare flops
without a clock, which left their scan inputs untimed.

Not run: detailed routing (see slice-route-1), extraction, the fast corner's
setup, and the sign-off checks.
