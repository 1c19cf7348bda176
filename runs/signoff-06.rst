signoff-06: layout checks of top-28
===================================

After signoff-05, the top was rebuilt as top-28 with a 78 nm cut pitch on
the grid's M2 to M7 stacks, and the sign-off command was run on it with
``--only drc,slack,electrical,lvs,ir,routing,rtl,crossings`` (commit
a4482b9, the crossbar registers listed under ``[[retimed]]``). All eight
checks passed, DRC with no class beyond a stock block's. It is no full
run: bench, coverage, mutants, gatesim and the rest stand as in
signoff-05, whose RTL and bench are unchanged.

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 83 s
   PASS  rtl          6 of 6 items passed, 85 s
   PASS  electrical   13 of 13 items passed, 164 s
   PASS  slack        36 of 36 items passed, 164 s
   PASS  routing      6 of 6 items passed, 976 s
   PASS  lvs          7 of 7 items passed, 1414 s
   PASS  ir           2 of 2 items passed, 1642 s
   PASS  drc          3 of 3 items passed, 4465 s
   SIGNOFF PARTIAL oduxc (not signed off): 8 passed

=====================  ==============  ==============
Figure                 top-27          top-28
=====================  ==============  ==============
Setup slack, func, SS  +16.8 ps        +23.8 ps
Hold slack, func, FF   +10.4 ps        +11.6 ps
Setup slack, shift     +226.1 ps       +200.8 ps
Static IR drop         0.60%           0.42%
V6 spacing markers     60,353          0
Placed cells           25,449          21,973
=====================  ==============  ==============

The wider cut pitch leaves fewer vias in each stack. The rebuilt top came
out with 3,476 fewer cells and better slack; which part of the grid's
change made that difference was not examined.
