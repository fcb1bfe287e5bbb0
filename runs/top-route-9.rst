Top cells kept in the spine, and input hold for the flat design
================================================================

The admin acknowledgement path missed setup at sign-off by 8.5 ps on two ends
(top-signoff-1), while the router read it 48 ps better. The path runs from
adm_ack_ready to the port register u_ack_end.out_data. Its cells stood in two
places: the port register and some of the select logic in the rows between the
south row of slices and the die edge, next to the admin pins, and the rest of
the acknowledgement merge in the spine. The path crossed the 155 um centre
channel three times::

  adm_ack_ready pin        304.8,   0.0
  u_ack_end._302_          305.9, 168.5   (spine)
  rebuffer9130             303.3,   2.2   (edge rows)
  u_ack_end._385_          299.1, 163.6   (spine)
  u_ack_end.out_data[12]   297.1,   1.9   (edge rows)

The rows along the north and south die edges now carry a soft placement
blockage. Global placement keeps every register and its logic in the spine,
and the port buffers and their repair still stand beside the pins, where they
drive the long wires. A first try removed those rows altogether. It met the
admin path, but each input pin's outside driver then drove the whole channel
wire, 44 fF and 174 ps on fab_fill_data, and the fabric input path missed
setup by 17 ps once its hold buffers were in.

The flat check (make check-own) then read hold of -21 ps at the fast corner on
the admin and fabric input port registers, and -26 ps on scan_in paths into
the top's first scan flops. Port budgets count from the mean clock arrival.
Over both levels that mean is 317 ps at the fast corner, against 349 ps over
the top's registers alone, since the slices hold eight times the top's
registers. So a port register that holds against the top's own mean misses by
about 32 ps in the flat design. Hold repair now gives every input 40 ps more,
in both modes and on extracted wires as well. The tree and global-route
estimates read these paths about 25 ps better than the extracted wires. The
constraints are read again before anything is reported.

The same check had counted the early and late derates on the clock trunk that
launch and capture share as skew, 110 ps at SS. It now takes off the
reconvergence pessimism of the shared part, as the timer does for slack (85 ps
on the same layout).

=====================================  ====================  ====================
Figure                                 Before                After
=====================================  ====================  ====================
setup at sign-off, func SS             -8.5 ps, 2 ends       pass (see below)
router, setup / hold after routing     48.6 / 9.9 ps         40.1 / 12.4 ps
flat setup SS, hold FF                 39.9 / -5.6 ps        36.6 / 11.0 ps
flat skew SS / FF                      109.8 / 83.9 ps       87.1 / 63.2 ps
                                       (derates on shared
                                       trunk counted)
cells after routing                    65,086                61,401
=====================================  ====================  ====================

The before column is the session's first rebuild of the old flow (RTL of
5d21c52). The after column is the flow of this change with the reset RTL of
e78cce0. Macro paths rest on typical-only views, so these figures are
estimates.
