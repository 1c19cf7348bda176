times-01: run times of the make targets
=======================================

The targets below were run one after another with ``NUM_CORES=8``,
after a change of ``tools/tools.mk`` and of both levels' configurations
had made every stage stale: synthesis of both levels, and every layout
stage from the floorplan on. The netlists came out byte for byte as
before, so the flow's netlist import was not run again. The machine
was shared with other jobs.

======================  ==========  ==========================================
Target                  Time        What it ran
======================  ==========  ==========================================
``place-port``          81 s        synthesis, floorplan, placement, report
``route-port``          115 s       tree, global and detailed route, final, check
``abstract-port``       22 s        LEF and three Liberty views
``place-top``           87 s        synthesis, floorplan, placement, report
``route-top``           115 s       tree, routes, repair on the route, check
``gds``                 51 s        both levels streamed, the top merged
``equiv``               134 s       both final netlists proved
======================  ==========  ==========================================

The routed figures equal those of port-18 and top-19, and ``make
equiv`` again ended with both levels equivalent (exit 0).
