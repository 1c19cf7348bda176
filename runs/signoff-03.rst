signoff-03: full sign-off of the routed partition
==================================================

The sign-off command was run in full on the routed partition of port-19
(commit 3b7d0b3, bench with its entries run), with ``--record``, which wrote
``runs/signoff.csv``. The verdict was SIGNOFF OPEN: 25 checks passed and the
two that failed are listed in ``signoff/pending``.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 12 pins over; worst rebuffer7455/A 0.3591 ns (at most 0.32)
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught
   SIGNOFF OPEN oduxc_port (not signed off): 25 passed; open: mutants, electrical

The main figures of the run follow.

==================================  ===================================
Figure                              Value
==================================  ===================================
Setup slack, func, SS               +31.6 ps (shift +366.1 ps)
Hold slack, func, FF                +11.1 ps (shift +11.1 ps)
Clock latency, skew, port skew      192.9 ps, 27.9 ps, 14.3 ps
Power on the workload               23.9 mW, 13.6 mW of it in the macros
Static IR drop                      0.58% (4.1 mV), limit 1.0%
Synthesized cells                   43,570
Die area                            20,655.7 um2
Wire length                         419,810 um
==================================  ===================================

The IR drop is fed over the partition's 27 M6 pin shapes of each supply
with ideal supplies, as the partition's share of the 3% per rail. The
top has had no full run.
