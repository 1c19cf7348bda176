top-05: first top placements
============================

The top synthesizes to 6,957 cells of its own, 1,505 of them registers, and
places the six partition abstracts in a 932 x 227 um die. Its first
placement (top-01) was led by the scan inputs, which in func ran to the
far partitions at 714 ps, up to 1,276 ps from the west edge. Bounding them
by the shift period (as at the partition) left two groups of real paths
(top-02, -336.6 ps): the ring station's configuration write to the page
check, and the read requests of the outer partitions into the crossbar.

The flow's setup repair after placement closed the first group. A run in
which the repair did not see the dont-use list reached -49.3 ps with cells
that the flow bars and 31.3% SLVT (top-03). Barring SLVT from the repair
turned most of the top's cells to LVT and lost 58 ps (top-04). With the
dont-use list set and SLVT left free, the top reads:

=====================  ========  ========  ========  ========
Figure                 top-02    top-03    top-04    top-05
=====================  ========  ========  ========  ========
Setup WNS (ideal, SS)  -336.6    -49.3     -107.8    -69.6
Setup TNS (ns)         -48.1     -3.2      -8.6      -4.2
Hold WNS (ps)          +15.8     +23.7     +22.0     +22.0
SLVT share             21.5%     31.3%     3.2%      27.1%
=====================  ========  ========  ========  ========

All twenty worst endpoints of top-05 are requests from u_port5, the
eastmost partition, into the crossbar, for example:

.. code-block:: text

   u_port5/rdq_out_port[0] (oduxc_port)        165.1 ps from the clock
   ten BUFx6f repeaters to the spine centre    306.4 ps
   INV, AND2, AO331, OA211, BUF, AO221, OA211, AND5   249.5 ps
   u_xbar.pending_valid[0][2]$_SDFF_PP0_/D     slack -69.6 ps

Of the 110 endpoints that miss, 107 are such requests from u_port5. The
others are within 17 ps: oam_page[0] and oam_crc_err[0], whose registers
sit about 200 um from their north pins (-16.3 and -8.6 ps against the 50%
budget), and u_port5/rdd_in_data[40] (-0.2 ps). u_port0, at the same
distance from the centre on the other side, meets.

The request crosses about 450 um and then passes the crossbar's
arbitration before its first register. A register at the spine centre
ahead of the arbitration, which the plan's one stage each way at the
centre calls for, takes the wire alone in one cycle. The paths are left
for the RTL; no exception covers them.

The floorplan check passed on top-05: pins under their partitions in bit
and port order, west pins under 75% of the height, six partitions in a row
with 10 um channels, and three top chains of 663, 663 and 179 flops.
Clock tree, routing and hold repair were not run.
