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
since the macros have a typical view only. The top was not run through
the sign-off, nor were the other checks of either level.
