signoff-13: make signoff --release from a clean checkout of a64ab51
====================================================================

A fresh clone of commit a64ab51, with an empty ``build/``, ran ``make
signoff SIGNOFF_ARGS=--release`` on a machine that had just been started
(15 cores, 47 GB), with nothing else running. It ended with ``make
signoff: every level of both revisions signed off`` and exit status 0
after 4 hours 7 minutes (11:38 to 15:46 UTC, 2026-12-21):

- 11:38 to 11:58: both revisions synthesized, laid out and streamed
  (NUM_CORES=8); the layouts are port-22, top-31, port-r03 and top-r06,
  which rebuilt byte for byte from e7512a9 in signoff-12.
- 11:58 to 13:05: both partitions' release runs side by side at ``-j 7``.
- 13:05 to 15:44: each top's release run at ``-j 6``, started once its own
  partition's run had ended; the own checks of both revisions beside them
  (ended 13:19).
- 15:44 to 15:46: pin comparison and chain order comparison.

Every level of both revisions ended SIGNOFF PASS in release mode, each
record check found all 19 main figures within its tolerance of
``runs/signoff.csv``, and every project check passed. The lock check is N/A
in the clone, which has no lock folder beside it; it passes in the working
tree, and its line is left out of the excerpts below. This is the first
run in which the reduced top ended a full sign-off run, and the first in
which ``make signoff`` ended with a sign-off.

Base partition, port-22
-----------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  structure    6 of 6 items passed, 82 s
   PASS  lvs          7 of 7 items passed, 394 s
   PASS  equiv        6 of 6 items passed, 469 s
   PASS  crossings    6 of 6 items passed, 683 s
   PASS  macros       7 of 7 items passed, 722 s
   PASS  electrical   13 of 13 items passed, 814 s
   PASS  parasitics   3 of 3 items passed, 816 s
   PASS  slack        36 of 36 items passed, 823 s
   PASS  corners      11 of 11 items passed, 824 s
   PASS  coverage     3 of 3 items passed, 1269 s
   PASS  routing      6 of 6 items passed, 1349 s
   PASS  exceptions   3 of 3 items passed, 2322 s
   PASS  constrained  19 of 19 items passed, 2323 s
   PASS  clocks       16 of 16 items passed, 2323 s
   PASS  sdc          21 of 21 items passed, 2325 s
   PASS  drc          3 of 3 items passed, 2518 s
   PASS  bench        16 of 16 items passed, 2569 s
   PASS  rtl          6 of 6 items passed, 2653 s
   PASS  gatesim      24 of 24 items passed, 3284 s
   PASS  power        4 of 4 items passed, 3309 s
   PASS  ir           2 of 2 items passed, 3446 s
   PASS  mutants      2 of 2 items passed, 4011 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oduxc_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures: setup slack +34.1 ps (func, SS), hold +10.9 ps (FF), die area
18,714 um2 (goal at most 18,750), cell area 8,531.6 um2, power 24.048 mW,
IR drop 0.461% (VDD) and 0.422% (VSS), lines 99.4% and branches 97.7%,
mutants 26 of 30 and 17 of 20 (86.7% and 85%). The survivors are 5, 6,
18 and 28 (all) and 100, 105 and 106 (control) by the sign-off's count;
5 and 6 change only the macros' activity, which the project's macro check
catches (below).

