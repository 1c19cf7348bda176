signoff-14: recording runs of the mended RTL's four layouts
===========================================================

A clean clone of commit 307e508, with ``build/`` linked to the build in
which the four layouts of the RTL of 8621a9e had been made (port-23,
top-32, port-r04 and top-r07, digests in ``runs/signoff-14-layouts.csv``),
ran the sign-off command in full on each level with ``--record``, so that
each run writes its figures to ``runs/signoff.csv`` in place of signoff-13's.
A run cannot both record and apply the release bars, which compare with the
record, so these runs are not release runs and their record check is N/A.
The lock check is N/A in the clone, which has no lock folder beside it.

- 22:44 to 00:09 UTC, 2026-12-22: both partitions side by side at ``-j 7``.
- 00:10 to 02:23: both tops side by side at ``-j 7``, each after its own
  partition's run had passed.

Base partition, port-23
-----------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 63 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  structure    6 of 6 items passed, 101 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  crossings    5 of 5 items passed, 326 s
   PASS  equiv        6 of 6 items passed, 467 s
   PASS  lvs          7 of 7 items passed, 523 s
   PASS  macros       7 of 7 items passed, 895 s
   PASS  electrical   13 of 13 items passed, 962 s
   PASS  parasitics   3 of 3 items passed, 963 s
   PASS  corners      11 of 11 items passed, 969 s
   PASS  slack        36 of 36 items passed, 970 s
   PASS  routing      6 of 6 items passed, 1039 s
   PASS  exceptions   3 of 3 items passed, 2260 s
   PASS  clocks       16 of 16 items passed, 2261 s
   PASS  constrained  19 of 19 items passed, 2261 s
   PASS  sdc          21 of 21 items passed, 2262 s
   PASS  bench        16 of 16 items passed, 2275 s
   PASS  rtl          6 of 6 items passed, 2493 s
   PASS  coverage     3 of 3 items passed, 2832 s
   PASS  power        4 of 4 items passed, 3033 s
   PASS  drc          3 of 3 items passed, 3104 s
   PASS  ir           2 of 2 items passed, 3322 s
   PASS  gatesim      24 of 24 items passed, 4338 s
   PASS  mutants      2 of 2 items passed, 4818 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oduxc_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures: setup slack +22.4 ps (func, SS; u_egress.line_size[6][0] to
p1_distance[10]), +382.2 ps (shift), hold +9.3 ps (FF; ingress s3_data into
a buffer macro's write data), cell area 8,592.3 um2, power 24.04 mW, IR drop
0.383% (VDD) and 0.336% (VSS), lines 100% and branches 98.0%, mutants 27 of
30 and 17 of 20 (90% and 85%). The survivors are 5, 6 and 18 (all) and 100,
105 and 106 (control); 5 and 6 change only the macros' activity, which the
project's macro check catches. Against signoff-13 (port-22) setup fell from
+34.1 to +22.4 ps and hold from +10.9 to +9.3 ps.

Reduced partition, port-r04
---------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 72 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  size         2 of 2 items passed, 107 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  structure    6 of 6 items passed, 124 s
   PASS  frozen       3 of 3 items passed, 388 s
   PASS  lvs          7 of 7 items passed, 528 s
   PASS  parasitics   3 of 3 items passed, 555 s
   PASS  electrical   13 of 13 items passed, 555 s
   PASS  slack        36 of 36 items passed, 564 s
   PASS  corners      11 of 11 items passed, 565 s
   PASS  equiv        6 of 6 items passed, 1006 s
   PASS  macros       7 of 7 items passed, 1073 s
   PASS  crossings    5 of 5 items passed, 1177 s
   PASS  routing      6 of 6 items passed, 1830 s
   PASS  coverage     3 of 3 items passed, 1909 s
   PASS  exceptions   3 of 3 items passed, 2131 s
   PASS  clocks       16 of 16 items passed, 2133 s
   PASS  constrained  19 of 19 items passed, 2133 s
   PASS  sdc          21 of 21 items passed, 2134 s
   PASS  bench        16 of 16 items passed, 2193 s
   PASS  rtl          6 of 6 items passed, 2702 s
   PASS  drc          3 of 3 items passed, 3028 s
   PASS  power        4 of 4 items passed, 3508 s
   PASS  ir           2 of 2 items passed, 3888 s
   PASS  gatesim      24 of 24 items passed, 4703 s
   PASS  mutants      2 of 2 items passed, 5111 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oduxc_port_reduced: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Figures: setup slack +32.2 ps (func, SS), +417.8 ps (shift), hold +11.6 ps
(FF), cell area 8,519.7 um2, power 24.16 mW, IR drop 0.407% (VDD) and
0.541% (VSS), lines 100% and branches 98.0%, mutants 90% and 85%; the frozen
check found no change of logic, ports or pin order against the base
revision's scan-inserted netlist. Against signoff-13 (port-r03) setup rose
from +25.6 to +32.2 ps and hold from +10.7 to +11.6 ps.

Base top, top-32
----------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    6 of 6 items passed, 85 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  parasitics   3 of 3 items passed, 199 s
   PASS  electrical   13 of 13 items passed, 199 s
   PASS  slack        36 of 36 items passed, 200 s
   PASS  corners      11 of 11 items passed, 201 s
   PASS  crossings    7 of 7 items passed, 221 s
   PASS  placement    4 of 4 items passed, 251 s
   PASS  clocks       16 of 16 items passed, 740 s
   PASS  exceptions   3 of 3 items passed, 740 s
   PASS  constrained  19 of 19 items passed, 740 s
   PASS  sdc          21 of 21 items passed, 757 s
   PASS  bench        16 of 16 items passed, 830 s
   PASS  rtl          6 of 6 items passed, 832 s
   PASS  power        4 of 4 items passed, 848 s
   PASS  grid         7 of 7 items passed, 892 s
   PASS  coverage     3 of 3 items passed, 905 s
   PASS  macros       7 of 7 items passed, 912 s
   PASS  gatesim      24 of 24 items passed, 1069 s
   PASS  lvs          7 of 7 items passed, 1513 s
   PASS  routing      6 of 6 items passed, 1735 s
   PASS  ir           2 of 2 items passed, 1790 s
   PASS  mutants      2 of 2 items passed, 7116 s
   PASS  drc          3 of 3 items passed, 8012 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oduxc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Figures: setup slack +43.5 ps (func, SS; u_port0/rdd_out_data[92] into
the crossbar), +222.9 ps (shift), hold +11.7 ps (FF), power 151.2 mW with
the partitions' runs counted, IR drop 1.43% (VDD) and 1.37% (VSS), lines
100% and branches 98.4%, mutants 26 of 30 and 18 of 20 (86.7% and 90%, two
more proved equivalent). The survivors are 5, 10, 12 and 20 (all) and 99
and 107 (control). Survivor 20 holds the egress delay line's request bits
at 1, so a response is taken whenever one arrives; the crossbar returns a
response only to a request, so the bench cannot tell. Survivor 107 never
clears the reply data in the station's pending step on an unarmed core
side; it shows only when a core reset lands in the one ring cycle between
the ring side taking the write data and raising the request, while the
reply register holds data of an earlier access. Neither has a bench check
yet.

Reduced top, top-r07
--------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 96 s
   PASS  structure    6 of 6 items passed, 109 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  parasitics   3 of 3 items passed, 156 s
   PASS  electrical   13 of 13 items passed, 157 s
   PASS  slack        36 of 36 items passed, 158 s
   PASS  corners      11 of 11 items passed, 160 s
   PASS  crossings    7 of 7 items passed, 188 s
   PASS  frozen       3 of 3 items passed, 206 s
   PASS  placement    4 of 4 items passed, 230 s
   PASS  rtl          6 of 6 items passed, 409 s
   PASS  clocks       16 of 16 items passed, 426 s
   PASS  constrained  19 of 19 items passed, 426 s
   PASS  exceptions   3 of 3 items passed, 426 s
   PASS  sdc          21 of 21 items passed, 440 s
   PASS  grid         7 of 7 items passed, 592 s
   PASS  bench        16 of 16 items passed, 766 s
   PASS  coverage     3 of 3 items passed, 858 s
   PASS  macros       7 of 7 items passed, 958 s
   PASS  power        4 of 4 items passed, 1130 s
   PASS  gatesim      24 of 24 items passed, 1162 s
   PASS  routing      6 of 6 items passed, 1427 s
   PASS  lvs          7 of 7 items passed, 1473 s
   PASS  ir           2 of 2 items passed, 1892 s
   PASS  mutants      2 of 2 items passed, 7325 s
   PASS  drc          3 of 3 items passed, 7494 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oduxc_reduced: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Figures: setup slack +30.6 ps (func, SS), +235.5 ps (shift), hold +11.9 ps
(FF), power 151.4 mW, IR drop 1.44% (VDD) and 1.38% (VSS), lines 100% and
branches 98.4%, mutants 86.7% and 90%; the frozen check found no change
against the base revision's scan-inserted netlist.

Before and after
----------------

The table compares signoff-14 with signoff-13, whose layouts carry the RTL
of 571e234.

=================  ==============  ==============  ==============  ==============
Figure             Base partition  Base top        Reduced part.   Reduced top
=================  ==============  ==============  ==============  ==============
Setup, func (ps)   +34.1 / +22.4   +31.9 / +43.5   +25.6 / +32.2   +34.0 / +30.6
Hold (ps)          +10.9 / +9.3    +11.8 / +11.7   +10.7 / +11.6   +11.9 / +11.9
IR drop, VDD (%)   0.46 / 0.38     1.43 / 1.43     0.44 / 0.41     1.39 / 1.44
Power (mW)         24.0 / 24.0     150.9 / 151.2   23.4 / 24.2     147.0 / 151.4
=================  ==============  ==============  ==============  ==============

Not run on these layouts: release-mode runs, which compare with the record
that these runs wrote, and ``make signoff`` from a clean checkout. The
slack table of the four runs is ``runs/signoff-14-slack.csv``, written by
``scripts/signoff_slack.py``.
