======================================
ODUXC cross-connect slice, integration
======================================

1. Block
========

The ODUXC slice (module ``oduxc``) cross-connects lower-order ODUs among six
100G ports and is one of four slices of the switch. It is a hard block on
ASAP7, timed at SS, 0.63 V, 100 C with 5% OCV, and with hold also at FF. Two
revisions are delivered from the same RTL and the same scan-inserted netlist.
The table gives their outlines (ODUXC specification, sections 11 and 12).

============  ======================  ==============  ======================
Revision      Die                     Die area        Partition
============  ======================  ==============  ======================
Base          932.202 x 219.780 um    204,879 um²     143.802 x 130.140 um
Reduced       932.202 x 197.802 um    184,391 um²     143.802 x 126.630 um
============  ======================  ==============  ======================

The reduced revision's north edge lies 21.978 um lower, 10% of the base
height, and leaves that strip to the OAM block. Everything else of its
outline is the base revision's.

2. Deliverables
===============

``make handoff`` builds the base revision's views from the checkout and
``make handoff REVISION=reduced`` the reduced one's. Each gathers the views
below for each level under ``build/handoff/REVISION/LEVEL/``, with
``commit.txt`` naming the commit they were built from. The runs that made the
layouts are recorded in ``runs/`` and named in the README's table.

=========================  ==================================================  ====================
View                       Content                                             File
=========================  ==================================================  ====================
GDS                        Merged layout of the level with its partitions      ``LEVEL.gds``
LEF                        Abstract with pins, blockages and power pins        ``LEVEL.lef``
Liberty                    Timing views at the slow, typical and fast          ``LEVEL_CORNER.lib``
                           corners, each written in a session of its own
Netlist                    Routed, scan-inserted gate-level Verilog            ``LEVEL.v``
DEF and SPEF               Placed and routed design, extracted parasitics      ``LEVEL.def``,
                           (one set of RC rules serves every corner)           ``LEVEL.spef``
SDC                        Constraints of the functional and the scan shift    ``LEVEL_func.sdc``,
                           mode, each standing alone                           ``LEVEL_shift.sdc``
Pin file                   Each pin shape with direction, layer, centre,       ``LEVEL_pins.csv``
                           edge and rectangle
=========================  ==================================================  ====================

Each SDC is written from the routed layout of its level: the project's
constraints are read with propagated clocks, every corner's Liberty and the
hand-off SPEF loaded, and written out as the timer holds them
(``flow/handoff_sdc.tcl``), then given a header, sections and the written
reason of every exception (``scripts/handoff_sdc.py``). It holds only plain
SDC commands with numbers and named objects, times in ps and capacitance in
fF: the clocks with their uncertainty, the derates, the case analysis on
``scan_en``, the input drivers and output loads, the port budgets, each
counted from the clock arrival at a named register of the same netlist (the
register whose arrival lies nearest the mean of its clock's registers at all
three corners together), and the exceptions. Read ``LEVEL_func.sdc`` for the
functional mode at 1.40 GHz and ``LEVEL_shift.sdc`` for scan shift at 100
MHz, each at every corner with that corner's Liberty of the kit, the
buffer macro's view and, at the top, the partition's view of the same
corner. The SPEF is extracted from the routed DEF with the kit's rules and
the kit's via resistances (``flow/handoff_extract.tcl``).

OpenSTA passes no clock edge through the kit's clock gate cells (``ICG*``)
once case analysis holds their enable or test enable, because their clock
arc carries a ``when`` condition; in ``shift`` the registers behind the
block's clock gates then go untimed (12,096 endpoints of the partition).
Read the clock gate cells without that condition, as the sign-off's timing
and the hand-off check do.

``make handoff`` ends with the hand-off check (``scripts/handoff_check.py``):
each SDC is read with its level's handed-off netlist, SPEF, LEF and Liberty
views in a fresh timer session whose environment holds no sign-off
installation and no project variable, at each of the three corners. It fails
unless every constraint matches an object, no endpoint is unconstrained, and
the worst setup and hold slack equal the sign-off run's of the same layout,
mode and corner within 2 ps. Its report is the hand-off's
``handoff_check.txt``. It refuses an SDC that names a port the partition lacks
and the project's own constraints, which source the sign-off's helper.

