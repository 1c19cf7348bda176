project-checks-04: the project's own checks on top-28
=====================================================

The top was rebuilt as top-28, so the checks that read it were run again
in the working build: ``make check-scan-top check-reset-top check-vt
check-util check-clock check-flat``. The partition's own checks stand as
in project-checks-03 (port-20 unchanged). Every check passed; the bad
cases were refused in project-checks-03 with the same scripts.

.. code-block:: text

   PASS scan shift oduxc: 69 chains, 78015 flops, every pattern bit at scan_out after the chain length with its parity
   PASS reset X check oduxc: 40 control outputs known on every sample (routed netlist)
   PASS vt mix oduxc_port: SLVT 5.6% of 51933 cells (limit 28%)
   PASS vt mix oduxc: SLVT 12.6% of 21973 cells (limit 28%)
   PASS utilization oduxc_port: 53.6% of the core, routed, against the routed limit of 60%
   PASS channels oduxc: widest channel 10.42 um of 5 between 6 partitions, limit 12 um
   PASS clock tree core_clk: insertion delay 414.5 ps at most (limit 650), skew 59.7 ps (limit 120, 109.7 ps with the early derate)
   PASS clock tree ring_clk: insertion delay 444.3 ps at most (limit 650), skew 42.8 ps (limit 120, 90.3 ps with the early derate)
   PASS flat timing func setup: worst slack +16.0 ps
   PASS flat timing func hold: worst slack +11.6 ps
   PASS flat timing shift setup: worst slack +233.0 ps
   PASS flat timing shift hold: worst slack +11.6 ps
