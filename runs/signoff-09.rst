signoff-09: full sign-off of the reduced partition on port-r03
==============================================================

The sign-off command ran in full on port-r03, the reduced revision's
partition laid out from the base revision's scan-inserted netlist with its
logic kept (commit 22437be), with ``-j 4 --record``. It ended SIGNOFF PASS
with 29 checks passed, the frozen check among them: the final layout keeps
the logic, the ports and the pin order of the netlist written after scan
insertion and stitching. An earlier run on the same partition built without
the setting that keeps logic had failed that check on 8,056 rebuilt registers
(revision-01).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 75 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  size         2 of 2 items passed, 99 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  structure    6 of 6 items passed, 111 s
   PASS  frozen       3 of 3 items passed, 324 s
   PASS  lvs          7 of 7 items passed, 438 s
   PASS  equiv        6 of 6 items passed, 485 s
   PASS  electrical   13 of 13 items passed, 1114 s
   PASS  parasitics   3 of 3 items passed, 1114 s
   PASS  slack        36 of 36 items passed, 1119 s
   PASS  corners      11 of 11 items passed, 1119 s
   PASS  crossings    6 of 6 items passed, 1457 s
   PASS  routing      6 of 6 items passed, 1626 s
   PASS  macros       7 of 7 items passed, 1779 s
   PASS  rtl          6 of 6 items passed, 2461 s
   PASS  exceptions   3 of 3 items passed, 2775 s
   PASS  constrained  19 of 19 items passed, 2776 s
   PASS  clocks       16 of 16 items passed, 2776 s
   PASS  sdc          21 of 21 items passed, 2777 s
   PASS  bench        16 of 16 items passed, 3230 s
   PASS  coverage     3 of 3 items passed, 3704 s
   PASS  power        4 of 4 items passed, 3910 s
   PASS  drc          3 of 3 items passed, 4115 s
   PASS  ir           2 of 2 items passed, 4265 s
   PASS  gatesim      24 of 24 items passed, 5146 s
   PASS  mutants      2 of 2 items passed, 6538 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oduxc_port_reduced: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================  ==============  ==============
Figure                      port-22 (base)  port-r03
==========================  ==============  ==============
Die area                    18,714.4 um²    18,209.6 um²
Utilization                 59.1%           61.0%
Setup slack, func, SS       +34.1 ps        +25.6 ps
Setup slack, shift, SS      +399.0 ps       +393.2 ps
Hold slack, FF              +10.9 ps        +10.7 ps
Static IR drop              0.46%           0.44%
Power on the workload       24.0 mW         23.4 mW
Mutants, all / control      86.7% / 85%     86.7% / 85%
Cells, routed               51,775          52,372
==========================  ==============  ==============

The die area goal of the reduced partition (18,250 um²) and the locked one
(18,750 um²) both hold.
