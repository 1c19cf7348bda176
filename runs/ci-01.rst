ci-01: CI time before and after the lanes
==========================================

Both runs are ``.ci/run`` on a fresh clone with an empty ``build/`` and an
empty ``HOME``, alone on the 15-core, 47 GB machine. Before is the clone of
7024ca0, whose ``scripts/ci.sh`` ran its 15 steps one after another at 8
threads. After is the clone of 4c890dd, whose steps run in three lanes at
pinned thread counts: the sign-off's function checks at 8, the base
revision at 7 (then 3 once the reduced lane starts), the reduced revision
at 4. The after run holds a sixteenth step, the comparison of all four
layouts with signoff-13's (``make check-rebuilt``). Every step passed in
both runs.

The table gives each step's time in seconds and, for the after run, the
second at which it started.

=========================  ======  ======  ========  ====================
Step                       Before  After   Started   Lane (after)
=========================  ======  ======  ========  ====================
top_function               2,145   2,298   0         function, 8 threads
port_function              195     182     2,298     function, 8 threads
flow_route                 550     732     0         base, 7 threads
equivalence                151     164     732       base, 3 threads
port_early                 304     732     896       base, 3 threads
top_early                  69      163     1,628     base, 3 threads
flow_check_case            0       0       1,791     base
floorplan_check            13      12      1,791     base
own_checks                 428     491     1,803     base, 3 threads
flow_route_reduced         541     747     732       reduced, 4 threads
equivalence_reduced        153     173     1,479     reduced, 4 threads
top_reduced_early          71      109     1,652     reduced, 4 threads
floorplan_check_reduced    5       3       1,761     reduced
pin_comparison             7       9       2,294     base
chain_order                94      100     2,303     base
rebuilt                            453     2,403     base
Whole run                  4,726   2,856
=========================  ======  ======  ========  ====================

The whole run fell from 79 to 48 minutes. Before, the top's function
checks took 45% of the run and the two flows 23%. After, the function lane
ends at 2,480 s and the layout lanes at 2,856 s, of which the new layout
comparison took 453 s: it digested the sixteen files three times, once for
the check and once for each of its two faulty cases. Commit 0a48f82 digests
them once and compares tables; its targets took 102 s on a loaded machine,
which would end the layout lanes near 2,500 s, level with the function lane.
That estimate was not measured in a whole CI run.

The aim of 30 minutes is not reached, and the step that holds it is the
top's mutant check. Inside ``top_function`` (2,298 s), the sign-off's
mutant check ran from the start to the end: 97 s reading the RTL, 508 s
building the mutant bench and running it unmutated, 1,455 s running the 52
drawn mutants at 8 threads and 180 s proving the survivors, while bench
(179 s) and coverage (217 s) ran beside it. With every check kept, the
mutant runs alone hold the lane 8 minutes past the aim, and the bench's
twelve runs (119 s here, against the sign-off's 40 s guideline) set their
length. Giving the function lane more threads takes them from the layout
lanes, whose flows already run 30 to 40% longer than at 8 threads alone.
