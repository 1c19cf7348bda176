outline-01: both levels at the 60% outline (port-21, top-29)
============================================================

The partition was sized again from its routed area at RTL freeze (port-20:
8,658 um² of cells and 2,247 um² of macros) for 60% utilization, at the same
width, and the top's spine from the free tracks that the supply stacks leave
(specification, section 11). Both levels were built with
``make route gds NUM_CORES=8`` at commit f81d4ad, the top after the change of
its synthesis names (5e39017). Each was judged at placement and global route
before the detailed route went on.

===========================  ======================  ======================
Figure                       port-20 (old outline)   port-21
===========================  ======================  ======================
Die                          143.802 x 143.640 um    143.802 x 130.140 um
Die area                     20,655.7 um²            18,714.4 um² (goal 18,750)
Core rows                    528                     478
Placement overflow           0.098                   0.098
Global route overflow        0                       13 edges, all resolved
Cells, routed                51,933                  51,709
Cell and macro area          10,905 um²              10,877 um²
Utilization, routed          53.6%                   59.1%
Setup / hold WNS, flow       +16.1 / +11.6 ps        +16.0 / +11.4 ps
Router violations            0                       0
===========================  ======================  ======================

The smaller core cost nothing: the cells came out 28 um² smaller and the
slack unchanged. The partition keeps 0.9 points below its 60% limit.

At the top the die is 932.202 x 219.780 um (204,879 um², goal 205,000). The
spine of 83.376 um is the largest the goal allows. The placed top had 15,622
cells at 56.6% and -14.9 ps before its post-placement repair; global
placement ended at an overflow of 0.0985. Global routing used 17.3% of M4 and
20.6% of M6 and ended with 290 congested gcell edges (165 on M6, 74 on M4),
which the detailed route cleared.

.. code-block:: text

   design                     oduxc
   die_um                     932.2 x 219.8
   cells                      22583
   utilization_pct            57.0
   cells_SLVT_pct             12.4
   setup_wns_ps               16.2
   hold_wns_ps                12.6
   router_violations          0

``make spine-tracks`` counted the free M4 and M6 tracks at the tightest M7
strap column of the routed top: 1,429 and 915, 2,344 together, 28.1 a um.
The same count on top-28, with the old 76.9 um spine, gave 2,159 (28.1 a um);
the plan's 36.4 a um had left the stacks out.

The sign-off's layout checks ran on top-29 (signoff-07, below), and the
full run of the partition on port-21 (signoff-08).
