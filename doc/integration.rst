======================================
ODUXC cross-connect slice, integration
======================================

1. Block
========

The ODUXC slice (module ``oduxc``) cross-connects lower-order ODUs among six
100G ports and is one of four slices of the switch. It is a hard block of
932.202 x 226.800 um on ASAP7 (top-09, ODUXC specification, section 11.3),
timed at SS, 0.63 V, 100 C with hold also at FF. Two revisions are
delivered, the base outline and the reduced outline that cedes a strip at the
north edge (section 6). Both come from the same RTL and the same scan-inserted
netlist.

2. Deliverables
===============

``make handoff`` builds both levels from the checkout and gathers the views
below for each level under ``build/handoff/LEVEL/``. The base revision's
views come from the layouts of port-20 and top-27, and the reduced
revision's are not yet produced. The block is not signed off; the open items
stand in ``signoff/pending``.

=========================  ==================================================  ====================
View                       Content                                             File
=========================  ==================================================  ====================
GDS                        Merged layout of the block with its partitions      ``LEVEL.gds``
LEF                        Abstract with pins, blockages and power pins        ``LEVEL.lef``
Liberty                    Timing views at the slow, typical and fast          ``LEVEL_CORNER.lib``
                           corners, each written in a session of its own
Netlist                    Routed, scan-inserted gate-level Verilog            ``LEVEL.v``
DEF and SPEF               Placed and routed design, extracted parasitics      ``LEVEL.def``,
                           (one set of RC rules serves every corner)           ``LEVEL.spef``
SDC                        Constraints for the ``func`` and ``shift`` modes,   ``LEVEL.sdc``
                           chosen by ``SIGNOFF_MODE``
Pin file                   Signal pins with direction, layer, centre and edge  ``LEVEL_pins.csv``
Run records                Sign-off results and the runs behind each figure    ``runs/``
=========================  ==================================================  ====================

3. Pins
=======

The pins are listed with their widths and budgets in the ODUXC interface,
section 2. The table gives the edge of each group.

==============  ====================================================================
Edge            Pins
==============  ====================================================================
South           ``rx<p>_*`` and ``tx<p>_*`` under partition p, port 0 at the west,
                rx in the west half and tx in the east half of each partition
North           ``core_clk`` at the centre, ``mf_sync`` and ``oam_*``
West            ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_in_*``,
                ``ring_out_*``, ``scan_en``, ``scan_in``, ``scan_out``, in the
                lower 80% of the edge
East            none
==============  ====================================================================

4. Clocks and budgets
=====================

``core_clk`` runs at 714 ps and ``ring_clk`` at 5 ns, asynchronous to it. In
the ``shift`` mode both carry a 10 ns scan clock and ``scan_en`` is 1.
Uncertainty is 20 ps for setup and 8 ps for hold. The insertion delay from
each clock pin to every flop and macro is at most 650 ps, so that the block
balances with its neighbours' trees, and the skew is at most 120 ps. Port
budgets count from the mean clock arrival at the port registers, which arrive
within 30 ps of that mean. The block's own views count them from the mean of
the top's registers, which the clock reaches 15 to 25 ps after the mean of
all registers of the block; the layout keeps that margin on every port, so
that the budgets also hold with the block timed flat (run flat-01). The budgets are given as shares of the clock
period, line inputs 36%, line outputs 40%, ``mf_sync`` 55%, OAM outputs 50%,
ring ports 45% of ``ring_clk`` and every port 40% in ``shift``. Inputs are
expected from a ``BUFx4_ASAP7_75t_R`` driver and outputs drive 5 fF.

5. Power
========

Layers M1 to M7 carry the block's signals, and M8 and M9 carry its power grid
with the ``VDD`` and ``VSS`` pins. The block expects supply at the bump
positions given to sign-off as power sources. Static IR drop inside the block
stays within 3% per rail, 1.0% in each partition and 2.0% at the top, with
1.5 mW per SRAM macro and 48 macros in all.

6. Ceded strip
==============

In the next stepping the north edge of the block moves south by 10% of its
height, 22.68 um of the 226.800 um, to make room for the grown OAM block. The
spine above the partitions gives up the strip, so the partitions keep their
outline. In the reduced revision the north pins keep their order and x
positions, and the south, west and east edges are unchanged, which a pin
comparison between the two revisions shows. The west pins already lie in the
lower 80% of the west edge in the base revision, below the ceded strip.
