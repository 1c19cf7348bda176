eco-01: the counter ECO on the reduced revision's routed layouts
================================================================

The three event counters clear on their read (ODUXC interface, section 8.1).
The RTL change is ``eco/counter_read_clear.patch``, three statements, and the
layout change is ``eco/eco_counters.tcl`` with the edit tables
``eco/oduxc_port_edits.tcl`` and ``eco/oduxc_edits.tcl``, run on the reduced
revision's final databases (port-r03 and top-r06, byte for byte signoff-13's)
by ``make eco``. Nothing was synthesized or placed again.

Netlist change
--------------

In the partition the clear term of each counter was NAND(``cfg_valid``,
``cfg_write``), net ``_14096_``, on one OA332 and one OA21 in front of all
sixteen bits. Four pins moved from it to the inverted ``cfg_valid``
(``_12268_``), which makes any access clear. Bit 0 then needs the event of
the clear cycle, which no placed cell computes, so a NOR3 forms cfg_valid AND
select AND event and an AO21 ORs it, with the inverted reset, into the old
next state of bit 0, whose D pin moves to the AO21. At the top one AND2 input
moved from ``cfg_valid AND cfg_write`` (``_03808_``) to ``cfg_valid AND NOT
rst`` (``_07991_``), and one AO21 adds the error of the clear cycle to bit 0.
The reduced layouts hold no spare cell and bit 0 needs a new product, so the
change is not metal-only.

=========  ==========  ===========================================  =======  =======  ========
Level      Pin moves   Cells added                                  Removed  Resized  Nets
=========  ==========  ===========================================  =======  =======  ========
Partition  4, and 2 D  ``eco_slip_take``, ``eco_crc_take``          0        0        13
           pins        (NOR3x1, RVT); ``eco_slip_d0``,
                       ``eco_crc_d0`` (AO21x1, RVT)
Top        1, and 1 D  ``eco_mferr_d0`` (AO21x1, RVT)               0        0        6
           pin
=========  ==========  ===========================================  =======  =======  ========

Placement and routing
---------------------

