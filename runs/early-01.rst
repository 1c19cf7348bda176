early-01: early sign-off of both placed levels
==============================================

The early sign-off run (``signoff run ... --early``) was made on the placed
DEF of port-07 and top-09, each with its own output folder. It judges the
lock, the taps, the constraints as read, check_setup and the exceptions,
with ideal clocks and no parasitics.

The top first stopped at every timing check, because the partition had no
typical view:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 0 s
           error run: a macro's lib has no entry for TT, typical or typical

The flow now writes ``oduxc_port_typical.lib`` beside the slow and fast
views. With that view named in a copy of the top's configuration, the top
passed lock, placement (taps), constrained, exceptions and sdc, 21 of 21
items, in 1 min 20 s. The resets are noted as bounded by their max delays
alone.

The partition passed lock, placement, constrained and exceptions with its
configuration as committed, and failed sdc on every port:

.. code-block:: text

   fail input_delay/func: cal_lock, cal_slot[0], cal_slot[1] and 179 more:
     no [[timing.port]] gives input_ns (the SDC has [0, 0.3927] ns as written at SS)

The partition's configuration gives no port budgets yet. With entries that
match the constraints (line input 40%, line output 44%, north ports 55%,
ring 45%, scan 40% in func and every port 40% in shift, BUFx4_ASAP7_75t_R
drivers and 5 fF loads) added to a copy, it passed all 21 sdc items, in
4 min 32 s on 46,475 cells. Slack, clocks, electrical rules and routing
are outside the early run and were not judged.
