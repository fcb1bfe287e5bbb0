Top placement on the flow library, with chains
==============================================

The top's layout moved onto the shared flow library: the floorplan swaps in
scan flops, and placement stitches the top's 10,976 scan flops into the eight
chains behind slice 7. The slice was seen through an abstract and timing view
written from the placed stand-in slice, so the slack at the slice pins is an
estimate.

Mirroring the north row moves the slice's M4 and M6 tracks out of step with
the top's by 8 nm, and no row height puts both on the grid. Placing the slices
with snapping to the tracks therefore stopped at the first M6 side pin of
u_slice4. The rows are now placed exactly, the south row on both grids and the north row
on the M4 tracks. The floorplan counts slice pins off the top's tracks and fails
on any spine pin off them: M3 0, M4 0, M5 0, M6 224. The 224 are the side pins
of the four north slices that the slice puts on M6. With every side pin on M4
they would all be on the grid.

The chains first ran east to west through the spine, and so ended at the west
end, 270 um from their scan_out pins, which missed the functional-mode output
budget by 39 ps. Each chain now runs from slice 7 west to the centre, jumps to
the west end and comes back to the centre.

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
worst setup slack                      -129.1 ps       -129.1 ps
total negative slack                   -12.66 ns       -12.55 ns
scan_out ends failing                  8 (-39 ps)      0
ends failing                           215             200
=====================================  ==============  ==============

Every end still failing is in the command merge at the east end: 105 bits of
its output register and 95 of its skid register, all behind be_cmd_ready, as in
the first placement.

::

  Startpoint: be_cmd_ready (input port clocked by core_clk)
  Endpoint: u_command_end.out_data[121]$_DFFE_PP_
           560   560 v input external delay
       7   101   757 v u_command_end._0782_/Y (AND2x2_ASAP7_75t_R)
      52    77  1063 v rebuffer8766/Y (BUFx5_ASAP7_75t_L)
                -129   slack (VIOLATED)

tr_cqe_ready feeds the completion merge at the west end the same way and meets
by 85 ps only because its budget is 110 ps shorter. A global route of this
placement used 43% of M4 and 35% of M6 across the centre of the spine and left
5 tracks of overflow at the south mouth of the centre channel, where the
admin, ring and test pins come in and the unbuffered clock net is still routed.
Hold at placement with ideal clocks is -5.4 ps.