Reduced partition, port-r03
---------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 73 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  size         2 of 2 items passed, 100 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  structure    6 of 6 items passed, 112 s
   PASS  frozen       3 of 3 items passed, 360 s
   PASS  electrical   13 of 13 items passed, 495 s
   PASS  parasitics   3 of 3 items passed, 497 s
   PASS  lvs          7 of 7 items passed, 499 s
   PASS  slack        36 of 36 items passed, 503 s
   PASS  corners      11 of 11 items passed, 503 s
   PASS  equiv        6 of 6 items passed, 603 s
   PASS  crossings    6 of 6 items passed, 774 s
   PASS  macros       7 of 7 items passed, 805 s
   PASS  routing      6 of 6 items passed, 1367 s
   PASS  exceptions   3 of 3 items passed, 1914 s
   PASS  constrained  19 of 19 items passed, 1915 s
   PASS  clocks       16 of 16 items passed, 1915 s
   PASS  sdc          21 of 21 items passed, 1916 s
   PASS  coverage     3 of 3 items passed, 2031 s
   PASS  rtl          6 of 6 items passed, 2598 s
   PASS  bench        16 of 16 items passed, 2617 s
   PASS  drc          3 of 3 items passed, 2671 s
   PASS  power        4 of 4 items passed, 2748 s
   PASS  ir           2 of 2 items passed, 3071 s
   PASS  gatesim      24 of 24 items passed, 3347 s
   PASS  mutants      2 of 2 items passed, 3984 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oduxc_port_reduced: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Figures: setup +25.6 ps, hold +10.7 ps, die area 18,210 um2 (goals at
most 18,750 and 18,250), cell area 8,571.3 um2, power 23.379 mW, IR drop
0.440% and 0.413%; frozen logic, ports and pin order unchanged; coverage
and mutants as the base partition.

Base top, top-31
----------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  crossings    8 of 8 items passed, 270 s
   PASS  placement    4 of 4 items passed, 330 s
   PASS  equiv        6 of 6 items passed, 415 s
   PASS  electrical   13 of 13 items passed, 459 s
   PASS  parasitics   3 of 3 items passed, 460 s
   PASS  slack        36 of 36 items passed, 461 s
   PASS  corners      11 of 11 items passed, 462 s
   PASS  rtl          6 of 6 items passed, 765 s
   PASS  grid         7 of 7 items passed, 809 s
   PASS  bench        16 of 16 items passed, 809 s
   PASS  clocks       16 of 16 items passed, 874 s
   PASS  exceptions   3 of 3 items passed, 902 s
   PASS  constrained  19 of 19 items passed, 903 s
   PASS  sdc          21 of 21 items passed, 919 s
   PASS  macros       7 of 7 items passed, 943 s
   PASS  coverage     3 of 3 items passed, 950 s
   PASS  power        4 of 4 items passed, 982 s
   PASS  gatesim      24 of 24 items passed, 1552 s
   PASS  lvs          7 of 7 items passed, 1645 s
   PASS  routing      6 of 6 items passed, 1675 s
   PASS  ir           2 of 2 items passed, 1704 s
   PASS  mutants      2 of 2 items passed, 7054 s
   PASS  drc          3 of 3 items passed, 9215 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oduxc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Figures: setup +31.9 ps in func and +212.9 ps in shift (SS), hold +11.8 ps
(FF), die area 204,880 um2 (goal at most 205,000), power 150.89 mW on the
workload with each partition counted by its own run, IR drop 1.429% (VDD)
and 1.373% (VSS) at u_port1, lines 100% and branches 98.4%, mutants 26 of
30 and 18 of 20 (86.7% and 90%), levels: the partition's run says PASS.

Reduced top, top-r06
--------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 101 s
   PASS  structure    6 of 6 items passed, 107 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  frozen       3 of 3 items passed, 197 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  crossings    8 of 8 items passed, 228 s
   PASS  placement    4 of 4 items passed, 235 s
   PASS  parasitics   3 of 3 items passed, 309 s
   PASS  electrical   13 of 13 items passed, 309 s
   PASS  slack        36 of 36 items passed, 310 s
   PASS  corners      11 of 11 items passed, 311 s
   PASS  bench        16 of 16 items passed, 859 s
   PASS  grid         7 of 7 items passed, 877 s
   PASS  macros       7 of 7 items passed, 977 s
   PASS  rtl          6 of 6 items passed, 1010 s
   PASS  power        4 of 4 items passed, 1034 s
   PASS  coverage     3 of 3 items passed, 1087 s
   PASS  clocks       16 of 16 items passed, 1100 s
   PASS  constrained  19 of 19 items passed, 1100 s
   PASS  exceptions   3 of 3 items passed, 1100 s
   PASS  sdc          21 of 21 items passed, 1108 s
   PASS  routing      6 of 6 items passed, 1333 s
   PASS  gatesim      24 of 24 items passed, 1454 s
   PASS  lvs          7 of 7 items passed, 1628 s
   PASS  ir           2 of 2 items passed, 1735 s
   PASS  mutants      2 of 2 items passed, 6887 s
   PASS  drc          3 of 3 items passed, 8575 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oduxc_reduced: 30 passed; not applicable: lock, antenna, rebuilt, faults

