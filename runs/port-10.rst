port-10: partition clock tree and routing
=========================================

Three runs took the partition from placement to a routed database. Each
was made with ``make build/oduxc_port/stamps/final`` from the placed
design, at two corners (setup at the slow one, hold at the fast one).

The first (port-08) held every buffer macro clock pin off the tree and
hung it back on its net afterwards. Each macro clock of this RTL sits
behind a clock gate of its own, so the eight read and eight write gates
were left without loads while the tree was built. The tree then took
them as leaves, and once the macros were back each ``ICGx1`` drove two
macro pins unbuffered:

.. code-block:: text

   2   68.9  906.9  264.4  620.8 ^ u_buffer.g_bank[3].u_gate_write.u_icg/GCLK (ICGx1_ASAP7_75t_L)
              770.0  180.0  800.8 ^ u_buffer.g_bank[3].g_half[0].u_ram.u_macro/wclk

The macros were clocked up to 697 ps, 350 ps after the registers, and
hold repair put 4,359 buffers in front of their inputs. The hook now
takes off only macro pins that share a net with registers, which this
RTL has none of, so the gated macro nets stay in the tree and are
balanced as branches of the register tree.

The second (port-09) also built the tree of SLVT buffers. RVT and LVT
ones gave 313 to 331 ps at the slow corner (345 ps with the late
derate), over the partition's 330 ps; SLVT ones gave 200 to 226 ps. The
global route ended with 9 gcell edges over the adjusted capacity, all
with free tracks. The detailed route left 857 violations, nearly all
spacing and shorts on M4 at the pin edges of three macros, at x =
16.47, 62.53 and 123.98 um, while the other five edges were clean. The
eight macros stood at one site grid but at different places on the M3
and M5 tracks, and the three that failed were those at 0, 36 and 54 nm
past a 144 nm line of both grids.

The third (port-10) places all eight at the place of a clean one, on a
0.432 um grid at 0.108 um past its lines, with a macro pitch of
15.552 um, and routes with no violation.

=========================  ===========  ===========  ===========
Figure                     port-08      port-09      port-10
=========================  ===========  ===========  ===========
Tree latency, slow (ps)    335 - 345    200 - 226    189 - 220
Macro clock, slow (ps)     698          in tree      in tree
Hold buffers, tree         4,359        1,306        1,084
Router violations          not routed   857          0
=========================  ===========  ===========  ===========

The routed summary of port-10 (``make route-port``, extracted wires,
constraints read afresh on the tree) is in the table below.

=============================  ==================
Figure                         port-10
=============================  ==================
Setup WNS, slow                +25.7 ps, TNS 0
Hold WNS, fast                 +4.3 ps, TNS 0
core_clk latency, slow         159.6 - 223.9 ps
ring_clk latency, slow         64.8 - 80.1 ps
Cells (no taps or fill)        48,960
Utilization                    52.6 %
SLVT share                     8.7 %
Router violations              0
Unconstrained endpoints        1, ``cal_slot[6]``
=============================  ==================

The latency figures include the 5% late and early derates. The
unconstrained endpoint is the input ``cal_slot[6]``, which the RTL does
not read at NUM_TRIB = 40; the placed design still had a port buffer
on it, which the repairs after the tree removed.

The RTL that reads every calendar slot bit came later; on it the
partition routes (port-18) at +20.8 ps setup and +7.3 ps hold, 53.2%
utilization, 5.7% SLVT and 50,939 cells, with no unconstrained
endpoint and no router violation. core_clk reaches its registers and
macros in 163 to 225 ps at the slow corner, derates included, and
ring_clk in 61 to 74 ps.
