port-03: partition outline from the synthesized area
=====================================================

The first placement at NUM_TRIB = 40 used the estimate of 150.1 x 157.1 um
and came out at 45.0% utilization, well under the half that the outline is
meant to give the netlist with scan flops. The outline was derived again
from the synthesis:

============================================  ==========
Item                                           Area (um2)
============================================  ==========
Standard cells as synthesized                  6,802
Scan flops, 12,749 x 0.073 over the plain flop 930
Eight buffer macros                            2,247
Together                                       9,978
Core at 49% of it                              20,360
============================================  ==========

The core is now 2,643 sites by 528 rows (142.7 x 142.6 um), with 0.54 um
to the die edge, so the die is 143.8 x 143.6 um. The macro row, pin
channels and pin placement are unchanged in form.

=====================  ===============  ===============
Figure                 150.1 x 157.1    143.8 x 143.6
=====================  ===============  ===============
Placed cells           47,022           47,044
Utilization            45.0%            51.4%
Setup WNS (ideal, SS)  +18.2 ps         -3.8 ps
Setup TNS              0                -5.5 ps
Hold WNS               +17.9 ps         +17.0 ps
=====================  ===============  ===============

Setup repair was not yet part of the flow in either run (port-05). Routing,
the clock tree and hold repair were not run, so the routed utilization,
which must stay at 60% or under, is not known yet.
