handoff-02: constraints that stand alone, read as delivered
===========================================================

The hand-off of release 1.0 copied ``constraints/LEVEL.sdc``, which sources
the sign-off installation's helper by an absolute path and takes its mode
from ``SIGNOFF_MODE``, so the receiving side could not read it. ``make
handoff`` now writes ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc`` for both
levels from the routed layout, with the timer holding the project's
constraints at all three corners, and ends with the hand-off check, which
reads each SDC in a fresh timer session with the level's handed-off
netlist, SPEF, LEF and views, from an empty environment whose ``PATH`` holds
only ``/usr/bin`` and ``/bin``.

Three faults were met on the way, all in the working tree before the
clean-checkout run.

- The flow's own SPEF timed the base partition's setup at +28.4 ps against
  sign-off's +34.1 ps with the sign-off's own constraints. The flow extracts
  with the cut layers' resistance unset in the database, and the layout
  program's extraction with the kit's via resistances gave the same +28.4
  ps; its timer also read the sign-off's SPEF 1.0 ps worse. The hand-off SPEF
  is now extracted in OpenROAD from the routed DEF with the kit's rules and
  via resistances (``flow/handoff_extract.tcl``), and is byte for byte the
  sign-off's own SPEF apart from its header.
- In ``shift`` the partition showed 12,096 unconstrained endpoints and a
  hold slack 4.9 ps off sign-off's. The kit's clock gate cells carry a
  ``when`` condition on their clock arc, and with ``scan_en`` held by case
  analysis the timer passed no clock edge through them. The check reads a
  copy of the Liberty without that condition, as the sign-off's timing
  does, and the integration notes tell the receiving side to do the same.
- In ``shift`` the top's two reset bounds are equal, and the timer wrote
  them as one command, for which the SDC writer had no reason; it stopped
  with an error, as it must, and the reason was added.

The run
-------

In the fresh clone of 4c890dd in which CI run ci-08 had built all four
layouts (byte for byte signoff-13's, ``make check-rebuilt``), ``make -j3
handoff`` and ``make -j3 handoff REVISION=reduced`` ran side by side and
both exited 0, in 10 min 46 s and 11 min 15 s. Each wrote the views of both
levels, the SDC of each mode and ``handoff_check.txt``. The eight SDCs are
byte for byte those written in the working tree. The check's lines for the
base revision:

.. code-block:: text

   PASS handoff oduxc_port func slow: setup +34.06 ps (sign-off +34.06), hold +24.33 ps (sign-off +24.33), ...
   PASS handoff oduxc_port shift fast: setup +555.27 ps (sign-off +555.27), hold +10.88 ps (sign-off +10.88), ...
   PASS handoff oduxc func slow: setup +31.93 ps (sign-off +31.93), hold +28.09 ps (sign-off +28.09), ...
   PASS handoff oduxc shift slow: setup +212.55 ps (sign-off +212.89), hold +28.09 ps (sign-off +28.09), ...
   PASS handoff check base: 12 of 12 readings within 2 ps of sign-off's slack

The table gives the largest difference from sign-off's slack over the three
corners of each level, mode and revision, and, in parentheses, the largest
at the corners that sign-off's verdict rests on (setup at slow, hold at
fast). Every reading matched every constraint to an object and left no
endpoint unconstrained.

==========  =========  =====  ================  ================
Revision    Level      Mode   Setup             Hold
==========  =========  =====  ================  ================
base        partition  func   1.23 ps (0)       0 (0)
base        partition  shift  0 (0)             0 (0)
base        top        func   0.12 ps (0)       0 (0)
base        top        shift  0.34 ps (0.34)    0 (0)
reduced     partition  func   1.19 ps (0)       0 (0)
reduced     partition  shift  0.01 ps (0.01)    2.00 ps (0.26)
reduced     top        func   0.44 ps (0)       0 (0)
reduced     top        shift  0.23 ps (0.14)    0 (0)
==========  =========  =====  ================  ================

The differences come from the port budgets' reference register. Sign-off
picks, in each corner's session, the register nearest that corner's mean
arrival, while an SDC for all corners names one register, the nearest at
all three together, up to about 2 ps from a single corner's mean. The
largest, 2.00 ps on the reduced partition's shift hold at the slow corner,
sits on the check's limit; at the fast corner, where hold is signed off, it
is 0.26 ps.

Both faulty inputs were refused in both clones: an SDC naming the port
``rx_bogus`` (an unmatched constraint, 14,120 unconstrained endpoints and
setup 60 ps from sign-off's), and the project's own constraints (40
commands that are not SDC, among them ``source``, and 32 that read
variables).

Not run: a timer of the receiving side other than OpenSTA in OpenROAD, and
any reading of the SDCs with the layout program's timer.
