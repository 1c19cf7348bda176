check-01: floorplan check on a faulty partition
===============================================

The floorplan and scan check was run on the hand-written partition in
``tests/cases/check_floorplan/bad_port.def`` (``make
check-floorplan-case``), whose faults are listed beside it. It refused the
case on six of its six rules and exited with status 1:

.. code-block:: text

   FAIL  routing layers               1 problems
   FAIL  utilization                  1 problems
   FAIL  macro keep-outs              1 problems
   FAIL  pin sides and order          14 problems
   FAIL  macros                       11 problems
   FAIL  scan chains                  12 problems
   check_floorplan: oduxc_port FAILED, 6 rules

The same check passed on the placed partition of port-07 and the placed
top of top-09. The case does not exercise the top's own rules (line pins
under their partitions, the west pins' height, the partition row), which
were seen only to pass.
