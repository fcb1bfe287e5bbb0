Slice port margins at the new outline
=====================================

The first whole run of the slice at 141.858 x 149.850 um with the context
macros flipped (from a clean clone of eff7a86) passed every layout check, but
its slack had fallen from slice-signoff-2 (setup +26.1 ps, hold +10.8 ps) to
setup +24.0 ps and hold +6.5 ps at sign-off, while the flow's own analysis
read +39.2 ps and +12.1 ps. Both worst paths run from the register chain's
input ports to the register that takes the chain word, which holds the word's
address decode (about 0.46 ns at SS) and its pass-through (about 40 ps at FF)::

  Startpoint: chain_in_data[36] (input port clocked by core_clk)
  Endpoint: u_regs.chain_out_data[2]$_DFFE_PP_     slack (MET) 0.0240 (SS)
  Startpoint: chain_in_data[34] (input port clocked by core_clk)
  Endpoint: u_regs.chain_out_data[34]$_DFFE_PP_    slack (MET) 0.0065 (FF)

The ports' budgets count from the registers' mean clock arrival, which
sign-off finds again on the routed tree, some picoseconds off the one that the
repairs saw. The repairs now give the inputs margins of their own, and the
hold repair may not take the setup margin. Each variant was routed from the
same netlist and timed by sign-off's slack check alone.

===================================  ==========  ==========
Input margins in the repairs         Setup (SS)  Hold (FF)
===================================  ==========  ==========
none (eff7a86)                       +24.0 ps    +6.5 ps
10 ps for setup and for hold         +18.3 ps    +9.4 ps
10 ps for hold only                  +15.9 ps    +10.7 ps
20 ps setup, 10 ps hold, hold        +36.9 ps    +9.7 ps
repair kept off the setup margin
===================================  ==========  ==========

A hold margin alone put its buffers after the decode, on the register's D pin,
and took the setup; keeping the hold repair off the setup margin made it delay
the pass-through instead. The last variant's worst hold was no longer at a
port but on scan shift paths inside the slice, at the 12 ps hold margin less
what routing took, so the hold margin was raised to 14 ps for the closing
run. Its figures are in that run's record.
