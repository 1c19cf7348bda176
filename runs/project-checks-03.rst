project-checks-03: the project's own checks on port-20 and top-27
=================================================================

``make own-checks own-check-cases`` was run in CI's clean clone of commit
454fa15, whose layouts equal port-20 and top-27 in every figure of their
routed summaries. Every check passed, and each bad case was refused by
its check.

.. code-block:: text

   PASS scan shift oduxc_port: 11 chains, 12751 flops, every pattern bit at scan_out after the chain length with its parity
   PASS scan shift oduxc: 69 chains, 78015 flops, every pattern bit at scan_out after the chain length with its parity
   PASS reset X check oduxc: 40 control outputs known on every sample (RTL and routed netlist)
   PASS reset X check oduxc_port: 12 control outputs known on every sample (routed netlist)
   PASS vt mix oduxc_port: SLVT 5.6% of 51933 cells (limit 28%)
   PASS vt mix oduxc: SLVT 16.7% of 25449 cells (limit 28%)
   PASS utilization oduxc_port: 53.6% of the core, routed, against the routed limit of 60%
   PASS channels oduxc: widest channel 10.42 um of 5 between 6 partitions, limit 12 um
   PASS clock tree core_clk: insertion delay 429.4 ps at most (limit 650), skew 58.7 ps (limit 120, 109.8 ps with the early derate)
   PASS clock tree ring_clk: insertion delay 424.8 ps at most (limit 650), skew 35.4 ps (limit 120, 82.8 ps with the early derate)
   PASS flat timing func setup: worst slack +16.0 ps
   PASS flat timing func hold: worst slack +10.6 ps
   PASS flat timing shift setup: worst slack +242.4 ps
   PASS flat timing shift hold: worst slack +10.6 ps

The flat timing check is new; its bad case (100 ps more uncertainty) was
refused at both corners (-84.0 ps setup, -89.4 ps hold). Against
project-checks-02, the core_clk insertion fell from 447.1 to 429.4 ps and
its skew from 74.1 to 58.7 ps; the skew against early arrivals, 125.8 ps
before, is now 109.8 ps, inside the 120 ps target.
