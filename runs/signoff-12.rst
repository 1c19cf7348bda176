signoff-12: make signoff --release from a clean checkout of e7512a9
====================================================================

A fresh clone of commit e7512a9, with an empty ``build/``, ran ``make
signoff SIGNOFF_ARGS=--release`` with the schedule of 43673e9: both
partitions and the base top started together (partitions at ``-j 7``, the
base top at ``-j 5``), the reduced top once both partitions had ended. It
ended without a sign-off of the tops: both partitions ended SIGNOFF PASS,
the base top's run was stopped, and the machine was shut down while the
two tops ran. The run's logs were lost with the machine; the figures below
are those read from its logs while it ran, and no longer excerpt can be
given.

Rebuild
-------

Both revisions were synthesized, laid out and streamed in 25 minutes
(NUM_CORES=8). The final DEF and Verilog of all four levels had the same
checksums as those of the working build, so the layouts port-22, top-31,
port-r03 and top-r06 rebuild exactly from that commit.

Partitions
----------

Both partitions' release runs ended SIGNOFF PASS, each with the record
check finding all 19 main figures within its tolerance of
``runs/signoff.csv``:

- Base partition (port-22): 28 checks passed (the lock check is N/A in a
  clone, which has no lock folder beside it), power 24.048 mW, die area
  18,714 um2, cell area 8,531.6 um2; drc ended at 5,794 s and gatesim at
  6,755 s.
- Reduced partition (port-r03): 29 checks passed (frozen included), power
  23.379 mW, die area 18,210 um2; gatesim ended at 7,212 s.

Both ran slower than release-02 (3,127 s in all at ``-j 9``) because
three runs shared the 15 cores for the first 55 minutes.

Base top
--------

The base top's run had passed 27 checks when its power check counted each
partition with Liberty and the configuration's macro power only (6.6 mW
in all, against 150.9 mW in ``runs/signoff.csv``): a top counts each
partition with the power of that partition's own finished run, and the
partition's run had not ended. The record check would have failed on it,
so the run was stopped by hand about 55 minutes in. A separate ``--only
power`` run on the same layout, started before the partition's run ended,
gave the same 6.6 mW with the note that the partition's power is only
what Liberty and the macro power state, which confirms the cause.

Fix (a64ab51): ``make signoff`` now starts each top only once its own
partition's run has ended, both tops at ``-j 6``, and the own checks once
both partitions have ended.

Tops after the partitions
-------------------------

Once both partitions had ended, the reduced top's run (``-j 7``) and the
project's own checks started from ``make signoff``, and the base top's run
(``-j 7``) was started by hand in the same checkout. About ten minutes
later the machine was shut down, which ended both runs before any verdict.
Neither top has a result from this run.

Verdict
-------

Not signed off: both partitions ended SIGNOFF PASS at release from a clean
checkout; neither top ended a run; ``make signoff`` did not end.
