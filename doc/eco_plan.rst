=============================================
ODUXC cross-connect slice, counter ECO plan
=============================================

1. Change
=========

Release 1.1 is the ECO revision of the reduced outline. In it ``SLIP_COUNT``
and ``CRC_COUNT`` of every port station and ``MF_ERR_COUNT`` of the top
station clear on a read. A read returns the count held before its execution
edge C and clears the counter, and an event counted at C leaves the counter
at 1. A write clears by the same rule. Nothing else in the function changes.

In release 1.0 the counters are RC. A read leaves the count, and software
clears it with a write that executes at least one ring round trip later, so
every event between the two is lost and the performance counts fall short.
Release 1.0 stays as it is in both outlines. The ODUXC interface, section 8.1,
gives the rules seen at the ports, and the ODUXC specification, sections 3.6
and 14, the implementation and the revision.

2. RTL change
=============

The change is one statement per counter in two files. Each clear loses its
write qualifier and loads the event of its cycle into bit 0. The saturating
advance, the read data registers and the decodes stay as they are. The patch
``eco/counter_read_clear.patch`` holds these lines alone, and the build applies
it to a copy of ``rtl/`` under ``build/eco/src/rtl/``, so that ``rtl/`` keeps the
RTL frozen for release 1.0.

In ``rtl/oduxc_port.sv`` (lines 160 to 170 of the frozen RTL) the two counters
of the port station change as follows, before and after.

