port-05: setup repair after placement
=====================================

Two changes followed port-03. The first concerned the scan inputs in func.
A false path from them left the first flop of every chain without a check:

.. code-block:: text

   Warning: There are 11 unconstrained endpoints.
     ring_in_data_q[2]$_DFF_P_/SI
     u_ingress.g_trib[17].cm_next_entry[8]$_SDFFE_PP0P_/SI

In func the scan inputs now take the shift period as a max delay, and
check_setup is clean. With that SDC the placed partition read -11.4 ps
(port-04). The second change runs the flow's own setup repair on the
placed design, with the dont-use list set again, since the repair reads
the design from a database that keeps no such list. Its result is taken as
the placed database.

=====================  ===========  ===========
Figure                 port-04      port-05
=====================  ===========  ===========
Setup WNS (ideal, SS)  -11.4 ps     +37.0 ps
Setup TNS              -11.4 ps     0
Hold WNS               +18.4 ps     +18.4 ps
Placed cells           47,088       46,684
Utilization            51.4%        51.3%
SLVT share             6.4%         5.7%
=====================  ===========  ===========

The worst paths left are inside the remapper and the ingress, at +37 to
+45 ps, such as u_egress.line_size[6][1] to u_egress.p1_centre_addr[8].
The floorplan check passed: routing layers, utilization, keep-outs, pin
sides and bit order, macro row and orientation, and eleven chains (ten of
1,266 core_clk flops and one of 89 ring_clk flops). Chains 0 to 9 hold 2
to 40 inverters added by placement beside their 1,266 flops, so the
inversion count per chain is taken from the placed design, not from the
stitch.
