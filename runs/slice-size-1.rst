Slice size at the first synthesis
=================================

The slice RTL at commit b5fe764 was synthesized alone at the slow corner with
its ten macros, registers kept as written, and every merge-buffer depth that
the specification accepts. Cells are counted on the flat netlist by the first
level of each instance name, and the scan area is read from the floorplan,
after every flop but none has become a scan flop (SDFHx1 is 0.073 um2 larger
than DFFHQNx1), with the tap cells in.

================  ========  =========  ================  ===============
MERGE_DEPTH       Cells     Registers  Merge buffer      Scan area (um2)
================  ========  =========  ================  ===============
8                 45,872    11,068     8,449             7,488
12                50,128    12,250     12,335            8,239
16 (RTL default)  55,524    13,448     16,723            9,023
24                65,668    15,892     25,022            10,675
32                76,134    18,400     34,069            12,351
================  ========  =========  ================  ===============

Every depth is far over the planned 26,000 cells. The merge buffer costs about
1,050 cells an entry, so the smallest accepted depth, 8, comes nearest, and the
rest of the slice alone is 37,400 cells. At depth 8 the largest units are the
miss table (8,097 cells), the ingress queues (5,927), the glue of the slice
module itself, most of it the 512-bit way select (4,616), the ordering slots
(3,195) and the lookup stage (3,120). The SLVT share is 5.4% of cells.

Outline
-------

The outline follows from the area at depth 8, as the floorplan rule asks: core
= (2,959 um2 of macros + 1.2 x scan area) / 0.52, where 1.2 is the middle of the
growth of 8 to 24% from the scan netlist to routing. The width is set to 0.8 of
the height plus 22 um, so that four slices with their channels over two slices
and the spine keep the die at 1.6:1. It was set from an earlier synthesis of
the same RTL, 7,430 um2, which gives 22,784 um2, or 146.502 x 155.520 um (2,713
sites by 576 rows). With 7,488 um2 the same growth lands at 52.4%.

=============================  ================  ================
Figure                         Plan              Depth 8
=============================  ================  ================
cells per slice                26,000            45,872
slice outline                  124 x 126 um      146.5 x 155.5 um
cells of the block (8 + top)   223,000           402,631
=============================  ================  ================

The block figure takes the top's first synthesis (35,655 cells) and eight
slices. At depth 16 the same outline is 52.6% full at the floorplan and 54.3%
after global placement, over the 52% target before any growth, so the outline
holds only if the default depth moves to 8.

Not checked: the counts come from one synthesis at medium effort, and the
slice's own timing after placement is in slice-place-1.
