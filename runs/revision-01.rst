revision-01: layouts of the reduced revision (port-r01, top-r01 to top-r03)
===========================================================================

The reduced revision lays out each level's netlist as the base flow wrote it
right after scan insertion and stitching (``build/LEVEL/scan/LEVEL_scan.v``),
with ``make route gds REVISION=reduced``. The north edge moves south by 10% of
the base revision's 219.780 um.

top-r01 (commit 963feec) kept the partitions and took the whole strip, 82 rows,
from the spine, as specification section 12 first planned. It routed with
+31.9 / +11.9 ps and no violation, but the spine of 61.236 um held 1,718 free
tracks, 1.56 times the 1,100 port wires and 1.43 times the whole cut of 1,200
(``make spine-tracks``). The review of the revision's plan (design review,
V1) showed that the reduced die is fixed by the neighbour, not by the goal, so
that section 12's own rule applies: a partition gives what the spine cannot.
Each reduced partition gives 13 rows of its north side.

port-r01 is that partition, 143.802 x 126.630 um (18,210 um²), 465 core rows:

.. code-block:: text

   design                     oduxc_port
   die_um                     143.8 x 126.6
   cells                      51695
   area_um2                   10881
   utilization_pct            60.7
   setup_wns_ps               17.6
   hold_wns_ps                12.1
   router_violations          0

top-r02 placed the shorter partitions with the base partition's LEF, since
the flow's first database holds the LEF and was not redone when the views
changed; the spine count showed the partitions' north edge at 135.324 um
instead of 131.814 um. The first flow stage now depends on the config and the
partition's views, and the reduced config names the views' lists itself.
top-r03 is the result:

===========================  ==============  ==============  ==============
Figure                       top-29 (base)   top-r01         top-r03
===========================  ==============  ==============  ==============
Die height                   219.780 um      197.640 um      197.802 um
Partition height             130.140 um      130.140 um      126.630 um
Spine                        83.376 um       61.236 um       64.746 um
Free spine tracks            2,344           1,718           1,819
Ratio to 1,200 wires         1.95            1.43            1.52
Global route congestion      290 edges       not read        1,496 edges
Cells                        22,583          22,610          24,837
Setup / hold WNS, flow       +16.2 / +12.6   +31.9 / +11.9   +16.8 / +12.3
SLVT share                   12.4%           19.8%           13.8%
Router violations            0               0               0
===========================  ==============  ==============  ==============

The reduced top's global route ended with 1,496 congested gcell edges (795 on
M6 and 409 on M4), five times the base's, which the detailed route cleared
with no violation. It also took 2,254 more cells than the base top; where they
went (hold buffers or repeaters) was not examined.

The sign-off's frozen check then failed on the reduced partition built like
port-r01: the layout's timing repair had rebuilt the logic of 8,056 registers
after the scan-inserted netlist (cells named remap*), which the revision must
keep. The reduced levels now start their floorplan with the repair set to keep
logic and copy no register (``tools/frozen_floorplan.tcl``). Rebuilt on the
scan netlist of port-22 and top-31, the final layouts of the revision are
port-r03 and top-r06:

.. code-block:: text

   oduxc_port_reduced  cells 52372  area 10930 um2  utilization 61.0%  setup +20.9 ps  hold +11.0 ps
   oduxc_reduced       cells 23036  area 112269 um2 utilization 61.8%  setup +29.2 ps  hold +12.4 ps

No remap cell is left in either netlist. Keeping the logic cost the partition
677 cells and 49 um² against port-r01, one point of utilization under its 66%.
The pin comparison of both levels passes on these layouts (pins-01).
