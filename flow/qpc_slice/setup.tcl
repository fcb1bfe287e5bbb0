source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

set top qpc_slice
set pin_order [file join [file dirname [info script]] pin_order.txt]

# outline: (macro area + routed cell area) / 0.52 = (2959 + 8096) / 0.52 = 21,260 um2, from the
# slice routed at the first closure's width, with the width at 0.8 of the height plus 22 um so
# that two rows of four slices and the spine make a die of 1.6:1; on the row and site grid
set die_width 141.858
set die_height 149.850

# context macros: way w in macros 2w (low half) and 2w + 1 (high half); a pair holds one half
# of two ways, pin edges facing across a shared channel, so that the first level of the way
# select sits between them
set context_pairs {{0 2} {4 6} {1 3} {5 7}}
set pair_channel 8.0
set macro_grid_x 0.432
set macro_grid_y 2.16

# keep-outs around every macro
set macro_halo_x 1.0
set macro_halo_y 1.0

# pins
# side pins on M4 alone: M6 pins of the mirrored north row fall off the top's M6 tracks
set pin_layers {north {M3 M5} south {M3 M5} west {M4} east {M4}}
set pin_margin 2.0
set pin_group_gap 1.0

# scan
set scan_chains 8
set spare_unit u_merge_buffer
set spare_gates {NAND2x1_ASAP7_75t_R 8 NOR2x1_ASAP7_75t_R 8 INVx2_ASAP7_75t_R 6 AO22x1_ASAP7_75t_R 6 OAI21x1_ASAP7_75t_R 6 XOR2x1_ASAP7_75t_R 4 AND2x2_ASAP7_75t_R 4}
set spare_flops {SDFHx1_ASAP7_75t_R 4}
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# placement
set place_density 0.62

# clock tree, timed with clock wires on M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_buffer_distance 50
set clock_max_slew 220
set setup_margin 20
set hold_margin 14

# The port budgets count from the tree's mean arrival, which sign-off finds again on the routed
# tree, some picoseconds off the one that the repairs saw. The register chain's inputs then came
# out worst both ways, since one register takes both the chain word's address decode and its
# pass-through. The repairs give the inputs margins of their own, and hold buffers may not take
# the setup margin, so that the decode is sped up rather than delayed.
set port_setup_margin 20
set port_hold_margin 10
proc slice_input_margins {setup hold} {
  set inputs [get_ports {rst wake slice_id* cap_valid cap_data* cpl_valid cpl_accepted cpl_data* fill_valid fill_data*
    adm_valid adm_data* cmd_credit cqe_credit req_credit ack_credit cqe_taken chain_in_valid chain_in_data*}]
  set reference [at_mean_arrival core_clk]
  set_input_delay {*}$reference -max [expr {$::input_budget + $setup}] $inputs
  set_input_delay {*}$reference -min [expr {-$hold}] $inputs
}

# slew and load limits kept with room, since routed wires come out slower than estimated;
# repairs keep every buffer, those on the ports included, which sign-off requires
set slew_margin 15

# routing
set route_adjustment 0.25
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
