release-02: release run of the base partition with the shorter entries run
==========================================================================

``signoff run signoff/oduxc_port.toml -j 9 --release`` ran on the working
build's port-22 layout (byte for byte the clean checkout's, signoff-11)
with the configuration and bench of b28792b: the partition's entries run
``+test=entries +source=3 +output=0 +others=1`` and ``patience = 2``. The
machine also ran the base top's release run (``-j 5``). It ended SIGNOFF
PASS with 29 checks passed; the record check found every main figure
within 2% of ``runs/signoff.csv``. Gatesim, which timed out in signoff-11,
passed all 24 items. Mutants by the design's bench alone: 26 of 30 and 17
of 20 (86.7% and 85%); coverage 99.4% of lines and 97.7% of branches; the
bench's twelve runs took 91 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 70 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  size         2 of 2 items passed, 92 s
   PASS  structure    6 of 6 items passed, 108 s
   PASS  macros       7 of 7 items passed, 238 s
   PASS  lvs          7 of 7 items passed, 525 s
   PASS  electrical   13 of 13 items passed, 541 s
   PASS  parasitics   3 of 3 items passed, 545 s
   PASS  slack        36 of 36 items passed, 551 s
   PASS  corners      11 of 11 items passed, 553 s
   PASS  crossings    6 of 6 items passed, 636 s
   PASS  coverage     3 of 3 items passed, 722 s
   PASS  equiv        6 of 6 items passed, 730 s
   PASS  bench        16 of 16 items passed, 1640 s
   PASS  routing      6 of 6 items passed, 1774 s
   PASS  drc          3 of 3 items passed, 2064 s
   PASS  rtl          6 of 6 items passed, 2070 s
   PASS  exceptions   3 of 3 items passed, 2381 s
   PASS  constrained  19 of 19 items passed, 2382 s
   PASS  clocks       16 of 16 items passed, 2382 s
   PASS  sdc          21 of 21 items passed, 2383 s
   PASS  power        4 of 4 items passed, 2410 s
   PASS  ir           2 of 2 items passed, 2559 s
   PASS  gatesim      24 of 24 items passed, 2609 s
   PASS  mutants      2 of 2 items passed, 3127 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oduxc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutants check named the survivors 5, 6, 18 and 28 (all) and 100 and
105 (control). Survivors 5 and 6 change only the buffer macros' activity,
which the project's macro check catches (make check-macro).

This run is no sign-off of the partition inside the top: the tops read
their partition's run in ``build/signoff/oduxc_port``, and the base top's
release run (signoff-11) ended before this one.
