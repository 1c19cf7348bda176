signoff-11: make signoff --release from a clean checkout of a3d2a2d
====================================================================

A fresh clone of commit a3d2a2d, with an empty ``build/``, ran ``make
signoff SIGNOFF_ARGS=--release`` (the four-way schedule of 37f5cc6: both
partitions at ``-j 3`` and both tops at ``-j 5``, all started together).
It ended without a sign-off: no level ended SIGNOFF PASS in it. What it
showed, in the order it happened:

Rebuild
-------

Both revisions were synthesized, laid out and streamed in 25 minutes
(NUM_CORES=8). The final DEF and Verilog of all four levels have the same
checksums as those of the working build (port-22, top-31, port-r03,
top-r06), so the layouts of signoff-07 to signoff-10 rebuild exactly.

Memory
------

About an hour in, the kernel's out-of-memory killer stopped the reduced
top's run (its process held 9.1 GB) after the placement check: four runs
at once need more than the machine's 47 GB. A second start of that run
beside the other three was stopped the same way 20 minutes later, and the
kernel then also stopped the two shells in which ``make signoff`` would
have run the own checks after each partition. The own checks of both
revisions and the pin comparison were therefore run by hand in the same
checkout, and passed (project-checks-07). Commit 43673e9 starts the
reduced top only once both partitions' runs have ended; that schedule has
not yet run in full.

Partitions
----------

Both partitions' release runs failed one check, gatesim: the entries run
of the bench, which after e840510 carries every port (168,000 cycles),
gave no verdict within the 20-minute time-out on the final netlist from
any of the four starts, with 21 processes sharing 15 cores. On the
synthesized netlist the same runs passed in 483 to 735 s. Every other
check that had ended passed; the runs were stopped after the failure, in
the mutants check, to free the cores. The lock check is N/A in the clone,
which has no lock folder beside it; it passes in the working tree. Its
line is left out of the excerpts below, in every run of this record.

Base partition (port-22 layout):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 82 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  size         2 of 2 items passed, 106 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  structure    6 of 6 items passed, 122 s
   PASS  lvs          7 of 7 items passed, 645 s
   PASS  macros       7 of 7 items passed, 669 s
   PASS  equiv        6 of 6 items passed, 1305 s
   PASS  routing      6 of 6 items passed, 1700 s
   PASS  crossings    6 of 6 items passed, 1952 s
   PASS  bench        16 of 16 items passed, 3220 s
   PASS  electrical   13 of 13 items passed, 3573 s
   PASS  parasitics   3 of 3 items passed, 3575 s
   PASS  slack        36 of 36 items passed, 3583 s
   PASS  coverage     3 of 3 items passed, 3584 s
   PASS  corners      11 of 11 items passed, 3584 s
   PASS  power        4 of 4 items passed, 3602 s
   PASS  ir           2 of 2 items passed, 4185 s
   PASS  rtl          6 of 6 items passed, 5584 s
   PASS  exceptions   3 of 3 items passed, 7099 s
   PASS  constrained  19 of 19 items passed, 7100 s
   PASS  clocks       16 of 16 items passed, 7100 s
   PASS  sdc          21 of 21 items passed, 7103 s
   PASS  drc          3 of 3 items passed, 7596 s
   FAIL  gatesim      23 of 24 items passed, 11012 s
           fail final/test=entries: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes

Reduced partition (port-r03 layout):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 102 s
   PASS  grid         7 of 7 items passed, 113 s
   PASS  size         2 of 2 items passed, 141 s
   PASS  design       14 of 14 items passed, 144 s
   PASS  structure    6 of 6 items passed, 157 s
   PASS  frozen       3 of 3 items passed, 446 s
   PASS  lvs          7 of 7 items passed, 586 s
   PASS  crossings    6 of 6 items passed, 1661 s
   PASS  equiv        6 of 6 items passed, 1730 s
   PASS  macros       7 of 7 items passed, 1786 s
   PASS  rtl          6 of 6 items passed, 3231 s
   PASS  bench        16 of 16 items passed, 3396 s
   PASS  electrical   13 of 13 items passed, 4080 s
   PASS  parasitics   3 of 3 items passed, 4083 s
   PASS  slack        36 of 36 items passed, 4090 s
   PASS  corners      11 of 11 items passed, 4091 s
   PASS  power        4 of 4 items passed, 4310 s
   PASS  routing      6 of 6 items passed, 4444 s
   PASS  coverage     3 of 3 items passed, 5327 s
   PASS  ir           2 of 2 items passed, 5573 s
   PASS  drc          3 of 3 items passed, 7110 s
   PASS  exceptions   3 of 3 items passed, 9362 s
   PASS  constrained  19 of 19 items passed, 9364 s
   PASS  clocks       16 of 16 items passed, 9364 s
   PASS  sdc          21 of 21 items passed, 9366 s
   FAIL  gatesim      23 of 24 items passed, 11668 s

