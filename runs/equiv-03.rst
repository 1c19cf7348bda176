equiv-03: final netlist of top-28 against the frozen RTL
========================================================

``make equiv-top`` was run on the routed netlist of top-28, rebuilt with
the grid's wider V6 cut pitch. The job ended EQUIVALENT with exit status
0, under the terms of equiv-01 and equiv-02 (registers compared freely,
``scan_en`` at 0, scan outputs left out, control rule off, the partitions
compared at their pins). The partition's netlist is that of port-20,
proved in equiv-02.
