handoff-01: hand-off views of both revisions from the signoff-13 checkout
==========================================================================

In the clean clone of a64ab51 whose ``make signoff`` is signoff-13, ``make
handoff`` and ``make handoff REVISION=reduced`` ran one after the other and
both exited 0. Each wrote, under ``build/handoff/REVISION/LEVEL/``, for both
levels:

.. code-block:: text

   commit.txt            a64ab5182eb1480ea0999ce3bd098601dc33b8a8
   LEVEL.gds             merged GDS of the level
   LEVEL.v               final netlist with scan
   LEVEL.def             routed design
   LEVEL.spef            extracted parasitics (one set of RC rules serves every corner)
   LEVEL.lef             abstract
   LEVEL_slow.lib, LEVEL_typical.lib, LEVEL_fast.lib
                         timing views, one corner a session
   LEVEL.sdc             constraints of both modes
   LEVEL_pins.csv        pin table: 688 shapes (oduxc_port), 1,771 (oduxc)

The views were listed, not opened by a tool of the receiving side; the GDS,
netlist, DEF and SPEF are the files that signoff-13 signed off. The top's
timing views were written by this step (``write_timing_model`` warned that
it leaves out path exceptions with ``-through`` or ``-to``, so the top's
model may be too tight), and the partitions' are those the tops were built
and signed off with.
