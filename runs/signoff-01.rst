signoff-01: slack and clocks of the routed partition
====================================================

The sign-off's slack and clocks checks were run on the routed partition
of port-18 (``signoff run --only clocks,slack``), from a copy of the
partition's configuration under ``build/`` whose ``[files]`` name the
routed DEF and GDS. Both passed:

==========  ==============  ==========  =====================================
Check       Items           Time        Figures
==========  ==============  ==========  =====================================
slack       36 of 36        349 s       setup +31.6 ps, hold +7.5 ps
clocks      16 of 16        1,198 s     tree built, pin slew, port registers
==========  ==============  ==========  =====================================

The sign-off notes that paths through the buffer macros are estimates,
since the macros have a typical view only.

The same two checks on the routed top of top-19 passed clocks (16 of
16) and failed slack at one end by 1.65 ps, u_xbar.rdq_in_addr[52] to
u_port0/rdq_in_addr[7], where the flow's own report read +12.2 ps. The
repair on the extracted route now aims 15 ps past zero, and on top-21
the slack check passes, 36 of 36 items, at +7.6 ps setup and +9.7 ps
hold, the flow's report reading +25.2 ps. Clocks were not run again on
top-21. The top is timed by the partition's views, not flat. The other
checks of either level were not run.
