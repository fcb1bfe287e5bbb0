Top in the closing make signoff
===============================

The top's whole run of the closing ``make signoff`` (clean clone of 428dcdc,
empty build folder, see slice-signoff-4) ran beside the ECO top's run. The
first attempt of this run, in the make signoff of 19936c8, had been killed by
the machine's memory with two tops and other work loaded, and had shown one
crossing that the new chain order brings: a chain stitched by location ended
on a ring stop register, which reaches scan_out in func mode. That crossing is
now listed (scheme other, func mode, scan_out only), and the top takes the
slice's new workload power. In this run the ECO top's run was stopped at
the routing check to keep the base run within memory.

The run ended SIGNOFF OPEN with 28 checks passed and the levels item open,
as signoff/pending gives (the slice's run is open on its mutants item). It
took 97 min. Every other check passed: timing in both modes at
every corner, clocks (13 items), electrical, sdc, crossings, routing, LVS,
equivalence, the RTL match, gate-level simulation (which the retire count's
assertions had failed before 428dcdc, from random starts ahead of the reset),
coverage, grid and drop from the bumps on the new die, and mutants (28 of 30
caught, 19 of 20 in control logic; survivors 3 and 29, and control 99, the
acknowledgement stamp's upper bit), DRC on 464 of the 2,318 windows that the
command draws (377,504 markers in the 16 rules that stock blocks break too,
not judged), power (614.9 mW in the workload), the outline goals, and the
figures recorded with --record.

::

  OPEN  levels       fail qpc_slice: build/signoff/qpc_slice/report.json says OPEN
  SIGNOFF OPEN qpc_top (not signed off): 28 passed; open: levels

=====================================  ====================  ====================
Figure                                 top-signoff-2         This run
=====================================  ====================  ====================
die                                    625.734 x 390.408 um  607.266 x 379.080 um
setup, SS (func)                       +56.6 ps              +69.8 ps
hold, FF (func and shift)              +12.6 ps              +10.8 ps
drop from the bumps, VDD / VSS         1.24 / 1.35%          1.23 / 1.36%
mutants caught                         28 of 30              28 of 30
power, workload                        616.1 mW              614.9 mW
=====================================  ====================  ====================
