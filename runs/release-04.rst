release-04: release runs of the reduced top and the ECO levels
==============================================================

Clean clones of commit 1671ab3 with ``build/`` linked to the build that holds
the layouts of release-03 and eco-02 (port-r04 and top-r07; port-e01 and
top-e02) ran the sign-off command in full with ``--release``. Each clone lay
beside the lock folder, so the lock check ran, and the record check compared
every main figure with the level's rows of ``runs/signoff.csv``.

ECO partition
-------------

``signoff run signoff/oduxc_port_eco.toml -j 7 --release --out
build/signoff/oduxc_port_eco.rel``, 14:40 to 16:13 UTC, 2026-12-23, beside
the ECO top's recording run (eco-02). It wrote to a folder of its own, so
that the top's run kept reading the partition's passing recording run at
``build/signoff/oduxc_port_eco``.

It ended SIGNOFF PASS with 30 checks, lock and record among them; the 19
record items lay within their bars of eco-02's rows. Every figure equals the
recording run's: setup +32.2 ps (func, SS) and +417.8 ps (shift), hold
+11.6 ps (FF), power 24.33 mW, IR drop 0.541% at most, lines 100% and
branches 98.0%, mutants 90% and 85% in control logic. Goals: 4 cells added,
14 nets rerouted.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 309 s
   PASS  slack        36 of 36 items passed, 398 s
   PASS  equiv        6 of 6 items passed, 1610 s
   PASS  drc          3 of 3 items passed, 1958 s
   PASS  bench        16 of 16 items passed, 2028 s
   PASS  gatesim      24 of 24 items passed, 4084 s
   PASS  mutants      2 of 2 items passed, 4653 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oduxc_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Reduced top
-----------

``signoff run signoff/oduxc_reduced.toml -j 7 --release``, 16:22 to 18:23
UTC, beside the ECO top's runs, with the reduced partition's release run of
release-03 at ``build/signoff/oduxc_port_reduced``.

It ended SIGNOFF PASS with 31 checks, among them lock, frozen, levels and
record, whose 19 items were all within their bars of signoff-14's rows.
Setup +30.6 ps (func, SS) and +235.5 ps (shift), hold +11.9 ps (FF), power
151.4 mW with the partitions' runs counted, IR drop 1.44% at most, lines
100% and branches 98.4%, mutants 26 of 30 and 18 of 20 (86.7% and 90%).
With this run every level of both revisions of the mended RTL has ended
SIGNOFF PASS in a release run against signoff-14's record (release-03 and
this record).

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 387 s
   PASS  bench        16 of 16 items passed, 856 s
   PASS  gatesim      24 of 24 items passed, 1025 s
   PASS  ir           2 of 2 items passed, 1850 s
   PASS  drc          3 of 3 items passed, 7186 s
   PASS  mutants      2 of 2 items passed, 7284 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oduxc_reduced: 31 passed; not applicable: antenna, rebuilt, faults

ECO top
-------

``signoff run signoff/oduxc_eco.toml -j 7 --release --out
build/signoff/oduxc_eco.rel``, 16:43 to 18:56 UTC, beside the reduced top's
release run, after the ECO top's passing recording run (eco-02) had written
its record, with the ECO partition's passing recording run at
``build/signoff/oduxc_port_eco``. Its own folder kept the recording run's
report, from which ``runs/eco-02-slack.csv`` is written.

It ended SIGNOFF PASS with 31 checks, among them lock, frozen, levels, goals
(2 cells added, 8 nets rerouted) and record, whose 19 items were all within
their bars of eco-02's rows. Every figure equals the recording run's: setup
+30.6 ps (func, SS) and +235.5 ps (shift), hold +11.9 ps (FF), power
152.9 mW, IR drop 1.45% at most, lines 100% and branches 98.4%, mutants
86.7% and 90%.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  frozen       5 of 5 items passed, 245 s
   PASS  bench        16 of 16 items passed, 817 s
   PASS  gatesim      24 of 24 items passed, 1090 s
   PASS  ir           2 of 2 items passed, 1542 s
   PASS  drc          3 of 3 items passed, 7530 s
   PASS  mutants      2 of 2 items passed, 8004 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oduxc_eco: 31 passed; not applicable: antenna, rebuilt, faults

What these runs do not show
---------------------------

Each level was signed off in a run of its own on layouts built earlier in
the shared build, not by one ``make signoff`` from a clean checkout, which
rebuilds every level to GDS and signs all six off in one run. That run was
not made: its estimate of 6 to 7 hours, with the ECO's two runs after the
base top, exceeds what the machine's session allows beside the records.
The rebuild from the checkout was last shown by CI, which builds all four
layouts and the ECO and compares the four with the digests of
``runs/signoff-14-layouts.csv``.