Figures: setup +34.0 ps in func and +193.8 ps in shift, hold +11.9 ps,
die area 184,390 um2 (goals at most 205,000 and 184,400), power 147.0 mW,
IR drop 1.390% (VDD) and 1.335% (VSS) at u_port1, frozen logic, ports and
pin order unchanged, coverage and mutants as the base top, levels: the
reduced partition's run says PASS.

Own checks
----------

Both revisions' own checks passed on the routed views of this checkout,
with the figures of project-checks-06 and project-checks-07 (the layouts
are the same):

.. code-block:: text

   PASS utilization oduxc_port: 59.1% of the core, routed, against the routed limit of 60%
   PASS utilization oduxc_port: 61.0% of the core, routed, against the routed limit of 66%
   PASS clock tree core_clk: insertion delay 433.8 ps at most (limit 650), skew 67.1 ps (limit 120, 119.9 ps with the early derate)
   PASS clock tree ring_clk: insertion delay 430.9 ps at most (limit 650), skew 31.3 ps (limit 120, 79.8 ps with the early derate)
   PASS flat timing func setup: worst slack +27.5 ps      (base)
   PASS flat timing func hold: worst slack +11.0 ps       (base)
   PASS flat timing shift setup: worst slack +210.5 ps    (base)
   PASS flat timing shift hold: worst slack +11.0 ps      (base)
   PASS clock tree core_clk: insertion delay 398.9 ps at most (limit 650), skew 51.5 ps (limit 120, 100.8 ps with the early derate)
   PASS clock tree ring_clk: insertion delay 434.7 ps at most (limit 650), skew 32.3 ps (limit 120, 81.1 ps with the early derate)
   PASS flat timing func setup: worst slack +20.9 ps      (reduced)
   PASS flat timing func hold: worst slack +10.4 ps       (reduced)
   PASS flat timing shift setup: worst slack +238.4 ps    (reduced)
   PASS flat timing shift hold: worst slack +10.4 ps      (reduced)
   PASS vt mix oduxc_port: SLVT 7.9% of 51775 cells; reduced 6.9% of 52372 cells (limit 28%)
   PASS vt mix oduxc: SLVT 16.5% of 22362 cells; reduced 14.6% of 23036 cells (limit 28%)
   PASS channels oduxc: widest channel 10.42 um of 5 between 6 partitions, limit 12 um (both revisions)
   PASS scan shift oduxc_port: 11 chains, 12751 flops (both revisions)
   PASS scan shift oduxc: 69 chains, 78015 flops (both revisions)
   PASS reset X check oduxc and oduxc_port, RTL and final netlists (both revisions)
   PASS macro check entries: 48 macros bound, 851576 macro writes and 392268 macro reads checked

The lines are shortened from the logs (paths dropped, and the two
revisions' Vt lines joined), and the annotations in parentheses are added;
the macro check passed its five runs in each revision.

Comparisons of the two revisions
--------------------------------

.. code-block:: text

   PASS pin comparison oduxc_port: 688 pins, 688 shapes (south 262, west 41, east 17, north 368), north edge y 130.098 -> 126.588 um
   PASS pin comparison oduxc: 1771 pins, 1771 shapes (south 1572, west 176, east 0, north 23), north edge y 219.738 -> 197.760 um
   PASS chain order oduxc_port: 11 chains, 12751 flops in the same order
   PASS chain order oduxc: 3 chains, 1509 flops in the same order
   make signoff: every level of both revisions signed off

Verdict
-------

Signed off: SIGNOFF PASS at every level of both revisions in release mode,
from one ``make signoff`` of a clean checkout of a64ab51, with the
project's own checks, the pin comparison and the chain order comparison
passing in the same run.
