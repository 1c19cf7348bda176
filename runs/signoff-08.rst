signoff-08: full sign-off of the top on top-31
==============================================

The sign-off command ran in full on top-31, the base revision's top at the
60% outline on the views of port-22 (commit 7a2f2b2 for the layout; the
configuration without the crossbar's retimed entry), with ``-j 6 --record``.
It ended SIGNOFF PASS with 29 checks passed. Its levels check read the
partition's run signoff-07 on the same GDS, and its rtl check paired every
register with no ``[[retimed]]`` entry.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 52 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 63 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  crossings    8 of 8 items passed, 197 s
   PASS  placement    4 of 4 items passed, 277 s
   PASS  parasitics   3 of 3 items passed, 364 s
   PASS  electrical   13 of 13 items passed, 364 s
   PASS  slack        36 of 36 items passed, 364 s
   PASS  corners      11 of 11 items passed, 366 s
   PASS  rtl          6 of 6 items passed, 867 s
   PASS  clocks       16 of 16 items passed, 885 s
   PASS  exceptions   3 of 3 items passed, 885 s
   PASS  constrained  19 of 19 items passed, 886 s
   PASS  sdc          21 of 21 items passed, 902 s
   PASS  bench        16 of 16 items passed, 969 s
   PASS  grid         7 of 7 items passed, 990 s
   PASS  coverage     3 of 3 items passed, 996 s
   PASS  macros       7 of 7 items passed, 1047 s
   PASS  power        4 of 4 items passed, 1054 s
   PASS  lvs          7 of 7 items passed, 1727 s
   PASS  gatesim      24 of 24 items passed, 1847 s
   PASS  ir           2 of 2 items passed, 1848 s
   PASS  routing      6 of 6 items passed, 2055 s
   PASS  mutants      2 of 2 items passed, 9516 s
   PASS  drc          3 of 3 items passed, 10308 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oduxc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ==============  ==============
Figure                      top-27          top-31
==========================  ==============  ==============
Die area                    211,423 um²     204,879 um²
Setup slack, func, SS       +16.8 ps        +31.9 ps
Setup slack, shift, SS      +226.1 ps       +212.9 ps
Hold slack, FF              +10.4 ps        +11.8 ps
Static IR drop              0.60%           1.43%
Power on the workload       6.5 mW          150.9 mW
Lines / branches covered    100% / 98.4%    100% / 98.4%
Mutants, all / control      86.7% / 90%     86.7% / 90%
Cells, routed               25,449          22,362
DRC markers judged          60,353          0
==========================  ==============  ==============

The drop and the power now count the partitions, each with its own run's
power (144.3 mW of the 150.9 mW), where signoff-05 counted the top's own cells
alone; the drop is still inside the top's 2.0% share. The mutant figure rests
on the five extra pairs of the entries run: the note of the mutants check
gives 50.0% for the design's own bench alone, which is what binds at a
release, so the top's release run would miss its bar as the bench stands.
DRC ran on 414 of the die's 2,068 windows, as the command draws them.
