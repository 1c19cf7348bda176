project-checks-05: own checks of port-22 and top-30
===================================================

``make own-checks`` ran on the routed port-22 and top-30 (commit 22dba14). Scan shift (11 and 69 chains, 12,751 and
78,015 flops), the reset X checks, Vt mix, utilization, channels and the clock
tree passed. Flat timing failed by 3.3 ps of setup at SS in ``func``:

.. code-block:: text

   PASS utilization oduxc_port: 59.1% of the core, routed, against the routed limit of 60%
   PASS channels oduxc: widest channel 10.42 um of 5 between 6 partitions, limit 12 um
   PASS clock tree core_clk: insertion delay 433.6 ps at most (limit 650), skew 67.1 ps (limit 120, 119.9 ps with the early derate)
   PASS clock tree ring_clk: insertion delay 430.9 ps at most (limit 650), skew 31.3 ps (limit 120, 79.8 ps with the early derate)
   FAIL flat timing func setup: worst slack -3.3 ps
   PASS flat timing func hold: worst slack +11.0 ps
   PASS flat timing shift setup: worst slack +210.7 ps
   PASS flat timing shift hold: worst slack +11.0 ps

The failing path runs from ``mf_sync`` to ``u_mf_timing.sync_in``, a register
of the top clocked 92 ps before the slice's mean arrival, from which the
budget counts. Two hold buffers stood on it (62 ps at SS), put there by the
20 ps of extra input hold that the top's layout asks of every input since
flat-01:

.. code-block:: text

                      392.7  819.1 ^ input external delay
     1    5.5   47.5   59.8  895.8 ^ rebuffer1856/Y (BUFx2_ASAP7_75t_R)
     1    0.6   13.9   48.9  944.7 ^ hold22421/Y (BUFx4_ASAP7_75t_R)
     1    0.7   13.3   29.3  974.0 ^ _13338_/Y (AND2x2_ASAP7_75t_R)
     1    0.6   13.3   33.3 1007.3 ^ hold22963/Y (BUFx4_ASAP7_75t_R)
                      334.2 1048.2   clock network delay (propagated)
                              -3.3   slack (VIOLATED)

That margin was set for the ring inputs, whose registers stand in the
partitions. ``mf_sync`` now keeps a minimum input delay of 0 in the layout,
and the top was laid out again (top-31).
