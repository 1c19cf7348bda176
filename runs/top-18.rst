top-18: top clock trunks, repair on the tree and routing
========================================================

The top was taken from placement to a routed database on the routed
partition's views, at two corners, by ``make route-top``. Nine runs
(top-10 to top-18) decided the settings; the RTL changed twice on the
way, once between top-14 and top-15 and once before top-18.

The first tree (top-10) was built of the buffers that the top's layout
may use, RVT and LVT. The core_clk trunk reached the partitions' clock
pins about 305 ps after the port at the slow corner, over the top's
250 ps share, and ring_clk, which enters at the west edge and runs
900 um to port 5, reached them after 620 ps; with the partitions' own
80 ps that is over 650 ps. Built of SLVT buffers (top-11), the trunks
reach the partitions in 164 ps (core_clk) and 361 ps (ring_clk). The
tree's buffers leave the dont-use list only while the tree is built.

With the tree built, the spine's broadcasts missed setup (top-11):

.. code-block:: text

   u_cal_check.cal_lock$_SDFFE_PP0P_/CLK     439.9  (top register on the tree)
   ten BUFx12f_ASAP7_75t_L to u_port5        +579.0  to 1018.9
   u_port5/core_clk                          904.7  (714 + 190.7)
   slack                                     -120.8  at the global route

About 450 um of spine lie between the cal_check registers at the centre
and the east partition's north pins, and the top had only LVT and RVT
repeaters. The repairs from the tree on may now take SLVT buffers
(top-12), while placement still may not, which brought the global route
from -105.5 ps (37 ends) to -10.1 ps (3 ends).

The final report then stopped at the drop analysis, since the platform
gives M8 and M9 no resistance (PSM-0021); they now take the extraction
rules' values ahead of the final report (top-13). That run routed with
no violation at +23.4 ps setup, but hold repair had taken 6,680 small
SLVT buffers and the top stood at 38.6% SLVT. With BUFx2 to BUFx5 SLVT
barred again from the repairs and the strong ones free, top-14 routed
at +42.1 ps and 16.8% SLVT.

The RTL that gates the egress read data register (top-15) left the
global route at -167.8 ps over 818 ends, and the detailed route at
-53.4 ps (TNS -4.07 ns), on the same spine paths, now chains of
``BUFx2`` slew repeaters from the crossbar to port 5. The global
route's estimate of these nets was up to 115 ps off the extracted
wires, in either direction, so the route stage now repairs setup and
hold once more on the extracted detailed route and routes the changed
nets again (``tools/repair_routed.tcl``). With three rounds that gave
-2.0 ps at one end (top-17); with more rounds and a 3 ps setup aim
top-18 meets, at -17.1 ps before the repair and +2.1 ps after it.

Each run's figures are those of the routed summary (extracted wires,
the committed constraints read afresh on the tree), in the table below.

==========================  =========  =========  =========  =========  =========
Figure                      top-13     top-14     top-15     top-17     top-18
==========================  =========  =========  =========  =========  =========
Setup WNS, slow (ps)        +23.4      +42.1      -53.4      -2.0       +2.1
Setup TNS, slow (ps)        0          0          -4,067.8   -2.0       0
Hold WNS, fast (ps)         +7.8       +7.7       +6.8       +10.3      +11.8
SLVT share                  38.6%      16.8%      14.2%      22.3%      14.3%
Utilization                 60.7%      60.6%      60.7%      60.8%      60.8%
Router violations           0          0          0          0          0
==========================  =========  =========  =========  =========  =========

In top-18 core_clk reaches the partitions' clock pins from 157 ps and
the top's registers by 422 ps at the slow corner, derates included, and
ring_clk 314 and 436 ps. The global route ended with 1,693 gcell edges
over the adjusted capacity, all with free tracks; the spine is nearly
full. The skew between the top's registers and those inside the
partitions was not measured on the flat hierarchy.