The buffer macro ``fakeregfile_128x64`` has a single typical timing view and an
abstract without a layout. Timing through its pins and the power and IR drop
figures that rest on its 1.5 mW are estimates.

3. Pins
=======

The pins are listed with their widths and budgets in the ODUXC interface,
section 2. The table gives the edge of each group.

==============  ====================================================================
Edge            Pins
==============  ====================================================================
South           ``rx<p>_*`` and ``tx<p>_*`` under partition p, port 0 at the west,
                rx in the west half and tx in the east half of each partition,
                on M5
North           ``core_clk`` at the centre, ``mf_sync`` and ``oam_*``, on M5
West            ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_in_*``,
                ``ring_out_*``, ``scan_en``, ``scan_in``, ``scan_out``, on M4,
                between 11.0 and 164.8 um from the south edge
East            none
==============  ====================================================================

Between the revisions only the north pins move: each keeps its x position,
layer, width and order and stands on the new north edge, 21.978 um lower. The
south and west pins are the same in layer, shape and position, which the pin
comparison shows for both levels (``make check-pins``, run pins-01). Inside,
each partition's north pins likewise keep their x and order 3.51 um lower,
and its other pins stay.

4. Clocks
=========

``core_clk`` runs at 714 ps and ``ring_clk`` at 5 ns, asynchronous to it. In
the ``shift`` mode both carry a 10 ns scan clock and ``scan_en`` is 1.
Uncertainty is 20 ps for setup and 8 ps for hold. The insertion delay from
each clock pin to every flop and macro pin is at most 650 ps and the skew at
most 120 ps. The neighbours' trees balance to the figures below, which are
the latest arrivals at SS with the late derate, timed flat over the routed
hierarchy (project-checks-06).

===========  ==========  ==============  ============================
Revision     Clock       Insertion (ps)  Skew, late / early derate
===========  ==========  ==============  ============================
Base         core_clk    433.8           67.1 / 119.9 ps
Base         ring_clk    430.9           31.3 / 79.8 ps
Reduced      core_clk    398.9           51.5 / 100.8 ps
Reduced      ring_clk    434.7           32.3 / 81.1 ps
===========  ==========  ==============  ============================

5. Port budgets
===============

Budgets are shares of the clock period, counted from the mean clock arrival at
the port registers, which lie within 30 ps of that mean. Line inputs take 36%,
line outputs 40%, ``mf_sync`` 55%, OAM outputs 50%, ring ports 45% of
``ring_clk`` and every port 40% in ``shift``. Inputs are expected from a
``BUFx4_ASAP7_75t_R`` driver and outputs drive 5 fF. The block's own views
count the budgets from the mean of the top's registers. The layout keeps 30
ps more setup on every output and 20 ps more hold on the line and ring inputs,
so that the budgets also hold with the block timed flat (run flat-01).

6. Scan
=======

The block has 69 chains of mux-D scan flops, each in one clock domain, shifted
at 100 MHz with ``scan_en`` at 1. Each flop inverts, so a chain of odd length
returns its input inverted. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, as the table gives (runs port-23 and top-32; the reduced
revision keeps the same chains).

================================  ============  ======  ==========================
Chains                            Clock         Count   Flops each
================================  ============  ======  ==========================
0 and 1, the top                  ``core_clk``  2       663
2, the top                        ``ring_clk``  1       185
3 + 11p to 12 + 11p, partition p  ``core_clk``  60      1,267, the last of each 1,259
13 + 11p, partition p             ``ring_clk``  6       91
================================  ============  ======  ==========================

7. Power
========

Layers M1 to M7 carry the block's signals, and M8 and M9 its power grid. The
``VDD`` and ``VSS`` pins are the M9 straps, 43 shapes each, in the same x
positions in both revisions. The bump map is the chip's, so the drop
figures were taken with the grid fed along every M9 strap: 0.38% in the base
partition, 0.54% in the reduced one, 1.43% in the base top and 1.44% in the
reduced top (signoff-14). Static IR drop is limited to 3% per rail, 18.9 mV at 0.63 V, of
which each partition takes 1.0% and the top 2.0%. The figures are drawn at
1.5 mW for each of the 48 macros and are estimates on the macro's abstract.

