Mutants again with sign-off 1.6d
================================

Sign-off 1.6d sets aside a survivor that shows only when a clock gate's test
pin rises, where [[inserted]] holds that pin's input at 0, and a power-saving
enable whose extra loads nothing uses is replaced once a proof shows that it
changes no output. Six of the slice's ten survivors are of that kind, so the
slice's mutant check was run again on the committed sources of 7ecca47
(``signoff run signoff/qpc_slice.toml --only mutants -j 8``, 6 minutes, logs
in /var/cache/qpc/try/slice-mutants).

Result: the same draw and the same verdicts, 20 of 30 caught (3 others proved
equivalent, 1 set aside, 21 set aside by the memory rules and redrawn) and 18
of 20 in control logic, against 26 and 14. The survivors are 2, 15, 18, 19,
24, 29, 30, 31, 32 and 33 in the whole draw and 92 and 95 in control logic,
as in mutants-3.

Survivor 24 is the clock gate's test pin (SE of u_clock_gate.u_gate) stuck at
1, whose input scan_en the slice configuration's [[inserted]] entry holds at
0. It stayed a survivor because no proof decided: each of the command's
proof jobs for this draw runs under a CPU limit of 20 s
(proofs/proofNN.log.cmd), and every log of the ten survivors' proofs is empty,
the job having been stopped. The command's own help says that on a large
design this analysis may not finish and the mutant then stays a survivor. The
slice, with about 58,000 cells and ten SRAM macros, is such a design.

The row in signoff/pending stays a 'tool:' row, with this retry named in it.
make check-slice-rules still stands in; it was not run again for this record.
