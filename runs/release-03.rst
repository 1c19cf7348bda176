release-03: release runs against signoff-14's record
====================================================

A clean clone of commit 9776837, with ``build/`` linked to the build that
holds the four layouts of the RTL of 8621a9e (port-23, top-32, port-r04 and
top-r07, the digests of ``runs/signoff-14-layouts.csv``), ran the sign-off
command in full with ``--release`` on each level. The clone lies beside the
lock folder, so the lock check ran, and the record check compared every main
figure with signoff-14's rows of ``runs/signoff.csv``.

- 03:53 to 05:29 UTC, 2026-12-23: both partitions side by side at ``-j 6``,
  beside the counter ECO's layout runs and checks (eco-02).
- 05:29 to 08:14: the base top at ``-j 7``, after its partition's run had
  passed, beside the ECO's sign-off runs.

The reduced top's release run was not made: the ECO's runs took the
machine's other cores, and it would have ended after this record was
written.

Partitions
----------

Both ended SIGNOFF PASS, the base partition with 29 checks and the reduced
one with 30 (its frozen check included). Every figure equals signoff-14's:
setup +22.4 and +32.2 ps (func, SS), hold +9.3 and +11.6 ps (FF), power
24.04 and 24.16 mW, IR drop 0.383% and 0.541% at most. Coverage is 100% of
lines and 98.0% of branches at both, and the bench catches 27 of 30 drawn
mutants and 17 of 20 in control logic (90% and 85%). The bench's twelve runs,
gatesim's 24 items and the mutants took 5,726 s at the base partition and
5,590 s at the reduced one, about 15 minutes more than signoff-14's at
``-j 7``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 643 s
   PASS  bench        16 of 16 items passed, 1192 s
   PASS  slack        36 of 36 items passed, 1389 s
   PASS  drc          3 of 3 items passed, 3189 s
   PASS  ir           2 of 2 items passed, 3430 s
   PASS  gatesim      24 of 24 items passed, 5423 s
   PASS  mutants      2 of 2 items passed, 5726 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oduxc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       3 of 3 items passed, 371 s
   PASS  gatesim      24 of 24 items passed, 5133 s
   PASS  mutants      2 of 2 items passed, 5590 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oduxc_port_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults

Base top
--------

SIGNOFF PASS with 30 checks, among them lock, levels (the base partition's
release run above) and record, whose 19 items were all within 2% of
signoff-14's figures. Setup +43.5 ps (func, SS), hold +11.7 ps (FF), power
151.2 mW with the partitions' runs counted, IR drop 1.43% (VDD) and 1.37%
(VSS), lines 100% and branches 98.4%, mutants 26 of 30 and 18 of 20 (86.7%
and 90%, two more proved equivalent). The run took 9,909 s against
signoff-14's 8,012 s, the difference in DRC and mutants, which ran beside
two other sign-off runs.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  bench        16 of 16 items passed, 798 s
   PASS  gatesim      24 of 24 items passed, 1289 s
   PASS  ir           2 of 2 items passed, 2043 s
   PASS  mutants      2 of 2 items passed, 9057 s
   PASS  drc          3 of 3 items passed, 9909 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oduxc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