8. What was run
===============

The layouts of the RTL of commit 8621a9e (port-23, top-32, port-r04 and
top-r07) were built from the checkout, route with no router violation and
positive slack, and were proved equal to the RTL with ``scan_en`` held at 0.
Their own checks, the pin comparison and the chain order comparison pass
(mend-01). In signoff-14 the sign-off command ran in full, in recording
runs, on every level, and every level ended SIGNOFF PASS. Each level then
ended SIGNOFF PASS in a release run of its own against that record
(release-03, release-04).
One ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout
(signoff-15) rebuilt these layouts byte for byte; both partitions and the
base top ended SIGNOFF PASS in it, but the reduced top's run was killed when
the machine's memory ran out, so the run failed and release 1.0.2 is not
named. Releases 1.0 and 1.0.1 (signoff-13,
handoff-02) carry the RTL of commit 571e234, whose faults section 10 lists.
The hand-off SDCs of both revisions were read as delivered within 2 ps of
signoff-14's slack at every level, mode and corner. Not run: timing with
the chip's bump map, an analysis of dynamic drop or electromigration, timing of the macro at
corners other than typical, and any check of the scan chains beyond
shifting every chain through the routed netlist.

9. Counter ECO revision
=======================

Release 1.1 is the ECO revision of the reduced outline, for the next
stepping. Its pins, outline, abstracts, placement and clock tree are the
reduced revision's, and its one change of function is in the three event
counters, ``SLIP_COUNT`` and ``CRC_COUNT`` of each port and ``MF_ERR_COUNT``
of the top. The base and reduced revisions of release 1.0 keep the old rule.

The table gives what software sees in each release.

==================  ==============================  ==============================
Access              Release 1.0                     Release 1.1
==================  ==============================  ==============================
Read                Returns the count, keeps it     Returns the count, clears it
Write, any data     Clears to 0; an event in the    Clears to 0, or to 1 with an
                    same cycle is lost              event in the same cycle
Events between a    Lost when the clearing write    Counted in the next read
read and the next   follows the read
==================  ==============================  ==============================

Software that reads and then writes, as for release 1.0, still works on
release 1.1, but its write discards the events counted since the read; on
release 1.1 reading alone is enough. Two agents that read one counter split
its count between them. No register tells the releases apart, so the driver
must know which one it runs on. A counter read whose response is lost to a
ring reset may have cleared the counter, so that interval is incomplete, and
a count that must stay exact across ring resets is taken from the OAM pulses
(interface, section 8.1).

The ECO is made on the reduced layouts of release 1.0.2 and carries its RTL.
Both of its levels ended SIGNOFF PASS in full recording runs (eco-02) and in
release runs against that record (release-04), and its hand-off SDCs were
read within 2 ps of sign-off's slack (eco-02). Both levels ended SIGNOFF
PASS again in the ``make signoff`` from a clean checkout of signoff-15, which
failed at the reduced top (section 8), so release 1.1 is not named.

10. Changes of release 1.0.2
============================

Release 1.0.2 mends five faults of the RTL of releases 1.0 and 1.0.1, each
of which broke a rule of the interface with legal input. The table gives
what a user of those releases could see and what the present RTL does.

==========================  ==========================================  ==========================================
Case                        Releases 1.0 and 1.0.1                      Release 1.0.2
==========================  ==========================================  ==========================================
``tx_en`` cleared and set   An output tributary in TRACK could resume   Output tributary state is frozen from
                            one address on, skipping a word, with a     the edge after the write; the first read
                            Cm and CnD taken after the clear            after the set is the next address
``rx_en`` cleared or set    A word in flight could be written with      No word in flight updates the ingress
                            the previous word's data or count a false   (interface, section 12)
                            ``CRC_COUNT`` event
New connection or small     A reload dropped the next response, so a    Every response that is not stale
region in ACQ to READY      region of two words could slip once and a   reloads the pointer and takes the Cm
                            new connection announce Cm 0                (specification, section 7.1)
Register read meeting a     Could return success with data 0            Returns its result or an error
core reset
Access meeting a core       Could be executed although answered with    An access answered with an error is not
reset of about 10 ns        an error                                    executed (interface, section 11)
==========================  ==========================================  ==========================================

