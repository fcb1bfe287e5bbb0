Top through its whole sign-off on the final layout
==================================================

The top of commit dd0818d (the layout of top-route-10, with the slice of
cef6620) was given whole to the sign-off command on 14 jobs from the
repository, beside the own checks of checks-3. The run took 52 minutes, most of
it in DRC on 504 of the die's 2,520 windows of 10 um. It is the first whole run
in which every check of the top's layout passed::

  FAIL  drc          fail pending/*: nothing fails under the pending row qpc_top:drc: remove the row
  OPEN  levels       fail qpc_slice: no run of its own has judged this GDS
  FAIL  record       fail cell_area_um2: 8636.9, recorded as 8458.1 (within 169)
                     fail setup_slack_ns: 0.056615, recorded as 0.027104 (within 0.0225)
  SIGNOFF FAIL qpc_top (not signed off): 27 passed; failed: drc, record; open: levels

The DRC item failed only on the pending row written before the deck had judged
the top: the deck ran its 258 rules with no marker beyond the 393,566 in rules
that stock blocks break too, and the row is gone. The record item compared the
figures recorded on the layout before the strap-end and slew repairs, which
were recorded again (``--only ... --record``) on this layout. The levels item
stays open, since the slice has no whole run that passes (its mutants item),
and the slice's report was copied from the make signoff run, which judged a
GDS of the same content at another path.

==================================  ======================  ====================
Item (SS unless named)              make signoff, cef6620   This run, dd0818d
==================================  ======================  ====================
setup, func                         +27.1 ps                +56.6 ps
hold, FF                            +12.4 ps                +12.6 ps
port skew about the mean, SS        -                       10.9 ps
drop from the bumps, VDD / VSS      1.24 / 1.35%            1.24 / 1.35%
power, workload at TT               615.9 mW                616.1 mW
DRC markers beyond stock rules      14 (M5.S.2)             0
mutants caught                      23 of 30 (old bench)    28 of 30
lvs, routing, electrical, clocks    pass                    pass
==================================  ======================  ====================

Not judged by this run: flat timing (checks-3), and the windows of the die that
the deck did not draw. The macros' timing and power rest on their typical-only
views and declared figures, so these figures are estimates.
