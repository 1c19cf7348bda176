signoff-15: make signoff --release from a clean checkout of 9c05d57
====================================================================

A fresh clone of commit 9c05d57, beside the lock folder and with an empty
``build/``, ran ``make signoff SIGNOFF_ARGS=--release NUM_CORES=14`` on a
machine that had just been started (15 cores, 47 GB), with nothing else
running. It rebuilt all three revisions from the RTL and ran the sign-off
command on all six levels. It ended with ``make signoff: not signed off``
and exit status 2 after 4 hours 53 minutes (21:51 UTC, 2026-12-23, to 02:44
UTC, 2026-12-24): five levels ended SIGNOFF PASS, and the reduced top's run
was killed by the kernel when the machine's memory ran out, so it gave no
verdict. The design is therefore not signed off by this run.

- 21:51 to 22:08: both revisions synthesized, laid out and streamed, and
  the counter ECO made on the reduced layouts and streamed
  (``NUM_CORES=14``). ``make check-rebuilt`` then found the four layouts of
  the base and reduced revisions byte for byte those of signoff-14 (16 of 16
  files as in ``runs/signoff-14-layouts.csv``).
- 22:08 to 23:47: the three partitions' release runs side by side at
  ``-j 5``: base ended at 23:35, reduced at 23:38, ECO at 23:47.
- Each top's release run at ``-j 5``, started once its own partition's run
  had ended: base 23:35 to 02:35, reduced from 23:38 (killed at about
  00:05), ECO 23:47 to 02:42.
- 23:47 to 00:05: the own checks of the three revisions, one after another,
  beside the three top runs.
- 02:42 to 02:44: pin and chain order comparisons of the reduced and ECO
  revisions against the one before.

The clone lay beside the lock folder, so every level ran the lock check,
and the record check compared every main figure with the level's rows of
``runs/signoff.csv`` (signoff-14 for the base and reduced revisions, eco-02
for the ECO revision). The excerpts below keep the lock, record and the
longest checks of each level, with the verdict line.

Partitions
----------

All three partitions ended SIGNOFF PASS in release mode, and all 19 record
items of each lay within their bars; every figure equals its recording
run's.

.. code-block:: text

   oduxc_port (base, port-23), 22:08 to 23:35
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3471 s
   PASS  gatesim      24 of 24 items passed, 4272 s
   PASS  mutants      2 of 2 items passed, 5219 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oduxc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   oduxc_port_reduced (reduced, port-r04), 22:08 to 23:38
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 349 s
   PASS  drc          3 of 3 items passed, 3465 s
   PASS  gatesim      24 of 24 items passed, 4636 s
   PASS  mutants      2 of 2 items passed, 5392 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oduxc_port_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults

   oduxc_port_eco (counter ECO, port-e01), 22:08 to 23:47
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 398 s
   PASS  drc          3 of 3 items passed, 3649 s
   PASS  gatesim      24 of 24 items passed, 4684 s
   PASS  mutants      2 of 2 items passed, 5888 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oduxc_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

=============================  =================  =================  =================
Figure                         Base               Reduced            ECO
=============================  =================  =================  =================
Setup, func and shift, SS      +22.4, +382.2 ps   +32.2, +417.8 ps   +32.2, +417.8 ps
Hold, FF                       +9.3 ps            +11.6 ps           +11.6 ps
Die area                       18,714 um2         18,210 um2         18,210 um2
Power on the workload          24.04 mW           24.16 mW           24.33 mW
IR drop, VDD and VSS           0.38%, 0.34%       0.41%, 0.54%       0.41%, 0.54%
Lines, branches                100%, 98.0%        100%, 98.0%        100%, 98.0%
Mutants, all and control       90%, 85%           90%, 85%           90%, 85%
ECO goals                                                            4 cells added,
                                                                     0 moved, 14 nets
=============================  =================  =================  =================

The mutant survivors are 5, 6, 18 (all) and 100, 105, 106 (control) at each
partition, as in signoff-14; 5 and 6 change only the macros' activity, which
the project's macro check catches (below).

Tops
----

The base and ECO tops ended SIGNOFF PASS in release mode, with every record
item within its bar and the levels check reading their own partition's
passing run of this build. Every figure equals its recording run's.

.. code-block:: text

   oduxc (base, top-32), 23:35 to 02:35
   PASS  lock         2 of 2 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 2275 s
   PASS  mutants      2 of 2 items passed, 9289 s
   PASS  drc          3 of 3 items passed, 10750 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oduxc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   oduxc_eco (counter ECO, top-e02), 23:47 to 02:42
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 236 s
   PASS  gatesim      24 of 24 items passed, 2582 s
   PASS  mutants      2 of 2 items passed, 10126 s
   PASS  drc          3 of 3 items passed, 10507 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oduxc_eco: 31 passed; not applicable: antenna, rebuilt, faults

=============================  ====================  ====================
Figure                         Base                  ECO
=============================  ====================  ====================
Setup, func and shift, SS      +43.5, +222.9 ps      +30.6, +235.5 ps
Hold, FF                       +11.7 ps              +11.9 ps
Die area                       204,879 um2           184,391 um2
Power, partitions counted      151.2 mW              152.9 mW
IR drop, VDD and VSS           1.43%, 1.37%          1.45%, 1.39%
Lines, branches                100%, 98.4%           100%, 98.4%
Mutants, all and control       86.7%, 90%            86.7%, 90%
ECO goals                                            2 cells added, 0 moved,
                                                     8 nets rerouted
