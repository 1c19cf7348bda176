signoff-10: sign-off of the reduced top on top-r06 (not finished)
=================================================================

The sign-off command was started in full on top-r06, the reduced revision's
top laid out from the base revision's scan-inserted netlist on the reduced
partitions of port-r03 (commit 22437be), with ``-j 5 --record``. Its levels
check reads the reduced partition's run signoff-09 through the macro's
report. When the records of this commit were written the run had passed the
checks below and was still running DRC (193 of 376 windows) and the mutants;
IR, power, levels and goals were still to come. It is no verdict.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 124 s
   PASS  structure    6 of 6 items passed, 133 s
   PASS  design       14 of 14 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  frozen       3 of 3 items passed, 239 s
   PASS  placement    4 of 4 items passed, 275 s
   PASS  crossings    8 of 8 items passed, 515 s
   PASS  parasitics   3 of 3 items passed, 757 s
   PASS  electrical   13 of 13 items passed, 994 s
   PASS  rtl          6 of 6 items passed, 1006 s
   PASS  slack        36 of 36 items passed, 1051 s
   PASS  corners      11 of 11 items passed, 1051 s
   PASS  grid         7 of 7 items passed, 1218 s
   PASS  clocks       16 of 16 items passed, 1366 s
   PASS  exceptions   3 of 3 items passed, 1368 s
   PASS  constrained  19 of 19 items passed, 1368 s
   PASS  sdc          21 of 21 items passed, 1390 s
   PASS  macros       7 of 7 items passed, 1420 s
   PASS  bench        16 of 16 items passed, 1429 s
   PASS  coverage     3 of 3 items passed, 1657 s
   PASS  routing      6 of 6 items passed, 1929 s
   PASS  lvs          7 of 7 items passed, 2089 s
   PASS  gatesim      24 of 24 items passed, 2419 s

The frozen check holds the reduced top's logic, ports and pin order to the
scan-inserted netlist, and the rtl check pairs every register with the RTL.
The flow's figures for this layout are +29.2 ps setup and +12.4 ps hold, and
timed flat with the reduced partitions +20.9 ps and +10.4 ps
(project-checks-06).

Record row of the reduced top (commit of this paragraph)
---------------------------------------------------------

A release run compares its figures with ``runs/signoff.csv``, and no run
can both record and release. The reduced top's row was therefore written
by a run of its own on the same top-r06 layout:
``signoff run signoff/oduxc_reduced.toml --only design,bench,structure,size,placement,slack,corners,power,routing,exceptions,constrained,clocks,sdc,electrical,parasitics --record -j 8``.
It ended SIGNOFF PARTIAL (no verdict) with those 15 checks passed and
wrote 17 figures:

.. code-block:: text

   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    6 of 6 items passed, 59 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  placement    4 of 4 items passed, 98 s
   PASS  electrical   13 of 13 items passed, 151 s
   PASS  parasitics   3 of 3 items passed, 151 s
   PASS  slack        36 of 36 items passed, 151 s
   PASS  corners      11 of 11 items passed, 152 s
   PASS  bench        16 of 16 items passed, 350 s
   PASS  power        4 of 4 items passed, 378 s
   PASS  clocks       16 of 16 items passed, 476 s
   PASS  exceptions   3 of 3 items passed, 476 s
   PASS  constrained  19 of 19 items passed, 476 s
   PASS  sdc          21 of 21 items passed, 480 s
   PASS  routing      6 of 6 items passed, 771 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=6897 die_area_um2=1.8439e+05 core_area_um2=1.818e+05
   cell_area_um2=2666.7 wire_length_um=6.983e+05 power_mw=147 period_ns=0.714
   setup_slack_ns=0.03398 hold_slack_ns=0.011922 timed_endpoints=11849
   exceptions=11 excepted_endpoints=298 max_delays_ns=19.142

The rebuilt layouts of a clean checkout are byte for byte those of the
working build (6_final.def and 6_final.v of all four levels have the same
checksums), so the row also stands for the clean checkout's layouts.
