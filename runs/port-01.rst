port-01: partition at 80 tributaries
=====================================

The first synthesis of the partition at NUM_TRIB = 80 gave 79,257 cells,
23,312 of them registers, and an area of 14,987 um2 (macros included). The
flow stopped at the scan stitch, which refuses chains over 2,000 flops:

.. code-block:: text

   [ERROR FLW-0944] scan_stitch: 23223 flops of core_clk need chains of 2323, over 2000

Ten core_clk chains hold 20,000 flops at most, so the per-tributary state
at 80 tributaries does not fit the declared chain count, and the cell count
was 1.7 times the 47,000 planned for a partition. NUM_TRIB was then set to
40 in the RTL. At 40 the same synthesis gives 42,586 cells and 12,749
registers; 47,000 cells are placed once port buffers, taps and repair are
added (port-03).

Nothing of this run was placed.
