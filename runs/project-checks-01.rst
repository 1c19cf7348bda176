project-checks-01: the project's own checks on the routed hierarchy
===================================================================

The five checks that the sign-off command does not make were run by
``make OWN_STAGE=routed own-checks`` on the routed partition and the
routed top that ``make route-top`` had built from the tree at commit
e32c3b7, the top on the partition views of that same partition route.
Every check passed, in 2 minutes 13 seconds on 4 threads.

The results are listed in the table below.

===============================  =======================  ==============  ======
Check                            Figure                   Limit           Result
===============================  =======================  ==============  ======
Scan shift, partition netlist    11 chains, 12,749 flops  every bit       pass
Scan shift, top with partitions  69 chains, 78,003 flops  every bit       pass
Reset, RTL top                   40 controls known        all known       pass
Reset, partition netlist         12 controls known        all known       pass
Reset, top with partitions       40 controls known        all known       pass
SLVT share, partition            5.7% of 49,245 cells     28%             pass
SLVT share, top                  22.3% of 24,454 cells    28%             pass
Partition utilization            52.7%                    60%             pass
Widest channel at the top        10.42 um                 12 um           pass
core_clk insertion delay         444.1 ps                 650 ps          pass
core_clk skew                    71.4 ps                  120 ps          pass
ring_clk insertion delay         490.3 ps                 650 ps          pass
ring_clk skew                    35.4 ps                  120 ps          pass
===============================  =======================  ==============  ======

The clock figures are the latest rising arrivals at every flop and macro
clock pin at the slow corner with the 5% late derate, over the top and
all six partition instances together. Per instance, core_clk arrives
between 372.7 ps (u_port4) and 444.1 ps (u_port0):

.. code-block:: text

   core_clk   top         1326     410.5     436.3
   core_clk   u_port0    12676     411.3     444.1
   core_clk   u_port4    12676     372.7     405.5
   PASS clock tree core_clk: insertion delay 444.1 ps at most (limit 650),
        skew 71.4 ps (limit 120, 121.1 ps with the early derate) over 77382 pins

Measured from the earliest early arrival, which adds both 5% derates,
the core_clk spread is 121.1 ps, just over 120 ps. The skew is judged
without the early derate, but the margin is small.

Each check was also seen to refuse its faulty input in ``tests/cases``
(``make own-check-cases``), as the next table shows.

============  ==============================================  =====================================
Check         Faulty input                                    Refused with
============  ==============================================  =====================================
Scan shift    chains cut, inverted, too long, on ring_clk     4 of 11 chains wrong
Reset         top and partition with unreset controls         the six outputs named, x or z
Vt mix        ten cells, three SLVT                           SLVT 30.0%
Utilization   partition core at 64.3%, channel of 15.01 um    64.3%, widest channel 15.01 um
Clock tree    forty-buffer branch, and ideal clocks           962.8 ps, no clock tree yet
============  ==============================================  =====================================

On the placed views, which were older than the placements then being
run, every check except the RTL reset run refused its inputs as stale.
Earlier, on the placed views before that, the scan, reset, Vt and
utilization checks passed and the clock tree check failed with "no clock
tree yet", since the flat timing of the placed hierarchy keeps its
clocks ideal.

Not checked: the reset of one domain alone and resets in mid-traffic
(the bench covers those), hold in shift mode (the sign-off command times
it), and the fast corner's insertion delay.