Cause and fix (b28792b): the partition holds ``u_port0`` alone, so its
entries run does not need the other ports' entries. Its configuration now
runs ``+test=entries +source=3 +output=0 +others=1``: port 0's egress
through the whole single-pair sequence and port 0's ingress in the second
half (93,000 cycles, 36 s in RTL). ``patience = 2`` doubles the
partition's time-outs. The top's entries run is unchanged.

Reduced top (top-r06 layout)
----------------------------

The third start of its release run, by hand at 05:05 in the same checkout
(``signoff run signoff/oduxc_reduced.toml -j 10 --release``, at low
priority), had passed the checks below when it was stopped at 06:40: its
levels check could no longer pass, since the reduced partition's run had
failed, and the cores were needed. DRC (155 of 376 windows), IR, mutants,
levels and goals did not end.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 124 s
   PASS  structure    6 of 6 items passed, 133 s
   PASS  design       14 of 14 items passed, 160 s
   PASS  placement    4 of 4 items passed, 197 s
   PASS  equiv        6 of 6 items passed, 258 s
   PASS  parasitics   3 of 3 items passed, 266 s
   PASS  electrical   13 of 13 items passed, 268 s
   PASS  slack        36 of 36 items passed, 270 s
   PASS  frozen       3 of 3 items passed, 278 s
   PASS  corners      11 of 11 items passed, 278 s
   PASS  crossings    8 of 8 items passed, 483 s
   PASS  grid         7 of 7 items passed, 1169 s
   PASS  macros       7 of 7 items passed, 1354 s
   PASS  coverage     3 of 3 items passed, 1453 s
   PASS  bench        16 of 16 items passed, 1453 s
   PASS  rtl          6 of 6 items passed, 1513 s
   PASS  clocks       16 of 16 items passed, 1532 s
   PASS  exceptions   3 of 3 items passed, 1532 s
   PASS  constrained  19 of 19 items passed, 1533 s
   PASS  sdc          21 of 21 items passed, 1551 s
   PASS  gatesim      24 of 24 items passed, 1647 s
   PASS  routing      6 of 6 items passed, 2093 s
   PASS  lvs          7 of 7 items passed, 2579 s

Base top (top-31 layout)
------------------------

Its release run ran to the end and ended SIGNOFF FAIL with 27 checks
passed. Both failures come from the partition: ``levels`` found no passing
run of the partition on the GDS the top uses, and ``record`` read 6.6 mW of
power against the recorded 150.9 mW, since without the partition's run the
top counts only its own power (the note of the power check says so). DRC,
LVS, IR, the mutants (by the design's bench alone: 26 of 30 and 18 of 20,
86.7% and 90%), coverage (100% and 98.4%) and every timing check passed.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 93 s
   PASS  structure    6 of 6 items passed, 105 s
   PASS  design       14 of 14 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 285 s
   PASS  crossings    8 of 8 items passed, 365 s
   PASS  placement    4 of 4 items passed, 423 s
   PASS  parasitics   3 of 3 items passed, 508 s
   PASS  electrical   13 of 13 items passed, 509 s
   PASS  slack        36 of 36 items passed, 510 s
   PASS  corners      11 of 11 items passed, 511 s
   PASS  rtl          6 of 6 items passed, 769 s
   PASS  grid         7 of 7 items passed, 962 s
   PASS  clocks       16 of 16 items passed, 1099 s
   PASS  constrained  19 of 19 items passed, 1100 s
   PASS  exceptions   3 of 3 items passed, 1100 s
   PASS  sdc          21 of 21 items passed, 1106 s
   PASS  power        4 of 4 items passed, 1298 s
   PASS  macros       7 of 7 items passed, 1396 s
   PASS  bench        16 of 16 items passed, 1459 s
   PASS  coverage     3 of 3 items passed, 1865 s
   PASS  lvs          7 of 7 items passed, 2008 s
   PASS  ir           2 of 2 items passed, 2097 s
   PASS  routing      6 of 6 items passed, 2244 s
   PASS  gatesim      24 of 24 items passed, 2329 s
   PASS  mutants      2 of 2 items passed, 12877 s
   PASS  drc          3 of 3 items passed, 14930 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       18 of 19 items passed, 0 s
   SIGNOFF FAIL oduxc (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults
           fail oduxc_port: no run of its own has judged this GDS; see 'signoff help levels'
           fail power_mw: 6.6042, recorded as 150.9 (within 3.02)

Its mutants check named the survivors 5, 10, 12 and 20 (all) and 98 and
108 (control), the same as in signoff-08 with the extra runs.

End of the command
------------------

``make signoff`` then ran the pin comparison, which passed, and ended:

.. code-block:: text

   make signoff: not signed off, see build/logs and signoff/pending
   make: *** [Makefile:379: signoff] Error 1
