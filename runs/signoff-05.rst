signoff-05: first full sign-off of the top
==========================================

The sign-off command was run in full on the routed top of top-27 (commit
2058274), with ``--record``, which wrote ``runs/signoff.csv``. The verdict
was SIGNOFF FAIL: 26 checks passed, rtl and drc failed, and levels stayed
open on the partition.

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 95 s
   PASS  bench        16 of 16 items passed, 458 s
   PASS  electrical   13 of 13 items passed, 738 s
   PASS  slack        36 of 36 items passed, 739 s
   PASS  coverage     3 of 3 items passed, 769 s
   PASS  gatesim      24 of 24 items passed, 1121 s
   FAIL  rtl          5 of 6 items passed, 1177 s
           fail registers: 12 of 1504 registers' next states differ from the RTL: u_xbar.pending_valid[1][0], ...
   PASS  ir           2 of 2 items passed, 1453 s
   PASS  lvs          7 of 7 items passed, 1478 s
   PASS  mutants      2 of 2 items passed, 6089 s
   FAIL  drc          3 of 4 items passed, 6878 s
           fail rule/V6.S.1-2-3: 60353 of 'Min. spacing between V6 : 45nm' at (522.34, 162.81) in oduxc, ...
   OPEN  levels       0 of 1 items passed, 0 s
           fail oduxc_port: no run of its own has judged this GDS
   SIGNOFF FAIL oduxc (not signed off): 26 passed; failed: rtl, drc; open: levels

The figures of the run follow, from its report.

==================================  ===================================
Figure                              Value
==================================  ===================================
Setup slack, func, SS               +16.8 ps (shift +226.1 ps)
Hold slack, func, FF                +10.4 ps (shift +10.4 ps)
Clock latency, skew, port skew      386.7 ps, 29.8 ps, 16.9 ps
Power of the top on the workload    6.5 mW
Static IR drop                      0.60% (4.2 mV), limit 2.0%
Placed cells, utilization           25,449, 60.9% of the core
Coverage, lines and branches        100% and 98.4%
Mutants, all and control            86.7% (26 of 30) and 90% (18 of 20)
==================================  ===================================

The slack is read against the budgets alone, without the layout's port
margins. The mutants met both bars with every port's entries exercised
and the data words mixed with their count; the survivors are a crossbar
arbitration case that only a page bypassing the calendar check reaches,
bit 9 of a port's counter read-back (512 events), a bank's write clock
enabled on every slot, whose writes still follow the write enable, and a
request flag held high in one port's line pipeline.

Causes and fixes:

* rtl: the twelve crossbar pipeline registers keep their names in both
  netlists, the equivalence check proves the routed top equal to the RTL (equiv-02) and
  gatesim passes every run from random starts. They are listed under
  ``[[retimed]]`` in the top's configuration, with that reason; the rtl
  check then passed alone (6 of 6 items, 55 s).
* drc: the top's grid stacks M2 to M7 under each M7 strap, and pdngen
  packed the V6 cuts of those stacks 34 nm apart against the rule's
  45 nm. The stack now has a cut pitch of 78 nm (``flow/oduxc/pdn.tcl``).
* levels: the partition's run (signoff-04) is OPEN on its mutants, and
  the partition's GDS was streamed again after that run by a later
  route step with the same netlist, so its run no longer matches the GDS.
