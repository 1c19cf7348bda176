flat-01: flat timing of the routed hierarchy
============================================

``make check-flat`` times the routed top with its six partition
instances flat, from the final netlists and extracted wires of both
levels: setup at SS and hold at FF, in the func and shift modes. It was
first run on port-20 and top-23, where the top alone met its budgets.

.. code-block:: text

   FAIL flat timing func setup: worst slack -13.2 ps
   PASS flat timing func hold: worst slack +0.4 ps
   PASS flat timing shift setup: worst slack +217.0 ps
   PASS flat timing shift hold: worst slack +0.4 ps

The failing ends were the line outputs, such as ``tx3_data[89]``, with
setup TNS of -3,503 ps. The port budgets count from the mean clock
arrival at the registers. The top alone sees only its own registers,
whose mean at SS is 416.2 ps, while flat the partitions' registers pull
the reference to 364.1 ps. The same output path met by +9.9 ps alone
and missed by 13.2 ps flat, carrying ten hold buffers that the top had
added against its later reference (it still had 103 ps of hold slack at
FF alone).

The top's layout now asks 30 ps more setup of every output and 20 ps
more hold of every input (``PORT_SETUP_MARGIN`` and ``PORT_HOLD_MARGIN``
in the top's flow settings, read by the constraints only in the layout).
The first step, on the line outputs alone (top-24), left the ring inputs
2.2 ps short of hold flat, where the top alone had 15.1 ps: the same
offset at FF, 17 ps for ring_clk.

====================  ===============  ===============  ===============
Run                   func setup, SS   func hold, FF    shift hold, FF
====================  ===============  ===============  ===============
top-23                -13.2 ps         +0.4 ps          +0.4 ps
top-24 (outputs)      +13.6 ps         -2.2 ps          -2.2 ps
top-25 (both)         +16.0 ps         +10.6 ps         +10.6 ps
====================  ===============  ===============  ===============

Shift setup was +242.1 ps on top-25. ``make check-flat-case`` adds 100 ps
of uncertainty to every clock and was refused at both corners (setup
-113.2 ps, hold -99.6 ps). The sign-off command still reads the budgets
alone.
