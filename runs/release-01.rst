release-01: release run of the base partition on port-22
========================================================

``signoff run signoff/oduxc_port.toml --release`` ran on port-22 (commit
22dba14 for the layout and bench, the pending list empty), with ``-j 4`` and
its own output folder. It ended SIGNOFF PASS with 29 checks passed, the
record check among them: every main figure lies within 2% of the partition's
row in ``runs/signoff.csv`` (signoff-07). The partition has no extra bench,
so its mutant figures are those of signoff-07.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 55 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  size         2 of 2 items passed, 76 s
   PASS  structure    6 of 6 items passed, 91 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  lvs          7 of 7 items passed, 372 s
   PASS  equiv        6 of 6 items passed, 438 s
   PASS  electrical   13 of 13 items passed, 1393 s
   PASS  parasitics   3 of 3 items passed, 1398 s
   PASS  slack        36 of 36 items passed, 1408 s
   PASS  corners      11 of 11 items passed, 1409 s
   PASS  crossings    6 of 6 items passed, 1414 s
   PASS  routing      6 of 6 items passed, 2152 s
   PASS  exceptions   3 of 3 items passed, 3000 s
   PASS  constrained  19 of 19 items passed, 3000 s
   PASS  clocks       16 of 16 items passed, 3001 s
   PASS  sdc          21 of 21 items passed, 3002 s
   PASS  bench        16 of 16 items passed, 3143 s
   PASS  coverage     3 of 3 items passed, 3314 s
   PASS  macros       7 of 7 items passed, 3382 s
   PASS  power        4 of 4 items passed, 3849 s
   PASS  ir           2 of 2 items passed, 4181 s
   PASS  rtl          6 of 6 items passed, 4181 s
   PASS  drc          3 of 3 items passed, 4349 s
   PASS  gatesim      24 of 24 items passed, 4910 s
   PASS  mutants      2 of 2 items passed, 6038 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oduxc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release runs of the reduced partition and of both tops were not made.
The tops' would judge their mutants by the design's own bench alone, which
caught 50% of the top's drawn mutants in signoff-08, under the 85% bar.
