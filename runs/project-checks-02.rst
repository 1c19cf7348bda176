project-checks-02: the project's own checks on the rebuilt hierarchy
====================================================================

``make own-checks own-check-cases`` was run on the routed levels of port-19
and top-22 (commit 3b7d0b3). Every check passed, and each bad case was
refused by its check.

.. code-block:: text

   PASS scan shift oduxc_port: 11 chains, 12751 flops, every pattern bit at scan_out after the chain length with its parity
   PASS scan shift oduxc: 69 chains, 78015 flops, every pattern bit at scan_out after the chain length with its parity
   PASS reset X check oduxc: 40 control outputs known on every sample (RTL and routed netlist)
   PASS reset X check oduxc_port: 12 control outputs known on every sample (routed netlist)
   PASS vt mix oduxc_port: SLVT 5.6% of 51775 cells (limit 28%)
   PASS vt mix oduxc: SLVT 15.6% of 23631 cells (limit 28%)
   PASS utilization oduxc_port: 53.6% of the core, routed, against the routed limit of 60%
   PASS channels oduxc: widest channel 10.42 um of 5 between 6 partitions, limit 12 um
   PASS clock tree core_clk: insertion delay 447.1 ps at most (limit 650), skew 74.1 ps (limit 120, 125.8 ps with the early derate)
   PASS clock tree ring_clk: insertion delay 483.2 ps at most (limit 650), skew 52.5 ps (limit 120, 103.2 ps with the early derate)

Against project-checks-01 the core_clk insertion rose from 405.4 to
447.1 ps and its skew from 61.6 to 74.1 ps, with the extra repair rounds on
the partition's route. The skew is judged on late arrivals; taken against
the early arrivals with both derates it is 125.8 ps, over the 120 ps target,
which stays a weakness of the way skew is read here.