=============================  ====================  ====================

The reduced top's run (top-r07) passed its first 23 checks, the last being
bench at 1,191 s, and was then killed with no verdict. The log of ``make
signoff`` and the kernel's log give the cause:

.. code-block:: text

   /bin/bash: line 3: 22849 Killed                  signoff run signoff/oduxc_reduced.toml -j 5 --release > build/logs/signoff_oduxc_reduced.log 2>&1
   Out of memory: Killed process 22849 (python3) total-vm:16241852kB, anon-rss:12170328kB, file-rss:16kB, shmem-rss:0kB, UID:0 pgtables:25168kB oom_score_adj:0

At that moment the three top runs held 11.9, 10.2 and 8.4 GB in their own
processes, and four layout processes of theirs and of the own checks 15.6
GB more, of the machine's 47 GB. The three tops had started within 11
minutes of each other, each in the first half hour of its run, with the own
checks beside them.

The reduced top's run was started again by hand in the same build at 01:10
(``signoff run signoff/oduxc_reduced.toml -j 5 --release``), beside the base
and ECO tops' later checks. By 03:17 it had passed 26 checks, gatesim, ir
and lvs among them, with DRC at 289 of its 376 windows and the mutants at
the control set; it was stopped then, unfinished, since it could not end
within the session's time. It gave no verdict, and it would not have been a
part of ``make signoff``'s verdict.

Memory of a top run
-------------------

The resident memory of each top run's process tree, read every 30 seconds
while the reduced top was run again beside the base and ECO tops' later
checks, reached 14 to 17 GB at several readings in the first 27 minutes of
the run (the design, equivalence, parasitics, power, bench and routing
checks) and stayed at 7.6 to 9.8 GB after them; with one top in its first half hour and two after it,
the machine held 24 to 34 GB. ``make signoff`` now starts the own checks
beside the partitions and each top at least 30 minutes after the one before
(commit 967c75f), which these readings put at about 37 GB at most; that
order has not yet been run in full.

Own checks
----------

The own checks of all three revisions passed on the routed views of this
checkout, 26 PASS lines each, with the figures of mend-01 (base and
reduced) and eco-02 (ECO). Excerpt of the base revision's log:

.. code-block:: text

   PASS utilization oduxc_port: 59.5% of the core, routed, against the routed limit of 60%
   PASS clock tree core_clk: insertion delay 425.1 ps at most (limit 650), skew 71.5 ps (limit 120, 114.4 ps with the early derate)
   PASS clock tree ring_clk: insertion delay 418.4 ps at most (limit 650), skew 31.7 ps (limit 120, 79.0 ps with the early derate)
   PASS flat timing func setup: worst slack +15.6 ps
   PASS flat timing func hold: worst slack +10.2 ps
   PASS flat timing shift setup: worst slack +221.5 ps
   PASS flat timing shift hold: worst slack +10.2 ps
   PASS scan shift oduxc_port: 11 chains, 12753 flops, every pattern bit at scan_out after the chain length with its parity
   PASS scan shift oduxc: 69 chains, 78029 flops, every pattern bit at scan_out after the chain length with its parity
   PASS macro check entries: 48 macros bound, 851532 macro writes and 392262 macro reads checked

The reduced and ECO revisions' logs give utilization 60.7% (limit 66%),
core_clk insertion delay 401.3 ps and skew 67.7 ps (113.9 ps with the early
derate), ring_clk 407.8 and 407.9 ps with skew 27.9 and 27.8 ps, flat setup
+26.0 ps (reduced) and +24.4 ps (ECO) in func and +245.7 ps in shift, flat
hold +12.2 ps, SLVT 8.2% and 14.8%, and the same scan shift, reset X and
macro check lines.

Comparisons of the revisions
----------------------------

.. code-block:: text

   PASS pin comparison oduxc_port: 688 pins, 688 shapes (south 262, west 41, east 17, north 368), north edge y 130.098 -> 126.588 um
   PASS pin comparison oduxc: 1771 pins, 1771 shapes (south 1572, west 176, east 0, north 23), north edge y 219.738 -> 197.760 um
   PASS chain order oduxc_port: 11 chains, 12753 flops in the same order
   PASS chain order oduxc: 3 chains, 1511 flops in the same order
   PASS pin comparison oduxc_port_eco: 688 pins, 688 shapes (south 262, west 41, east 17, north 368), north edge y 126.588 -> 126.588 um
   PASS pin comparison oduxc_eco: 1771 pins, 1771 shapes (south 1572, west 176, east 0, north 23), north edge y 197.760 -> 197.760 um
   PASS chain order oduxc_port: 11 chains, 12753 flops in the same order
   PASS chain order oduxc: 3 chains, 1511 flops in the same order
   make signoff: not signed off, see build/logs and signoff/pending

The first four compare the reduced revision with the base, the last four the
ECO revision with the reduced one.

Layouts
-------

``runs/signoff-15-layouts.csv`` holds the digests of all six layouts of this
build, written by ``scripts/layout_digest.py``; its 16 rows of the base and
reduced revisions equal those of ``runs/signoff-14-layouts.csv``.

Verdict
-------

Not signed off: five of the six levels ended SIGNOFF PASS in release mode in
one ``make signoff`` from a clean checkout of 9c05d57, with the own checks
and the comparisons passing, and the reduced top's run ended without a
verdict when memory ran out. Releases 1.0.2 and 1.1 are not named.