With fill and decap cells removed and every placed cell locked, detailed
placement put each new cell on the nearest free sites, and the fill was
placed again (58,906 fill and decap cells in the partition, 2 fewer than
before; 240,611 at the top, 1 more, smaller cells round the new one). No
placed cell moved (``cells_moved`` 0 in the sign-off's frozen check).

.. code-block:: text

   eco: eco_slip_take at (66.366, 85.320) um, 0.324 um from slip_count\[0\]$_SDFFE_PP0P_
   eco: eco_slip_d0 at (66.042, 85.320) um, 0.648 um from slip_count\[0\]$_SDFFE_PP0P_
   eco: eco_crc_take at (66.150, 86.400) um, 0.540 um from crc_count\[0\]$_SDFFE_PP0P_
   eco: eco_crc_d0 at (65.826, 86.940) um, 0.324 um from crc_count\[0\]$_SDFFE_PP0P_
   eco: 13 nets rerouted: _12268_, _12535_, _12536_, _14096_, _29876_, _29880_, _32444_, _32494_, eco_crc_d0_y, eco_crc_take_y, eco_slip_d0_y, eco_slip_take_y, net3939
   eco: eco_mferr_d0 at (4.590, 105.030) um, 0.270 um from u_mf_timing.error_count\[0\]$_SDFFE_PP0P_
   eco: 6 nets rerouted: _03808_, _07407_, _07416_, _07429_, _07991_, eco_mferr_d0_y

The incremental global route rerouted the touched nets, and the detailed
route ended with 0 violations at both levels. The partition's LEF came out
line for line the reduced one's. The first layout had a net and a cell of one
name (``eco_crc_d0``), which the sign-off's netlist reader refused; the new
nets now end in ``_y``.

The goals of the ECO's sign-off configurations are the edit itself: at most 4
cells added in the partition and 1 at the top, none moved, and at most 13 and
6 nets rerouted, the nets that the edit tables touch.

Before and after
----------------

The table gives the reduced revision (signoff-13) against the ECO. The ECO
partition's figures are from its first full sign-off run in release mode
(below), the flat figures from ``make own-checks REVISION=eco``.

===============================  ==================  ==================
Figure                           Reduced             ECO
===============================  ==================  ==================
Partition setup, func, SS        +25.6 ps            +21.1 ps
Partition setup, shift, SS       +393.2 ps           +393.1 ps
Partition hold, FF               +10.7 ps            +10.8 ps
Partition DRC, LVS               pass                pass
Partition IR drop                0.44%               0.44%
Partition power                  23.4 mW             23.5 mW
Partition cells                  52,372              52,376
Flat setup, func and shift, SS   +20.9, +238.4 ps    +10.7, +238.4 ps
Flat hold, func and shift, FF    +10.4, +10.4 ps     +10.4, +10.4 ps
Insertion delay, flat            398.9, 434.7 ps     398.9, 434.7 ps
Skew, flat (early)               51.5 (100.8),       51.5 (100.8),
                                 32.3 (81.1) ps      32.2 (81.1) ps
SLVT share                       6.9%, 14.6%         6.9%, 14.6%
Utilization, partition           61.0%               61.0%
===============================  ==================  ==================

Setup lost 4.5 ps in the partition and 10.2 ps flat on one path, from the
station's ``cfg_valid`` register through the write decode to the ingress
write address. The register's inverted output, an SDFHx1 in LVT, took the
four moved pins and two NOR3 inputs and now drives nine loads, and its slew
rose to 95 ps. Every limit still holds, so no cell was sized; a larger
register would be the next edit.

Sign-off of the partition
-------------------------

The first full run (``signoff run signoff/oduxc_port_eco.toml --release``)
passed 29 checks and failed one, ``record``, which has no row for a new
configuration:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 328 s
   PASS  equiv        6 of 6 items passed, 575 s
   PASS  bench        16 of 16 items passed, 2034 s
   PASS  rtl          6 of 6 items passed, 2211 s
   PASS  gatesim      24 of 24 items passed, 3001 s
   PASS  mutants      2 of 2 items passed, 3802 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for oduxc_port_eco: run once with --record, and commit it

A second full run of the same layout, with ``--record`` and not in release
mode, wrote the partition's 17 main figures to ``runs/signoff.csv`` and ended
``SIGNOFF PASS oduxc_port_eco: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record`` in 46 minutes at 14 threads, with the same figures.
A release-mode run against that record was not made.

Coverage is 99.4% of lines and 97.7% of branches, and the bench catches 90%
of drawn mutants and 85% in control logic (bars 85% and 70%); no survivor
lies on a changed line. The netlists are proved equivalent to the patched RTL
by ``make equiv-eco`` at both levels, and the ECO netlists' scan shift
through every chain, the reset X check, the pin comparison and the chain
order comparison against the reduced revision all pass.

Sign-off of the top
-------------------

The top's recording run (``signoff run signoff/oduxc_eco.toml --record``,
14 threads, with the ECO partition's passing run as its partition report)
ended ``SIGNOFF PASS oduxc_eco: 30 passed; not applicable: antenna, rebuilt,
faults, record`` in 75 minutes and wrote its 17 main figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       5 of 5 items passed
   PASS  ir           2 of 2 items passed, 1472 s
   PASS  lvs          7 of 7 items passed, 1682 s
   PASS  mutants      2 of 2 items passed, 3330 s
   PASS  drc          3 of 3 items passed, 4331 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s

Its worst setup slack is +18.2 ps in func at SS (reduced +34.0 ps) and
+193.6 ps in shift, its hold +11.9 ps at FF (reduced +11.9 ps), its IR drop
1.40% (reduced 1.39%) and its power 148.5 mW (reduced 147.0 mW). Coverage is
100% of lines and 98.4% of branches, and the bench catches 86.7% of drawn
mutants and 90% in control logic; no survivor lies on a changed line. The top
lost 15.8 ps of setup on one path: the multiframe error decode into
``error_count[0]``, which now passes the new AO21 (35 ps) after the AO32 of
the old next state. No release-mode run of either ECO level against the new
record was made.