.. code-block:: systemverilog

   if (cfg_valid && cfg_write && slip_sel) begin
     slip_count <= '0;
   end else if (slip && slip_count != 16'hFFFF) begin
     slip_count <= slip_count + 1'b1;
   end

   if (cfg_valid && cfg_write && crc_sel) begin
     crc_count <= '0;
   end else if (crc_error && crc_count != 16'hFFFF) begin
     crc_count <= crc_count + 1'b1;
   end

.. code-block:: systemverilog

   if (cfg_valid && slip_sel) begin
     slip_count <= {15'd0, slip};
   end else if (slip && slip_count != 16'hFFFF) begin
     slip_count <= slip_count + 1'b1;
   end

   if (cfg_valid && crc_sel) begin
     crc_count <= {15'd0, crc_error};
   end else if (crc_error && crc_count != 16'hFFFF) begin
     crc_count <= crc_count + 1'b1;
   end

In ``rtl/mf_timing.sv`` (lines 75 to 79) the error counter of the top
station changes as follows, before and after.

.. code-block:: systemverilog

   if (cfg_valid && cfg_write && count_sel) begin
     error_count <= '0;
   end else if ((misplaced || missing) && error_count != 16'hFFFF) begin
     error_count <= error_count + 1'b1;
   end

.. code-block:: systemverilog

   if (cfg_valid && count_sel) begin
     error_count <= {15'd0, misplaced | missing};
   end else if ((misplaced || missing) && error_count != 16'hFFFF) begin
     error_count <= error_count + 1'b1;
   end

``cfg_valid`` is high in one core cycle per access, so the clear fires once
per access. The counters' reset branch comes first in the RTL, so a
``cfg_valid`` still high in the cycle in which the core reset is first
sampled clears nothing. A station that answers with an error, as in a core
reset or its window, raises no ``cfg_valid`` and clears nothing.

3. Gate-level change
====================

3.1 Next-state logic
--------------------

Synthesis mapped each counter to sixteen scan flops whose next state takes
the clear as a synchronous reset and the advance as an enable, in AND-OR cells
in front of each D pin. The table gives, for each counter, where the clear
enters in the reduced revision's final netlists (port-r04 and top-r07, as read
from the layouts, not synthesized again) and the edit. The clear term loses
its write qualifier by moving a pin, and bit 0 takes the event of the clear
cycle through new cells.

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 28 6

   * - Counter
     - Clear term in the layout
     - Edit of the clear term
     - Bit 0 in the clear cycle
     - Cells
   * - ``SLIP_COUNT``
     - NAND2 of (``cfg_valid`` AND ``cfg_write``), a NOR2 of their QN nets
       shared with the other register writes, and ``slip_sel``, whose output
       feeds the AND-OR terms of all sixteen bits
     - The NAND2's input moves to the net ``cfg_valid`` AND NOT ``rst``, which
       already feeds the station's read decode
     - NOR2 of the new inverted clear and the QN of ``slip``, and an OR2 that
       ORs it into the old next state of bit 0
     - 2
   * - ``CRC_COUNT``
     - The same shared AND into its own NAND2 with ``crc_sel``
     - The NAND2's input moves to the same net
     - The same with the QN of ``crc_error``
     - 2
   * - ``MF_ERR_COUNT``
     - NAND2 of (``cfg_valid`` AND ``cfg_write``) and the decode of address 2,
       buffered to all sixteen bits
     - The NAND2's input moves to a new inverter of the QN of ``cfg_valid``
     - AO31 of the net ``cfg_valid`` AND NOT ``rst``, which already feeds
       ``cfg_hit``, the decode and the error condition, ORed into the old next
       state of bit 0
     - 2

The reset term is kept in every new product, because the RTL's reset branch
comes first: a ``cfg_valid`` still high in the first reset cycle would
otherwise load 1 where the RTL loads 0. In the partition the net ``cfg_valid``
AND NOT ``rst`` carries it into the new clear and so into each new product.
At the top the clear takes ``cfg_valid`` from its own inverter, because that
net comes through the reset's buffer tree, and the first layout, with the
clear on it, missed setup by 142 ps into all sixteen bits. Every bit's next
state there holds NOT ``rst`` already, so only the AO31 takes the net.
The table gives the instances and nets of this database that the edit
touches. They were found by tracing the netlist back from the D pins of the
counters' registers to the outputs of the station's ``cfg_valid``,
``cfg_write`` and ``rst`` registers. The ECO script checks every old
connection of the table and stops where the database differs from it.

.. list-table::
   :header-rows: 1
   :widths: 12 16 30 12 30

   * - Level
     - Counter
     - Pins moved
     - Bit 0 D net
     - Nets the new cells take
   * - Partition
     - ``SLIP_COUNT``
     - ``_62308_/A``, from ``_15045_`` (NOR2 ``_45053_``) to ``_43120_``
       (NOR2 ``_73097_``)
     - ``_32343_``
     - Inverted clear ``_32330_``, QN of ``slip`` ``_12538_``
   * - Partition
     - ``CRC_COUNT``
     - ``_62259_/A``, from ``_15045_`` to ``_43120_``
     - ``_32293_``
     - Inverted clear ``_32281_``, QN of ``crc_error`` ``_12537_``
   * - Top
     - ``MF_ERR_COUNT``
     - ``_12808_/A``, from ``_03811_`` to ``eco_cfg_valid_y``, the output of
       a new inverter of ``_01343_`` (QN of ``cfg_valid``)
     - ``_07491_``
     - ``_07958_``, decode ``_07424_``, error condition ``_07485_``

In each row the last new cell (OR2 or AO31) also takes the old next state of
bit 0, the net of the column "Bit 0 D net", on its OR input, and the D pin of
bit 0 moves from that net to the new cell's output, a new net. The edit
tables in ``eco/`` list every pin move, the D pins included, with its old and
new net.

3.2 Cells added
---------------

The estimate below counts the cells of section 3.1 and allows one hold or slew
buffer for each new cell, which the routed timing decides. The partition is
hardened once, so its edit serves all six instances.

The cells in the layout are counted in the reduced DEF without fill, decap and
tap cells.

===========  ================  ===============  ===============  ==================
Level        Cells in layout   New cells        With buffers     Fill and decap
===========  ================  ===============  ===============  ==================
Partition    51,237            4                at most 8        59,026
Top          23,467            2                at most 4        240,430
===========  ================  ===============  ===============  ==================

3.3 Metal-only change
---------------------

A metal-only change is not possible. The reduced layouts hold no spare cells,
since every free site carries a fill or decap cell (``FILLER_*``) and every
logic cell has loads. In the partition, moving pins removes the write
qualifier with metal alone, and such an ECO would give a read that clears,
with an event in the clear cycle lost. At the top even that needs a new
inverter. Bit 0 needs a product of the clear, the event and the reset,
which no placed cell computes and no pin move can form, so the requested rule
needs new cells on the base layers. The ECO therefore changes base layers of
both levels, and the layout keeps every placed cell where it is.

4. Layout
=========

The ECO is a script on the reduced revision's routed database of each level
(``eco/eco_counters.tcl``), run through the flow as a layout of its own under
``build/LEVEL_eco/`` (``make eco``). Each level's edits stand in a table
(``eco/oduxc_port_edits.tcl``, ``eco/oduxc_edits.tcl``) that names every
pin moved with its old and new net, every new cell with its connections, the
D pin of bit 0 moved from the old next state to the new cell's output, and the
placed cell each new cell starts on. The names are those of the reduced
databases, which rebuild byte for byte, and the script checks every old
connection before it edits anything, so it stops on a database that differs.

1. The reduced ``6_final.odb`` is read and the edits of the table are made.
   New cells and their nets take names that begin with ``eco_``, the nets
   ending in ``_y``. The new cells are RVT.
2. Fill and decap cells are removed, every placed cell is locked, each new
   cell is put on its load's site, and detailed placement legalizes the new
   cells alone. The placed cells are then unlocked and the rows filled again.
   The fill's names and places are therefore new (``FILLER_*``); no other cell
   moves.
3. The global route is started incrementally, the wires of every net that the
   edit touched are destroyed, the incremental global route ends and the
   detailed route connects them. The clock nets are not touched.
4. The flow's final stage extracts the layout and writes its final database,
   DEF, netlist and SPEF, and the GDS is streamed, as for the other layouts.
   The partition's views are written a corner a session. Its LEF came out line
   for line the reduced partition's, so the top's database keeps its
   partition master and reads the ECO partition's timing views and GDS.
5. The top's edits and steps 2 to 4 run on the reduced top's database.

No repair that moves or resizes a placed cell runs. Where timing misses, the
fix is a new cell or a larger one in the same loop of steps 1 to 4, with the
fill removed again before it. The top's first layout missed setup, and its
edit table gained the inverter of section 3.1 (runs/eco-02). The fill is
placed again over the whole block, not only round the new cells, because the
flow's fill command fills every gap. The sign-off configuration lists
``FILLER_*`` as the cells the ECO may remove.

5. Verification
===============

5.1 Testbench
-------------

The bench's changes stand as a second patch in ``eco/``, applied to the same
copy. The counter checks change from cumulative counts to the rule of the
ODUXC interface, section 8.1: the values that successive reads return add up
to the pulses driven between the accesses' execution edges. The cases of the
table are added to existing runs, since the bench has the twelve runs that the
sign-off takes. The ODUXC testbench description, in the patched copy, gives
each case with its cycles.

===========================  ==========================================================
Case                         What must hold
===========================  ==========================================================
Read with no event           The read returns the pulses since the previous access,
                             and the next read 0
Read in the cycle of an      An event swept across the read's edge C is counted once,
event                        in the read or in the next one, never lost or twice
Read at saturation           ``MF_ERR_COUNT`` reads 0xFFFF after 65,535 errors and
                             restarts from 0, or 1 with an error at C
Write, any data, with and    The response carries the written data and the next read
without an event             returns the pulses after the write's edge C
Read lost to a ring reset    The next read returns either the pulses since the previous
                             read or those since the cut read's edge C, nothing else
Access in the first cycle    A read reaching the station in the window gets an error,
after a reset ends           and then changes nothing, or executes once
Sustained reads              The sum of every read of each counter, with a final read
                             after the last pulse, equals the pulses of its own OAM
                             output
===========================  ==========================================================

5.2 Equivalence
---------------

Each ECO netlist is proved equivalent to the patched RTL by the project's
equivalence job (``make equiv-eco``), with the reference built from the copy,
``scan_en`` held at 0 and the scan outputs left out. The sign-off's equiv
check compares the same netlist with a synthesis of the copy (``make
synth-eco``), and its rtl check with the copy itself.

5.3 Project checks
------------------

The project's own checks run on the ECO revision as on the reduced one
(``make own-checks REVISION=eco``): the scan shift simulation of every chain,
the four-state reset simulation on the patched RTL and the netlists, the Vt
mix, utilization against 66%, the clock tree check and flat timing of the
hierarchy. The pin comparison and the chain order comparison are made against
the reduced revision (``make check-pins-eco check-chain-order-eco``).

6. Sign-off configuration
=========================

Each level has a configuration of its own with the locked limits of that
level (``signoff/oduxc_port_eco.toml``, ``signoff/oduxc_eco.toml``), so the
ECO revision is held to the same limits as the others. Its design description
is written by the build from the committed one, with the patched copies of
the RTL, the model and the bench (``scripts/eco_design.py``). Included files
cannot override one another, so the ``design`` line of each common file moved
into the configurations of the base and reduced revisions, which keeps their
meaning. Each ``[frozen]`` table starts from the level's reduced DEF and keeps
placement, clock tree, ports, pins and outline, with the fill and decap cells
as the only exception. The goals on the frozen check's figures are the edit
itself: at most 4 cells added in the partition and 2 at the top, no cell moved,
and at most 14 and 8 nets rerouted. These are the nets that the edit tables
touch, and in the partition two neighbours that the detailed route moved to
clear its first two violations.

``make signoff`` runs both ECO levels once the base revision's top has ended,
the top once its partition has ended, and the ECO's own checks and
comparisons with them.
