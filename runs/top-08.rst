top-08: SLVT share of the top
=============================

With the crossbar's request arbitration shortened in the RTL, the top met
setup after placement (top-06, +53.6 ps), but 32.8% of its cells were
SLVT, over the 28% share. Synthesis had given the top almost none (16 of
6,825 cells); the layout's repairs chose them, most as buffers on the
spine's long wires:

=================================  =========  ===========
Cells of top-06                    All        SLVT
=================================  =========  ===========
Repair buffers                     7,231      3,588
Port buffers                       1,694      1
Other cells, taps included         20,469     1,585
=================================  =========  ===========

Two ways of holding the share back were placed from the same netlist:

=====================  ========  ========  ========
Figure                 top-06    top-07    top-08
=====================  ========  ========  ========
SLVT in layout         free      barred    no buffers
Setup WNS (ideal, SS)  +53.6     -14.6     +16.7
Setup TNS (ps)         0         -187.0    0
Hold WNS (ps)          +15.8     +15.7     +15.8
SLVT share             32.8%     0.0%      10.6%
=====================  ========  ========  ========

The top's layout now bars SLVT buffers only. Its worst paths are the
requests from u_port5 into the crossbar (+16.7 ps, u_port5 to
u_xbar.rdq_in_addr[9]) and read data back into u_port5 (+17.2 ps). The
partition keeps SLVT free, at 6.8% (port-06, +28.6 ps, worst path
u_egress.s2_cm[0] to u_egress.s2_rd_addr[7]). The floorplan check passed
on both levels. Clock tree, routing and hold repair were not run.
