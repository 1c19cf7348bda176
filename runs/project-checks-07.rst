project-checks-07: own checks of both revisions in a clean checkout
===================================================================

In the clean clone of commit a3d2a2d whose ``make signoff`` is signoff-11,
``make own-checks``, ``make own-checks REVISION=reduced`` and ``make
check-pins`` were run one after another on the rebuilt layouts (byte for
byte those of port-22, top-31, port-r03 and top-r06), with the bench of
a3d2a2d, whose entries run carries every port. They were started by hand:
the shells that ``make signoff`` keeps for them had been stopped by the
kernel for lack of memory (signoff-11). Every check passed; each command
exited 0. The case targets (each check refusing its bad input) were not
run in this checkout; CI runs them on every landing.

Base revision:

.. code-block:: text

   PASS scan shift oduxc_port: 11 chains, 12751 flops, every pattern bit at scan_out after the chain length with its parity
   PASS scan shift oduxc: 69 chains, 78015 flops, every pattern bit at scan_out after the chain length with its parity
   PASS reset X check oduxc: 40 control outputs known on every sample, 300 core and 40 ring cycles after a 40 ns reset (RTL)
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
   PASS macro check entries: 48 macros bound, 851576 macro writes and 392268 macro reads checked
   PASS macro check workload: 48 macros bound, 7708 macro writes and 1454 macro reads checked
   PASS macro check xconnect: 48 macros bound, 2676 macro writes and 2544 macro reads checked
   PASS macro check slip: 48 macros bound, 3112 macro writes and 2694 macro reads checked
   PASS macro check cm_zero: 48 macros bound, 2488 macro writes and 1654 macro reads checked

Reduced revision:

.. code-block:: text

   PASS scan shift oduxc_port: 11 chains, 12751 flops, every pattern bit at scan_out after the chain length with its parity
   PASS scan shift oduxc: 69 chains, 78015 flops, every pattern bit at scan_out after the chain length with its parity
   PASS reset X check oduxc: 40 control outputs known on every sample, 300 core and 40 ring cycles after a 40 ns reset (RTL)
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
   PASS macro check entries: 48 macros bound, 851576 macro writes and 392268 macro reads checked
   PASS macro check workload: 48 macros bound, 7708 macro writes and 1454 macro reads checked
   PASS macro check xconnect: 48 macros bound, 2676 macro writes and 2544 macro reads checked
   PASS macro check slip: 48 macros bound, 3112 macro writes and 2694 macro reads checked
   PASS macro check cm_zero: 48 macros bound, 2488 macro writes and 1654 macro reads checked

Pin comparison of the two revisions (``make check-pins``):

.. code-block:: text

   PASS pin comparison oduxc_port: 688 pins, 688 shapes (south 262, west 41, east 17, north 368), north edge y 130.098 -> 126.588 um
   PASS pin comparison oduxc: 1771 pins, 1771 shapes (south 1572, west 176, east 0, north 23), north edge y 219.738 -> 197.760 um

The macro check's counts of the entries run grew with the bench's new
second half (851,576 writes and 392,268 reads, from 68,682 and 48,166 in
project-checks-06); every other figure equals project-checks-06.
