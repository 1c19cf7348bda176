signoff-02: first full sign-off runs of the routed partition
=============================================================

The sign-off command was run in full on the routed partition twice. The
first run (07:31) took the layout of port-10 with RTL 6408012's
predecessor; the second (08:51) took port-18 with RTL 571e234, and was
stopped after its electrical check failed, so that the layout could be
repaired. The top has had no full run yet.

The first run ended SIGNOFF FAIL with 23 checks passed, among them
placement, grid, macros, size, equiv, rtl, gatesim, lvs, drc, routing,
parasitics, slack, clocks, electrical, corners, sdc, constrained,
exceptions, power and ir. These failed:

.. code-block:: text

   FAIL  structure    fail unread_input: ... cal_slot[6]
   FAIL  crossings    fail unlisted/func: 62 crossings with no [[crossing]] entry
   FAIL  coverage     fail branches: 86.242 % (at least 90), 257 of 298 covered
   FAIL  mutants      fail all: 40 % (at least 85), 12 of 30 caught
                      fail control: 20 % (at least 70), 4 of 20 caught
   ERROR record       runs/signoff.csv does not exist yet

The unread slot bit was answered in the RTL (a slot of T or more reads as
an invalid entry) and the crossings by four ``[[crossing]]`` entries in the
partition's configuration; the second run passed structure (6 of 6) and
crossings (6 of 6). Coverage then counted the workload run alone; the
partition is now tested in every run of the top's bench. The mutant
survivors lay mostly in tributary entries that no run configured, which
the bench's entries run now addresses.

The second run passed lock, placement, grid, size, structure, macros,
design, crossings, equiv, lvs, bench (16 of 16), parasitics, slack and
corners, and failed electrical:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 12 pins over; worst rebuffer7455/A 0.3591 ns (at most 0.32)

The net is driven by an INVx1 that the tree's timing repair left with
eleven loads, ten of them INVx4. The partition had no repair on the
extracted route, which the top already used; it now runs the same hook,
which also repairs slew and capacitance limits.

The repair on the extracted route did not remove the violation: on the
rebuilt partition (commit 3b7d0b3) ``signoff run --only electrical,slack``
again failed the same 12 pins, worst rebuffer7455/A at 0.3591 ns, and
passed slack (36 of 36). The net lies on a tree that case analysis holds
constant in both modes, so the layout program's timer gives it no slew and
its repairs never see it. The miss stays listed in ``signoff/pending``; the
fix is to size that tree's drivers with the case analysis lifted, ahead of
routing.
