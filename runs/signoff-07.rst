signoff-07: full sign-off of the partition on port-22
=====================================================

The sign-off command ran in full on port-22, the partition at the 60%
outline with a supply pair in each macro pin channel (commit 22dba14, the
bench with the buffer macros' power rule), with ``-j 8 --record``. It ended
SIGNOFF PASS with 28 checks passed. An earlier run on port-21 had failed only
its static drop, 1.0676% of VDD at a hold buffer 4.7 um of rail from the
nearest core strap in one pin channel, against the partition's 1.0% share:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 3202 s
           fail drop/VDD: 1.0676 % (at most 1), 7.47 mV at _44467_ (92.016, 110.97)

On port-22 the run reads:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 53 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  structure    6 of 6 items passed, 80 s
   PASS  lvs          7 of 7 items passed, 374 s
   PASS  equiv        6 of 6 items passed, 437 s
   PASS  parasitics   3 of 3 items passed, 462 s
   PASS  electrical   13 of 13 items passed, 462 s
   PASS  slack        36 of 36 items passed, 465 s
   PASS  corners      11 of 11 items passed, 465 s
   PASS  crossings    6 of 6 items passed, 737 s
   PASS  bench        16 of 16 items passed, 766 s
   PASS  macros       7 of 7 items passed, 772 s
   PASS  routing      6 of 6 items passed, 943 s
   PASS  coverage     3 of 3 items passed, 1278 s
   PASS  rtl          6 of 6 items passed, 1663 s
   PASS  exceptions   3 of 3 items passed, 1994 s
   PASS  constrained  19 of 19 items passed, 1995 s
   PASS  clocks       16 of 16 items passed, 1996 s
   PASS  sdc          21 of 21 items passed, 1997 s
   PASS  drc          3 of 3 items passed, 2081 s
   PASS  gatesim      24 of 24 items passed, 2403 s
   PASS  power        4 of 4 items passed, 2464 s
   PASS  ir           2 of 2 items passed, 2610 s
   PASS  mutants      2 of 2 items passed, 3062 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oduxc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==============  ==============
Figure                      port-20         port-22
==========================  ==============  ==============
Die area                    20,655.7 um²    18,714.4 um²
Utilization                 53.6%           59.1%
Setup slack, func, SS       +22.2 ps        +34.1 ps
Setup slack, shift, SS      +365.6 ps       +399.0 ps
Hold slack, FF              +11.1 ps        +10.9 ps
Static IR drop              0.56%           0.46%
Power on the workload       23.9 mW         24.0 mW
Lines / branches covered    100% / 98.0%    100% / 98.0%
Mutants, all / control      80% / 85%       86.7% / 85%
Cells, routed               51,933          51,775
==========================  ==============  ==============

The mutant bar is met with the bench's slip and cm_zero runs extended
(survivors 17 and 21 caught). Survivors 5 and 6 change only the macros'
activity and are caught by the project's macro check, which the sign-off's
bench cannot hold; 18 is equivalent (a clamp at a bound where both sides give
0) and 28 shows only for a register read in the one cycle it changes, which
the interface leaves free. The bench's runs took 72 s.
