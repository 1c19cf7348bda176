signoff-04: full sign-off of the rebuilt partition
===================================================

The sign-off command was run in full on the routed partition of port-20
(scan_en tree repaired before routing), with the bench of commit f0b6316.
The verdict was SIGNOFF OPEN: 27 checks passed and the mutant item, listed
in ``signoff/pending``, stayed open. The electrical item that was open in
signoff-03 passed, and its pending row was removed.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 434 s
   PASS  slack        36 of 36 items passed, 447 s
   PASS  lvs          7 of 7 items passed, 477 s
   PASS  bench        16 of 16 items passed, 1539 s
   PASS  coverage     3 of 3 items passed, 1595 s
   PASS  drc          3 of 3 items passed, 2163 s
   PASS  ir           2 of 2 items passed, 2321 s
   PASS  gatesim      24 of 24 items passed, 2404 s
   OPEN  mutants      1 of 2 items passed, 2940 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN oduxc_port (not signed off): 27 passed; open: mutants

The figures of the run follow, from its report.

==================================  ===================================
Figure                              Value
==================================  ===================================
Setup slack, func, SS               +22.2 ps (shift +365.6 ps)
Hold slack, func, FF                +11.1 ps (shift +11.1 ps)
Clock latency, skew, port skew      192.7 ps, 29.0 ps, 15.2 ps
Power on the workload               23.9 mW, 13.6 mW of it in the macros
Static IR drop                      0.56% (3.9 mV), limit 1.0%
Placed cells, utilization           51,933, 53.6%
Die and core area                   20,655.7 um2 and 20,346.4 um2
Coverage, lines and branches        100% and 98.0%
Mutants, all and control            80% (24 of 30) and 85% (17 of 20)
==================================  ===================================

The six surviving mutants of the first draw are the same as in
signoff-03: a buffer write enable held high (stuff words written where
the next data word overwrites them), reads on every request (the data of
stuff requests, which the remapper never uses), the reset values of two
tributaries' write pointer and lap bit (readers take the pointer from
the writer, so only the difference counts), a residue clamp at a bound
where both sides give 0, and a register read sampled one core cycle
early, which differs only when the register changes in that cycle. No
run that the ports allow was found to show them. The bench has since
changed its data words and extra runs at the top (3ad58cd); those
changes reach none of these six, and the partition's function checks
were not run again on them.
