project-checks-06: own checks of both revisions
===============================================

``make own-checks`` ran on the base revision's final layouts, port-22 and
top-31, and ``make own-checks REVISION=reduced`` on the reduced revision's,
port-r03 and top-r06 (commits 9c689ac and earlier, whose layouts these are).
Every check passed in both. ``make own-check-cases`` refused each bad input
in the clean-checkout run of scripts/ci.sh.

Base revision:

.. code-block:: text

   PASS scan shift oduxc_port: 11 chains, 12751 flops, every pattern bit at scan_out after the chain length with its parity
   PASS scan shift oduxc: 69 chains, 78015 flops, every pattern bit at scan_out after the chain length with its parity
   PASS reset X check oduxc: 40 control outputs known on every sample, 300 core and 40 ring cycles after a 40 ns reset
   PASS reset X check oduxc_port: 12 control outputs known on every sample, 300 core and 40 ring cycles after a 16-cycle reset
   PASS reset X check oduxc: 40 control outputs known on every sample, 300 core and 40 ring cycles after a 40 ns reset
   PASS vt mix oduxc_port: SLVT 7.9% of 51775 cells (limit 28%), 65156 taps, fillers and decaps and 8 macros or partitions not counted
   PASS vt mix oduxc: SLVT 16.5% of 22362 cells (limit 28%), 309039 taps, fillers and decaps and 6 macros or partitions not counted
   PASS utilization oduxc_port: 59.1% of the core, routed, against the routed limit of 60%
   PASS channels oduxc: widest channel 10.42 um of 5 between 6 partitions, limit 12 um
   PASS clock tree core_clk: insertion delay 433.8 ps at most (limit 650), skew 67.1 ps (limit 120, 119.9 ps with the early derate) over 77394 pins
   PASS clock tree ring_clk: insertion delay 430.9 ps at most (limit 650), skew 31.3 ps (limit 120, 79.8 ps with the early derate) over 717 pins
   PASS clock tree: every clock within 650.0 ps insertion delay and 120.0 ps skew
   PASS flat timing func setup: worst slack +27.5 ps
   PASS flat timing func hold: worst slack +11.0 ps
   PASS flat timing shift setup: worst slack +210.5 ps
   PASS flat timing shift hold: worst slack +11.0 ps
   PASS macro check entries: 48 macros bound, 68682 macro writes and 48166 macro reads checked
   PASS macro check workload: 48 macros bound, 7708 macro writes and 1454 macro reads checked
   PASS macro check xconnect: 48 macros bound, 2676 macro writes and 2544 macro reads checked
   PASS macro check slip: 48 macros bound, 3112 macro writes and 2694 macro reads checked
   PASS macro check cm_zero: 48 macros bound, 2488 macro writes and 1654 macro reads checked

Reduced revision:

.. code-block:: text

   PASS scan shift oduxc_port: 11 chains, 12751 flops, every pattern bit at scan_out after the chain length with its parity
   PASS scan shift oduxc: 69 chains, 78015 flops, every pattern bit at scan_out after the chain length with its parity
   PASS reset X check oduxc: 40 control outputs known on every sample, 300 core and 40 ring cycles after a 40 ns reset
   PASS reset X check oduxc_port: 12 control outputs known on every sample, 300 core and 40 ring cycles after a 16-cycle reset
   PASS reset X check oduxc: 40 control outputs known on every sample, 300 core and 40 ring cycles after a 40 ns reset
   PASS vt mix oduxc_port: SLVT 6.9% of 52372 cells (limit 28%), 62747 taps, fillers and decaps and 8 macros or partitions not counted
   PASS vt mix oduxc: SLVT 14.6% of 23036 cells (limit 28%), 252425 taps, fillers and decaps and 6 macros or partitions not counted
   PASS utilization oduxc_port: 61.0% of the core, routed, against the routed limit of 66%
   PASS channels oduxc: widest channel 10.42 um of 5 between 6 partitions, limit 12 um
   PASS clock tree core_clk: insertion delay 398.9 ps at most (limit 650), skew 51.5 ps (limit 120, 100.8 ps with the early derate) over 77394 pins
   PASS clock tree ring_clk: insertion delay 434.7 ps at most (limit 650), skew 32.3 ps (limit 120, 81.1 ps with the early derate) over 717 pins
   PASS clock tree: every clock within 650.0 ps insertion delay and 120.0 ps skew
   PASS flat timing func setup: worst slack +20.9 ps
   PASS flat timing func hold: worst slack +10.4 ps
   PASS flat timing shift setup: worst slack +238.4 ps
   PASS flat timing shift hold: worst slack +10.4 ps
   PASS macro check entries: 48 macros bound, 68682 macro writes and 48166 macro reads checked
   PASS macro check workload: 48 macros bound, 7708 macro writes and 1454 macro reads checked
   PASS macro check xconnect: 48 macros bound, 2676 macro writes and 2544 macro reads checked
   PASS macro check slip: 48 macros bound, 3112 macro writes and 2694 macro reads checked
   PASS macro check cm_zero: 48 macros bound, 2488 macro writes and 1654 macro reads checked

The skew of core_clk against the early arrivals, with both derates, is 119.9
ps in the base revision, 0.1 ps inside the 120 ps that the plan also states
against early arrivals; its late figure is 67.1 ps. The utilization check
holds the reduced partition to the 66% that the outline revision allows. The
macro check runs the RTL, so its figures are the same for both revisions.
