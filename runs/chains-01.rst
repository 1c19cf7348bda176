chains-01: scan chain order of the two revisions
================================================

``make check-chain-order`` traced every scan chain of both revisions'
routed DEF at each level (port-22 and port-r03, top-31 and top-r06) from
its ``scan_in`` port to its ``scan_out`` port, through buffers and
inverters, with the floorplan check's tracer, and compared the flops of
each chain in order. The DEF files read have the same checksums as those
rebuilt from a clean checkout of e7512a9 (signoff-12). Both levels pass:

.. code-block:: text

   chains (number:flops) 0:1267, 1:1267, 2:1267, 3:1267, 4:1267, 5:1267, 6:1267, 7:1267, 8:1267, 9:1259, 10:89
   PASS chain order oduxc_port: 11 chains, 12751 flops in the same order
   chains (number:flops) 0:663, 1:663, 2:183
   PASS chain order oduxc: 3 chains, 1509 flops in the same order

Each trace took under a minute. The partition's chains at the top (chains
3 to 68 of the top's scan ports) run through the partition instances; they
are compared at the partition level, since every instance holds the same
netlist.

``make check-chain-order-case`` holds the comparison to a hand-written
order with two flops swapped and one moved to another chain, and to three
unreadable orders. It refused each:

.. code-block:: text

   chain 0 position 2: u_ing/state_reg_1_ -> u_ing/count_reg_0_
   chain 0 position 3: u_ing/count_reg_0_ -> u_ing/state_reg_1_
   chain 1: 3 flops in the base, 2 in the reduced revision
   chain 2: 2 flops in the base, 3 in the reduced revision
   FAIL chain order oduxc: 4 differences
   FAIL chain order oduxc: unreadable input, 1 problem
   FAIL chain order oduxc: unreadable input, 2 problems
   FAIL chain order oduxc: unreadable input, 2 problems

The comparison reads instance names in chain order only; the inversions
on the way and the clock of each chain are the floorplan check's and the
scan shift simulation's.
